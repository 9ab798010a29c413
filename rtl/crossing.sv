// ============================================================================
// crossing.sv -- enable and frame report handshakes
// ============================================================================

module crossing (
    // core side
    input  logic clk,
    input  logic rst,
    input  logic busy,
    output logic request_seen,
    input  logic frame_done,
    input  logic frame_tlast_error,
    input  logic frame_tuser_error,

    // fabric side
    input  logic hclk,
    input  logic hresetn,
    input  logic enable,
    output logic request,
    output logic ack_seen,
    output logic report_event,
    output logic report_tlast_error,
    output logic report_tuser_error
);

    logic ack;
    logic report_request;
    logic report_ack;
    logic report_seen;
    logic report_ack_seen;
    logic report_free;

    // ------------------------------------------------------------------------
    // Enable request, fabric side
    // ------------------------------------------------------------------------

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            request <= 1'b0;
        end else if (enable) begin
            request <= 1'b1;
        end else if (ack_seen) begin
            request <= 1'b0;
        end
    end

    // The fabric's copy starts busy, so that no configuration write is
    // accepted before the core's real acknowledge has been sampled.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk (hclk),
        .rst (!hresetn),
        .d   (ack),
        .q   (ack_seen)
    );

    // ------------------------------------------------------------------------
    // Enable acknowledge, core side
    // ------------------------------------------------------------------------

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (request),
        .q   (request_seen)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            ack <= 1'b0;
        end else if (request_seen) begin
            ack <= 1'b1;
        end else if (!busy) begin
            ack <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame report, core side
    // ------------------------------------------------------------------------

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_report_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (report_ack),
        .q   (report_ack_seen)
    );

    // The error flags are held from the rising request until the next
    // report, and the fabric reads them only after its synchronized request
    // is high. They have no reset, so that a core reset cannot change them
    // under a report in flight.
    assign report_free = !report_request && !report_ack_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            report_request <= 1'b0;
        end else if (frame_done && report_free) begin
            report_request <= 1'b1;
        end else if (report_ack_seen) begin
            report_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_done && report_free) begin
            report_tlast_error <= frame_tlast_error;
            report_tuser_error <= frame_tuser_error;
        end
    end

    // ------------------------------------------------------------------------
    // Frame report, fabric side
    // ------------------------------------------------------------------------

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_report_sync (
        .clk (hclk),
        .rst (!hresetn),
        .d   (report_request),
        .q   (report_seen)
    );

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            report_ack <= 1'b0;
        end else begin
            report_ack <= report_seen;
        end
    end

    assign report_event = report_seen & ~report_ack;

endmodule
