// ============================================================================
// lane_bank.sv -- horizontal recursion bank with weight decode
// ============================================================================

module lane_bank #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   step,
    input  logic                   first,
    input  logic [5:0]             weight,
    input  logic [9*LANES-1:0]     x,
    output logic [9*LANES-1:0]     x_held,
    output logic [15*LANES-1:0]    state
);

    localparam int COPIES = (LANES + 3) / 4;

    logic       bank_clk;
    logic [6:0] padded;
    logic [2:0] decoded_one;
    logic [2:0] decoded_two;
    logic [2:0] decoded_negative;

    (* keep *) logic [COPIES-1:0]      copy_first;
    (* keep *) logic [COPIES-1:0][2:0] copy_one;
    (* keep *) logic [COPIES-1:0][2:0] copy_two;
    (* keep *) logic [COPIES-1:0][2:0] copy_negative;
    (* keep *) logic [COPIES-1:0]      copy_top;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // ------------------------------------------------------------------------
    // Weight decode
    // ------------------------------------------------------------------------

    assign padded = {weight, 1'b0};

    for (genvar i = 0; i < 3; i++) begin : g_decode
        assign decoded_one[i]      = padded[2*i+1] ^ padded[2*i];
        assign decoded_two[i]      = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i])
                                   | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
        assign decoded_negative[i] = padded[2*i+2] & ~(padded[2*i+1] & padded[2*i]);
    end

    // Each copy of the decoded weight drives four lanes, to keep the load on
    // the loop path low.
    always_ff @(posedge bank_clk) begin
        for (int c = 0; c < COPIES; c++) begin
            copy_first[c]    <= first;
            copy_one[c]      <= decoded_one;
            copy_two[c]      <= decoded_two;
            copy_negative[c] <= decoded_negative;
            copy_top[c]      <= weight[5];
        end
        x_held <= x;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    for (genvar d = 0; d < LANES; d++) begin : g_lane
        lane u_lane (
            .clk             (bank_clk),
            .first           (copy_first[d/4]),
            .weight_one      (copy_one[d/4]),
            .weight_two      (copy_two[d/4]),
            .weight_negative (copy_negative[d/4]),
            .weight_top      (copy_top[d/4]),
            .x               (x_held[9*d +: 9]),
            .state_prev      (state[15*d +: 15]),
            .state           (state[15*d +: 15])
        );
    end

endmodule
