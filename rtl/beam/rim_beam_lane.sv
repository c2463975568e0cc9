// ============================================================================
// rim_beam_lane.sv
// Lag engine lane, three references
// ============================================================================

module rim_beam_lane (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [8:0]            sum,
    input  logic [8:0]            difference,
    input  logic [5:0]            coef_in,
    input  logic                  in_range_in,
    input  logic                  segment_end_in,
    output logic [5:0]            coef_out,
    output logic                  in_range_out,
    output logic                  segment_end_out,
    output logic [2:0][15:0]      result_i,
    output logic [2:0][15:0]      result_q
);

    // ------------------------------------------------------------------------
    // Chain registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_range_out    <= 1'b0;
            segment_end_out <= 1'b0;
        end else begin
            in_range_out    <= in_range_in;
            segment_end_out <= segment_end_in;
        end
    end

    always_ff @(posedge clk) begin
        coef_out <= coef_in;
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // The registers hold the entry this lane took last. After a segment end
    // or an idle entry the sum restarts, so an accumulator that was never
    // written is never read.
    logic restart;

    assign restart = segment_end_out | ~in_range_out;

    for (genvar reference = 0; reference < 3; reference++) begin : g_reference
        logic        real_negative;
        logic        imag_negative;
        logic        same;
        logic [8:0]  value_i;
        logic [8:0]  value_q;
        logic        negate_i;
        logic        negate_q;
        logic [15:0] operand_i;
        logic [15:0] operand_q;
        logic [15:0] base_i;
        logic [15:0] base_q;
        logic [15:0] accumulator_i;
        logic [15:0] accumulator_q;

        assign real_negative = coef_in[2*reference + 1];
        assign imag_negative = coef_in[2*reference];
        assign same          = real_negative ~^ imag_negative;

        // I takes s, d, -d, -s and Q takes -d, s, -s, d for c = ++, +-, -+, --
        assign value_i  = same ? sum : difference;
        assign value_q  = same ? difference : sum;
        assign negate_i = real_negative;
        assign negate_q = ~imag_negative;

        assign operand_i = {16{in_range_in}} & ({{7{value_i[8]}}, value_i} ^ {16{negate_i}});
        assign operand_q = {16{in_range_in}} & ({{7{value_q[8]}}, value_q} ^ {16{negate_q}});
        assign base_i    = {16{~restart}} & accumulator_i;
        assign base_q    = {16{~restart}} & accumulator_q;

        always_ff @(posedge clk) begin
            accumulator_i <= base_i + operand_i + 16'(in_range_in & negate_i);
            accumulator_q <= base_q + operand_q + 16'(in_range_in & negate_q);
        end

        assign result_i[reference] = {16{segment_end_out}} & accumulator_i;
        assign result_q[reference] = {16{segment_end_out}} & accumulator_q;
    end

endmodule
