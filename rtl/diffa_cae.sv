// ============================================================================
// diffa_cae.sv -- Diffa-CAE stereo cost aggregation engine
// ============================================================================

module diffa_cae #(
    parameter int LANES = 16
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 hclk,
    input  logic                 hresetn,

    input  logic                 s_axis_tvalid,
    output logic                 s_axis_tready,
    input  logic [9*LANES+23:0]  s_axis_tdata,
    input  logic                 s_axis_tlast,
    input  logic                 s_axis_tuser,

    output logic                 m_axis_tvalid,
    input  logic                 m_axis_tready,
    output logic [9*LANES+15:0]  m_axis_tdata,
    output logic                 m_axis_tlast,
    output logic                 m_axis_tuser,

    input  logic                 ahb_hsel,
    input  logic [11:0]          ahb_haddr,
    input  logic [1:0]           ahb_htrans,
    input  logic                 ahb_hwrite,
    input  logic [2:0]           ahb_hsize,
    input  logic [31:0]          ahb_hwdata,
    input  logic                 ahb_hready,
    output logic                 ahb_hreadyout,
    output logic [31:0]          ahb_hrdata,
    output logic                 ahb_hresp,
    output logic                 irq,

    input  logic                 scan_en,
    input  logic [15:0]          scan_in,
    output logic [15:0]          scan_out
);

    localparam int IN_WIDTH  = 9*LANES + 24;
    localparam int OUT_WIDTH = 9*LANES + 16;

    logic                 rst;

    // input port
    logic                 store;
    logic                 open_next;
    logic                 last_near;
    logic                 beat_valid;
    logic                 beat_user;
    logic                 head_valid;
    logic [IN_WIDTH-1:0]  head_data;
    logic                 head_last;
    logic                 head_user;
    logic                 next_valid;
    logic [1:0]           fill;

    // sequencer and datapath
    logic                 step;
    logic [7:0]           step_copy;
    logic                 slot_valid;
    logic [7:0]           slot_column;
    logic                 slot_stripe_first;
    logic                 slot_frame_first;
    logic                 slot_frame_last;
    logic                 work_pass;
    logic [64*6-1:0]      work_table_h;
    logic [64*6-1:0]      work_table_v;
    logic                 out_valid;
    logic [OUT_WIDTH-1:0] out_data;
    logic                 out_user;
    logic                 out_last;
    logic                 out_end;
    logic                 room_one;
    logic                 room_two;

    // configuration
    logic                 enable;
    logic                 pass;
    logic [10:0]          last_row;
    logic [3:0]           last_stripe;
    logic [64*6-1:0]      table_h;
    logic [64*6-1:0]      table_v;

    // handshakes
    logic                 busy;
    logic                 request;
    logic                 request_seen;
    logic                 ack_seen;
    logic                 frame_done;
    logic                 frame_tlast_error;
    logic                 frame_tuser_error;
    logic                 report_event;
    logic                 report_tlast_error;
    logic                 report_tuser_error;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    // ------------------------------------------------------------------------
    // Input stream
    // ------------------------------------------------------------------------

    in_port #(
        .WIDTH (IN_WIDTH)
    ) u_in_port (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .store         (store),
        .open_next     (open_next),
        .last_near     (last_near),
        .step          (step),
        .beat_valid    (beat_valid),
        .beat_user     (beat_user),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_last     (head_last),
        .head_user     (head_user),
        .next_valid    (next_valid),
        .fill          (fill)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    seq u_seq (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tuser      (s_axis_tuser),
        .beat_valid        (beat_valid),
        .beat_user         (beat_user),
        .head_valid        (head_valid),
        .head_last         (head_last),
        .head_user         (head_user),
        .next_valid        (next_valid),
        .fill              (fill),
        .store             (store),
        .open_next         (open_next),
        .last_near         (last_near),
        .room_one          (room_one),
        .room_two          (room_two),
        .pass              (pass),
        .last_row          (last_row),
        .last_stripe       (last_stripe),
        .table_h           (table_h),
        .table_v           (table_v),
        .step              (step),
        .step_copy         (step_copy),
        .slot_valid        (slot_valid),
        .slot_column       (slot_column),
        .slot_stripe_first (slot_stripe_first),
        .slot_frame_first  (slot_frame_first),
        .slot_frame_last   (slot_frame_last),
        .work_pass         (work_pass),
        .work_table_h      (work_table_h),
        .work_table_v      (work_table_v),
        .out_valid         (out_valid),
        .out_end           (out_end),
        .request_seen      (request_seen),
        .busy              (busy),
        .frame_done        (frame_done),
        .frame_tlast_error (frame_tlast_error),
        .frame_tuser_error (frame_tuser_error)
    );

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    datapath #(
        .LANES (LANES)
    ) u_datapath (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .step              (step_copy),
        .slot_valid        (slot_valid),
        .slot_costs        (head_data[9*LANES-1:0]),
        .slot_guide        (head_data[9*LANES+23:9*LANES]),
        .slot_column       (slot_column),
        .slot_stripe_first (slot_stripe_first),
        .slot_frame_first  (slot_frame_first),
        .slot_frame_last   (slot_frame_last),
        .pass              (work_pass),
        .table_h           (work_table_h),
        .table_v           (work_table_v),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_user          (out_user),
        .out_last          (out_last),
        .out_end           (out_end)
    );

    // ------------------------------------------------------------------------
    // Output stream
    // ------------------------------------------------------------------------

    out_port #(
        .WIDTH (OUT_WIDTH)
    ) u_out_port (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .push          (step & out_valid),
        .push_data     (out_data),
        .push_last     (out_last),
        .push_user     (out_user),
        .room_one      (room_one),
        .room_two      (room_two),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser)
    );

    // ------------------------------------------------------------------------
    // Clock crossing and registers
    // ------------------------------------------------------------------------

    crossing u_crossing (
        .clk                (clk),
        .rst                (rst),
        .busy               (busy),
        .request_seen       (request_seen),
        .frame_done         (frame_done),
        .frame_tlast_error  (frame_tlast_error),
        .frame_tuser_error  (frame_tuser_error),
        .hclk               (hclk),
        .hresetn            (hresetn),
        .enable             (enable),
        .request            (request),
        .ack_seen           (ack_seen),
        .report_event       (report_event),
        .report_tlast_error (report_tlast_error),
        .report_tuser_error (report_tuser_error)
    );

    ahb_regs u_ahb_regs (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .scan_en            (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .irq                (irq),
        .enable             (enable),
        .pass               (pass),
        .last_row           (last_row),
        .last_stripe        (last_stripe),
        .table_h            (table_h),
        .table_v            (table_v),
        .request            (request),
        .ack_seen           (ack_seen),
        .report_event       (report_event),
        .report_tlast_error (report_tlast_error),
        .report_tuser_error (report_tuser_error)
    );

    // The flow stitches the scan chains.
    assign scan_out = 16'd0;

endmodule
