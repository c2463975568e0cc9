// ============================================================================
// rim_beamformer.sv
// Four fixed beams, 4-point DFT across antennas
// ============================================================================

module rim_beamformer (
    input  logic             clk,
    input  logic             datapath_clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [1:0]       in_antenna,
    input  logic             in_first,
    input  logic             in_last,
    input  logic [31:0]      in_data,
    output logic             beam_valid,
    output logic             beam_first,
    output logic             beam_last,
    output logic [3:0][35:0] beam_data
);

    // ------------------------------------------------------------------------
    // Antenna collection
    // ------------------------------------------------------------------------

    // Antennas arrive in turn and all four are registered here before the
    // butterflies, because the decimator's output registers lie at the west
    // end of the band
    logic        collect_clk;
    logic [31:0] antenna_0;
    logic [31:0] antenna_1;
    logic [31:0] antenna_2;
    logic [31:0] antenna_3;
    logic        collected;
    logic        complete;

    rim_clock_gate u_collect_gate (
        .clk         (datapath_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
        antenna_0 <= antenna_1;
        antenna_1 <= antenna_2;
        antenna_2 <= antenna_3;
        antenna_3 <= in_data;
    end

    assign collected = in_valid && (in_antenna == 2'd3);

    // ------------------------------------------------------------------------
    // Butterflies across antenna pairs 0/2 and 1/3
    // ------------------------------------------------------------------------

    logic signed [15:0] v0_i, v0_q, v1_i, v1_q, v2_i, v2_q, v3_i, v3_q;

    assign v0_i = antenna_0[31:16];
    assign v0_q = antenna_0[15:0];
    assign v1_i = antenna_1[31:16];
    assign v1_q = antenna_1[15:0];
    assign v2_i = antenna_2[31:16];
    assign v2_q = antenna_2[15:0];
    assign v3_i = antenna_3[31:16];
    assign v3_q = antenna_3[15:0];

    logic signed [16:0] sum02_i, sum02_q, diff02_i, diff02_q;
    logic signed [16:0] sum13_i, sum13_q, diff13_i, diff13_q;

    logic butterfly_clk;

    rim_clock_gate u_butterfly_gate (
        .clk         (datapath_clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (butterfly_clk)
    );

    always_ff @(posedge butterfly_clk) begin
        sum02_i  <= 17'(v0_i) + 17'(v2_i);
        sum02_q  <= 17'(v0_q) + 17'(v2_q);
        diff02_i <= 17'(v0_i) - 17'(v2_i);
        diff02_q <= 17'(v0_q) - 17'(v2_q);
        sum13_i  <= 17'(v1_i) + 17'(v3_i);
        sum13_q  <= 17'(v1_q) + 17'(v3_q);
        diff13_i <= 17'(v1_i) - 17'(v3_i);
        diff13_q <= 17'(v1_q) - 17'(v3_q);
    end

    // ------------------------------------------------------------------------
    // Beams
    // ------------------------------------------------------------------------

    // B1 = d02 - j d13 and B3 = d02 + j d13
    always_ff @(posedge datapath_clk) begin
        beam_data[0] <= {18'(sum02_i) + 18'(sum13_i),   18'(sum02_q) + 18'(sum13_q)};
        beam_data[1] <= {18'(diff02_i) + 18'(diff13_q), 18'(diff02_q) - 18'(diff13_i)};
        beam_data[2] <= {18'(sum02_i) - 18'(sum13_i),   18'(sum02_q) - 18'(sum13_q)};
        beam_data[3] <= {18'(diff02_i) - 18'(diff13_q), 18'(diff02_q) + 18'(diff13_i)};
    end

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    logic [2:0] tag_valid;
    logic [2:0] tag_first;
    logic [2:0] tag_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[1:0], collected};
        end
    end

    always_ff @(posedge datapath_clk) begin
        tag_first <= {tag_first[1:0], in_first};
        tag_last  <= {tag_last[1:0], in_last};
    end

    assign complete   = tag_valid[0];
    assign beam_valid = tag_valid[2];
    assign beam_first = tag_first[2];
    assign beam_last  = tag_last[2];

endmodule
