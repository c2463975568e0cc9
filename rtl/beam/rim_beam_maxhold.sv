// ============================================================================
// rim_beam_maxhold.sv
// Bin maximum over whole and half lags
// ============================================================================

module rim_beam_maxhold #(
    parameter int LAG_ENGINES = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_en,
    input  logic             win_start,
    input  logic [13:0]      pos_limit,
    input  logic [9:0]       bin_final,
    input  logic             metric_valid,
    input  logic             metric_half,
    input  logic             metric_lane_last,
    input  logic [2:0][15:0] metric,
    output logic             bin_valid,
    output logic             bin_last,
    output logic [9:0]       bin_index,
    output logic [2:0][15:0] bin_value,
    output logic             metrics_done
);

    // ------------------------------------------------------------------------
    // Whole-batch metric bank
    // ------------------------------------------------------------------------

    // The bank shifts on every metric, so after the K whole metrics of a
    // block its head is the whole metric of the half metric now arriving.
    logic gated_clk;

    rim_clock_gate u_gate (
        .clk         (clk),
        .enable      (metric_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic [2:0][15:0] whole [LAG_ENGINES];

    always_ff @(posedge gated_clk) begin
        for (int lane = 0; lane < LAG_ENGINES - 1; lane++) begin
            whole[lane] <= whole[lane+1];
        end
        whole[LAG_ENGINES-1] <= metric;
    end

    // ------------------------------------------------------------------------
    // Position maximum
    // ------------------------------------------------------------------------

    logic             take;
    logic [13:0]      position;
    logic             pair_valid;
    logic [13:0]      pair_position;
    logic [2:0][15:0] pair_max;

    assign take = metric_valid & metric_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position     <= '0;
            pair_valid   <= 1'b0;
            metrics_done <= 1'b0;
        end else if (clear | win_start) begin
            position     <= '0;
            pair_valid   <= 1'b0;
            metrics_done <= 1'b0;
        end else begin
            pair_valid   <= take;
            metrics_done <= take & metric_lane_last & (position + 14'd1 >= pos_limit);
            if (take) begin
                position <= position + 14'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            pair_position <= position;
            for (int reference = 0; reference < 3; reference++) begin
                pair_max[reference] <= (metric[reference] > whole[0][reference])
                                     ? metric[reference] : whole[0][reference];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Running bin maximum
    // ------------------------------------------------------------------------

    // Blocks need not end on a bin edge, so the maximum carries across blocks
    logic [2:0][15:0] running;
    logic [2:0][15:0] running_next;
    logic             bin_start;
    logic             bin_end;

    assign bin_start = pair_position[2:0] == 3'd0;
    assign bin_end   = (pair_position[2:0] == 3'd7) & (pair_position < pos_limit);

    always_comb begin
        for (int reference = 0; reference < 3; reference++) begin
            if (bin_start || (pair_max[reference] > running[reference])) begin
                running_next[reference] = pair_max[reference];
            end else begin
                running_next[reference] = running[reference];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            running <= running_next;
        end
        if (pair_valid & bin_end) begin
            bin_index <= pair_position[12:3];
            bin_value <= running_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_last  <= 1'b0;
        end else begin
            bin_valid <= pair_valid & bin_end & ~clear;
            bin_last  <= pair_position[12:3] == bin_final;
        end
    end

endmodule
