// ============================================================================
// vert_bank.sv -- vertical recursion bank
// ============================================================================

module vert_bank #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic                   step,
    input  logic                   pass,
    input  logic [5:0]             weight_reversed,
    input  logic [5:0]             weight_input,
    input  logic [15*LANES-1:0]    state_reversed,
    input  logic [9*LANES-1:0]     x_input,
    input  logic                   in_valid,
    input  logic                   in_first,
    input  logic                   in_user,
    input  logic                   in_last,
    input  logic                   in_end,
    input  logic [15*LANES-1:0]    state_prev,
    output logic [15*LANES-1:0]    state,
    output logic                   out_valid,
    output logic                   out_user,
    output logic                   out_last,
    output logic                   out_end
);

    localparam int COPIES = (LANES + 3) / 4;

    logic       unit_clk;
    logic [5:0] weight;
    logic [6:0] padded;
    logic [2:0] decoded_one;
    logic [2:0] decoded_two;
    logic [2:0] decoded_negative;
    logic       valid;
    logic       user;
    logic       last;
    logic       finish;

    (* keep *) logic [COPIES-1:0]      copy_first;
    (* keep *) logic [COPIES-1:0][2:0] copy_one;
    (* keep *) logic [COPIES-1:0][2:0] copy_two;
    (* keep *) logic [COPIES-1:0][2:0] copy_negative;
    (* keep *) logic [COPIES-1:0]      copy_top;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (step | rst),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Weight decode
    // ------------------------------------------------------------------------

    assign weight = pass ? weight_input : weight_reversed;
    assign padded = {weight, 1'b0};

    for (genvar i = 0; i < 3; i++) begin : g_decode
        assign decoded_one[i]      = padded[2*i+1] ^ padded[2*i];
        assign decoded_two[i]      = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i])
                                   | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
        assign decoded_negative[i] = padded[2*i+2] & ~(padded[2*i+1] & padded[2*i]);
    end

    always_ff @(posedge unit_clk) begin
        for (int c = 0; c < COPIES; c++) begin
            copy_first[c]    <= in_first;
            copy_one[c]      <= decoded_one;
            copy_two[c]      <= decoded_two;
            copy_negative[c] <= decoded_negative;
            copy_top[c]      <= weight[5];
        end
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

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Pass 1 takes the right-to-left results, pass 2 the input costs. Both
    // sources are registers, and x joins the last adder row.
    for (genvar d = 0; d < LANES; d++) begin : g_lane
        logic [8:0] x;

        assign x = pass ? x_input[9*d +: 9] : state_reversed[15*d+6 +: 9];

        lane u_lane (
            .clk             (unit_clk),
            .first           (copy_first[d/4]),
            .weight_one      (copy_one[d/4]),
            .weight_two      (copy_two[d/4]),
            .weight_negative (copy_negative[d/4]),
            .weight_top      (copy_top[d/4]),
            .x               (x),
            .state_prev      (state_prev[15*d +: 15]),
            .state           (state[15*d +: 15])
        );
    end

endmodule
