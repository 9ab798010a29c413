// ============================================================================
// xcheck_tb.sv -- unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CLK_PERIOD    = 1.0;
    localparam real HCLK_PERIOD   = 2.5;
    localparam real DRIVE_SKEW    = 0.1;
    localparam real RESET_SKEW    = 0.37;
    localparam real X_PHASE_NS    = 7.3;
    localparam real WATCHDOG_NS   = 30000.0;
    localparam int  COLUMNS       = 256;
    localparam int  FAIL_LIMIT    = 10;
    localparam int  FRAME_WAIT    = 4000;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         clk;
    logic         hclk;
    logic         rst_n;
    logic         hresetn;

    `include "diffa_cae_dut.svh"

    // single slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // ========================================================================
    // Bookkeeping
    // ========================================================================

    string target;
    int    random_seed;
    int    failures;
    int    core_checks;
    int    fabric_checks;
    int    beats_in;
    int    beats_out;
    int    rows_out;
    int    frames_out;
    int    irq_rises;
    int    error_responses;
    int    unknown_at_start;
    bit    core_armed;
    bit    fabric_armed;
    bit    sink_random;
    string stage;

    function automatic void fail(string reason);
        failures++;
        $display("  fail at %0.3f ns (%s): %s", $realtime, stage, reason);
        if (failures == FAIL_LIMIT) begin
            $display("  stopped after %0d failures", failures);
            finish_run();
        end
    endfunction

    function automatic int random_below(int limit);
        return $unsigned($random(random_seed)) % limit;
    endfunction

    // ========================================================================
    // Reset as the output flip-flops see it
    // ========================================================================

    // The core reset passes two synchronizer stages, and the output
    // flip-flops take it at the third rising clk edge after rst_n falls.
    // It leaves them at the third edge after rst_n rises. hresetn is used
    // directly, so the first hclk edge that samples it low resets them.
    logic [2:0] core_reset_line;
    logic       fabric_reset_line;

    always @(posedge clk) begin
        core_reset_line <= {core_reset_line[1:0], rst_n};
    end

    always @(posedge hclk) begin
        fabric_reset_line <= hresetn;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    function automatic void check_known(string name, logic value);
        if ($isunknown(value)) begin
            fail($sformatf("%s is %b", name, value));
        end
    endfunction

    function automatic void check_level(string name, logic value, logic expected);
        if (value !== expected) begin
            fail($sformatf("%s is %b in reset, expected %b", name, value, expected));
        end
    endfunction

    // Samples are taken mid-cycle, after every edge of the cycle has settled
    always @(negedge clk) begin
        if (core_reset_line[2] === 1'b0) begin
            core_armed = 1'b1;
        end
        if (core_armed) begin
            core_checks++;
            check_known("s_axis_tready", s_axis_tready);
            check_known("m_axis_tvalid", m_axis_tvalid);
            check_known("m_axis_tlast",  m_axis_tlast);
            check_known("m_axis_tuser",  m_axis_tuser);
            if (core_reset_line[2] === 1'b0) begin
                check_level("s_axis_tready", s_axis_tready, 1'b0);
                check_level("m_axis_tvalid", m_axis_tvalid, 1'b0);
            end
        end
    end

    always @(negedge hclk) begin
        if (fabric_reset_line === 1'b0) begin
            fabric_armed = 1'b1;
        end
        if (fabric_armed) begin
            fabric_checks++;
            check_known("ahb_hreadyout", ahb_hreadyout);
            check_known("ahb_hresp",     ahb_hresp);
            check_known("irq",           irq);
            if (fabric_reset_line === 1'b0) begin
                check_level("ahb_hreadyout", ahb_hreadyout, 1'b1);
                check_level("ahb_hresp",     ahb_hresp,     1'b0);
                check_level("irq",           irq,           1'b0);
            end
        end
    end

    // A start with no unknown output would make every check above vacuous
    initial begin
        @(negedge clk);
        unknown_at_start = $isunknown(s_axis_tready) + $isunknown(m_axis_tvalid)
                         + $isunknown(m_axis_tlast) + $isunknown(m_axis_tuser)
                         + $isunknown(ahb_hreadyout) + $isunknown(ahb_hresp) + $isunknown(irq);
    end

    always @(posedge irq) begin
        if (fabric_armed) begin
            irq_rises++;
        end
    end

    // ========================================================================
    // Output sink
    // ========================================================================

    always @(posedge clk) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            beats_out++;
            if (m_axis_tlast === 1'b1) begin
                rows_out++;
            end
            if (m_axis_tuser === 1'b1) begin
                frames_out++;
            end
        end
        #(DRIVE_SKEW);
        if (core_armed) begin
            m_axis_tready = sink_random ? (random_below(4) != 0) : 1'b1;
        end
    end

    // ========================================================================
    // AHB master
    // ========================================================================

    task automatic ahb_idle();
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr  = 'x;
        ahb_hwrite = 1'bx;
        ahb_hsize  = 3'bx;
        ahb_hwdata = 'x;
    endtask

    // Called just after an hclk edge. Returns just after the edge that ends
    // the data phase.
    task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output logic [31:0] read_data, output logic error);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr  = address;
        ahb_hsize  = 3'd2;
        do @(posedge hclk); while (ahb_hready !== 1'b1);
        #(DRIVE_SKEW);

        ahb_idle();
        ahb_hwdata = write ? data : 'x;
        do @(posedge hclk); while (ahb_hready !== 1'b1);
        read_data = ahb_hrdata;
        error     = ahb_hresp;
        if (error === 1'b1) begin
            error_responses++;
        end
        #(DRIVE_SKEW);
        ahb_hwdata = 'x;
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data);
        logic [31:0] unused;
        logic        error;
        ahb_transfer(1'b1, address, data, unused, error);
    endtask

    task automatic read_register(bit [11:0] address, output logic [31:0] data);
        logic error;
        ahb_transfer(1'b0, address, 32'd0, data, error);
    endtask

    task automatic wait_status(int bit_index, string name);
        logic [31:0] status;
        int          polls;
        status = '0;
        for (polls = 0; polls < 200 && status[bit_index] !== 1'b1; polls++) begin
            read_register(ADDR_STATUS, status);
        end
        if (status[bit_index] !== 1'b1) begin
            fail($sformatf("STATUS.%s never rose", name));
        end
    endtask

    task automatic wait_irq(bit level);
        for (int cycle = 0; cycle < FRAME_WAIT && irq !== level; cycle++) begin
            @(posedge hclk);
            #(DRIVE_SKEW);
        end
        if (irq !== level) begin
            fail($sformatf("irq never went to %b", level));
        end
    endtask

    // ========================================================================
    // Stream source
    // ========================================================================

    task automatic source_idle();
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = 'x;
        s_axis_tlast  = 1'bx;
        s_axis_tuser  = 1'bx;
    endtask

    function automatic logic [167:0] random_beat();
        logic [167:0] beat;
        for (int d = 0; d < 16; d++) begin
            beat[9*d +: 9] = {1'b0, 8'(random_below(256))};
        end
        for (int channel = 0; channel < 3; channel++) begin
            beat[144 + 8*channel +: 8] = 8'(random_below(256));
        end
        return beat;
    endfunction

    // Called just after a clk edge. Sends beats of one row from first to
    // last column, with a few gaps, and returns just after the last one.
    task automatic send_beats(int first, int last, bit frame_start);
        for (int column = first; column <= last; column++) begin
            if (random_below(16) == 0) begin
                source_idle();
                @(posedge clk);
                #(DRIVE_SKEW);
            end
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = random_beat();
            s_axis_tlast  = column == COLUMNS - 1;
            s_axis_tuser  = frame_start && column == 0;
            do @(posedge clk); while (s_axis_tready !== 1'b1);
            beats_in++;
            #(DRIVE_SKEW);
        end
        source_idle();
    endtask

    task automatic wait_tready();
        for (int cycle = 0; cycle < FRAME_WAIT && s_axis_tready !== 1'b1; cycle++) begin
            @(posedge clk);
            #(DRIVE_SKEW);
        end
        if (s_axis_tready !== 1'b1) begin
            fail("s_axis_tready never rose");
        end
    endtask

    task automatic wait_beats_out(int count);
        for (int cycle = 0; cycle < FRAME_WAIT && beats_out < count; cycle++) begin
            @(posedge clk);
        end
        #(DRIVE_SKEW);
        if (beats_out != count) begin
            fail($sformatf("%0d output beats, expected %0d", beats_out, count));
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // rst_n is asynchronous, so it moves well away from the edges of both
    // clocks
    task automatic core_reset(int cycles);
        @(posedge clk);
        #(RESET_SKEW);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #(RESET_SKEW);
        rst_n = 1'b1;
    endtask

    task automatic fabric_reset_begin();
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b0;
    endtask

    task automatic fabric_reset_end();
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [31:0] value;

    initial begin
        if (!$value$plusargs("target=%s", target)) begin
            target = "design";
        end
        if (!$value$plusargs("seed=%d", random_seed)) begin
            random_seed = 1;
        end
        sink_random = 1'b1;

        // Every input but the clocks and scan_en starts unknown
        stage         = "power-up";
        rst_n         = 1'bx;
        hresetn       = 1'bx;
        scan_en       = 1'b0;
        scan_in       = 'x;
        s_axis_tvalid = 1'bx;
        s_axis_tdata  = 'x;
        s_axis_tlast  = 1'bx;
        s_axis_tuser  = 1'bx;
        m_axis_tready = 1'bx;
        ahb_hsel      = 1'bx;
        ahb_haddr     = 'x;
        ahb_htrans    = 2'bx;
        ahb_hwrite    = 1'bx;
        ahb_hsize     = 3'bx;
        ahb_hwdata    = 'x;
        #(X_PHASE_NS);

        // Both resets, each released on its own clock
        stage = "power-up reset";
        fork
            begin
                #(RESET_SKEW);
                rst_n = 1'b0;
                wait (core_armed);
                @(posedge clk);
                #(DRIVE_SKEW);
                source_idle();
                repeat (8) @(posedge clk);
                #(RESET_SKEW);
                rst_n = 1'b1;
            end
            begin
                fabric_reset_begin();
                wait (fabric_armed);
                @(posedge hclk);
                #(DRIVE_SKEW);
                ahb_idle();
                repeat (3) @(posedge hclk);
                fabric_reset_end();
            end
        join

        // Access in the first address phase after hresetn rises
        stage = "programming";
        write_register(ADDR_INT_ENABLE, 32'h1);
        wait_status(1, "IDLE");
        write_register(ADDR_GEOMETRY, 32'h0000_0000);
        for (int n = 0; n < 64; n++) begin
            write_register(ADDR_TABLE_H + 12'(4 * n), 32'(63 - n));
            write_register(ADDR_TABLE_V + 12'(4 * n), 32'(n ^ 21));
        end
        read_register(ADDR_GEOMETRY, value);
        write_register(ADDR_CTRL, 32'h1);

        // One frame of one row in pass 1, with random back-pressure
        stage = "first frame";
        @(posedge clk);
        #(DRIVE_SKEW);
        wait_tready();
        send_beats(0, COLUMNS - 1, 1'b1);
        wait_beats_out(COLUMNS);
        wait_irq(1'b1);
        read_register(ADDR_INT_STATUS, value);
        write_register(ADDR_INT_STATUS, 32'h7);
        wait_irq(1'b0);

        // Core reset alone in mid-row, then a TUSER beat offered at once
        stage = "core reset in mid-row";
        @(posedge clk);
        #(DRIVE_SKEW);
        send_beats(0, 99, 1'b1);
        fork
            send_beats(100, 140, 1'b0);
            core_reset(6);
        join_any
        disable fork;
        source_idle();
        @(negedge clk);
        while (core_reset_line[2] !== 1'b1) @(negedge clk);
        @(posedge clk);
        #(DRIVE_SKEW);
        stage = "frame after core reset";
        send_beats(0, COLUMNS - 1, 1'b1);
        wait_beats_out(2 * COLUMNS);
        wait_irq(1'b1);
        write_register(ADDR_INT_STATUS, 32'h7);
        wait_irq(1'b0);

        // Fabric reset alone in mid-frame, then an access at once
        stage = "fabric reset in mid-frame";
        @(posedge clk);
        #(DRIVE_SKEW);
        wait_tready();
        fork
            send_beats(0, COLUMNS - 1, 1'b1);
            begin
                repeat (40) @(posedge hclk);
                #(DRIVE_SKEW);
                ahb_idle();
                hresetn = 1'b0;
                repeat (3) @(posedge hclk);
                fabric_reset_end();
                write_register(ADDR_INT_ENABLE, 32'h1);
            end
        join
        wait_beats_out(3 * COLUMNS);
        @(posedge hclk);
        #(DRIVE_SKEW);
        wait_irq(1'b1);
        read_register(ADDR_FRAMES, value);
        write_register(ADDR_INT_STATUS, 32'h7);
        wait_irq(1'b0);
        wait_status(1, "IDLE");

        // Quiet tail
        stage = "tail";
        sink_random = 1'b0;
        repeat (20) @(posedge hclk);
        finish_run();
    end

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        finish_run();
    end

    function automatic void finish_run();
        $display("  %0d clk cycles checked from the third clk edge after rst_n fell", core_checks);
        $display("  %0d hclk cycles checked from the first hclk edge with hresetn low", fabric_checks);
        $display("  %0d beats in, %0d beats out, %0d rows out, %0d frames out",
                 beats_in, beats_out, rows_out, frames_out);
        $display("  %0d irq rises, %0d ERROR responses", irq_rises, error_responses);
        $display("  %0d of 7 control outputs unknown before reset", unknown_at_start);
        if (unknown_at_start == 0) begin
            failures++;
            $display("  fail: no control output was unknown before reset");
        end
        if (failures == 0 && core_checks > 0 && fabric_checks > 0) begin
            $display("XCHECK PASS %s", target);
            $finish;
        end
        $display("XCHECK FAIL %s: %0d failed checks", target, failures);
        $fatal(1, "unknown or wrong control outputs after reset");
    endfunction

endmodule
