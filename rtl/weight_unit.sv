// ============================================================================
// weight_unit.sv -- guide distances and weight table lookup
// ============================================================================

module weight_unit #(
    parameter int LANES = 16
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 step,
    input  logic                 slot_valid,
    input  logic [9*LANES-1:0]   slot_costs,
    input  logic [23:0]          slot_guide,
    input  logic [7:0]           slot_column,
    input  logic                 slot_stripe_first,
    input  logic                 slot_frame_first,
    input  logic                 slot_frame_last,
    input  logic [64*6-1:0]      table_h,
    input  logic [64*6-1:0]      table_v,
    input  logic [23:0]          guide_up,
    output logic                 early_valid,
    output logic [7:0]           early_column,
    output logic                 early_row_first,
    output logic                 early_row_last,
    output logic                 early_stripe_first,
    output logic                 early_frame_first,
    output logic                 early_frame_last,
    output logic                 out_valid,
    output logic [7:0]           out_column,
    output logic                 out_row_first,
    output logic                 out_row_last,
    output logic                 out_stripe_first,
    output logic                 out_frame_first,
    output logic                 out_frame_last,
    output logic [9*LANES-1:0]   out_costs,
    output logic [5:0]           out_k_h,
    output logic [5:0]           out_k_v
);

    logic                 unit_clk;

    logic                 valid        [1:5];
    logic                 row_first    [1:5];
    logic                 row_last     [1:5];
    logic                 stripe_first [1:5];
    logic                 frame_first  [1:5];
    logic                 frame_last   [1:5];
    logic [7:0]           column       [1:5];
    logic [9*LANES-1:0]   costs        [1:5];
    logic [23:0]          guide        [1:3];
    logic [23:0]          guide_left;
    logic [5:0]           index_h;
    logic [5:0]           k_h          [3:5];
    logic [5:0]           index_v;
    logic [5:0]           k_v;
    logic [7:0]           distance_h;
    logic [7:0]           distance_v;

    // largest channel difference
    function automatic logic [7:0] distance(input logic [23:0] a, input logic [23:0] b);
        logic [7:0] result;
        logic [7:0] channel;
        result = 8'd0;
        for (int i = 0; i < 3; i++) begin
            channel = (a[8*i +: 8] > b[8*i +: 8]) ? a[8*i +: 8] - b[8*i +: 8] : b[8*i +: 8] - a[8*i +: 8];
            if (channel > result) begin
                result = channel;
            end
        end
        return result;
    endfunction

    clock_gate u_gate (
        .clk         (clk),
        .enable      (step | rst),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Beat flags
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            for (int n = 1; n <= 5; n++) begin
                valid[n]        <= 1'b0;
                row_first[n]    <= 1'b0;
                row_last[n]     <= 1'b0;
                stripe_first[n] <= 1'b0;
                frame_first[n]  <= 1'b0;
                frame_last[n]   <= 1'b0;
            end
        end else begin
            valid[1]        <= slot_valid;
            row_first[1]    <= slot_column == 8'd0;
            row_last[1]     <= slot_column == 8'd255;
            stripe_first[1] <= slot_stripe_first;
            frame_first[1]  <= slot_frame_first;
            frame_last[1]   <= slot_frame_last;
            for (int n = 2; n <= 5; n++) begin
                valid[n]        <= valid[n-1];
                row_first[n]    <= row_first[n-1];
                row_last[n]     <= row_last[n-1];
                stripe_first[n] <= stripe_first[n-1];
                frame_first[n]  <= frame_first[n-1];
                frame_last[n]   <= frame_last[n-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Costs and guide
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        column[1] <= slot_column;
        costs[1]  <= slot_costs;
        guide[1]  <= slot_guide;
        for (int n = 2; n <= 5; n++) begin
            column[n] <= column[n-1];
            costs[n]  <= costs[n-1];
        end
        guide[2]   <= guide[1];
        guide[3]   <= guide[2];
        guide_left <= guide[1];
    end

    // ------------------------------------------------------------------------
    // Weights
    // ------------------------------------------------------------------------

    assign distance_h = distance(guide[1], guide_left);
    assign distance_v = distance(guide[3], guide_up);

    // Forced distances keep data of an earlier row or frame out of the weight.
    always_ff @(posedge unit_clk) begin
        index_h <= row_first[1] ? 6'd0 : distance_h[7:2];
        k_h[3]  <= table_h[6*index_h +: 6];
        k_h[4]  <= k_h[3];
        k_h[5]  <= k_h[4];
        index_v <= stripe_first[3] ? 6'd0 : distance_v[7:2];
        k_v     <= table_v[6*index_v +: 6];
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign early_valid        = valid[3];
    assign early_column       = column[3];
    assign early_row_first    = row_first[3];
    assign early_row_last     = row_last[3];
    assign early_stripe_first = stripe_first[3];
    assign early_frame_first  = frame_first[3];
    assign early_frame_last   = frame_last[3];

    assign out_valid        = valid[5];
    assign out_column       = column[5];
    assign out_row_first    = row_first[5];
    assign out_row_last     = row_last[5];
    assign out_stripe_first = stripe_first[5];
    assign out_frame_first  = frame_first[5];
    assign out_frame_last   = frame_last[5];
    assign out_costs        = costs[5];
    assign out_k_h          = k_h[5];
    assign out_k_v          = k_v;

endmodule
