// ============================================================================
// fakeram7_256x256.sv -- behavioural model of the fakeram7_256x256 macro
// ============================================================================

// Written by tb/models/make_models.sh. Unlike the kit's model, a write
// replaces the word. Read data is unknown after a cycle without access.
module fakeram7_256x256 (
    input  logic           clk,
    input  logic           ce_in,
    input  logic           we_in,
    input  logic [7:0]     addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] words [256];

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
