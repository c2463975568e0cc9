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
    input  logic             win_start,
    input  logic [13:0]      pos_limit,
    input  logic [9:0]       bin_final,
    input  logic [2:0]       acc_shift,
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
    // Whole-batch bin maximum
    // ------------------------------------------------------------------------

    // A block of K positions touches at most SLOTS bins. The whole batch
    // keeps the maximum of its metrics per touched bin, and each half metric
    // of the block is paired with the entry of its own bin. The bin maximum is
    // the same as pairing each position's own two metrics, because every
    // whole metric of the bin enters the running maximum below.
    localparam int SLOTS = (LAG_ENGINES + 6) / 8 + 1;

    logic             take;
    logic             batch_first;
    logic [2:0]       whole_low;
    logic [2:0]       slot;
    logic [2:0]       metric_low;
    logic             slot_first;
    logic [SLOTS-1:0] slot_load;
    logic [2:0][15:0] whole [SLOTS];
    logic [2:0][15:0] whole_slot;
    logic [13:0]      position;

    assign take       = metric_valid & metric_half;
    assign metric_low = metric_half ? position[2:0] : whole_low;
    assign slot_first = batch_first | (metric_low == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            batch_first <= 1'b1;
            whole_low   <= '0;
            slot        <= '0;
        end else if (clear | win_start) begin
            batch_first <= 1'b1;
            whole_low   <= '0;
            slot        <= '0;
        end else if (metric_valid) begin
            batch_first <= metric_lane_last;
            if (metric_lane_last) begin
                slot <= '0;
            end else if (metric_low == 3'd7) begin
                slot <= slot + 3'd1;
            end
            if (take & metric_lane_last) begin
                whole_low <= position[2:0] + 3'd1;
            end else if (!metric_half) begin
                whole_low <= whole_low + 3'd1;
            end
        end
    end

    for (genvar index = 0; index < SLOTS; index++) begin : g_slot
        assign slot_load[index] = metric_valid & ~metric_half & (slot == 3'(index));

        always_ff @(posedge clk) begin
            if (slot_load[index]) begin
                for (int reference = 0; reference < 3; reference++) begin
                    if (slot_first || (metric[reference] > whole[index][reference])) begin
                        whole[index][reference] <= metric[reference];
                    end
                end
            end
        end
    end

    always_comb begin
        whole_slot = whole[0];
        for (int index = 1; index < SLOTS; index++) begin
            if (slot == 3'(index)) begin
                whole_slot = whole[index];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Position maximum
    // ------------------------------------------------------------------------

    logic             pair_valid;
    logic [13:0]      pair_position;
    logic [2:0][15:0] pair_max;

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
                pair_max[reference] <= (metric[reference] > whole_slot[reference])
                                     ? metric[reference] : whole_slot[reference];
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

    // The accumulation shift is applied as the bin leaves, here among the
    // other bin logic, and the accumulators take the value as it is. The
    // shift is stable through a search, so its register at the port adds no
    // latency that a bin could see.
    logic [2:0]  shift;
    logic [16:0] rounding;

    always_ff @(posedge clk) begin
        shift <= acc_shift;
    end

    assign rounding = (shift == 3'd0) ? 17'd0 : (17'd1 << (shift - 3'd1));

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            running <= running_next;
        end
        if (pair_valid & bin_end) begin
            bin_index <= pair_position[12:3];
            for (int reference = 0; reference < 3; reference++) begin
                bin_value[reference] <= 16'((17'(running_next[reference]) + rounding) >> shift);
            end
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
