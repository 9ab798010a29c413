// ============================================================================
// rev_buffer.sv -- row reversal buffer between the horizontal banks
// ============================================================================

module rev_buffer #(
    parameter int LANES = 16
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 step,
    input  logic                 pass,
    input  logic                 in_valid,
    input  logic [7:0]           in_column,
    input  logic                 in_row_first,
    input  logic                 in_row_last,
    input  logic                 in_stripe_first,
    input  logic                 in_frame_first,
    input  logic                 in_frame_last,
    input  logic [5:0]           in_k_h,
    input  logic [5:0]           in_k_v,
    input  logic [9*LANES-1:0]   results,
    output logic                 entry_valid,
    output logic [7:0]           entry_column,
    output logic                 entry_row_first,
    output logic                 entry_row_last,
    output logic                 entry_stripe_first,
    output logic                 entry_frame_first,
    output logic                 entry_frame_last,
    output logic                 out_first,
    output logic [9*LANES-1:0]   out_x,
    output logic [5:0]           out_k_h,
    output logic [5:0]           out_k_v
);

    localparam int COST_LANES = (LANES < 14) ? LANES : 14;
    localparam int COST_BITS  = 9 * COST_LANES;
    localparam int WORD_BITS  = 9 * LANES + 12;

    logic                  unit_clk;

    // write side, stages 6 and 7
    logic                  valid6;
    logic                  row_first6;
    logic                  row_last6;
    logic                  stripe_first6;
    logic                  frame_first6;
    logic                  frame_last6;
    logic [7:0]            column6;
    logic [5:0]            k_h6;
    logic [5:0]            k_v6;
    logic                  row_first7;
    logic                  row_last7;
    logic [5:0]            k_h7;
    logic [5:0]            k_v7;
    logic                  bank;
    logic                  bank_next;
    logic [7:0]            address [2];
    logic                  write_valid;
    logic                  write_stripe_first;
    logic                  write_frame_first;
    logic                  write_frame_last;
    logic                  read_valid;
    logic                  read_stripe_first;
    logic                  read_frame_first;
    logic                  read_frame_last;
    logic [WORD_BITS-1:0]  payload;
    logic [1:0]            write_en;
    logic [1:0]            read_en;

    // read side, stages 8 to 10
    logic                  read_select;
    logic [127:0]          cost_data [2];
    logic [31:0]           side_data [2];
    logic [127:0]          cost_word;
    logic [31:0]           side_word;
    logic [WORD_BITS-1:0]  read_payload;
    logic                  first9;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (step | rst),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // The buffer idles in pass 2, so no row of that pass is ever read out.
    always_ff @(posedge unit_clk) begin
        if (rst) begin
            valid6        <= 1'b0;
            row_first6    <= 1'b0;
            row_last6     <= 1'b0;
            stripe_first6 <= 1'b0;
            frame_first6  <= 1'b0;
            frame_last6   <= 1'b0;
        end else begin
            valid6        <= in_valid & ~pass;
            row_first6    <= in_row_first;
            row_last6     <= in_row_last;
            stripe_first6 <= in_stripe_first;
            frame_first6  <= in_frame_first;
            frame_last6   <= in_frame_last;
        end
    end

    always_ff @(posedge unit_clk) begin
        column6 <= in_column;
        k_h6    <= in_k_h;
        k_v6    <= in_k_v;
        k_h7    <= k_h6;
        k_v7    <= k_v6;
    end

    // Row metadata moves from the written to the read row when the next row
    // starts, bubble rows included, so the last row of a frame drains.
    assign bank_next = row_first6 ? ~bank : bank;

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            row_first7         <= 1'b0;
            row_last7          <= 1'b0;
            bank               <= 1'b0;
            write_valid        <= 1'b0;
            write_stripe_first <= 1'b0;
            write_frame_first  <= 1'b0;
            write_frame_last   <= 1'b0;
            read_valid         <= 1'b0;
            read_stripe_first  <= 1'b0;
            read_frame_first   <= 1'b0;
            read_frame_last    <= 1'b0;
        end else begin
            row_first7 <= row_first6;
            row_last7  <= row_last6;
            bank       <= bank_next;
            if (row_first6) begin
                write_valid        <= valid6;
                write_stripe_first <= stripe_first6;
                write_frame_first  <= frame_first6;
                write_frame_last   <= frame_last6;
                read_valid         <= write_valid;
                read_stripe_first  <= write_stripe_first;
                read_frame_first   <= write_frame_first;
                read_frame_last    <= write_frame_last;
            end
        end
    end

    // The written bank takes column c and the read bank column 255 - c.
    always_ff @(posedge unit_clk) begin
        address[0] <= bank_next ? ~column6 : column6;
        address[1] <= bank_next ? column6 : ~column6;
    end

    assign payload = {k_v7, k_h7, results};

    assign cost_word = 128'(payload[COST_BITS-1:0]);
    assign side_word = 32'(payload[WORD_BITS-1:COST_BITS]);

    assign write_en[0] = step & write_valid & ~bank;
    assign write_en[1] = step & write_valid & bank;
    assign read_en[0]  = step & read_valid & bank;
    assign read_en[1]  = step & read_valid & ~bank;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    sram_sp #(
        .WIDTH (128)
    ) u_rev_cost0 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_en    (read_en[0]),
        .write_en   (write_en[0]),
        .addr       (address[0]),
        .write_data (cost_word),
        .read_data  (cost_data[0])
    );

    sram_sp #(
        .WIDTH (128)
    ) u_rev_cost1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_en    (read_en[1]),
        .write_en   (write_en[1]),
        .addr       (address[1]),
        .write_data (cost_word),
        .read_data  (cost_data[1])
    );

    sram_sp #(
        .WIDTH (32)
    ) u_rev_side0 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_en    (read_en[0]),
        .write_en   (write_en[0]),
        .addr       (address[0]),
        .write_data (side_word),
        .read_data  (side_data[0])
    );

    sram_sp #(
        .WIDTH (32)
    ) u_rev_side1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_en    (read_en[1]),
        .write_en   (write_en[1]),
        .addr       (address[1]),
        .write_data (side_word),
        .read_data  (side_data[1])
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            entry_valid        <= 1'b0;
            entry_row_first    <= 1'b0;
            entry_row_last     <= 1'b0;
            entry_stripe_first <= 1'b0;
            entry_frame_first  <= 1'b0;
            entry_frame_last   <= 1'b0;
            first9             <= 1'b0;
        end else begin
            entry_valid        <= read_valid;
            entry_row_first    <= row_first7;
            entry_row_last     <= row_last7;
            entry_stripe_first <= read_stripe_first;
            entry_frame_first  <= read_frame_first;
            entry_frame_last   <= read_frame_last;
            first9             <= entry_row_first;
        end
    end

    // The right-to-left lane at column c takes k_h of column c + 1, which
    // was read one step earlier.
    always_ff @(posedge unit_clk) begin
        entry_column <= ~address[bank];
        read_select  <= ~bank;
        read_payload <= read_select ? {side_data[1][WORD_BITS-COST_BITS-1:0], cost_data[1][COST_BITS-1:0]}
                                    : {side_data[0][WORD_BITS-COST_BITS-1:0], cost_data[0][COST_BITS-1:0]};
        out_k_h      <= read_payload[9*LANES +: 6];
        out_k_v      <= read_payload[9*LANES+6 +: 6];
    end

    assign out_first = first9;
    assign out_x     = read_payload[9*LANES-1:0];

endmodule
