// ============================================================================
// rim_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module rim_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass after the last stage, so no scan flop drives a reset in shift
    assign rst_n_out = scan_mode ? rst_n : stage2;

endmodule
