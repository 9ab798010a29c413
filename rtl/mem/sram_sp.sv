// ============================================================================
// sram_sp.sv -- single-port 256-word SRAM with registered read data
// ============================================================================

module sram_sp #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             read_en,
    input  logic             write_en,
    input  logic [7:0]       addr,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] read_data
);

    logic [WIDTH-1:0] macro_out;
    logic [WIDTH-1:0] held_data;
    logic             read_pending;
    logic             data_clk;

    // macro by width
    if (WIDTH == 32) begin : g_256x32
        fakeram7_256x32 u_macro (
            .clk     (clk),
            .ce_in   (read_en | write_en),
            .we_in   (write_en),
            .addr_in (addr),
            .wd_in   (write_data),
            .rd_out  (macro_out)
        );
    end else if (WIDTH == 128) begin : g_256x128
        fakeram_256x128 u_macro (
            .clk     (clk),
            .ce_in   (read_en | write_en),
            .we_in   (write_en),
            .addr_in (addr),
            .wd_in   (write_data),
            .rd_out  (macro_out)
        );
    end else begin : g_256x256
        fakeram7_256x256 u_macro (
            .clk     (clk),
            .ce_in   (read_en | write_en),
            .we_in   (write_en),
            .addr_in (addr),
            .wd_in   (write_data),
            .rd_out  (macro_out)
        );
    end

    // hold read data
    // The macro drives unknown data after a cycle without access, so its
    // output is held in the cycle right after each read. read_data carries
    // the word from the cycle after the read up to the cycle of the next one.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_en;
        end
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        held_data <= macro_out;
    end

    assign read_data = read_pending ? macro_out : held_data;

    // one access per cycle
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(read_en && write_en))
            else $error("sram_sp: read and write in one cycle");
        end
    end

endmodule
