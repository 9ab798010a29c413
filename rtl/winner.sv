// ============================================================================
// winner.sv -- lowest filtered cost and its index
// ============================================================================

module winner #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic                   step,
    input  logic [15*LANES-1:0]    state,
    input  logic                   in_valid,
    input  logic                   in_user,
    input  logic                   in_last,
    input  logic                   in_end,
    output logic                   out_valid,
    output logic [9*LANES+15:0]    out_data,
    output logic                   out_user,
    output logic                   out_last,
    output logic                   out_end
);

    localparam int GROUPS = (LANES + 3) / 4;

    logic               unit_clk;
    logic [9*LANES-1:0] costs;
    logic [8:0]         lane_cost   [GROUPS][4];
    logic [8:0]         pair_cost   [GROUPS][2];
    logic               pair_low    [GROUPS];
    logic               pair_high   [GROUPS];
    logic               group_high  [GROUPS];
    logic [8:0]         group_cost  [GROUPS];
    logic [3:0]         group_index [GROUPS];
    logic [8:0]         best_cost;
    logic [3:0]         best_index;
    logic [8:0]         final_cost  [4];
    logic [3:0]         final_index [4];
    logic               final_low;
    logic               final_high;
    logic [8:0]         final_pair_cost  [2];
    logic [3:0]         final_pair_index [2];
    logic [9*LANES-1:0] held_costs;
    logic [8:0]         held_cost   [GROUPS];
    logic [3:0]         held_index  [GROUPS];
    logic               valid;
    logic               user;
    logic               last;
    logic               finish;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (step | rst),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    for (genvar d = 0; d < LANES; d++) begin : g_cost
        assign costs[9*d +: 9] = state[15*d+6 +: 9];
    end

    // ------------------------------------------------------------------------
    // Stage X1, minimum of each group of four
    // ------------------------------------------------------------------------

    // Pairs are compared as a tree and the right candidate wins only with a
    // strictly lower cost, which settles ties on the lowest index. Missing
    // lanes are padded with the largest cost on the right.
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            for (int i = 0; i < 4; i++) begin
                if (4 * g + i < LANES) begin
                    lane_cost[g][i] = costs[9*(4*g+i) +: 9];
                end else begin
                    lane_cost[g][i] = 9'h1FF;
                end
            end
            pair_low[g]   = lane_cost[g][1] < lane_cost[g][0];
            pair_high[g]  = lane_cost[g][3] < lane_cost[g][2];
            pair_cost[g][0] = pair_low[g] ? lane_cost[g][1] : lane_cost[g][0];
            pair_cost[g][1] = pair_high[g] ? lane_cost[g][3] : lane_cost[g][2];
            group_high[g] = pair_cost[g][1] < pair_cost[g][0];
            group_cost[g] = group_high[g] ? pair_cost[g][1] : pair_cost[g][0];
            group_index[g] = 4'(4 * g);
            group_index[g][1] = group_high[g];
            group_index[g][0] = group_high[g] ? pair_high[g] : pair_low[g];
        end
    end

    always_ff @(posedge unit_clk) begin
        held_costs <= costs;
        for (int g = 0; g < GROUPS; g++) begin
            held_cost[g]  <= group_cost[g];
            held_index[g] <= group_index[g];
        end
    end

    // ------------------------------------------------------------------------
    // Stage X2, minimum over the groups
    // ------------------------------------------------------------------------

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            if (g < GROUPS) begin
                final_cost[g]  = held_cost[g];
                final_index[g] = held_index[g];
            end else begin
                final_cost[g]  = 9'h1FF;
                final_index[g] = 4'hF;
            end
        end
        final_low   = final_cost[1] < final_cost[0];
        final_high  = final_cost[3] < final_cost[2];
        final_pair_cost[0]  = final_low ? final_cost[1] : final_cost[0];
        final_pair_index[0] = final_low ? final_index[1] : final_index[0];
        final_pair_cost[1]  = final_high ? final_cost[3] : final_cost[2];
        final_pair_index[1] = final_high ? final_index[3] : final_index[2];
        if (final_pair_cost[1] < final_pair_cost[0]) begin
            best_cost  = final_pair_cost[1];
            best_index = final_pair_index[1];
        end else begin
            best_cost  = final_pair_cost[0];
            best_index = final_pair_index[0];
        end
    end

    always_ff @(posedge unit_clk) begin
        out_data <= {3'b000, best_cost, best_index, held_costs};
    end

    // ------------------------------------------------------------------------
    // Beat flags
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            valid     <= 1'b0;
            user      <= 1'b0;
            last      <= 1'b0;
            finish    <= 1'b0;
            out_valid <= 1'b0;
            out_user  <= 1'b0;
            out_last  <= 1'b0;
            out_end   <= 1'b0;
        end else begin
            valid     <= in_valid;
            user      <= in_user;
            last      <= in_last;
            finish    <= in_end;
            out_valid <= valid;
            out_user  <= user;
            out_last  <= last;
            out_end   <= finish;
        end
    end

endmodule
