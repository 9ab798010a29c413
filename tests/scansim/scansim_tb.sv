// ============================================================================
// scansim_tb.sv -- scan shift of all chains on the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scansim_tb;

    localparam real PERIOD     = 10.0;
    localparam int  MAX_CYCLES = 16384;

    logic         clock;
    logic         rst_n;
    logic         hresetn;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;
    logic         s_axis_tready;
    logic         m_axis_tvalid;
    logic [159:0] m_axis_tdata;
    logic         m_axis_tlast;
    logic         m_axis_tuser;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         irq;

    // Both clock ports take the tester's one shift clock
    diffa_cae dut (
        .clk           (clock),
        .rst_n         (rst_n),
        .hclk          (clock),
        .hresetn       (hresetn),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (168'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    logic [15:0] pattern [MAX_CYCLES];
    string       pattern_file;
    int          cycles;

    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from the shift edge on either side
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "scansim_tb needs +pattern=FILE and +cycles=N");
        end
        if (cycles < 1 || cycles >= MAX_CYCLES) begin
            $fatal(1, "cycles must lie between 1 and %0d", MAX_CYCLES - 1);
        end
        for (int n = 0; n < MAX_CYCLES; n++) begin
            pattern[n] = 'x;
        end
        $readmemb(pattern_file, pattern);

        clock   = 1'b0;
        rst_n   = 1'b1;
        hresetn = 1'b1;
        scan_en = 1'b1;
        scan_in = pattern[0];

        for (int n = 0; n < cycles; n++) begin
            #(PERIOD / 2) clock = 1'b1;
            #(PERIOD / 2) clock = 1'b0;
            $display("SO %b", scan_out);
            scan_in = pattern[n + 1];
        end
        $display("SCANSIM DONE %0d", cycles);
        $finish;
    end

endmodule
