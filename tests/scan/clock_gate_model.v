// ============================================================================
// clock_gate_model.v
// Model of the kit's scan clock gate for simulation
// ============================================================================

// The Liberty describes this cell by a state table, which the cell models
// made from the Liberty leave out. The enable is latched while CLK is low.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latch;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
