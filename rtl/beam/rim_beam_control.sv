// ============================================================================
// rim_beam_control.sv
// Window sequence, status and counters
// ============================================================================

module rim_beam_control #(
    parameter int LAG_ENGINES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        seq_win_start,
    input  logic        seq_first,
    input  logic        seq_last,
    input  logic [10:0] seq_bins,
    input  logic        seq_abort,
    input  logic        window_done,
    input  logic        metrics_done,
    input  logic        rank_done,
    input  logic [2:0]  overflow,
    input  logic        busy_cycle,
    input  logic        lag_batch,
    output logic        clear,
    output logic        win_start,
    output logic [3:0]  first_period,
    output logic [13:0] win_length,
    output logic [13:0] win_last,
    output logic [13:0] pos_limit,
    output logic [10:0] bin_count,
    output logic [9:0]  bin_final,
    output logic        rank_start,
    output logic        sts_ready,
    output logic        sts_busy,
    output logic        sts_overflow,
    output logic [31:0] sts_lags,
    output logic [31:0] sts_busy_cycles
);

    // ------------------------------------------------------------------------
    // Sequencer pulses
    // ------------------------------------------------------------------------

    logic start_pulse;
    logic start_first;
    logic start_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pulse <= 1'b0;
            start_first <= 1'b0;
            start_last  <= 1'b0;
            clear       <= 1'b0;
        end else begin
            start_pulse <= seq_win_start;
            start_first <= seq_first;
            start_last  <= seq_last;
            clear       <= seq_abort;
        end
    end

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        WINDOW,
        RANK
    } state_t;

    state_t state;
    logic   last_period;
    logic   bins_seen;
    logic   metrics_seen;
    logic   window_complete;

    // The last block can hold positions past the last bin, so a window ends
    // when its last bin is written and its last metric has passed.
    assign window_complete = (bins_seen | window_done) & (metrics_seen | metrics_done);

    // A window start outside the idle state is ignored
    assign win_start = start_pulse & (state == IDLE) & ~clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            first_period <= '0;
            last_period  <= 1'b0;
            rank_start   <= 1'b0;
            bins_seen    <= 1'b0;
            metrics_seen <= 1'b0;
        end else begin
            rank_start <= 1'b0;
            if (clear) begin
                state <= IDLE;
            end else begin
                if (win_start) begin
                    bins_seen    <= 1'b0;
                    metrics_seen <= 1'b0;
                end else begin
                    bins_seen    <= bins_seen | window_done;
                    metrics_seen <= metrics_seen | metrics_done;
                end
                case (state)
                    IDLE: begin
                        if (win_start) begin
                            state        <= WINDOW;
                            first_period <= {4{start_first}};
                            last_period  <= start_last;
                        end
                    end
                    WINDOW: begin
                        if (window_complete) begin
                            if (last_period) begin
                                state      <= RANK;
                                rank_start <= 1'b1;
                            end else begin
                                state <= IDLE;
                            end
                        end
                    end
                    RANK: begin
                        if (rank_done) begin
                            state <= IDLE;
                        end
                    end
                    default: state <= IDLE;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window dimensions
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_length <= '0;
            win_last   <= '0;
            pos_limit  <= '0;
            bin_count  <= '0;
            bin_final  <= '0;
        end else if (start_pulse & (state == IDLE)) begin
            win_length <= {seq_bins, 3'd0} + 14'd257;
            win_last   <= {seq_bins, 3'd0} + 14'd256;
            pos_limit  <= {seq_bins, 3'd0};
            bin_count  <= seq_bins;
            bin_final  <= 10'(seq_bins - 11'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_ready    <= 1'b1;
            sts_busy     <= 1'b0;
            sts_overflow <= 1'b0;
        end else begin
            sts_ready <= (state == IDLE) & ~seq_win_start & ~start_pulse;
            if (clear) begin
                sts_busy <= 1'b0;
            end else if (win_start & start_first) begin
                sts_busy <= 1'b1;
            end else if (rank_done) begin
                sts_busy <= 1'b0;
            end
            if (win_start & start_first) begin
                sts_overflow <= 1'b0;
            end else if (|overflow) begin
                sts_overflow <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_lags        <= '0;
            sts_busy_cycles <= '0;
        end else begin
            if (lag_batch) begin
                sts_lags <= sts_lags + 32'(LAG_ENGINES);
            end
            if (busy_cycle) begin
                sts_busy_cycles <= sts_busy_cycles + 32'd1;
            end
        end
    end

endmodule
