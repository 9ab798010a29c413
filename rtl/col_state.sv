// ============================================================================
// col_state.sv -- vertical state of the previous row in two SRAMs
// ============================================================================

module col_state #(
    parameter int LANES = 16
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  step,
    input  logic                  in_valid,
    input  logic [7:0]            in_column,
    input  logic                  in_row_first,
    input  logic                  in_row_last,
    input  logic                  in_stripe_first,
    input  logic                  in_frame_first,
    input  logic                  in_frame_last,
    input  logic [15*LANES-1:0]   state,
    output logic                  out_valid,
    output logic                  out_first,
    output logic                  out_user,
    output logic                  out_last,
    output logic                  out_end,
    output logic [15*LANES-1:0]   state_prev
);

    logic         unit_clk;
    logic         parity;
    logic         parity_next;
    logic [7:0]   read_address;
    logic [7:0]   write_address_next;

    // beat stages: 0 reads, 3 writes
    logic [3:0]        valid;
    logic [3:0]        odd;
    logic [3:0][7:0]   write_address;
    logic         first;
    logic         user;
    logic         last;
    logic         finish;

    logic [1:0][7:0]   address;
    logic [1:0]   read_en;
    logic [1:0]   write_en;
    logic [1:0][255:0] read_data;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (step | rst),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Beat pipeline
    // ------------------------------------------------------------------------

    // Rows alternate in address bit 7. A row reads the half of the row before
    // and writes its own.
    assign parity_next        = in_row_first ? ~parity : parity;
    assign read_address       = {~parity_next, in_column[7:1]};
    assign write_address_next = {parity_next, in_column[7:1]};

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            parity <= 1'b0;
            for (int n = 0; n < 4; n++) begin
                valid[n] <= 1'b0;
            end
            first  <= 1'b0;
            user   <= 1'b0;
            last   <= 1'b0;
            finish <= 1'b0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_user  <= 1'b0;
            out_last  <= 1'b0;
            out_end   <= 1'b0;
        end else begin
            parity   <= parity_next;
            valid[0] <= in_valid;
            for (int n = 1; n < 4; n++) begin
                valid[n] <= valid[n-1];
            end
            first     <= in_stripe_first;
            user      <= in_valid & in_frame_first & in_row_first;
            last      <= in_valid & in_row_last;
            finish    <= in_valid & in_frame_last & in_row_last;
            out_valid <= valid[0];
            out_first <= first;
            out_user  <= user;
            out_last  <= last;
            out_end   <= finish;
        end
    end

    always_ff @(posedge unit_clk) begin
        odd[0]           <= in_column[0];
        write_address[0] <= write_address_next;
        for (int n = 1; n < 4; n++) begin
            odd[n]           <= odd[n-1];
            write_address[n] <= write_address[n-1];
        end
    end

    // ------------------------------------------------------------------------
    // Macro access
    // ------------------------------------------------------------------------

    // A step reads its own column and writes the column read three steps
    // earlier. Columns alternate between the macros, so the two accesses
    // never meet in one macro. The write takes the address first, because a
    // bubble read may carry any column.
    always_ff @(posedge unit_clk) begin
        address[0] <= (valid[2] & ~odd[2]) ? write_address[2] : read_address;
        address[1] <= (valid[2] & odd[2]) ? write_address[2] : read_address;
    end

    // The first row of a stripe starts from x, so it reads nothing.
    assign read_en[0]  = step & valid[0] & ~first & ~odd[0];
    assign read_en[1]  = step & valid[0] & ~first & odd[0];
    assign write_en[0] = step & valid[3] & ~odd[3];
    assign write_en[1] = step & valid[3] & odd[3];

    sram_sp #(
        .WIDTH (256)
    ) u_colstate0 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_en    (read_en[0]),
        .write_en   (write_en[0]),
        .addr       (address[0]),
        .write_data (256'(state)),
        .read_data  (read_data[0])
    );

    sram_sp #(
        .WIDTH (256)
    ) u_colstate1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .read_en    (read_en[1]),
        .write_en   (write_en[1]),
        .addr       (address[1]),
        .write_data (256'(state)),
        .read_data  (read_data[1])
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        state_prev <= odd[1] ? read_data[1][15*LANES-1:0] : read_data[0][15*LANES-1:0];
    end

endmodule
