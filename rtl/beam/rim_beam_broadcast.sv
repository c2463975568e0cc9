// ============================================================================
// rim_beam_broadcast.sv
// Sample broadcast and coefficient chain head
// ============================================================================

module rim_beam_broadcast #(
    parameter int LAG_ENGINES = 32,
    parameter int GROUPS      = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   clear,
    input  logic                   stream_valid,
    input  logic [15:0]            stream_sample,
    input  logic [8:0]             stream_time,
    input  logic                   stream_lead,
    input  logic                   stream_half,
    input  logic                   stream_flush,
    output logic [GROUPS-1:0]      group_valid,
    output logic [GROUPS-1:0][8:0] group_sum,
    output logic [GROUPS-1:0][8:0] group_difference,
    output logic [5:0]             head_coef,
    output logic                   head_in_range,
    output logic                   head_segment_end,
    output logic                   result_valid,
    output logic                   result_first,
    output logic                   result_last,
    output logic                   result_lane_last,
    output logic                   result_half,
    output logic                   busy_cycle
);

    localparam logic [5:0] LANE_LAST = 6'(LAG_ENGINES - 1);

    // ------------------------------------------------------------------------
    // Half-sample interpolation
    // ------------------------------------------------------------------------

    logic [15:0]       previous;
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;

    always_ff @(posedge clk) begin
        if (stream_valid) begin
            previous <= stream_sample;
        end
    end

    // The upper eight bits of the 9-bit sum are its arithmetic shift by one
    function automatic logic [7:0] average(input logic [7:0] first, input logic [7:0] second);
        return 8'(({first[7], first} + {second[7], second} + 9'd1) >> 1);
    endfunction

    assign sample_i = stream_half ? average(previous[15:8], stream_sample[15:8]) : stream_sample[15:8];
    assign sample_q = stream_half ? average(previous[7:0], stream_sample[7:0]) : stream_sample[7:0];

    // ------------------------------------------------------------------------
    // First stage
    // ------------------------------------------------------------------------

    logic       first_valid;
    logic       first_flush;
    logic       first_half;
    logic [8:0] first_time;
    logic [8:0] first_sum;
    logic [8:0] first_difference;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            first_flush <= 1'b0;
        end else begin
            first_valid <= stream_valid & ~stream_lead & ~clear;
            first_flush <= stream_flush;
        end
    end

    always_ff @(posedge clk) begin
        first_half       <= stream_half;
        first_time       <= stream_time;
        first_sum        <= 9'($signed(sample_i) + $signed(sample_q));
        first_difference <= 9'($signed(sample_i) - $signed(sample_q));
    end

    // ------------------------------------------------------------------------
    // Second stage, one copy per lane group
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= '0;
        end else begin
            group_valid <= {GROUPS{first_valid & ~clear}};
        end
    end

    always_ff @(posedge clk) begin
        group_sum        <= {GROUPS{first_sum}};
        group_difference <= {GROUPS{first_difference}};
    end

    // ------------------------------------------------------------------------
    // Coefficient chain head
    // ------------------------------------------------------------------------

    logic [5:0] coef;
    logic       in_range;

    for (genvar reference = 0; reference < 3; reference++) begin : g_rom
        rim_pss_coef_rom u_rom (
            .reference (2'(reference)),
            .index     (first_time[7:0]),
            .coef      (coef[2*reference +: 2])
        );
    end

    assign in_range = ~first_time[8] & ~first_flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_in_range    <= 1'b0;
            head_segment_end <= 1'b0;
        end else begin
            head_in_range    <= in_range;
            head_segment_end <= in_range & (first_time[5:0] == 6'd63);
        end
    end

    always_ff @(posedge clk) begin
        head_coef <= coef;
    end

    // ------------------------------------------------------------------------
    // Completing lane
    // ------------------------------------------------------------------------

    // Lane k ends segment s at time 64s + 63 + k, and fewer than 64 lanes
    // means at most one lane ends in a cycle.
    logic [8:0] offset;
    logic       completes;

    assign offset    = first_time - 9'd63;
    assign completes = first_valid & ~first_flush & (first_time >= 9'd63)
                     & (offset[5:0] <= LANE_LAST) & ~offset[8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid     <= 1'b0;
            result_first     <= 1'b0;
            result_last      <= 1'b0;
            result_lane_last <= 1'b0;
            result_half      <= 1'b0;
            busy_cycle       <= 1'b0;
        end else begin
            result_valid     <= completes & ~clear;
            result_first     <= offset[7:6] == 2'd0;
            result_last      <= offset[7:6] == 2'd3;
            result_lane_last <= offset[5:0] == LANE_LAST;
            result_half      <= first_half;
            busy_cycle       <= first_valid & ~first_flush & ~clear;
        end
    end

endmodule
