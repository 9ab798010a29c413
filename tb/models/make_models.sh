#!/bin/sh
# ============================================================================
# make_models.sh -- writes the SRAM behavioural models
# ============================================================================
set -e
cd "$(dirname "$0")"
for spec in "fakeram7_256x32 32" "fakeram_256x128 128" "fakeram7_256x256 256"; do
    set -- $spec
    top=$(( $2 - 1 ))
    cat > "$1.sv" <<EOF
// ============================================================================
// $1.sv -- behavioural model of the $1 macro
// ============================================================================

// Written by tb/models/make_models.sh. Unlike the kit's model, a write
// replaces the word. Read data is unknown after a cycle without access.
module $1 (
    input  logic           clk,
    input  logic           ce_in,
    input  logic           we_in,
    input  logic [7:0]     addr_in,
    input  logic [$top:0] wd_in,
    output logic [$top:0] rd_out
);

    logic [$top:0] words [256];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            words[addr_in] <= wd_in;
        end
        if (ce_in) begin
            rd_out <= words[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
EOF
done
