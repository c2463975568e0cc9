// ============================================================================
// rim_beam_lane_group.sv
// Group of up to eight lanes with clock gate
// ============================================================================

module rim_beam_lane_group #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [8:0]       sum,
    input  logic [8:0]       difference,
    input  logic [5:0]       coef_in,
    input  logic             in_range_in,
    input  logic             segment_end_in,
    output logic [5:0]       coef_out,
    output logic             in_range_out,
    output logic             segment_end_out,
    output logic [2:0][15:0] group_i,
    output logic [2:0][15:0] group_q
);

    logic gated_clk;

    rim_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [5:0]       chain_coef        [LANES+1];
    logic             chain_in_range    [LANES+1];
    logic             chain_segment_end [LANES+1];
    logic [2:0][15:0] lane_i            [LANES];
    logic [2:0][15:0] lane_q            [LANES];

    assign chain_coef[0]        = coef_in;
    assign chain_in_range[0]    = in_range_in;
    assign chain_segment_end[0] = segment_end_in;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        rim_beam_lane u_lane (
            .clk             (gated_clk),
            .rst_n           (rst_n),
            .sum             (sum),
            .difference      (difference),
            .coef_in         (chain_coef[lane]),
            .in_range_in     (chain_in_range[lane]),
            .segment_end_in  (chain_segment_end[lane]),
            .coef_out        (chain_coef[lane+1]),
            .in_range_out    (chain_in_range[lane+1]),
            .segment_end_out (chain_segment_end[lane+1]),
            .result_i        (lane_i[lane]),
            .result_q        (lane_q[lane])
        );
    end

    assign coef_out        = chain_coef[LANES];
    assign in_range_out    = chain_in_range[LANES];
    assign segment_end_out = chain_segment_end[LANES];

    // ------------------------------------------------------------------------
    // Result collection
    // ------------------------------------------------------------------------

    // At most one lane presents a result, the others present zero. A held
    // lane output is qualified by the result tags downstream.
    always_comb begin
        group_i = '0;
        group_q = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            group_i = group_i | lane_i[lane];
            group_q = group_q | lane_q[lane];
        end
    end

endmodule
