// ============================================================================
// in_port.sv -- input stream skid buffer
// ============================================================================

// The 1.0 GHz grade takes each beat from the pins into a two-entry skid
// buffer. Grades above 1.0 GHz first take every input into an ungated
// register at the west edge and hold three entries behind it, so that the
// input budget ends at that register (doc/plan.rst, section 9.3).

module in_port #(
    parameter int WIDTH = 168
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic             s_axis_tvalid,
    output logic             s_axis_tready,
    input  logic [WIDTH-1:0] s_axis_tdata,
    input  logic             s_axis_tlast,
    input  logic             s_axis_tuser,

    input  logic             store,
    input  logic             open_next,
    input  logic             last_near,
    input  logic             step,

    output logic             beat_valid,
    output logic             beat_user,

    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic             head_last,
    output logic             head_user,
    output logic             next_valid,
    output logic [1:0]       fill
);

    localparam bit INPUT_STAGE = diffa_grade::CLOCK_MHZ > 1000;

    logic             push;
    logic             pop;
    logic             head_free;
    logic             head_load;
    logic             skid_load;
    logic             skid_valid;
    logic             skid_valid_next;
    logic [WIDTH-1:0] skid_data;
    logic             skid_last;
    logic             skid_user;
    logic             head_clk;
    logic             skid_clk;
    logic [WIDTH-1:0] beat_data;
    logic             beat_last;
    logic             skid2_valid;
    logic             skid2_valid_next;
    logic             skid2_load;
    logic [WIDTH-1:0] skid2_data;
    logic             skid2_last;
    logic             skid2_user;
    logic             room;

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    // The beat as the buffer takes it: from the pins in the 1.0 GHz grade,
    // from the ungated input register in faster grades. A registered beat
    // was accepted at the pins in the cycle before.
    if (INPUT_STAGE) begin : g_input_register
        always_ff @(posedge clk) begin
            if (rst) begin
                beat_valid <= 1'b0;
                beat_last  <= 1'b0;
                beat_user  <= 1'b0;
            end else begin
                beat_valid <= s_axis_tvalid & s_axis_tready;
                beat_last  <= s_axis_tlast;
                beat_user  <= s_axis_tuser;
            end
        end

        always_ff @(posedge clk) begin
            beat_data <= s_axis_tdata;
        end
    end else begin : g_pins
        assign beat_valid = s_axis_tvalid & s_axis_tready;
        assign beat_last  = s_axis_tlast;
        assign beat_user  = s_axis_tuser;
        assign beat_data  = s_axis_tdata;
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // The datapath reads the head register directly, at the cost of a
    // multiplexer between the beat and the head. The entries fill in the
    // order head, skid, second skid; the second skid exists in faster
    // grades only and is never valid in the 1.0 GHz grade.
    assign push      = beat_valid & store;
    assign pop       = step & head_valid;
    assign head_free = ~head_valid | pop;
    assign head_load = head_free & (skid_valid | push);

    assign next_valid = skid_valid | push | ~head_free;

    // A beat accepted at the pins is pushed one cycle later in faster
    // grades, so s_axis_tready reserves an entry for the beat in the input
    // register as well (fill counts the entries, up to three). Ahead of the
    // frame's last beat the ready falls for a cycle, since a beat taken now
    // may be that last one, and no beat of the next frame may follow it in.
    if (INPUT_STAGE) begin : g_three_entries
        assign skid_load        = head_free ? skid2_valid | skid_valid & push : ~skid_valid & push;
        assign skid2_load       = push & (head_free ? skid2_valid : skid_valid & ~skid2_valid);
        assign skid_valid_next  = head_free ? skid2_valid | skid_valid & push : skid_valid | push;
        assign skid2_valid_next = head_free ? skid2_valid & push : skid2_valid | skid_valid & push;
        assign fill             = {skid_valid, head_valid & ~skid_valid | skid2_valid};
        assign room             = (s_axis_tready ? ~skid_valid_next : ~skid2_valid_next)
                                & ~(s_axis_tready & last_near);
    end else begin : g_two_entries
        assign skid_load        = push & ~head_free;
        assign skid2_load       = 1'b0;
        assign skid_valid_next  = ~head_free & (skid_valid | push);
        assign skid2_valid_next = 1'b0;
        assign fill             = {skid_valid, head_valid & ~skid_valid};
        assign room             = ~skid_valid_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid    <= 1'b0;
            skid_valid    <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            head_valid    <= next_valid;
            skid_valid    <= skid_valid_next;
            s_axis_tready <= open_next & room;
        end
    end

    // ------------------------------------------------------------------------
    // Beat flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            head_last <= 1'b0;
            head_user <= 1'b0;
            skid_last <= 1'b0;
            skid_user <= 1'b0;
        end else begin
            if (head_load) begin
                head_last <= skid_valid ? skid_last : beat_last;
                head_user <= skid_valid ? skid_user : beat_user;
            end
            if (skid_load) begin
                skid_last <= skid2_valid ? skid2_last : beat_last;
                skid_user <= skid2_valid ? skid2_user : beat_user;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat data
    // ------------------------------------------------------------------------

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= skid_valid ? skid_data : beat_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= skid2_valid ? skid2_data : beat_data;
    end

    // ------------------------------------------------------------------------
    // Second skid entry
    // ------------------------------------------------------------------------

    if (INPUT_STAGE) begin : g_skid2
        logic             skid2_clk;
        logic [WIDTH-1:0] data;
        logic             last;
        logic             user;

        always_ff @(posedge clk) begin
            if (rst) begin
                skid2_valid <= 1'b0;
                last        <= 1'b0;
                user        <= 1'b0;
            end else begin
                skid2_valid <= skid2_valid_next;
                if (skid2_load) begin
                    last <= beat_last;
                    user <= beat_user;
                end
            end
        end

        clock_gate u_skid2_gate (
            .clk         (clk),
            .enable      (skid2_load),
            .test_enable (scan_en),
            .gated_clk   (skid2_clk)
        );

        always_ff @(posedge skid2_clk) begin
            data <= beat_data;
        end

        assign skid2_data = data;
        assign skid2_last = last;
        assign skid2_user = user;
    end else begin : g_no_skid2
        assign skid2_valid = 1'b0;
        assign skid2_data  = '0;
        assign skid2_last  = 1'b0;
        assign skid2_user  = 1'b0;
    end

    // no beat taken while full
    if (INPUT_STAGE) begin : g_check_three
        always_ff @(posedge clk) begin
            assert (rst !== 1'b0 || !(push && skid2_valid))
            else $error("in_port: beat taken with all three entries full");
        end
    end else begin : g_check_two
        always_ff @(posedge clk) begin
            assert (rst !== 1'b0 || !(push && skid_valid))
            else $error("in_port: beat taken with both entries full");
        end
    end

endmodule
