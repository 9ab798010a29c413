// ============================================================================
// in_port.sv -- input stream skid buffer
// ============================================================================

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
    input  logic             step,

    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic             head_last,
    output logic             head_user,
    output logic             next_valid,
    output logic [1:0]       fill
);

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

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // The datapath reads the head register directly, at the cost of a
    // multiplexer between the input pins and the head.
    assign push      = s_axis_tvalid & s_axis_tready & store;
    assign pop       = step & head_valid;
    assign head_free = ~head_valid | pop;
    assign head_load = head_free & (skid_valid | push);
    assign skid_load = push & ~head_free;

    assign next_valid      = skid_valid | push | ~head_free;
    assign skid_valid_next = ~head_free & (skid_valid | push);
    assign fill            = {skid_valid, head_valid & ~skid_valid};

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid    <= 1'b0;
            skid_valid    <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            head_valid    <= next_valid;
            skid_valid    <= skid_valid_next;
            s_axis_tready <= open_next & ~skid_valid_next;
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
                head_last <= skid_valid ? skid_last : s_axis_tlast;
                head_user <= skid_valid ? skid_user : s_axis_tuser;
            end
            if (skid_load) begin
                skid_last <= s_axis_tlast;
                skid_user <= s_axis_tuser;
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
        head_data <= skid_valid ? skid_data : s_axis_tdata;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= s_axis_tdata;
    end

    // no beat taken while full
    always_ff @(posedge clk) begin
        assert (rst !== 1'b0 || !(push && skid_valid))
        else $error("in_port: beat taken with both entries full");
    end

endmodule
