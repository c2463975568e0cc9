// ============================================================================
// rim_sync_reset.sv
// Fully synchronous reset chain
// ============================================================================

module rim_sync_reset (
    input  logic clk,
    input  logic rst_n,
    output logic srst
);

    // Asserts and releases on clock edges only. Registers that another
    // domain samples take this through D, so they never change between edges.
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    assign srst = !stage2;

endmodule
