// ============================================================================
// rim_beam_magnitude.sv
// Segment energy and metric sums, one unit per reference
// ============================================================================

module rim_beam_magnitude #(
    parameter int LAG_ENGINES = 32,
    parameter int GROUPS      = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          clear,
    input  logic                          scan_en,
    input  logic                          result_valid,
    input  logic                          result_first,
    input  logic                          result_last,
    input  logic                          result_lane_last,
    input  logic                          result_half,
    input  logic [GROUPS-1:0][2:0][15:0]  group_i,
    input  logic [GROUPS-1:0][2:0][15:0]  group_q,
    output logic                          metric_valid,
    output logic                          metric_half,
    output logic                          metric_lane_last,
    output logic [2:0][15:0]              metric
);

    // ------------------------------------------------------------------------
    // Result tags
    // ------------------------------------------------------------------------

    // Tags enter with the lane inputs and follow the lane register, the
    // product, square and energy stages.
    localparam int DEPTH = 4;

    logic [DEPTH-1:0] tag_valid;
    logic [DEPTH-1:0] tag_first;
    logic [DEPTH-1:0] tag_last;
    logic [DEPTH-1:0] tag_half;
    logic [DEPTH-1:0] tag_lane_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else if (clear) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[DEPTH-2:0], result_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_first     <= {tag_first[DEPTH-2:0], result_first};
        tag_last      <= {tag_last[DEPTH-2:0], result_last};
        tag_half      <= {tag_half[DEPTH-2:0], result_half};
        tag_lane_last <= {tag_lane_last[DEPTH-2:0], result_lane_last};
    end

    // ------------------------------------------------------------------------
    // Collection across groups
    // ------------------------------------------------------------------------

    // The lane registers feed the products through the collection gates
    // alone, which leave room for the partial products in the same cycle.
    logic [2:0][15:0] total_i;
    logic [2:0][15:0] total_q;

    always_comb begin
        total_i = '0;
        total_q = '0;
        for (int group = 0; group < GROUPS; group++) begin
            total_i = total_i | group_i[group];
            total_q = total_q | group_q[group];
        end
    end

    // ------------------------------------------------------------------------
    // Lane sum clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;

    rim_clock_gate u_gate (
        .clk         (clk),
        .enable      (tag_valid[DEPTH-1]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Datapath per reference
    // ------------------------------------------------------------------------

    for (genvar reference = 0; reference < 3; reference++) begin : g_reference

        // Partial products of the upper signed and lower unsigned bytes
        logic signed [15:0] high_i;
        logic signed [16:0] cross_i;
        logic        [15:0] low_i;
        logic signed [15:0] high_q;
        logic signed [16:0] cross_q;
        logic        [15:0] low_q;

        always_ff @(posedge clk) begin
            high_i  <= $signed(total_i[reference][15:8]) * $signed(total_i[reference][15:8]);
            cross_i <= $signed(total_i[reference][15:8]) * $signed({1'b0, total_i[reference][7:0]});
            low_i   <= total_i[reference][7:0] * total_i[reference][7:0];
            high_q  <= $signed(total_q[reference][15:8]) * $signed(total_q[reference][15:8]);
            cross_q <= $signed(total_q[reference][15:8]) * $signed({1'b0, total_q[reference][7:0]});
            low_q   <= total_q[reference][7:0] * total_q[reference][7:0];
        end

        // Squares
        logic [28:0] square_i;
        logic [28:0] square_q;

        always_ff @(posedge clk) begin
            square_i <= 29'((32'(high_i) <<< 16) + (32'(cross_i) <<< 9) + 32'(low_i));
            square_q <= 29'((32'(high_q) <<< 16) + (32'(cross_q) <<< 9) + 32'(low_q));
        end

        // Rounded segment energy
        logic [15:0] rounded;

        always_ff @(posedge clk) begin
            rounded <= 16'((30'(square_i) + 30'(square_q) + 30'd8192) >> 14);
        end

        // Rotating per-lane sums, entry 0 holds the lane now arriving
        logic [15:0] lane_sum [LAG_ENGINES];
        logic [16:0] total;
        logic [15:0] saturated;

        assign total     = 17'(tag_first[DEPTH-1] ? 16'd0 : lane_sum[0]) + 17'(rounded);
        assign saturated = total[16] ? 16'hFFFF : total[15:0];

        always_ff @(posedge gated_clk) begin
            for (int lane = 0; lane < LAG_ENGINES - 1; lane++) begin
                lane_sum[lane] <= lane_sum[lane+1];
            end
            lane_sum[LAG_ENGINES-1] <= saturated;
        end

        always_ff @(posedge clk) begin
            if (tag_valid[DEPTH-1] & tag_last[DEPTH-1]) begin
                metric[reference] <= saturated;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Metric output
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid     <= 1'b0;
            metric_half      <= 1'b0;
            metric_lane_last <= 1'b0;
        end else begin
            metric_valid     <= tag_valid[DEPTH-1] & tag_last[DEPTH-1] & ~clear;
            metric_half      <= tag_half[DEPTH-1];
            metric_lane_last <= tag_lane_last[DEPTH-1];
        end
    end

endmodule
