// ============================================================================
// reset_sync.sv -- core reset synchronizer
// ============================================================================

// The chain has no reset of its own. The clock runs during reset, so
// assertion reaches the core two edges after rst_n falls.
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    assign rst = ~stage2;

endmodule
