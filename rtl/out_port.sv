// ============================================================================
// out_port.sv -- four-beat output stream FIFO
// ============================================================================

module out_port #(
    parameter int WIDTH = 160
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             push_last,
    input  logic             push_user,
    output logic             room_one,
    output logic             room_two,

    output logic             m_axis_tvalid,
    input  logic             m_axis_tready,
    output logic [WIDTH-1:0] m_axis_tdata,
    output logic             m_axis_tlast,
    output logic             m_axis_tuser
);

    localparam int SLOTS = 3;

    logic             pop;
    logic             head_free;
    logic             from_store;
    logic             bypass;
    logic             head_load;
    logic             store_write;
    logic [1:0]       stored;
    logic [1:0]       write_slot;
    logic [1:0]       read_slot;
    logic [2:0]       level;
    logic             head_clk;
    logic [WIDTH-1:0] slot_data [SLOTS];
    logic             slot_last [SLOTS];
    logic             slot_user [SLOTS];
    logic             slot_clk  [SLOTS];

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // The output register is the first of the four entries, and the other
    // three form a circular store behind it. A push into an empty store
    // goes straight to a free output register.
    assign pop         = m_axis_tvalid & m_axis_tready;
    assign head_free   = ~m_axis_tvalid | pop;
    assign from_store  = head_free & (stored != 2'd0);
    assign bypass      = head_free & (stored == 2'd0) & push;
    assign head_load   = from_store | bypass;
    assign store_write = push & ~bypass;

    // Room for a push in the next cycle. A pop in this cycle is ignored, so
    // m_axis_tready never reaches the step flip-flops.
    assign level    = {1'b0, stored} + {2'b00, m_axis_tvalid};
    assign room_one = level <= 3'd3;
    assign room_two = level <= 3'd2;

    always_ff @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            stored        <= 2'd0;
            write_slot    <= 2'd0;
            read_slot     <= 2'd0;
        end else begin
            m_axis_tvalid <= head_load | ~head_free;
            stored        <= stored + {1'b0, store_write} - {1'b0, from_store};
            if (store_write) begin
                write_slot <= (write_slot == 2'(SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
            end
            if (from_store) begin
                read_slot <= (read_slot == 2'(SLOTS - 1)) ? 2'd0 : read_slot + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic             write_here;
        logic [WIDTH-1:0] data;

        assign write_here = store_write & (write_slot == 2'(i));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_here),
            .test_enable (scan_en),
            .gated_clk   (slot_clk[i])
        );

        always_ff @(posedge slot_clk[i]) begin
            data <= push_data;
        end

        assign slot_data[i] = data;

        always_ff @(posedge clk) begin
            if (rst) begin
                slot_last[i] <= 1'b0;
                slot_user[i] <= 1'b0;
            end else if (write_here) begin
                slot_last[i] <= push_last;
                slot_user[i] <= push_user;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        m_axis_tdata <= from_store ? slot_data[read_slot] : push_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 1'b0;
        end else if (head_load) begin
            m_axis_tlast <= from_store ? slot_last[read_slot] : push_last;
            m_axis_tuser <= from_store ? slot_user[read_slot] : push_user;
        end
    end

    // no push into a full FIFO
    always_ff @(posedge clk) begin
        assert (rst !== 1'b0 || !(store_write && stored == 2'(SLOTS)))
        else $error("out_port: push into a full FIFO");
    end

endmodule
