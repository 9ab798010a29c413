// ============================================================================
// diffa_cae_tb.sv -- self-checking top-level testbench of Diffa-CAE
// ============================================================================

`timescale 1ns/1ps

module diffa_cae_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  COLUMNS       = 256;
    localparam int  IN_BITS       = 170;
    localparam int  OUT_BITS      = 162;
    localparam int  MAX_BEATS     = 8192;
    localparam int  MAX_FRAMES    = 16;
    localparam int  CONFIG_WORDS  = 130;
    localparam int  TABLE_SIZE    = 64;
    localparam real HCLK_PERIOD   = 2.5;
    localparam real DRIVE_SKEW    = 0.1;
    localparam real MONITOR_SKEW  = 0.2;
    localparam int  REPORT_HCLKS  = 12;
    localparam real SETTLE_NS     = 25.0;
    localparam real WATCHDOG_NS   = 80000.0;

    localparam bit [31:0] GEOMETRY_MASK   = 32'h000F_07FF;
    localparam bit [2:0]  FRAME_DONE      = 3'b001;
    localparam bit [2:0]  TLAST_ERROR     = 3'b010;
    localparam bit [2:0]  TUSER_ERROR     = 3'b100;
    localparam bit [15:0] ID_BLOCK        = 16'hDCAE;
    localparam bit [7:0]  ID_RELEASE      = 8'h12;

    typedef enum int {
        EXPECT_OKAY,
        EXPECT_ERROR,
        EXPECT_EITHER
    } response_t;

    typedef enum int {
        ENGINE_IDLE,
        ENGINE_BUSY,
        ENGINE_UNSURE
    } engine_t;

    typedef enum int {
        READY_ALWAYS,
        READY_RANDOM,
        READY_NEVER,
        READY_SPARSE
    } ready_mode_t;

    typedef struct {
        bit        select;
        bit [1:0]  trans;
        bit        write;
        bit [11:0] address;
        bit [2:0]  size;
        bit [31:0] data;
        bit        wait_other;
    } ahb_request_t;

    typedef struct {
        bit      tlast_error;
        bit      tuser_error;
        bit      seen;
        realtime opened;
        realtime seen_time;
    } report_t;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         clk     = 1'b0;
    logic         hclk    = 1'b0;
    logic         rst_n   = 1'b0;
    logic         hresetn = 1'b0;

    logic         hready_other_low;

    `include "diffa_cae_dut.svh"

    // A single-slave bus, so the DUT's own HREADYOUT closes the loop. The
    // override stands for another slave that inserts a wait state.
    assign ahb_hready = ahb_hreadyout & ~hready_other_low;

    // ========================================================================
    // Options and random numbers
    // ========================================================================

    string       test_name;
    string       case_option;
    int          seed;
    int          metal_rev;
    real         clk_period;
    real         hclk_phase;
    int unsigned random_state;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_next() % limit);
    endfunction

    function automatic bit random_bit();
        return random_next() >> 31;
    endfunction

    function automatic logic [167:0] random_wide();
        logic [191:0] wide;
        for (int i = 0; i < 6; i++) begin
            wide[32*i +: 32] = random_next();
        end
        return wide[167:0];
    endfunction

    // ========================================================================
    // Failure and pass
    // ========================================================================

    function automatic void fail(string reason);
        $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
        $error("%s", reason);
        $finish;
    endfunction

    task automatic pass_run();
        $display("%0d output beats compared, %0d input beats accepted, %0d frames started",
                 compared_beats, accepted_total, frames_started);
        $display("BENCH PASS");
        $finish;
    endtask

    // ========================================================================
    // Vectors
    // ========================================================================

    logic [IN_BITS-1:0]  in_beats     [MAX_BEATS];
    logic [OUT_BITS-1:0] out_beats    [MAX_BEATS];
    logic [31:0]         meta_words   [9];
    logic [43:0]         config_words [CONFIG_WORDS];

    int        input_count;
    int        output_count;
    int        frame_count;
    bit        case_pass;
    int        last_row;
    int        last_stripe;
    int        beats_per_frame;
    int        rows_per_frame;
    bit [31:0] case_geometry;
    bit [5:0]  case_table_h      [TABLE_SIZE];
    bit [5:0]  case_table_v      [TABLE_SIZE];
    int        frame_start       [MAX_FRAMES];
    int        frame_end         [MAX_FRAMES];
    bit        frame_tlast_error [MAX_FRAMES];
    bit        frame_tuser_error [MAX_FRAMES];
    int        frame_of_beat     [MAX_BEATS];

    task automatic load_case(string name);
        string directory;
        int    frames;
        int    position;
        bit    in_frame;
        bit    tlast;
        bit    tuser;
        int    error_frames;
        bit    any_tlast;
        bit    any_tuser;

        directory = {"tests/cases/", name, "/"};
        for (int i = 0; i < MAX_BEATS; i++) begin
            in_beats[i]      = '0;
            out_beats[i]     = '0;
            frame_of_beat[i] = -1;
        end
        for (int i = 0; i < CONFIG_WORDS; i++) begin
            config_words[i] = '1;
        end
        $readmemh({directory, "meta.hex"}, meta_words);
        $readmemh({directory, "config.hex"}, config_words);
        $readmemh({directory, "in.hex"}, in_beats);
        $readmemh({directory, "out.hex"}, out_beats);

        input_count     = meta_words[0];
        output_count    = meta_words[1];
        frame_count     = meta_words[2];
        case_pass       = meta_words[3][0];
        last_row        = meta_words[4];
        last_stripe     = meta_words[5];
        rows_per_frame  = (last_row + 1) * (last_stripe + 1);
        beats_per_frame = rows_per_frame * COLUMNS;
        if (input_count > MAX_BEATS || output_count > MAX_BEATS || frame_count > MAX_FRAMES) begin
            fail($sformatf("case %s exceeds the bench's vector storage", name));
        end

        // configuration words
        for (int i = 0; i < CONFIG_WORDS; i++) begin
            bit [11:0] address;
            bit [31:0] data;
            address = config_words[i][43:32];
            data    = config_words[i][31:0];
            if (address == ADDR_GEOMETRY) begin
                case_geometry = data;
            end else if (address >= ADDR_TABLE_H && address < ADDR_TABLE_H + 12'h100) begin
                case_table_h[(address - ADDR_TABLE_H) >> 2] = data[5:0];
            end else if (address >= ADDR_TABLE_V && address < ADDR_TABLE_V + 12'h100) begin
                case_table_v[(address - ADDR_TABLE_V) >> 2] = data[5:0];
            end else if (address == ADDR_CTRL) begin
                if (data != {30'd0, case_pass, 1'b1}) begin
                    fail($sformatf("case %s: CTRL word disagrees with meta.hex", name));
                end
            end else begin
                fail($sformatf("case %s: config.hex word %0d at 0x%03x", name, i, address));
            end
        end
        if (case_geometry != {12'd0, 4'(last_stripe), 5'd0, 11'(last_row)}) begin
            fail($sformatf("case %s: GEOMETRY word disagrees with meta.hex", name));
        end

        // framing by count
        frames   = 0;
        in_frame = 0;
        position = 0;
        for (int i = 0; i < input_count; i++) begin
            tuser = in_beats[i][IN_BITS-1];
            tlast = in_beats[i][IN_BITS-2];
            if (!in_frame) begin
                if (!tuser) begin
                    continue;
                end
                in_frame                  = 1;
                position                  = 0;
                frame_start[frames]       = i;
                frame_of_beat[i]          = frames;
                frame_tlast_error[frames] = 0;
                frame_tuser_error[frames] = 0;
            end else if (tuser) begin
                frame_tuser_error[frames] = 1;
            end
            if (tlast != (position % COLUMNS == COLUMNS - 1)) begin
                frame_tlast_error[frames] = 1;
            end
            position++;
            if (position == beats_per_frame) begin
                frame_end[frames] = i + 1;
                frames++;
                in_frame = 0;
            end
        end

        // agreement with meta.hex
        error_frames = 0;
        any_tlast    = 0;
        any_tuser    = 0;
        for (int f = 0; f < frames; f++) begin
            error_frames += int'(frame_tlast_error[f] | frame_tuser_error[f]);
            any_tlast    |= frame_tlast_error[f];
            any_tuser    |= frame_tuser_error[f];
        end
        if (in_frame || frames != frame_count || output_count != frames * beats_per_frame
                || any_tlast != meta_words[6][0] || any_tuser != meta_words[7][0]
                || error_frames != int'(meta_words[8])) begin
            fail($sformatf("case %s: stream framing disagrees with meta.hex", name));
        end
        $display("case %s: %0d frames of %0d beats, pass %0d", name, frames, beats_per_frame,
                 case_pass + 1);
    endtask

    // ========================================================================
    // Bench state
    // ========================================================================

    // core domain
    longint      core_cycle;
    int          core_low_edges;
    int          core_high_edges;
    bit          core_checks_on;
    bit          core_reset_seen;
    bit          expect_ready_after_reset;
    bit          ready_seen_after_reset;
    realtime     core_release_time;

    // input stream
    int          source_next;
    int          source_limit;
    int          source_index;
    bit          source_valid;
    int          bubble_percent;
    int          gap_permille;
    int          gap_remaining;
    bit          ready_previous;
    bit          steady_traffic;
    bit          expect_closed;
    int          accepted_total;
    int          junk_accepted;
    int          send_accepted;

    // frame tracking
    bit          track_in_frame;
    int          track_count;
    int          track_frame;
    longint      track_first_cycle;
    longint      track_last_cycle;
    realtime     track_start_time;
    int          frames_started;
    bit          frame_in_progress;
    int          last_rate;

    // output stream
    ready_mode_t ready_mode;
    int          ready_hold;
    bit          ready_state;
    bit          ready_toggling;
    bit          ready_driven;
    int          ready_high_run;
    int          out_next;
    int          out_limit;
    int          out_announced;
    int          compared_beats;
    bit          out_valid_previous;
    bit          drain_watch;
    longint      drain_ready_cycle;
    longint      reopen_due_cycle;
    bit          reopen_seen;

    // fabric domain
    bit          fabric_checks_on;
    bit          fabric_in_reset;
    realtime     fabric_release_time;
    bit          ahb_busy;
    bit          irq_must_previous;
    bit          irq_may_previous;

    // register shadow
    bit          shadow_enable;
    bit          enable_address_view;
    realtime     enable_time;
    bit          shadow_pass;
    bit          pass_known;
    bit [2:0]    shadow_int_enable;
    bit [31:0]   shadow_geometry;
    bit          geometry_known;
    bit [5:0]    shadow_table_h [TABLE_SIZE];
    bit [5:0]    shadow_table_v [TABLE_SIZE];
    bit          tables_known;
    bit          idle_confirmed;
    int          busy_hold;

    // frame reports
    report_t     reports [$];
    bit [2:0]    status_low;
    int          frames_low;
    int          error_frames_low;

    // AHB results
    ahb_request_t ahb_requests [$];
    bit           result_error [$];
    bit [31:0]    result_data  [$];

    task automatic initialize_bench();
        core_cycle               = 0;
        core_low_edges           = 0;
        core_high_edges          = 0;
        core_checks_on           = 0;
        core_reset_seen          = 0;
        expect_ready_after_reset = 0;
        ready_seen_after_reset   = 0;
        core_release_time        = 0;
        source_next              = 0;
        source_limit             = 0;
        source_index             = 0;
        source_valid             = 0;
        bubble_percent           = 0;
        gap_permille             = 0;
        gap_remaining            = 0;
        ready_previous           = 0;
        steady_traffic           = 0;
        expect_closed            = 0;
        accepted_total           = 0;
        junk_accepted            = 0;
        send_accepted            = 0;
        track_in_frame           = 0;
        track_count              = 0;
        track_frame              = -1;
        track_first_cycle        = 0;
        track_last_cycle         = 0;
        track_start_time         = 0;
        frames_started           = 0;
        frame_in_progress        = 0;
        last_rate                = 0;
        ready_mode               = READY_ALWAYS;
        ready_hold               = 0;
        ready_state              = 1;
        ready_toggling           = 0;
        ready_driven             = 0;
        ready_high_run           = 0;
        out_next                 = 0;
        out_limit                = 0;
        out_announced            = -1;
        compared_beats           = 0;
        out_valid_previous       = 0;
        drain_watch              = 0;
        drain_ready_cycle        = -1;
        reopen_due_cycle         = -1;
        reopen_seen              = 0;
        fabric_checks_on         = 0;
        fabric_in_reset          = 0;
        fabric_release_time      = -1000;
        ahb_busy                 = 0;
        irq_must_previous        = 0;
        irq_may_previous         = 0;
        shadow_enable            = 0;
        enable_address_view      = 0;
        enable_time              = 0;
        shadow_pass              = 0;
        pass_known               = 0;
        shadow_int_enable        = 0;
        shadow_geometry          = 0;
        geometry_known           = 0;
        tables_known             = 0;
        idle_confirmed           = 0;
        busy_hold                = 0;
        status_low               = 0;
        frames_low               = 0;
        error_frames_low         = 0;
        reports.delete();
        for (int n = 0; n < TABLE_SIZE; n++) begin
            shadow_table_h[n] = 0;
            shadow_table_v[n] = 0;
        end

        clk              = 0;
        hclk             = 0;
        rst_n            = 0;
        hresetn          = 0;
        scan_en          = 0;
        scan_in          = '0;
        m_axis_tready    = 0;
        s_axis_tvalid    = 0;
        s_axis_tdata     = '0;
        s_axis_tlast     = 0;
        s_axis_tuser     = 0;
        ahb_hsel         = 0;
        ahb_haddr        = '0;
        ahb_htrans       = '0;
        ahb_hwrite       = 0;
        ahb_hsize        = 3'd2;
        ahb_hwdata       = '0;
        hready_other_low = 0;
    endtask

    // ========================================================================
    // Frame reports
    // ========================================================================

    function automatic bit [2:0] report_bits(report_t report);
        return FRAME_DONE | (report.tlast_error ? TLAST_ERROR : 3'b000)
                          | (report.tuser_error ? TUSER_ERROR : 3'b000);
    endfunction

    function automatic bit [2:0] status_high();
        bit [2:0] bits;
        bits = status_low;
        foreach (reports[i]) begin
            bits |= report_bits(reports[i]);
        end
        return bits;
    endfunction

    function automatic void open_report(int frame);
        report_t report;
        report.tlast_error = frame_tlast_error[frame];
        report.tuser_error = frame_tuser_error[frame];
        report.seen        = 0;
        report.opened      = $realtime;
        report.seen_time   = 0;
        reports.push_back(report);
    endfunction

    // The report must land within REPORT_HCLKS of the last beat entering the
    // output FIFO, which is no later than the bench first sees it. A fabric
    // reset since the window opened delays it to after the release.
    function automatic bit report_due(report_t report);
        realtime margin;
        margin = (REPORT_HCLKS + 2) * HCLK_PERIOD;
        if (!report.seen || fabric_in_reset) begin
            return 0;
        end
        if ($realtime < report.seen_time + margin) begin
            return 0;
        end
        if (fabric_release_time > report.opened && $realtime < fabric_release_time + margin) begin
            return 0;
        end
        return 1;
    endfunction

    function automatic void merge_due_reports();
        while (reports.size() > 0 && report_due(reports[0])) begin
            status_low       |= report_bits(reports[0]);
            frames_low       += 1;
            error_frames_low += int'(reports[0].tlast_error | reports[0].tuser_error);
            void'(reports.pop_front());
        end
    endfunction

    // ========================================================================
    // Core domain: input stream source
    // ========================================================================

    function automatic bit take_bubble();
        if (gap_remaining > 0) begin
            gap_remaining--;
            return 1;
        end
        if (gap_permille > 0 && random_below(1000) < gap_permille) begin
            gap_remaining = 4 + random_below(40);
            return 1;
        end
        return bubble_percent > 0 && random_below(100) < bubble_percent;
    endfunction

    function automatic void present_beat(int index);
        source_valid  = 1;
        source_index  = index;
        s_axis_tvalid = 1;
        s_axis_tdata  = in_beats[index][167:0];
        s_axis_tlast  = in_beats[index][IN_BITS-2];
        s_axis_tuser  = in_beats[index][IN_BITS-1];
    endfunction

    function automatic void present_nothing();
        source_valid  = 0;
        s_axis_tvalid = 0;
        s_axis_tdata  = random_wide();
        s_axis_tlast  = random_bit();
        s_axis_tuser  = random_bit();
    endfunction

    function automatic void accept_beat(int index);
        logic [IN_BITS-1:0] beat;
        beat = in_beats[index];
        accepted_total++;
        send_accepted++;
        if (!track_in_frame) begin
            if (!beat[IN_BITS-1]) begin
                junk_accepted++;
                return;
            end
            if (frame_of_beat[index] < 0) begin
                fail($sformatf("bench: frame started at beat %0d, not a frame start", index));
            end
            track_in_frame    = 1;
            track_count       = 0;
            track_frame       = frame_of_beat[index];
            track_first_cycle = core_cycle;
            track_start_time  = $realtime;
            frames_started++;
            frame_in_progress = 1;
            idle_confirmed    = 0;
        end
        track_count++;
        track_last_cycle = core_cycle;
        if (track_count == beats_per_frame) begin
            track_in_frame = 0;
            last_rate      = int'((longint'(beats_per_frame) * 1000)
                                  / (track_last_cycle - track_first_cycle + 1));
            open_report(track_frame);
            drain_watch       = 1;
            drain_ready_cycle = -1;
        end
    endfunction

    // ========================================================================
    // Core domain: output stream checker
    // ========================================================================

    function automatic string describe_beat(int index);
        int frame;
        int position;
        frame    = index / beats_per_frame;
        position = index % beats_per_frame;
        return $sformatf("beat %0d (frame %0d, row %0d, position %0d)", index, frame,
                         position / COLUMNS, position % COLUMNS);
    endfunction

    function automatic void first_appearance(int index);
        int position;
        position = index % beats_per_frame;

        // pass 1 row delay
        if (position == 0 && !case_pass && rows_per_frame > 1 && track_in_frame
                && track_count < COLUMNS + 1) begin
            fail($sformatf("pass-1 output %s before the second input row started",
                           describe_beat(index)));
        end

        // last beat of the frame
        if (position == beats_per_frame - 1) begin
            bit found;
            found = 0;
            foreach (reports[i]) begin
                if (!found && !reports[i].seen) begin
                    reports[i].seen      = 1;
                    reports[i].seen_time = $realtime;
                    found                = 1;
                end
            end
            if (!found) begin
                fail($sformatf("output %s before the frame's last input beat", describe_beat(index)));
            end
            frame_in_progress = 0;

            // The next frame may be accepted only once this beat has entered
            // the FIFO, at most a cycle before it shows. Judged only with the
            // FIFO kept empty by a ready sink.
            if (drain_watch && ready_high_run >= 6 && drain_ready_cycle >= 0
                    && drain_ready_cycle <= core_cycle - 3) begin
                fail($sformatf("s_axis_tready high %0d cycles before the frame's last output beat",
                               core_cycle - drain_ready_cycle));
            end
            drain_watch = 0;

            // enabled and between frames again
            if (steady_traffic && shadow_enable && enable_address_view && !fabric_in_reset) begin
                reopen_due_cycle = core_cycle + 4;
                reopen_seen      = 0;
            end
        end
    endfunction

    function automatic bit choose_ready();
        case (ready_mode)
            READY_ALWAYS: return 1;
            READY_NEVER:  return 0;
            READY_SPARSE: return core_cycle % 4 == 0;
            default: begin
                if (ready_hold == 0) begin
                    int pick;
                    pick = random_below(100);
                    if (pick < 12) begin
                        ready_state    = 0;
                        ready_toggling = 0;
                        ready_hold     = 20 + random_below(120);
                    end else if (pick < 45) begin
                        ready_toggling = 1;
                        ready_hold     = 10 + random_below(60);
                    end else begin
                        ready_state    = 1;
                        ready_toggling = 0;
                        ready_hold     = 4 + random_below(80);
                    end
                end
                ready_hold--;
                return ready_toggling ? random_bit() : ready_state;
            end
        endcase
    endfunction

    // ========================================================================
    // Core domain: cycle process
    // ========================================================================

    // Inputs change and outputs are sampled at the falling edge, half a
    // cycle away from every rising edge of the netlist's clock tree.
    always @(negedge clk) begin : core_cycle_block
        bit                  reset_window;
        bit                  input_taken;
        bit                  ready_now;
        bit                  valid_now;
        logic [OUT_BITS-1:0] observed;

        // A random start may give clk a falling edge at time 0, before any
        // rising edge has reset the core.
        if ($realtime == 0) begin
            disable core_cycle_block;
        end
        core_cycle++;

        // core reset edges
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
            if (core_low_edges >= 3) begin
                core_checks_on = 1;
            end
        end else begin
            core_low_edges = 0;
            if (core_high_edges < 1000000) begin
                core_high_edges++;
            end
        end
        reset_window = (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges <= 1);

        // input handshake
        if (core_checks_on && steady_traffic && track_in_frame && source_valid && !ready_previous
                && rst_n && core_high_edges > 2) begin
            fail($sformatf("s_axis_tready low inside a frame at frame beat %0d with steady traffic",
                           track_count));
        end
        input_taken = source_valid && ready_previous;
        if (input_taken) begin
            accept_beat(source_index);
        end

        // output handshake
        if (out_valid_previous && ready_driven) begin
            out_next++;
        end

        // sample
        ready_now = s_axis_tready;
        valid_now = m_axis_tvalid;
        observed  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

        // check
        if (core_checks_on) begin
            if (reset_window) begin
                if (valid_now) begin
                    fail("m_axis_tvalid high during a core reset");
                end
                if (ready_now) begin
                    fail("s_axis_tready high during a core reset");
                end
            end else if (valid_now) begin
                if (out_next >= out_limit) begin
                    fail($sformatf("m_axis beat with none expected (next %0d, limit %0d)",
                                   out_next, out_limit));
                end
                if (observed !== out_beats[out_next]) begin
                    fail($sformatf("m_axis %s: tuser %0d tlast %0d tdata %040x, expected tuser %0d tlast %0d tdata %040x",
                                   describe_beat(out_next), observed[OUT_BITS-1], observed[OUT_BITS-2],
                                   observed[159:0], out_beats[out_next][OUT_BITS-1],
                                   out_beats[out_next][OUT_BITS-2], out_beats[out_next][159:0]));
                end
                if (out_next != out_announced) begin
                    compared_beats++;
                    out_announced = out_next;
                    first_appearance(out_next);
                end
            end else if (out_valid_previous && !ready_driven && rst_n && core_high_edges > 2) begin
                fail($sformatf("m_axis_tvalid dropped while stalled at %s", describe_beat(out_next)));
            end

            if (expect_closed && ready_now) begin
                fail("s_axis_tready high while the engine is disabled");
            end

            // ready after a core reset
            if (expect_ready_after_reset && rst_n) begin
                if (core_high_edges >= 2 && ready_now) begin
                    ready_seen_after_reset = 1;
                end
                if (core_high_edges == 6) begin
                    if (!ready_seen_after_reset) begin
                        fail("s_axis_tready not high within four cycles of the core leaving reset");
                    end
                    expect_ready_after_reset = 0;
                end
            end
        end
        if (reopen_due_cycle >= 0) begin
            reopen_seen |= ready_now;
            if (core_cycle >= reopen_due_cycle) begin
                if (!reopen_seen && shadow_enable && enable_address_view && !reset_window) begin
                    fail("s_axis_tready still low four cycles after a frame's last output beat");
                end
                reopen_due_cycle = -1;
            end
        end
        if (drain_watch && ready_now && drain_ready_cycle < 0) begin
            drain_ready_cycle = core_cycle;
        end

        // drive m_axis_tready
        out_valid_previous = valid_now;
        ready_driven       = choose_ready();
        m_axis_tready      = ready_driven;
        ready_high_run     = ready_driven ? ready_high_run + 1 : 0;

        // drive s_axis
        if (!source_valid || input_taken) begin
            if (source_next < source_limit && !take_bubble()) begin
                present_beat(source_next);
                source_next++;
            end else begin
                present_nothing();
            end
        end
        ready_previous = ready_now;
    end

    // ========================================================================
    // Core reset
    // ========================================================================

    // The frame in progress is lost with its report, and the source restarts
    // at restart_index in the first cycle after rst_n rises.
    task automatic core_reset(int low_cycles, int restart_index, int restart_limit,
                              int out_first, int out_last, bit expect_ready);
        @(negedge clk);
        #(DRIVE_SKEW);
        rst_n = 0;
        repeat (low_cycles) @(negedge clk);
        #(DRIVE_SKEW);

        track_in_frame    = 0;
        frame_in_progress = 0;
        drain_watch       = 0;
        while (reports.size() > 0 && !reports[reports.size() - 1].seen) begin
            void'(reports.pop_back());
        end
        out_next      = out_first;
        out_limit     = out_last;
        out_announced = -1;

        source_next   = restart_index;
        source_limit  = restart_limit;
        send_accepted = 0;
        if (source_next < source_limit) begin
            present_beat(source_next);
            source_next++;
        end else begin
            present_nothing();
        end

        expect_ready_after_reset = expect_ready;
        ready_seen_after_reset   = 0;
        core_reset_seen          = 1;
        core_release_time        = $realtime;
        rst_n                    = 1;
        @(negedge hclk);
    endtask

    // ========================================================================
    // Fabric domain: register shadow
    // ========================================================================

    function automatic bit is_config(bit [11:0] address);
        return address == ADDR_GEOMETRY
            || (address >= ADDR_TABLE_H && address < ADDR_TABLE_V + 12'h100);
    endfunction

    function automatic int address_edge_number();
        return int'(($realtime - fabric_release_time) / HCLK_PERIOD) + 1;
    endfunction

    function automatic engine_t engine_now();
        if (address_edge_number() == 1) begin
            return ENGINE_BUSY;
        end
        if (busy_hold > 0 || enable_address_view || frame_in_progress) begin
            return ENGINE_BUSY;
        end
        if (idle_confirmed) begin
            return ENGINE_IDLE;
        end
        return ENGINE_UNSURE;
    endfunction

    // Judged at the address phase, with a CTRL write still in its data phase
    // counted at its new value.
    function automatic response_t address_phase(ahb_request_t request, output engine_t engine);
        response_t expected;
        engine = engine_now();
        if (busy_hold > 0) begin
            busy_hold--;
        end
        if (request.size != 3'd2) begin
            return EXPECT_ERROR;
        end
        expected = EXPECT_OKAY;
        if (request.write && is_config(request.address)) begin
            expected = engine == ENGINE_IDLE ? EXPECT_OKAY
                     : engine == ENGINE_BUSY ? EXPECT_ERROR : EXPECT_EITHER;
        end
        if (request.write && request.address == ADDR_CTRL) begin
            if (request.data[0]) begin
                idle_confirmed = 0;
            end else if (enable_address_view) begin
                busy_hold = 1;
            end
            enable_address_view = request.data[0];
        end
        return expected;
    endfunction

    function automatic void apply_write(ahb_request_t request, engine_t engine);
        bit [11:0] address;
        bit [31:0] data;
        address = request.address;
        data    = request.data;
        if (address == ADDR_CTRL) begin
            if (data[0] && !shadow_enable) begin
                enable_time = $realtime;
            end
            shadow_enable = data[0];
            if (engine == ENGINE_IDLE) begin
                shadow_pass = data[1];
                pass_known  = 1;
            end else if (engine == ENGINE_UNSURE) begin
                pass_known = 0;
            end
        end else if (address == ADDR_INT_STATUS) begin
            if (reports.size() > 0 && data[2:0] != 0) begin
                fail("bench: INT_STATUS cleared with a frame report pending");
            end
            status_low &= ~data[2:0];
        end else if (address == ADDR_INT_ENABLE) begin
            shadow_int_enable = data[2:0];
        end else if (address == ADDR_GEOMETRY) begin
            shadow_geometry = data & GEOMETRY_MASK;
            geometry_known  = 1;
        end else if (address >= ADDR_TABLE_H && address < ADDR_TABLE_H + 12'h100) begin
            shadow_table_h[(address - ADDR_TABLE_H) >> 2] = data[5:0];
        end else if (address >= ADDR_TABLE_V && address < ADDR_TABLE_V + 12'h100) begin
            shadow_table_v[(address - ADDR_TABLE_V) >> 2] = data[5:0];
        end
    endfunction

    function automatic void check_status_read(bit [31:0] data, int edge_number);
        bit active;
        bit idle;
        bit enabled_long;
        bit frame_long;
        active = data[0];
        idle   = data[1];
        if (data[31:2] != 0) begin
            fail($sformatf("STATUS reads 0x%08x, unused bits set", data));
        end
        if (edge_number == 1) begin
            if (data != 0) begin
                fail($sformatf("STATUS reads 0x%08x in the first cycle after a fabric reset", data));
            end
            return;
        end
        if (edge_number <= 3) begin
            return;
        end
        enabled_long = shadow_enable && $realtime - enable_time > SETTLE_NS
                    && $realtime - core_release_time > SETTLE_NS && rst_n;
        frame_long   = frame_in_progress && $realtime - track_start_time > SETTLE_NS
                    && $realtime - fabric_release_time > SETTLE_NS;
        if ((enabled_long || frame_long) && !active) begin
            fail("STATUS.ACTIVE low while the core is enabled or in a frame");
        end
        if (idle && (active || enable_address_view || shadow_enable || frame_in_progress)) begin
            fail($sformatf("STATUS reads 0x%08x while ENABLE or a frame is set", data));
        end
        if (idle_confirmed && !idle) begin
            fail("STATUS.IDLE fell while the engine stayed disabled");
        end
        if (idle) begin
            idle_confirmed = 1;
        end
    endfunction

    // METAL_REV is taken from +metal_rev, because a metal-only ECO raises it
    // in the netlist while the RTL stays as frozen.
    function automatic void check_id_read(bit [31:0] data);
        if (data[31:16] != ID_BLOCK) begin
            fail($sformatf("ID reads 0x%08x, BLOCK 0x%04x, expected 0x%04x", data, data[31:16],
                           ID_BLOCK));
        end
        if (data[15:8] != ID_RELEASE) begin
            fail($sformatf("ID reads 0x%08x, RELEASE 0x%02x, expected 0x%02x", data, data[15:8],
                           ID_RELEASE));
        end
        if (data[7:0] != 8'(metal_rev)) begin
            fail($sformatf("ID reads 0x%08x, METAL_REV 0x%02x, expected 0x%02x from +metal_rev",
                           data, data[7:0], 8'(metal_rev)));
        end
    endfunction

    function automatic void check_read(ahb_request_t request, bit [31:0] data, int edge_number);
        bit [11:0] address;
        bit [31:0] expected;
        bit [31:0] known;
        bit [2:0]  high;
        address  = request.address;
        expected = 0;
        known    = '1;
        if (address == ADDR_CTRL) begin
            expected = {30'd0, shadow_pass, shadow_enable};
            if (!pass_known) begin
                known[1]    = 0;
                shadow_pass = data[1];
                pass_known  = 1;
            end
        end else if (address == ADDR_STATUS) begin
            check_status_read(data, edge_number);
            return;
        end else if (address == ADDR_INT_STATUS) begin
            high = status_high();
            if (data[31:3] != 0 || (data[2:0] & ~high) != 0 || (status_low & ~data[2:0]) != 0) begin
                fail($sformatf("INT_STATUS reads 0x%08x, expected bits %03b to %03b", data,
                               status_low, high));
            end
            return;
        end else if (address == ADDR_INT_ENABLE) begin
            expected = {29'd0, shadow_int_enable};
        end else if (address == ADDR_GEOMETRY) begin
            expected = shadow_geometry;
            if (!geometry_known) begin
                known = ~GEOMETRY_MASK;
            end
        end else if (address == ADDR_FRAMES) begin
            int done;
            int errors;
            done   = data[15:0];
            errors = data[31:16];
            if (done < frames_low || done > frames_low + reports.size()
                    || errors < error_frames_low || errors > error_frames_low + reports.size()) begin
                fail($sformatf("FRAMES reads 0x%08x, expected %0d frames (%0d with errors), %0d more pending",
                               data, frames_low, error_frames_low, reports.size()));
            end
            return;
        end else if (address == ADDR_ID) begin
            check_id_read(data);
            return;
        end else if (address >= ADDR_TABLE_H && address < ADDR_TABLE_H + 12'h100) begin
            expected = {26'd0, shadow_table_h[(address - ADDR_TABLE_H) >> 2]};
            if (!tables_known) begin
                known = 32'hFFFF_FFC0;
            end
        end else if (address >= ADDR_TABLE_V && address < ADDR_TABLE_V + 12'h100) begin
            expected = {26'd0, shadow_table_v[(address - ADDR_TABLE_V) >> 2]};
            if (!tables_known) begin
                known = 32'hFFFF_FFC0;
            end
        end
        if (((data ^ expected) & known) != 0) begin
            fail($sformatf("read of 0x%03x returns 0x%08x, expected 0x%08x", address, data, expected));
        end
    endfunction

    // ========================================================================
    // Fabric domain: AHB-Lite master
    // ========================================================================

    function automatic void add_request(bit select, bit [1:0] trans, bit write, bit [11:0] address,
                                        bit [2:0] size, bit [31:0] data, bit wait_other);
        ahb_request_t request;
        request.select     = select;
        request.trans      = trans;
        request.write      = write;
        request.address    = address;
        request.size       = size;
        request.data       = data;
        request.wait_other = wait_other;
        ahb_requests.push_back(request);
    endfunction

    function automatic void add_write(bit [11:0] address, bit [31:0] data);
        add_request(1, 2'b10, 1, address, 3'd2, data, 0);
    endfunction

    function automatic void add_read(bit [11:0] address);
        add_request(1, 2'b10, 0, address, 3'd2, 0, 0);
    endfunction

    function automatic void bus_present(ahb_request_t request);
        ahb_hsel   = request.select;
        ahb_htrans = request.trans;
        ahb_hwrite = request.write;
        ahb_haddr  = request.address;
        ahb_hsize  = request.size;
    endfunction

    // Idle cycles carry random address-phase values that no slave may take.
    function automatic void bus_idle();
        ahb_hsel   = random_bit();
        ahb_htrans = {~ahb_hsel & random_bit(), random_bit()};
        ahb_hwrite = random_bit();
        ahb_haddr  = random_next();
        ahb_hsize  = random_next();
    endfunction

    // One process runs the bus, so that its loop is built once. ahb_run
    // hands it the queue at a falling edge of hclk and returns at the
    // falling edge after the last data phase.
    bit ahb_start = 0;

    task automatic ahb_run();
        ahb_start = 1;
        wait (!ahb_start);
    endtask

    initial begin
        forever begin
            wait (ahb_start);
            ahb_engine();
            ahb_start = 0;
        end
    end

    // Runs every queued request back to back, checking each response.
    task automatic ahb_engine();
        int           count;
        int           next_request;
        int           presented;
        int           data_request;
        int           taken_request;
        bit           error_first_seen;
        bit           advance;
        bit           ready;
        bit           hready_now;
        bit           response;
        bit [31:0]    read_data;
        bit           apply_pending;
        ahb_request_t apply_request;
        engine_t      apply_engine;
        response_t    expectations [$];
        engine_t      engines      [$];
        int           edges        [$];

        count            = ahb_requests.size();
        next_request     = 0;
        presented        = -1;
        data_request     = -1;
        error_first_seen = 0;
        advance          = 1;
        apply_pending    = 0;
        ahb_busy         = 1;
        result_error.delete();
        result_data.delete();
        for (int i = 0; i < count; i++) begin
            result_error.push_back(0);
            result_data.push_back(0);
            expectations.push_back(EXPECT_OKAY);
            engines.push_back(ENGINE_UNSURE);
            edges.push_back(0);
        end

        forever begin
            // write completed at the last rising edge
            if (apply_pending) begin
                apply_write(apply_request, apply_engine);
                apply_pending = 0;
            end

            // data-phase response
            ready     = ahb_hreadyout;
            response  = ahb_hresp;
            read_data = ahb_hrdata;
            if (data_request >= 0) begin
                if (!ready) begin
                    if (!response) begin
                        fail("AHB OKAY response with a wait state");
                    end
                    if (error_first_seen) begin
                        fail("AHB ERROR response longer than two cycles");
                    end
                    error_first_seen = 1;
                end else begin
                    ahb_request_t request;
                    request = ahb_requests[data_request];
                    if (response && !error_first_seen) begin
                        fail($sformatf("AHB ERROR response to 0x%03x without its first cycle",
                                       request.address));
                    end
                    if (!response && error_first_seen) begin
                        fail($sformatf("AHB ERROR response to 0x%03x ended without HRESP",
                                       request.address));
                    end
                    result_error[data_request] = response;
                    result_data[data_request]  = read_data;
                    if (expectations[data_request] == EXPECT_OKAY && response) begin
                        fail($sformatf("AHB %s of 0x%03x size %0d answered ERROR, expected OKAY",
                                       request.write ? "write" : "read", request.address,
                                       request.size));
                    end
                    if (expectations[data_request] == EXPECT_ERROR && !response) begin
                        fail($sformatf("AHB %s of 0x%03x size %0d answered OKAY, expected ERROR",
                                       request.write ? "write" : "read", request.address,
                                       request.size));
                    end
                    if (!response) begin
                        if (request.write) begin
                            apply_pending = 1;
                            apply_request = request;
                            apply_engine  = engines[data_request];
                        end else begin
                            check_read(request, read_data, edges[data_request]);
                        end
                    end
                    error_first_seen = 0;
                end
            end else if (!ready || response) begin
                fail("AHB response without a transfer");
            end

            // done once nothing is left in either phase
            if (next_request >= count && presented < 0 && data_request < 0 && !apply_pending) begin
                bus_idle();
                ahb_hwdata = random_next();
                break;
            end

            // address phase
            hready_other_low = 0;
            if (advance) begin
                if (next_request < count) begin
                    presented = next_request;
                    next_request++;
                    bus_present(ahb_requests[presented]);
                    if (ahb_requests[presented].wait_other && data_request < 0) begin
                        hready_other_low = 1;
                    end
                end else begin
                    presented = -1;
                    bus_idle();
                end
            end
            hready_now    = ready && !hready_other_low;
            taken_request = -1;
            if (hready_now && presented >= 0) begin
                if (ahb_requests[presented].select && ahb_requests[presented].trans[1]) begin
                    taken_request               = presented;
                    edges[presented]            = address_edge_number();
                    expectations[presented]     = address_phase(ahb_requests[presented],
                                                                engines[presented]);
                end
            end

            // write data of the current data phase
            if (data_request >= 0 && ahb_requests[data_request].write) begin
                ahb_hwdata = ahb_requests[data_request].data;
            end else begin
                ahb_hwdata = random_next();
            end

            // next cycle
            if (ready) begin
                data_request = taken_request;
            end
            advance = hready_now;
            if (advance) begin
                presented = -1;
            end
            @(negedge hclk);
        end
        ahb_requests.delete();
        ahb_busy = 0;
    endtask

    task automatic hclk_edge();
        @(negedge hclk);
    endtask

    // ========================================================================
    // Fabric domain: monitor
    // ========================================================================

    always @(negedge hclk) begin
        #(MONITOR_SKEW);
        merge_due_reports();
        if (fabric_checks_on) begin
            if (fabric_in_reset) begin
                if (irq) begin
                    fail("irq high during a fabric reset");
                end
                if (!ahb_hreadyout || ahb_hresp) begin
                    fail("AHB response not OKAY during a fabric reset");
                end
            end else begin
                if (irq_must_previous && !irq) begin
                    fail($sformatf("irq low with INT_STATUS %03b and INT_ENABLE %03b", status_low,
                                   shadow_int_enable));
                end
                if (!irq_may_previous && irq) begin
                    fail($sformatf("irq high with INT_STATUS %03b and INT_ENABLE %03b", status_high(),
                                   shadow_int_enable));
                end
                if (!ahb_busy && (!ahb_hreadyout || ahb_hresp)) begin
                    fail("AHB response without a transfer");
                end
            end
        end
        irq_must_previous = !fabric_in_reset && (status_low & shadow_int_enable) != 0;
        irq_may_previous  = !fabric_in_reset && (status_high() & shadow_int_enable) != 0;
    end

    // ========================================================================
    // Fabric reset
    // ========================================================================

    // Called at a falling edge of hclk. The reset acts at the next rising
    // edge, and the shadow follows at the falling edge after it.
    task automatic fabric_reset_begin();
        hresetn = 0;
        bus_idle();
        hclk_edge();
        fabric_reset_acted();
    endtask

    function automatic void fabric_reset_acted();
        fabric_in_reset     = 1;
        shadow_enable       = 0;
        enable_address_view = 0;
        shadow_int_enable   = 0;
        status_low          = 0;
        frames_low          = 0;
        error_frames_low    = 0;
        idle_confirmed      = 0;
        busy_hold           = 0;
    endfunction

    // A reset that meets the first cycle of an ERROR response must still
    // leave HREADYOUT high and HRESP low.
    task automatic fabric_reset_in_error();
        ahb_busy   = 1;
        ahb_hsel   = 1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1;
        ahb_haddr  = ADDR_INT_ENABLE;
        ahb_hsize  = 3'd1;
        hclk_edge();
        bus_idle();
        if (ahb_hreadyout || !ahb_hresp) begin
            fail("AHB ERROR response missing for a halfword write");
        end
        hresetn = 0;
        hclk_edge();
        fabric_reset_acted();
        ahb_busy = 0;
        fabric_reset_end(2);
    endtask

    // Address phases offered during the reset must be ignored. The release
    // falls on the same edge as the first queued transfer, if any.
    task automatic fabric_reset_end(int ignored_cycles);
        for (int i = 0; i < ignored_cycles; i++) begin
            ahb_hsel   = 1;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1;
            ahb_hsize  = 3'd2;
            ahb_hwdata = random_next();
            case (i % 4)
                0:       ahb_haddr = ADDR_GEOMETRY;
                1:       ahb_haddr = ADDR_INT_ENABLE;
                2:       ahb_haddr = ADDR_TABLE_H + 12'(4 * random_below(TABLE_SIZE));
                default: ahb_haddr = ADDR_CTRL;
            endcase
            hclk_edge();
        end
        hresetn             = 1;
        fabric_in_reset     = 0;
        fabric_release_time = $realtime;
        if (ahb_requests.size() > 0) begin
            ahb_run();
        end else begin
            bus_idle();
            hclk_edge();
        end
    endtask

    task automatic fabric_reset(int low_cycles);
        fabric_reset_begin();
        fabric_reset_end(low_cycles - 1);
    endtask

    // ========================================================================
    // Scenario steps
    // ========================================================================

    task automatic expect_read(bit [11:0] address, bit [31:0] value);
        add_read(address);
        ahb_run();
        if (result_data[0] != value) begin
            fail($sformatf("read of 0x%03x returns 0x%08x, expected 0x%08x", address, result_data[0],
                           value));
        end
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data);
        add_write(address, data);
        ahb_run();
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data);
        add_read(address);
        ahb_run();
        data = result_data[0];
    endtask

    task automatic wait_idle();
        bit [31:0] status;
        realtime   start;
        start = $realtime;
        forever begin
            read_register(ADDR_STATUS, status);
            if (status[1]) begin
                break;
            end
            if ($realtime - start > 3000.0) begin
                fail("STATUS.IDLE never rose");
            end
            repeat (2) hclk_edge();
        end
    endtask

    task automatic wait_active();
        bit [31:0] status;
        realtime   start;
        start = $realtime;
        forever begin
            read_register(ADDR_STATUS, status);
            if (status[0]) begin
                break;
            end
            if ($realtime - start > 200.0) begin
                fail("STATUS.ACTIVE never rose after ENABLE");
            end
        end
    endtask

    task automatic power_up();
        fabric_in_reset = 1;
        @(posedge hclk);
        hclk_edge();
        fabric_checks_on = 1;
        repeat (8) hclk_edge();

        // first address phase after the release
        add_read(ADDR_STATUS);
        add_read(ADDR_INT_STATUS);
        add_read(ADDR_INT_ENABLE);
        add_read(ADDR_FRAMES);
        add_read(ADDR_CTRL);
        fabric_reset(1);
        core_reset_release();
        repeat (4) hclk_edge();
        wait_idle();
    endtask

    task automatic core_reset_release();
        @(negedge clk);
        #(DRIVE_SKEW);
        core_release_time = $realtime;
        rst_n             = 1;
        hclk_edge();
    endtask

    task automatic program_case();
        add_write(ADDR_GEOMETRY, case_geometry);
        for (int n = 0; n < TABLE_SIZE; n++) begin
            add_write(ADDR_TABLE_H + 12'(4 * n), {26'd0, case_table_h[n]});
        end
        for (int n = 0; n < TABLE_SIZE; n++) begin
            add_write(ADDR_TABLE_V + 12'(4 * n), {26'd0, case_table_v[n]});
        end
        ahb_run();
        foreach (result_error[i]) begin
            if (result_error[i]) begin
                fail("configuration write refused while idle");
            end
        end
        tables_known = 1;
    endtask

    task automatic enable_engine();
        write_register(ADDR_CTRL, {30'd0, case_pass, 1'b1});
    endtask

    task automatic disable_engine();
        write_register(ADDR_CTRL, {30'd0, case_pass, 1'b0});
        wait_idle();
    endtask

    task automatic start_case(string name);
        load_case(name);
        program_case();
        write_register(ADDR_INT_ENABLE, 32'h7);
        write_register(ADDR_CTRL, {30'd0, case_pass, 1'b0});
        expect_read(ADDR_CTRL, {30'd0, case_pass, 1'b0});
    endtask

    // Frames first to last, optionally with the junk beats ahead of each,
    // and with the first frame's TUSER beat held back until released.
    task automatic send_frames(int first, int last, bit with_junk, bit hold_first);
        if (source_valid || source_next < source_limit || out_next < out_limit) begin
            fail("bench: frames sent while earlier traffic is outstanding");
        end
        source_next   = with_junk && first > 0 ? frame_end[first - 1] : frame_start[first];
        source_next   = with_junk && first == 0 ? 0 : source_next;
        source_limit  = hold_first ? frame_start[first] : frame_end[last];
        out_next      = first * beats_per_frame;
        out_limit     = (last + 1) * beats_per_frame;
        out_announced = -1;
        send_accepted = 0;
    endtask

    task automatic release_frames(int last);
        source_limit = frame_end[last];
    endtask

    task automatic wait_outputs();
        realtime start;
        start = $realtime;
        while (out_next < out_limit) begin
            hclk_edge();
            if ($realtime - start > 40000.0) begin
                fail($sformatf("output stops at %s", describe_beat(out_next)));
            end
        end
    endtask

    task automatic wait_reports();
        realtime start;
        start = $realtime;
        while (reports.size() > 0) begin
            hclk_edge();
            if ($realtime - start > 3000.0) begin
                fail("bench: frame report window never closed");
            end
        end
        repeat (2) hclk_edge();
    endtask

    task automatic wait_sent(int count);
        realtime start;
        start = $realtime;
        while (send_accepted < count) begin
            hclk_edge();
            if ($realtime - start > 20000.0) begin
                fail($sformatf("input stops after %0d beats", accepted_total));
            end
        end
    endtask

    task automatic check_counters(bit [2:0] status, int done, int errors);
        wait_outputs();
        wait_reports();
        expect_read(ADDR_INT_STATUS, {29'd0, status});
        expect_read(ADDR_FRAMES, {16'(errors), 16'(done)});
    endtask

    task automatic finish_run();
        wait_outputs();
        wait_reports();
        repeat (20) hclk_edge();
        add_read(ADDR_INT_STATUS);
        add_read(ADDR_FRAMES);
        add_read(ADDR_CTRL);
        add_read(ADDR_GEOMETRY);
        ahb_run();
        pass_run();
    endtask

    task automatic set_traffic(ready_mode_t mode, int bubbles, int gaps);
        ready_mode     = mode;
        bubble_percent = bubbles;
        gap_permille   = gaps;
        steady_traffic = mode == READY_ALWAYS && bubbles == 0 && gaps == 0;
    endtask

    // Busy-time register traffic: every register and table entry read back,
    // and configuration writes refused.
    task automatic busy_traffic();
        add_read(ADDR_CTRL);
        add_read(ADDR_STATUS);
        add_read(ADDR_INT_ENABLE);
        add_read(ADDR_GEOMETRY);
        for (int n = 0; n < TABLE_SIZE; n++) begin
            add_read(ADDR_TABLE_H + 12'(4 * n));
            add_read(ADDR_TABLE_V + 12'(4 * n));
        end
        add_write(ADDR_GEOMETRY, 32'h0003_0005);
        add_write(ADDR_TABLE_H + 12'h0FC, 32'h0000_0015);
        add_write(ADDR_TABLE_V, 32'h0000_002A);
        add_read(ADDR_GEOMETRY);
        add_read(ADDR_TABLE_H + 12'h0FC);
        add_read(ADDR_TABLE_V);
        add_read(ADDR_STATUS);
        ahb_run();
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    // Frames back to back with rows and stripes back to back, optionally
    // under random back-pressure and source bubbles.
    task automatic run_frames(string name, bit stalls);
        int done_before;
        start_case(name);
        done_before = frames_low;
        if (stalls) begin
            set_traffic(READY_RANDOM, 12, 8);
        end else begin
            set_traffic(READY_ALWAYS, 0, 0);
        end
        enable_engine();
        send_frames(0, frame_count - 1, 1, 0);
        wait_sent(600);
        busy_traffic();
        wait_sent((frame_count - 1) * beats_per_frame + 300);
        add_write(ADDR_CTRL, {30'd0, case_pass, 1'b1});
        add_read(ADDR_CTRL);
        add_read(ADDR_STATUS);
        ahb_run();
        check_counters(FRAME_DONE, done_before + frame_count, 0);
        write_register(ADDR_INT_STATUS, 32'h7);
        expect_read(ADDR_INT_STATUS, 0);
        disable_engine();
    endtask

    task automatic test_pass1();
        run_frames(case_option == "" ? "pass1_frames" : case_option, 0);
        finish_run();
    endtask

    task automatic test_pass2();
        run_frames(case_option == "" ? "pass2_frames" : case_option, 0);
        finish_run();
    endtask

    task automatic test_stall();
        run_frames("pass1_frames", 1);
        run_frames("pass2_frames", 1);
        finish_run();
    endtask

    // One frame at full rate, which gives the throughput figure and the
    // activity for the power analysis.
    task automatic test_workload();
        start_case(case_option == "" ? "workload" : case_option);
        set_traffic(READY_ALWAYS, 0, 0);
        enable_engine();
        wait_active();
        send_frames(0, 0, 0, 0);
        wait_outputs();
        $display("FIGURE frame_start_ns %0d", int'(track_start_time));
        $display("FIGURE frame_end_ns %0d", int'($realtime));
        $display("FIGURE pixels_per_kcycle %0d", last_rate);
        if (last_rate < 1000) begin
            fail($sformatf("throughput %0d pixels per kcycle, below 1000", last_rate));
        end
        check_counters(FRAME_DONE, 1, 0);
        finish_run();
    endtask

    // Core reset alone in mid-row with the output FIFO full, a restart with
    // TUSER in the first cycle after the release, and a second reset during
    // a pass-1 drain.
    task automatic test_core_reset();
        int target;
        start_case(case_option == "" ? "pass1_frames" : case_option);
        set_traffic(READY_RANDOM, 5, 0);
        enable_engine();
        send_frames(0, 0, 0, 0);
        target = COLUMNS + 40 + random_below(180);
        wait_sent(target);
        set_traffic(READY_NEVER, 5, 0);
        repeat (12) hclk_edge();
        core_reset(6 + random_below(6), frame_start[1], frame_end[1],
                   beats_per_frame, 2 * beats_per_frame, 1);
        set_traffic(READY_RANDOM, 5, 0);
        check_counters(FRAME_DONE, 1, 0);

        // reset in a pass-1 drain
        write_register(ADDR_INT_STATUS, 32'h7);
        send_frames(0, 0, 0, 0);
        wait_sent(beats_per_frame);
        repeat (40) hclk_edge();
        if (out_next >= out_limit) begin
            fail("bench: drain over before the core reset");
        end
        set_traffic(READY_NEVER, 0, 0);
        hclk_edge();
        set_traffic(READY_RANDOM, 0, 0);
        core_reset(4, frame_start[0], frame_end[0], 0, beats_per_frame, 1);
        check_counters(FRAME_DONE, 2, 0);

        // reset while disabled, with TUSER waiting
        disable_engine();
        send_frames(1, 1, 0, 0);
        expect_closed = 1;
        repeat (8) hclk_edge();
        core_reset(6, frame_start[1], frame_end[1], beats_per_frame, 2 * beats_per_frame, 0);
        repeat (20) hclk_edge();
        expect_closed = 0;
        if (send_accepted != 0) begin
            fail("beat accepted after a core reset while the engine is disabled");
        end
        enable_engine();
        check_counters(FRAME_DONE, 3, 0);
        finish_run();
    endtask

    // Fabric reset alone in mid-frame, and across the end of a frame.
    task automatic test_fabric_reset();
        start_case(case_option == "" ? "pass2_frames" : case_option);
        set_traffic(READY_RANDOM, 8, 0);
        enable_engine();
        send_frames(0, 0, 0, 0);
        check_counters(FRAME_DONE, 1, 0);
        send_frames(1, 1, 0, 0);
        wait_sent(300 + random_below(200));

        // mid-frame, with a write and a read in the first cycles after it
        add_write(ADDR_INT_ENABLE, 32'h5);
        add_read(ADDR_INT_ENABLE);
        add_read(ADDR_CTRL);
        add_read(ADDR_INT_STATUS);
        add_read(ADDR_FRAMES);
        add_read(ADDR_GEOMETRY);
        for (int n = 0; n < TABLE_SIZE; n++) begin
            add_read(ADDR_TABLE_H + 12'(4 * n));
            add_read(ADDR_TABLE_V + 12'(4 * n));
        end
        fabric_reset(5);
        if (result_error[0] || result_data[1] != 32'h5) begin
            fail("write in the first cycle after a fabric reset lost");
        end
        if (result_data[2] != {30'd0, case_pass, 1'b0}) begin
            fail($sformatf("CTRL reads 0x%08x after a fabric reset", result_data[2]));
        end
        write_register(ADDR_INT_ENABLE, 32'h7);
        check_counters(FRAME_DONE, 1, 0);
        wait_idle();

        // across the end of a frame
        write_register(ADDR_CTRL, {30'd0, case_pass, 1'b1});
        wait_active();
        set_traffic(READY_ALWAYS, 0, 0);
        send_frames(0, 0, 0, 0);
        wait_sent(beats_per_frame - 24);
        add_write(ADDR_GEOMETRY, case_geometry);
        add_read(ADDR_STATUS);
        add_read(ADDR_CTRL);
        add_read(ADDR_GEOMETRY);
        fabric_reset_begin();
        begin
            int low_cycles;
            low_cycles = 0;
            while (out_next < out_limit || low_cycles < 20) begin
                hclk_edge();
                low_cycles++;
            end
        end
        repeat (4) hclk_edge();
        send_frames(1, 1, 0, 0);
        expect_closed = 1;
        repeat (20) hclk_edge();
        fabric_reset_end(4);
        if (!result_error[0]) begin
            fail("GEOMETRY write in the first cycle after a fabric reset not refused");
        end
        if (result_data[2] != {30'd0, case_pass, 1'b0}) begin
            fail($sformatf("CTRL reads 0x%08x after a fabric reset", result_data[2]));
        end
        write_register(ADDR_INT_ENABLE, 32'h1);
        wait_reports();
        wait_idle();
        if (send_accepted != 0) begin
            fail("TUSER beat accepted after a fabric reset cleared ENABLE");
        end
        expect_closed = 0;
        write_register(ADDR_CTRL, {30'd0, case_pass, 1'b1});
        check_counters(FRAME_DONE, 2, 0);
        finish_run();
    endtask

    // Offset of a TUSER offer from the rising edge of hclk after now.
    task automatic offer_tuser_at(int last, real offset);
        int  limit;
        real delay;
        limit = frame_end[last];
        delay = HCLK_PERIOD / 2.0 + offset;
        fork
            begin
                #(delay);
                source_limit = limit;
            end
        join_none
    endtask

    task automatic report_race(string what, realtime edge_time);
        if (frames_started > 0 && track_start_time > edge_time - 10.0) begin
            $display("%s: TUSER accepted %0.2f ns from the address edge", what,
                     track_start_time - edge_time);
        end else begin
            $display("%s: TUSER not accepted in the race", what);
        end
    endtask

    // Runs a held frame to its end whether or not the core took its TUSER
    // beat in a race, enabling the engine again if it did not.
    task automatic complete_race_frame(int started_before);
        repeat (20) hclk_edge();
        if (frames_started == started_before) begin
            wait_idle();
            repeat (10) hclk_edge();
            if (frames_started != started_before) begin
                fail("TUSER beat accepted while the engine is disabled");
            end
            write_register(ADDR_CTRL, {30'd0, case_pass, 1'b1});
        end
        wait_outputs();
    endtask

    // Table writes and a fabric reset within 3 ns of TUSER beats.
    task automatic test_table_race();
        int        entry;
        bit [5:0]  old_value;
        realtime   edge_time;
        int        started;

        start_case(case_option == "" ? "short1" : case_option);
        set_traffic(READY_ALWAYS, 0, 0);
        entry     = random_below(TABLE_SIZE);
        old_value = case_table_h[entry];

        // write while ENABLE is 1
        enable_engine();
        wait_active();
        send_frames(0, 0, 0, 1);
        repeat (3) hclk_edge();
        started   = frames_started;
        edge_time = $realtime + 1.5 * HCLK_PERIOD;
        offer_tuser_at(0, HCLK_PERIOD - 2.5 + 0.1 * random_below(40));
        hclk_edge();
        add_write(ADDR_TABLE_H + 12'(4 * entry), {26'd0, ~old_value});
        ahb_run();
        if (!result_error[0]) begin
            fail("table write near TUSER accepted while ENABLE is 1");
        end
        report_race("table write with ENABLE", edge_time);
        complete_race_frame(started);
        check_counters(FRAME_DONE, 1, 0);
        expect_read(ADDR_TABLE_H + 12'(4 * entry), {26'd0, old_value});

        // write right after ENABLE clears
        send_frames(1, 1, 0, 1);
        repeat (4) hclk_edge();
        started   = frames_started;
        edge_time = $realtime + 1.5 * HCLK_PERIOD;
        offer_tuser_at(1, HCLK_PERIOD - 2.5 + 0.1 * random_below(40));
        add_write(ADDR_CTRL, {30'd0, case_pass, 1'b0});
        add_write(ADDR_TABLE_H + 12'(4 * entry), {26'd0, ~old_value});
        ahb_run();
        if (!result_error[1]) begin
            fail("table write right after ENABLE cleared accepted while ACTIVE");
        end
        report_race("table write after ENABLE cleared", edge_time);
        complete_race_frame(started);
        check_counters(FRAME_DONE, 2, 0);
        expect_read(ADDR_TABLE_H + 12'(4 * entry), {26'd0, old_value});
        wait_idle();

        // fabric reset near TUSER
        enable_engine();
        wait_active();
        send_frames(0, 0, 0, 1);
        repeat (3) hclk_edge();
        started   = frames_started;
        edge_time = $realtime + 1.5 * HCLK_PERIOD;
        offer_tuser_at(0, HCLK_PERIOD - 2.5 + 0.1 * random_below(40));
        hclk_edge();
        add_read(ADDR_CTRL);
        add_read(ADDR_TABLE_H + 12'(4 * entry));
        fabric_reset(3);
        report_race("fabric reset", edge_time);
        write_register(ADDR_INT_ENABLE, 32'h7);
        complete_race_frame(started);
        check_counters(FRAME_DONE, 1, 0);
        wait_idle();

        // write while idle, with TUSER offered, across a fabric reset
        send_frames(1, 1, 0, 1);
        release_frames(1);
        expect_closed = 1;
        repeat (8) hclk_edge();
        fabric_reset(16);
        wait_idle();
        write_register(ADDR_INT_ENABLE, 32'h7);
        if (frames_started != started + 1) begin
            fail("TUSER beat accepted while the engine is disabled");
        end
        add_write(ADDR_TABLE_V + 12'(4 * entry), {26'd0, ~case_table_v[entry]});
        add_read(ADDR_TABLE_V + 12'(4 * entry));
        add_write(ADDR_TABLE_V + 12'(4 * entry), {26'd0, case_table_v[entry]});
        add_read(ADDR_TABLE_V + 12'(4 * entry));
        ahb_run();
        if (result_error[0] || result_data[1] != {26'd0, ~case_table_v[entry]}) begin
            fail("table write while idle not taken");
        end
        expect_closed = 0;
        enable_engine();
        wait_outputs();
        check_counters(FRAME_DONE, 1, 0);
        finish_run();
    endtask

    // Transfers in the first cycle after each fabric reset, and TUSER in the
    // first cycle after a core reset.
    task automatic test_first_cycle();
        bit [5:0] old_value;

        start_case(case_option == "" ? "short2" : case_option);
        set_traffic(READY_ALWAYS, 0, 0);
        old_value = case_table_v[9];
        enable_engine();
        send_frames(0, 0, 0, 0);
        wait_sent(100 + random_below(200));

        // write, then read back
        add_write(ADDR_INT_ENABLE, 32'h6);
        add_read(ADDR_INT_ENABLE);
        add_read(ADDR_CTRL);
        fabric_reset(2 + random_below(4));
        if (result_error[0] || result_data[1] != 32'h6) begin
            fail("write in the first cycle after a fabric reset lost");
        end
        check_counters(FRAME_DONE, 1, 0);

        // read of a kept register
        add_read(ADDR_GEOMETRY);
        add_read(ADDR_CTRL);
        fabric_reset(3);
        if (result_data[0] != case_geometry) begin
            fail($sformatf("GEOMETRY reads 0x%08x in the first cycle after a fabric reset",
                           result_data[0]));
        end

        // configuration write refused until IDLE
        add_write(ADDR_TABLE_V + 12'h024, {26'd0, ~old_value});
        add_read(ADDR_TABLE_V + 12'h024);
        fabric_reset(4);
        if (!result_error[0]) begin
            fail("table write in the first cycle after a fabric reset accepted");
        end
        wait_idle();
        write_register(ADDR_INT_ENABLE, 32'h7);

        // TUSER in the first cycle after a core reset
        enable_engine();
        wait_active();
        core_reset(5, frame_start[1], frame_end[1], beats_per_frame, 2 * beats_per_frame, 1);
        check_counters(FRAME_DONE, 1, 0);
        finish_run();
    endtask

    // Fabric reset during pass 2 with the next TUSER waiting.
    task automatic test_pass_race();
        realtime edge_time;
        int      started;

        start_case(case_option == "" ? "pass2_frames" : case_option);
        if (!case_pass) begin
            fail("bench: the pass race needs a pass-2 case");
        end
        set_traffic(READY_ALWAYS, 0, 0);
        enable_engine();
        send_frames(0, 0, 0, 0);
        check_counters(FRAME_DONE, 1, 0);
        send_frames(1, 1, 0, 1);
        repeat (3) hclk_edge();
        started   = frames_started;
        edge_time = $realtime + HCLK_PERIOD / 2.0;
        offer_tuser_at(1, -0.8 + 0.1 * random_below(16));
        add_read(ADDR_STATUS);
        add_read(ADDR_CTRL);
        add_read(ADDR_GEOMETRY);
        fabric_reset(4);
        if (result_data[1] != 32'h2) begin
            fail($sformatf("CTRL reads 0x%08x after a fabric reset in pass 2", result_data[1]));
        end
        report_race("pass race", edge_time);
        write_register(ADDR_INT_ENABLE, 32'h7);
        complete_race_frame(started);
        check_counters(FRAME_DONE, 1, 0);
        wait_idle();
        expect_read(ADDR_CTRL, 32'h2);
        finish_run();
    endtask

    // TLAST and TUSER errors, interrupts, counters and clearing.
    task automatic test_errors();
        start_case("errors");
        write_register(ADDR_INT_ENABLE, 32'h0);
        set_traffic(READY_RANDOM, 4, 0);
        enable_engine();
        send_frames(0, 0, 0, 0);
        check_counters(FRAME_DONE | TLAST_ERROR | TUSER_ERROR, 1, 1);

        // each enable bit alone, then W1C one bit at a time
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
            write_register(ADDR_INT_ENABLE, 32'(1 << bit_index));
            repeat (2) hclk_edge();
        end
        write_register(ADDR_INT_ENABLE, 32'h0);
        write_register(ADDR_INT_ENABLE, 32'h7);
        write_register(ADDR_INT_STATUS, 32'h0);
        expect_read(ADDR_INT_STATUS, 32'h7);
        for (int bit_index = 2; bit_index >= 0; bit_index--) begin
            write_register(ADDR_INT_STATUS, 32'(1 << bit_index));
            expect_read(ADDR_INT_STATUS, 32'h7 >> (3 - bit_index));
        end
        send_frames(1, 1, 0, 0);
        check_counters(FRAME_DONE, 2, 1);
        write_register(ADDR_INT_STATUS, 32'hFFFF_FFFF);
        disable_engine();

        // TUSER error alone, then TLAST errors alone, in pass 2
        start_case("errors2");
        write_register(ADDR_INT_ENABLE, 32'h6);
        set_traffic(READY_ALWAYS, 0, 0);
        enable_engine();
        send_frames(0, 0, 0, 0);
        check_counters(FRAME_DONE | TUSER_ERROR, 3, 2);
        write_register(ADDR_INT_STATUS, 32'h7);
        send_frames(1, 1, 0, 0);
        check_counters(FRAME_DONE | TLAST_ERROR, 4, 3);
        write_register(ADDR_INT_STATUS, 32'h7);

        // TUSER error via full buffer
        // A sink that takes one beat in four keeps both entries full, so
        // every beat enters the second entry.
        set_traffic(READY_SPARSE, 0, 0);
        send_frames(0, 0, 0, 0);
        check_counters(FRAME_DONE | TUSER_ERROR, 5, 4);
        write_register(ADDR_INT_STATUS, 32'h7);
        disable_engine();

        // junk ahead of TUSER
        start_case("junk");
        set_traffic(READY_RANDOM, 10, 0);
        enable_engine();
        send_frames(0, 0, 1, 0);
        check_counters(FRAME_DONE, 6, 4);
        if (junk_accepted != frame_start[0]) begin
            fail($sformatf("%0d junk beats accepted, expected %0d", junk_accepted, frame_start[0]));
        end

        // counters and status cleared by a fabric reset
        add_read(ADDR_FRAMES);
        add_read(ADDR_INT_STATUS);
        fabric_reset(3);
        if (result_data[0] != 0 || result_data[1] != 0) begin
            fail("FRAMES or INT_STATUS kept through a fabric reset");
        end
        finish_run();
    endtask

    // Register map, access rules and CTRL behaviour.
    task automatic test_registers();
        bit [11:0] unlisted [12];

        load_case(case_option == "" ? "short1" : case_option);
        set_traffic(READY_ALWAYS, 0, 0);

        // reset values
        add_read(ADDR_CTRL);
        add_read(ADDR_STATUS);
        add_read(ADDR_INT_STATUS);
        add_read(ADDR_INT_ENABLE);
        add_read(ADDR_FRAMES);
        add_read(ADDR_ID);
        ahb_run();
        if (result_data[0][0] || result_data[1] != 32'h2 || result_data[2] != 0
                || result_data[3] != 0 || result_data[4] != 0) begin
            fail("register reset values");
        end

        // unlisted addresses
        unlisted = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h080, 12'h0FC,
                     12'h300, 12'h3FC, 12'h400, 12'h800, 12'hC00, 12'hFFC};
        foreach (unlisted[i]) begin
            add_write(unlisted[i], 32'hFFFF_FFFF);
            add_read(unlisted[i]);
        end
        add_write(ADDR_STATUS, 32'hFFFF_FFFF);
        add_write(ADDR_FRAMES, 32'hFFFF_FFFF);
        add_read(ADDR_STATUS);
        add_read(ADDR_FRAMES);
        add_read(ADDR_CTRL);
        add_read(ADDR_INT_ENABLE);
        ahb_run();

        // transfer sizes
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                add_request(1, 2'b10, 1, ADDR_INT_ENABLE, 3'(size), 32'h7, 0);
                add_request(1, 2'b11, 0, ADDR_INT_ENABLE, 3'(size), 0, 0);
                add_request(1, 2'b10, 1, ADDR_GEOMETRY, 3'(size), 32'h5, 0);
                add_request(1, 2'b10, 1, ADDR_CTRL, 3'(size), 32'h3, 0);
                add_request(1, 2'b10, 1, ADDR_TABLE_V + 12'h010, 3'(size), 32'h11, 0);
            end
        end
        add_read(ADDR_INT_ENABLE);
        add_read(ADDR_CTRL);
        ahb_run();

        // fabric reset during an ERROR response, ID read right after it
        add_read(ADDR_ID);
        add_read(ADDR_INT_ENABLE);
        fabric_reset_in_error();
        wait_idle();

        // transfers not taken: another slave, BUSY, IDLE, and a wait state
        add_request(0, 2'b10, 1, ADDR_INT_ENABLE, 3'd2, 32'h7, 0);
        add_request(1, 2'b01, 1, ADDR_INT_ENABLE, 3'd2, 32'h7, 0);
        add_request(1, 2'b00, 1, ADDR_INT_ENABLE, 3'd2, 32'h7, 0);
        add_request(1, 2'b00, 1, ADDR_INT_ENABLE, 3'd1, 32'h7, 0);
        add_request(1, 2'b10, 0, ADDR_INT_ENABLE, 3'd1, 0, 1);
        add_request(1, 2'b10, 1, ADDR_INT_ENABLE, 3'd2, 32'h2, 1);
        add_read(ADDR_INT_ENABLE);
        ahb_run();
        if (result_data[6] != 32'h2) begin
            fail("write after a wait state of another slave lost");
        end

        // field masks
        add_write(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
        add_write(ADDR_GEOMETRY, 32'hFFFF_FFFF);
        add_write(ADDR_TABLE_H + 12'h0FC, 32'hFFFF_FFFF);
        add_write(ADDR_TABLE_V, 32'hFFFF_FFC0);
        add_write(ADDR_CTRL, 32'hFFFF_FFFE);
        add_read(ADDR_INT_ENABLE);
        add_read(ADDR_GEOMETRY);
        add_read(ADDR_TABLE_H + 12'h0FC);
        add_read(ADDR_TABLE_V);
        add_read(ADDR_CTRL);
        add_write(ADDR_INT_ENABLE, 32'h0);
        add_write(ADDR_CTRL, 32'h0);
        add_read(ADDR_CTRL);
        ahb_run();
        if (result_data[5] != 32'h7 || result_data[6] != GEOMETRY_MASK || result_data[7] != 32'h3F
                || result_data[8] != 0 || result_data[9] != 32'h2 || result_data[12] != 0) begin
            fail("register field masks");
        end

        // every table entry
        for (int n = 0; n < TABLE_SIZE; n++) begin
            add_write(ADDR_TABLE_H + 12'(4 * n), 32'((n * 37 + 11) % 64));
            add_write(ADDR_TABLE_V + 12'(4 * n), 32'((n * 23 + 50) % 64) | 32'hA5A5_A5C0);
        end
        for (int n = 0; n < TABLE_SIZE; n++) begin
            add_read(ADDR_TABLE_H + 12'(4 * n));
            add_read(ADDR_TABLE_V + 12'(4 * n));
        end
        ahb_run();
        tables_known = 1;

        // ID writes ignored
        // The reads after the writes include the registers and table
        // entries that a partly decoded ID address would hit.
        add_read(ADDR_ID);
        add_write(ADDR_ID, 32'hFFFF_FFFF);
        add_read(ADDR_ID);
        add_write(ADDR_ID, 32'h0000_0000);
        add_read(ADDR_ID);
        add_write(ADDR_ID, ~{ID_BLOCK, ID_RELEASE, 8'(metal_rev)});
        add_read(ADDR_ID);
        add_request(1, 2'b10, 1, ADDR_ID, 3'd0, 32'hFFFF_FFFF, 0);
        add_read(ADDR_ID);
        add_read(ADDR_CTRL);
        add_read(ADDR_STATUS);
        add_read(ADDR_INT_STATUS);
        add_read(ADDR_INT_ENABLE);
        add_read(ADDR_GEOMETRY);
        add_read(ADDR_FRAMES);
        add_read(ADDR_TABLE_H + 12'h018);
        add_read(ADDR_TABLE_V + 12'h018);
        ahb_run();

        // configuration, then ENABLE with a table write right behind it
        program_case();
        add_write(ADDR_CTRL, {30'd0, case_pass, 1'b1});
        add_write(ADDR_TABLE_H + 12'h00C, {26'd0, ~case_table_h[3]});
        add_read(ADDR_TABLE_H + 12'h00C);
        ahb_run();
        if (!result_error[1]) begin
            fail("table write right after ENABLE accepted");
        end
        wait_active();

        // writes while enabled
        add_write(ADDR_GEOMETRY, 32'h0000_0123);
        add_write(ADDR_TABLE_V + 12'h014, 32'h0000_0001);
        add_write(ADDR_CTRL, {30'd0, ~case_pass, 1'b1});
        add_read(ADDR_CTRL);
        add_read(ADDR_GEOMETRY);
        add_read(ADDR_TABLE_V + 12'h014);
        add_read(ADDR_STATUS);
        add_write(ADDR_ID, 32'h5A5A_5A5A);
        add_read(ADDR_ID);
        ahb_run();
        if (result_data[3] != {30'd0, case_pass, 1'b1} || result_data[6] != 32'h1) begin
            fail("CTRL.PASS changed while not idle");
        end

        // CTRL write that clears ENABLE and flips PASS in mid-frame
        write_register(ADDR_INT_ENABLE, 32'h7);
        send_frames(0, 0, 0, 0);
        wait_sent(200);
        add_write(ADDR_CTRL, {30'd0, ~case_pass, 1'b0});
        add_read(ADDR_CTRL);
        add_read(ADDR_STATUS);
        add_read(ADDR_GEOMETRY);
        add_read(ADDR_TABLE_H + 12'h0A0);
        add_read(ADDR_ID);
        ahb_run();
        if (result_data[1] != {30'd0, case_pass, 1'b0}) begin
            fail("CTRL write in mid-frame changed PASS");
        end
        check_counters(FRAME_DONE, 1, 0);
        wait_idle();

        // PASS while idle, and a table write right behind a CTRL write
        add_write(ADDR_CTRL, {30'd0, ~case_pass, 1'b0});
        add_read(ADDR_CTRL);
        add_write(ADDR_CTRL, {30'd0, case_pass, 1'b0});
        add_write(ADDR_TABLE_H + 12'h00C, {26'd0, case_table_h[3]});
        add_read(ADDR_CTRL);
        add_write(ADDR_INT_ENABLE, 32'h3);
        add_read(ADDR_INT_ENABLE);
        ahb_run();
        if (result_data[1] != {30'd0, ~case_pass, 1'b0} || result_error[3]) begin
            fail("CTRL.PASS or a table write refused while idle");
        end

        // second frame
        enable_engine();
        send_frames(1, 1, 0, 0);
        check_counters(FRAME_DONE, 2, 0);
        finish_run();
    endtask

    // Case after case in both passes, the engine stopped and reprogrammed
    // between them.
    task automatic test_short();
        string names [4];
        names = '{"short1", "short2", "bound", "bound_pass1"};
        foreach (names[i]) begin
            start_case(names[i]);
            if (i % 2 == 0) begin
                set_traffic(READY_ALWAYS, 0, 0);
            end else begin
                set_traffic(READY_RANDOM, 15, 10);
            end
            enable_engine();
            send_frames(0, frame_count - 1, 1, 0);
            wait_outputs();
            wait_reports();
            write_register(ADDR_INT_STATUS, 32'h7);
            disable_engine();
        end
        expect_read(ADDR_FRAMES, 32'd6);
        finish_run();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        initialize_bench();
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "pass1";
        end
        if (!$value$plusargs("case=%s", case_option)) begin
            case_option = "";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 0;
        end
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 1.0;
        end
        if (!$value$plusargs("metal_rev=%d", metal_rev)) begin
            metal_rev = 0;
        end
        if (metal_rev < 0 || metal_rev > 255) begin
            fail($sformatf("+metal_rev=%0d is not an 8-bit value", metal_rev));
        end
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193) ^ 32'h1;
        hclk_phase   = 0.37 + 0.25 * (seed % 3);
        $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns from %0.3f ns, METAL_REV %0d",
                 test_name, seed, clk_period, HCLK_PERIOD, hclk_phase, metal_rev);

        fork
            forever begin
                #(clk_period / 2.0);
                clk = ~clk;
            end
            begin
                #(hclk_phase);
                forever begin
                    hclk = ~hclk;
                    #(HCLK_PERIOD / 2.0);
                end
            end
            begin
                #(WATCHDOG_NS);
                fail("watchdog");
            end
        join_none

        power_up();
        case (test_name)
            "pass1":        test_pass1();
            "pass2":        test_pass2();
            "stall":        test_stall();
            "workload":     test_workload();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "first_cycle":  test_first_cycle();
            "table_race":   test_table_race();
            "pass_race":    test_pass_race();
            "errors":       test_errors();
            "registers":    test_registers();
            "short":        test_short();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
    end

endmodule
