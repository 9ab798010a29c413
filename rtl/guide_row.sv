// ============================================================================
// guide_row.sv -- previous guide row in two ping-pong SRAMs
// ============================================================================

module guide_row (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        step,
    input  logic        slot_valid,
    input  logic [7:0]  slot_column,
    input  logic [23:0] slot_guide,
    output logic [23:0] guide_up
);

    logic        unit_clk;
    logic        valid;
    logic        bank;
    logic [7:0]  address;
    logic [23:0] pixel;
    logic        read_select;
    logic [1:0]  read_en;
    logic [1:0]  write_en;
    logic [31:0] read_data [2];

    clock_gate u_gate (
        .clk         (clk),
        .enable      (step | rst),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Access registers
    // ------------------------------------------------------------------------

    // The bank toggles at column 0, so row r is written to one macro while
    // row r-1 is read from the other at the same column.
    always_ff @(posedge unit_clk) begin
        if (rst) begin
            valid <= 1'b0;
            bank  <= 1'b0;
        end else begin
            valid <= slot_valid;
            if (slot_column == 8'd0) begin
                bank <= ~bank;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        address     <= slot_column;
        pixel       <= slot_guide;
        read_select <= ~bank;
    end

    assign write_en[0] = step & valid & ~bank;
    assign write_en[1] = step & valid & bank;
    assign read_en[0]  = step & valid & bank;
    assign read_en[1]  = step & valid & ~bank;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    sram_sp #(
        .WIDTH (32)
    ) u_guide0 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_en    (read_en[0]),
        .write_en   (write_en[0]),
        .addr       (address),
        .write_data ({8'd0, pixel}),
        .read_data  (read_data[0])
    );

    sram_sp #(
        .WIDTH (32)
    ) u_guide1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_en    (read_en[1]),
        .write_en   (write_en[1]),
        .addr       (address),
        .write_data ({8'd0, pixel}),
        .read_data  (read_data[1])
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        guide_up <= read_select ? read_data[1][23:0] : read_data[0][23:0];
    end

endmodule
