// ============================================================================
// lane.sv -- one recursion lane with its state register
// ============================================================================

// The weight arrives as registered radix-4 Booth selects. Digits 0 to 2 are
// signed, digit 3 is k[5] alone. Sign extension of the three signed partial
// products is replaced by inverted sign bits and one constant, which shares a
// row with 64*x and the rounding constant 32.
module lane (
    input  logic        clk,
    input  logic        first,
    input  logic [2:0]  weight_one,
    input  logic [2:0]  weight_two,
    input  logic [2:0]  weight_negative,
    input  logic        weight_top,
    input  logic [8:0]  x,
    input  logic [14:0] state_prev,
    output logic [14:0] state
);

    // 2^19 + 2^17 + 2^16 cancels the inverted sign bits, 2^5 rounds
    localparam logic [20:0] CONSTANT = 21'h0B_0020;

    logic [15:0] magnitude [3];
    logic [16:0] partial   [3];
    logic [20:0] row0;
    logic [20:0] row1;
    logic [20:0] row2;
    logic [20:0] row3;
    logic [20:0] row4;
    logic [20:0] sum1;
    logic [19:0] majority1;
    logic [20:0] carry1;
    logic [20:0] sum2;
    logic [19:0] majority2;
    logic [20:0] carry2;
    logic [20:0] sum3;
    logic [19:0] majority3;
    logic [20:0] carry3;
    logic [20:0] generate_bits  [6];
    logic [20:0] propagate_bits [6];
    logic [20:0] total;
    logic [14:0] state_next;

    // partial products
    for (genvar i = 0; i < 3; i++) begin : g_digit
        assign magnitude[i] = ({16{weight_one[i]}} & {1'b0, state_prev})
                            | ({16{weight_two[i]}} & {state_prev, 1'b0});
        assign partial[i] = {~weight_negative[i], magnitude[i] ^ {16{weight_negative[i]}}};
    end

    assign row0 = {4'b0, partial[0]};
    assign row1 = {2'b0, partial[1], 1'b0, weight_negative[0]};
    assign row2 = {partial[2], 1'b0, weight_negative[1], 2'b0};
    assign row3 = {{15{weight_top}} & state_prev, 1'b0, weight_negative[2], 4'b0};
    assign row4 = CONSTANT | {6'b0, x, 6'b0};

    // carry-save tree
    // Row 2 has the slowest select logic and row 4 may come through a source
    // multiplexer, so both join late.
    assign sum1      = row0 ^ row1 ^ row3;
    assign majority1 = (row0[19:0] & row1[19:0]) | (row0[19:0] & row3[19:0]) | (row1[19:0] & row3[19:0]);
    assign carry1    = {majority1, 1'b0};
    assign sum2      = sum1 ^ carry1 ^ row2;
    assign majority2 = (sum1[19:0] & carry1[19:0]) | (sum1[19:0] & row2[19:0]) | (carry1[19:0] & row2[19:0]);
    assign carry2    = {majority2, 1'b0};
    assign sum3      = sum2 ^ carry2 ^ row4;
    assign majority3 = (sum2[19:0] & carry2[19:0]) | (sum2[19:0] & row4[19:0]) | (carry2[19:0] & row4[19:0]);
    assign carry3    = {majority3, 1'b0};

    // final adder
    // Kogge-Stone prefix, because a ripple carry across 21 bits does not fit
    // in the loop.
    assign generate_bits[0]  = sum3 & carry3;
    assign propagate_bits[0] = sum3 ^ carry3;

    for (genvar level = 0; level < 5; level++) begin : g_prefix
        for (genvar i = 0; i < 21; i++) begin : g_bit
            if (i >= (1 << level)) begin : g_merge
                assign generate_bits[level+1][i]  = generate_bits[level][i]
                                                  | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
                assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
            end else begin : g_pass
                assign generate_bits[level+1][i]  = generate_bits[level][i];
                assign propagate_bits[level+1][i] = propagate_bits[level][i];
            end
        end
    end

    assign total = propagate_bits[0] ^ {generate_bits[5][19:0], 1'b0};

    // The first element selects x so that an unknown weight or state never
    // reaches the register.
    assign state_next = first ? {6'b0, x} : total[20:6];

    always_ff @(posedge clk) begin
        state <= state_next;
    end

endmodule
