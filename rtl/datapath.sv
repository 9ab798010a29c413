// ============================================================================
// datapath.sv -- weights, recursion banks, buffers and winner
// ============================================================================

module datapath #(
    parameter int LANES = 16
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,
    input  logic [7:0]              step,
    input  logic                    slot_valid,
    input  logic [9*LANES-1:0]      slot_costs,
    input  logic [23:0]             slot_guide,
    input  logic [7:0]              slot_column,
    input  logic                    slot_stripe_first,
    input  logic                    slot_frame_first,
    input  logic                    slot_frame_last,
    input  logic                    pass,
    input  logic [64*6-1:0]         table_h,
    input  logic [64*6-1:0]         table_v,
    output logic                    out_valid,
    output logic [9*LANES+15:0]     out_data,
    output logic                    out_user,
    output logic                    out_last,
    output logic                    out_end
);

    // weight unit
    logic                  early_valid;
    logic [7:0]            early_column;
    logic                  early_row_first;
    logic                  early_row_last;
    logic                  early_stripe_first;
    logic                  early_frame_first;
    logic                  early_frame_last;
    logic                  beat_valid;
    logic [7:0]            beat_column;
    logic                  beat_row_first;
    logic                  beat_row_last;
    logic                  beat_stripe_first;
    logic                  beat_frame_first;
    logic                  beat_frame_last;
    logic [9*LANES-1:0]    beat_costs;
    logic [5:0]            beat_k_h;
    logic [5:0]            beat_k_v;
    logic [23:0]           guide_up;

    // horizontal banks and reversal
    logic [9*LANES-1:0]    left_x;
    logic [15*LANES-1:0]   left_state;
    logic [9*LANES-1:0]    left_results;
    logic                  reversed_valid;
    logic [7:0]            reversed_column;
    logic                  reversed_row_first;
    logic                  reversed_row_last;
    logic                  reversed_stripe_first;
    logic                  reversed_frame_first;
    logic                  reversed_frame_last;
    logic                  reversed_first;
    logic [9*LANES-1:0]    reversed_x;
    logic [5:0]            reversed_k_h;
    logic [5:0]            reversed_k_v;
    logic [15*LANES-1:0]   right_state;

    // vertical bank
    logic                  vertical_valid;
    logic                  vertical_first;
    logic                  vertical_user;
    logic                  vertical_last;
    logic                  vertical_end;
    logic [15*LANES-1:0]   vertical_state_prev;
    logic [15*LANES-1:0]   vertical_state;
    logic                  result_valid;
    logic                  result_user;
    logic                  result_last;
    logic                  result_end;

    // ------------------------------------------------------------------------
    // Weights
    // ------------------------------------------------------------------------

    weight_unit #(
        .LANES (LANES)
    ) u_weight (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .step               (step[0]),
        .slot_valid         (slot_valid),
        .slot_costs         (slot_costs),
        .slot_guide         (slot_guide),
        .slot_column        (slot_column),
        .slot_stripe_first  (slot_stripe_first),
        .slot_frame_first   (slot_frame_first),
        .slot_frame_last    (slot_frame_last),
        .table_h            (table_h),
        .table_v            (table_v),
        .guide_up           (guide_up),
        .early_valid        (early_valid),
        .early_column       (early_column),
        .early_row_first    (early_row_first),
        .early_row_last     (early_row_last),
        .early_stripe_first (early_stripe_first),
        .early_frame_first  (early_frame_first),
        .early_frame_last   (early_frame_last),
        .out_valid          (beat_valid),
        .out_column         (beat_column),
        .out_row_first      (beat_row_first),
        .out_row_last       (beat_row_last),
        .out_stripe_first   (beat_stripe_first),
        .out_frame_first    (beat_frame_first),
        .out_frame_last     (beat_frame_last),
        .out_costs          (beat_costs),
        .out_k_h            (beat_k_h),
        .out_k_v            (beat_k_v)
    );

    guide_row u_guide_row (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .step        (step[1]),
        .slot_valid  (slot_valid),
        .slot_column (slot_column),
        .slot_guide  (slot_guide),
        .guide_up    (guide_up)
    );

    // ------------------------------------------------------------------------
    // Left to right
    // ------------------------------------------------------------------------

    lane_bank #(
        .LANES (LANES)
    ) u_left (
        .clk     (clk),
        .scan_en (scan_en),
        .step    (step[2]),
        .first   (beat_row_first),
        .weight  (beat_k_h),
        .x       (beat_costs),
        .x_held  (left_x),
        .state   (left_state)
    );

    for (genvar d = 0; d < LANES; d++) begin : g_left_result
        assign left_results[9*d +: 9] = left_state[15*d+5 +: 9];
    end

    // ------------------------------------------------------------------------
    // Row reversal and right to left
    // ------------------------------------------------------------------------

    rev_buffer #(
        .LANES (LANES)
    ) u_reverse (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .step               (step[3]),
        .pass               (pass),
        .in_valid           (beat_valid),
        .in_column          (beat_column),
        .in_row_first       (beat_row_first),
        .in_row_last        (beat_row_last),
        .in_stripe_first    (beat_stripe_first),
        .in_frame_first     (beat_frame_first),
        .in_frame_last      (beat_frame_last),
        .in_k_h             (beat_k_h),
        .in_k_v             (beat_k_v),
        .results            (left_results),
        .entry_valid        (reversed_valid),
        .entry_column       (reversed_column),
        .entry_row_first    (reversed_row_first),
        .entry_row_last     (reversed_row_last),
        .entry_stripe_first (reversed_stripe_first),
        .entry_frame_first  (reversed_frame_first),
        .entry_frame_last   (reversed_frame_last),
        .out_first          (reversed_first),
        .out_x              (reversed_x),
        .out_k_h            (reversed_k_h),
        .out_k_v            (reversed_k_v)
    );

    lane_bank #(
        .LANES (LANES)
    ) u_right (
        .clk     (clk),
        .scan_en (scan_en),
        .step    (step[4]),
        .first   (reversed_first),
        .weight  (reversed_k_h),
        .x       (reversed_x),
        .x_held  (),
        .state   (right_state)
    );

    // ------------------------------------------------------------------------
    // Vertical
    // ------------------------------------------------------------------------

    // Pass 2 bypasses both horizontal banks and takes its beats from the
    // weight unit.
    col_state #(
        .LANES (LANES)
    ) u_col_state (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .step            (step[5]),
        .in_valid        (pass ? early_valid        : reversed_valid),
        .in_column       (pass ? early_column       : reversed_column),
        .in_row_first    (pass ? early_row_first    : reversed_row_first),
        .in_row_last     (pass ? early_row_last     : reversed_row_last),
        .in_stripe_first (pass ? early_stripe_first : reversed_stripe_first),
        .in_frame_first  (pass ? early_frame_first  : reversed_frame_first),
        .in_frame_last   (pass ? early_frame_last   : reversed_frame_last),
        .state           (vertical_state),
        .out_valid       (vertical_valid),
        .out_first       (vertical_first),
        .out_user        (vertical_user),
        .out_last        (vertical_last),
        .out_end         (vertical_end),
        .state_prev      (vertical_state_prev)
    );

    vert_bank #(
        .LANES (LANES)
    ) u_vertical (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .step            (step[6]),
        .pass            (pass),
        .weight_reversed (reversed_k_v),
        .weight_input    (beat_k_v),
        .state_reversed  (right_state),
        .x_input         (left_x),
        .in_valid        (vertical_valid),
        .in_first        (vertical_first),
        .in_user         (vertical_user),
        .in_last         (vertical_last),
        .in_end          (vertical_end),
        .state_prev      (vertical_state_prev),
        .state           (vertical_state),
        .out_valid       (result_valid),
        .out_user        (result_user),
        .out_last        (result_last),
        .out_end         (result_end)
    );

    // ------------------------------------------------------------------------
    // Winner and output
    // ------------------------------------------------------------------------

    winner #(
        .LANES (LANES)
    ) u_winner (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .step      (step[7]),
        .state     (vertical_state),
        .in_valid  (result_valid),
        .in_user   (result_user),
        .in_last   (result_last),
        .in_end    (result_end),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_user  (out_user),
        .out_last  (out_last),
        .out_end   (out_end)
    );

endmodule
