// ============================================================================
// seq.sv -- frame, row and stripe sequencer
// ============================================================================

module seq (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,

    // input stream
    input  logic            s_axis_tvalid,
    input  logic            s_axis_tready,
    input  logic            s_axis_tuser,
    input  logic            beat_valid,
    input  logic            beat_user,
    input  logic            head_valid,
    input  logic            head_last,
    input  logic            head_user,
    input  logic            next_valid,
    input  logic [1:0]      fill,
    output logic            store,
    output logic            open_next,
    output logic            last_near,

    // output room
    input  logic            room_one,
    input  logic            room_two,

    // configuration as programmed
    input  logic            pass,
    input  logic [10:0]     last_row,
    input  logic [3:0]      last_stripe,
    input  logic [64*6-1:0] table_h,
    input  logic [64*6-1:0] table_v,

    // datapath
    output logic            step,
    output logic [7:0]      step_copy,
    output logic            slot_valid,
    output logic [7:0]      slot_column,
    output logic            slot_stripe_first,
    output logic            slot_frame_first,
    output logic            slot_frame_last,
    output logic            work_pass,
    output logic [64*6-1:0] work_table_h,
    output logic [64*6-1:0] work_table_v,
    input  logic            out_valid,
    input  logic            out_end,

    // enable and report
    input  logic            request_seen,
    output logic            busy,
    output logic            frame_done,
    output logic            frame_tlast_error,
    output logic            frame_tuser_error
);

    typedef enum logic [1:0] {
        FRAME_WAIT   = 2'd0,
        FRAME_ACCEPT = 2'd1,
        FRAME_DRAIN  = 2'd2
    } frame_state_t;

    localparam bit INPUT_STAGE = diffa_grade::CLOCK_MHZ > 1000;

    frame_state_t state;
    frame_state_t state_next;

    logic        take;
    logic        tuser_taken;
    logic        start;
    logic        last_taken;
    logic        end_now;
    logic        room_next;
    logic        step_next;
    logic        row_is_last;
    logic        stripe_is_last;
    logic        first_beat;
    logic [10:0] row;
    logic [3:0]  stripe;
    logic [10:0] work_last_row;
    logic [3:0]  work_last_stripe;
    logic        table_clk;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    // Beats are counted at the step that feeds them to the datapath. The
    // beat taken in this cycle lies fill beats behind the head, and the last
    // five beats of a frame always share one row. Faster grades take the
    // beat from the input register (in_port), one cycle after the pins.
    assign take           = INPUT_STAGE ? beat_valid : s_axis_tvalid & s_axis_tready;

    // s_axis_tready itself qualifies a frame start: in FRAME_WAIT it is high
    // only after a cycle with the synchronized request, and the acknowledge
    // is then high, so every TUSER beat that the pins accept there starts a
    // frame, even in the cycle in which the request falls.
    assign start          = (state == FRAME_WAIT) & take & (INPUT_STAGE ? beat_user : s_axis_tuser);

    // In faster grades the frame starts one cycle after the pins accepted
    // its TUSER beat, so that beat keeps the pins open for its frame's next
    // beat even if the request has just fallen. This one gate is the only
    // logic between the stream inputs and a flip-flop other than the input
    // register.
    assign tuser_taken    = INPUT_STAGE & (state == FRAME_WAIT) & s_axis_tvalid & s_axis_tready & s_axis_tuser;
    assign row_is_last    = row == work_last_row;
    assign stripe_is_last = stripe == work_last_stripe;
    assign last_taken     = (state == FRAME_ACCEPT) & take & row_is_last & stripe_is_last
                          & (slot_column + {6'd0, fill} == 8'd255);
    assign end_now        = (state == FRAME_DRAIN) & step & out_valid & out_end;

    // The beat after this cycle's would be the frame's last. In faster
    // grades s_axis_tready then falls for a cycle behind a beat accepted
    // now, which may be that last beat.
    assign last_near      = (state == FRAME_ACCEPT) & row_is_last & stripe_is_last
                          & (slot_column + {6'd0, fill} + {7'd0, take} == 8'd255);

    always_comb begin
        state_next = state;
        case (state)
            FRAME_WAIT:   if (start) state_next = FRAME_ACCEPT;
            FRAME_ACCEPT: if (last_taken) state_next = FRAME_DRAIN;
            FRAME_DRAIN:  if (end_now) state_next = FRAME_WAIT;
            default:      state_next = FRAME_WAIT;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= FRAME_WAIT;
        end else begin
            state <= state_next;
        end
    end

    assign store      = (state == FRAME_ACCEPT) & take | start;
    assign open_next  = (state_next == FRAME_ACCEPT) | (state_next == FRAME_WAIT) & request_seen | tuser_taken;
    // The core counts as busy in the cycle of a frame start, so that the
    // acknowledge stays high into the frame. In faster grades it is also
    // busy while s_axis_tready is high or a beat waits in the input
    // register, between the acceptance of a TUSER beat and its frame start.
    assign busy       = (state != FRAME_WAIT) | (INPUT_STAGE ? s_axis_tready | beat_valid : start);
    assign frame_done = end_now;

    // ------------------------------------------------------------------------
    // Step enable
    // ------------------------------------------------------------------------

    // Room is judged without this cycle's pop, and a step in this cycle
    // counts as a push, so that m_axis_tready never reaches the step flops.
    assign room_next = step ? room_two : room_one;
    assign step_next = room_next
                     & ((state_next == FRAME_DRAIN) | (state_next == FRAME_ACCEPT) & next_valid);

    // Every copy drives its own part of the datapath, and the local step
    // drives the ports and counters. The keep attribute sits on the blocks,
    // because synthesis merges equal flip-flops even when their nets are
    // kept.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            step <= 1'b0;
        end else begin
            step <= step_next;
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_step
        logic copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                copy <= 1'b0;
            end else begin
                copy <= step_next;
            end
        end

        assign step_copy[i] = copy;
    end

    // ------------------------------------------------------------------------
    // Column, row and stripe
    // ------------------------------------------------------------------------

    // The column counts on through the drain bubbles. Row and stripe stop
    // on the frame's last row, so its flags hold until the frame ends.
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_column <= 8'd0;
            row         <= 11'd0;
            stripe      <= 4'd0;
        end else if (start) begin
            slot_column <= 8'd0;
            row         <= 11'd0;
            stripe      <= 4'd0;
        end else if (step) begin
            slot_column <= slot_column + 8'd1;
            if (head_valid && slot_column == 8'd255 && !(row_is_last && stripe_is_last)) begin
                if (row_is_last) begin
                    row    <= 11'd0;
                    stripe <= stripe + 4'd1;
                end else begin
                    row <= row + 11'd1;
                end
            end
        end
    end

    assign slot_valid        = head_valid;
    assign slot_stripe_first = row == 11'd0;
    assign slot_frame_first  = (row == 11'd0) & (stripe == 4'd0);
    assign slot_frame_last   = row_is_last & stripe_is_last;

    // ------------------------------------------------------------------------
    // Stream errors
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            first_beat        <= 1'b0;
            frame_tlast_error <= 1'b0;
            frame_tuser_error <= 1'b0;
        end else if (start) begin
            first_beat        <= 1'b1;
            frame_tlast_error <= 1'b0;
            frame_tuser_error <= 1'b0;
        end else if (step && head_valid) begin
            first_beat <= 1'b0;
            if (head_last != (slot_column == 8'd255)) begin
                frame_tlast_error <= 1'b1;
            end
            if (head_user && !first_beat) begin
                frame_tuser_error <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Working copy
    // ------------------------------------------------------------------------

    // The fabric registers cannot change while the acknowledge is high, and
    // it is high at every frame start, so they are stable here.
    always_ff @(posedge clk) begin
        if (rst) begin
            work_pass        <= 1'b0;
            work_last_row    <= 11'd0;
            work_last_stripe <= 4'd0;
        end else if (start) begin
            work_pass        <= pass;
            work_last_row    <= last_row;
            work_last_stripe <= last_stripe;
        end
    end

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        work_table_h <= table_h;
        work_table_v <= table_v;
    end

endmodule
