// ============================================================================
// rim_beam.sv
// Beam partition: PSS lag engines, accumulation and rank
// ============================================================================

module rim_beam #(
    parameter int LAG_ENGINES = 29
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bm_valid,
    input  logic [35:0] bm_data,
    input  logic        seq_win_start,
    input  logic        seq_first,
    input  logic        seq_last,
    input  logic [10:0] seq_bins,
    input  logic        seq_abort,
    input  logic [3:0]  cfg_gain_shift,
    input  logic [2:0]  cfg_acc_shift,
    input  logic [15:0] cfg_threshold,
    output logic        pk_valid,
    input  logic        pk_ready,
    output logic [28:0] pk_data,
    output logic        pk_last,
    output logic        sts_ready,
    output logic        sts_busy,
    output logic        sts_overflow,
    output logic [31:0] sts_lags,
    output logic [31:0] sts_busy_cycles,
    input  logic        scan_en,
    input  logic        scan_mode,
    // Chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    localparam int GROUPS = (LAG_ENGINES + 7) / 8;

    if (LAG_ENGINES < 16 || LAG_ENGINES > 40) begin : g_range_check
        $error("rim_beam: LAG_ENGINES must lie between 16 and 40");
    end

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic        clear;
    logic        win_start;
    logic [3:0]  first_period;
    logic [13:0] win_length;
    logic [13:0] win_last;
    logic [13:0] pos_limit;
    logic [10:0] bin_count;
    logic [9:0]  bin_final;
    logic        rank_start;
    logic        window_done;
    logic        metrics_done;
    logic        rank_done;
    logic [2:0]  overflow;
    logic        busy_cycle;
    logic        lag_batch;

    rim_beam_control #(
        .LAG_ENGINES (LAG_ENGINES)
    ) u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .seq_win_start   (seq_win_start),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_bins        (seq_bins),
        .seq_abort       (seq_abort),
        .window_done     (window_done),
        .metrics_done    (metrics_done),
        .rank_done       (rank_done),
        .overflow        (overflow),
        .busy_cycle      (busy_cycle),
        .lag_batch       (lag_batch),
        .clear           (clear),
        .win_start       (win_start),
        .first_period    (first_period),
        .win_length      (win_length),
        .win_last        (win_last),
        .pos_limit       (pos_limit),
        .bin_count       (bin_count),
        .bin_final       (bin_final),
        .rank_start      (rank_start),
        .sts_ready       (sts_ready),
        .sts_busy        (sts_busy),
        .sts_overflow    (sts_overflow),
        .sts_lags        (sts_lags),
        .sts_busy_cycles (sts_busy_cycles)
    );

    // ------------------------------------------------------------------------
    // Input and history
    // ------------------------------------------------------------------------

    logic        write_pending;
    logic [9:0]  write_index;
    logic [15:0] write_sample;
    logic        write_taken;

    rim_beam_input u_input (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .win_start     (win_start),
        .win_last      (win_last),
        .bm_valid      (bm_valid),
        .bm_data       (bm_data),
        .gain_shift    (cfg_gain_shift),
        .write_taken   (write_taken),
        .write_pending (write_pending),
        .write_index   (write_index),
        .write_sample  (write_sample)
    );

    logic        stream_valid;
    logic [15:0] stream_sample;
    logic [8:0]  stream_time;
    logic        stream_lead;
    logic        stream_half;
    logic        stream_flush;

    rim_beam_history #(
        .LAG_ENGINES (LAG_ENGINES)
    ) u_history (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .scan_mode     (scan_mode),
        .win_start     (win_start),
        .win_length    (win_length),
        .pos_limit     (pos_limit),
        .write_pending (write_pending),
        .write_index   (write_index),
        .write_sample  (write_sample),
        .write_taken   (write_taken),
        .stream_valid  (stream_valid),
        .stream_sample (stream_sample),
        .stream_time   (stream_time),
        .stream_lead   (stream_lead),
        .stream_half   (stream_half),
        .stream_flush  (stream_flush)
    );

    // ------------------------------------------------------------------------
    // Broadcast
    // ------------------------------------------------------------------------

    logic [GROUPS-1:0]      group_valid;
    logic [GROUPS-1:0][8:0] group_sum;
    logic [GROUPS-1:0][8:0] group_difference;
    logic [5:0]             head_coef;
    logic                   head_in_range;
    logic                   head_segment_end;
    logic                   result_valid;
    logic                   result_first;
    logic                   result_last;
    logic                   result_lane_last;
    logic                   result_half;

    rim_beam_broadcast #(
        .LAG_ENGINES (LAG_ENGINES),
        .GROUPS      (GROUPS)
    ) u_broadcast (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (clear),
        .stream_valid     (stream_valid),
        .stream_sample    (stream_sample),
        .stream_time      (stream_time),
        .stream_lead      (stream_lead),
        .stream_half      (stream_half),
        .stream_flush     (stream_flush),
        .group_valid      (group_valid),
        .group_sum        (group_sum),
        .group_difference (group_difference),
        .head_coef        (head_coef),
        .head_in_range    (head_in_range),
        .head_segment_end (head_segment_end),
        .result_valid     (result_valid),
        .result_first     (result_first),
        .result_last      (result_last),
        .result_lane_last (result_lane_last),
        .result_half      (result_half),
        .busy_cycle       (busy_cycle)
    );

    assign lag_batch = result_valid & result_last & result_lane_last;

    // ------------------------------------------------------------------------
    // Lane groups
    // ------------------------------------------------------------------------

    logic [5:0]                   chain_coef        [GROUPS+1];
    logic                         chain_in_range    [GROUPS+1];
    logic                         chain_segment_end [GROUPS+1];
    logic [GROUPS-1:0][2:0][15:0] group_i;
    logic [GROUPS-1:0][2:0][15:0] group_q;

    assign chain_coef[0]        = head_coef;
    assign chain_in_range[0]    = head_in_range;
    assign chain_segment_end[0] = head_segment_end;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int LANES = (LAG_ENGINES - 8 * group < 8) ? LAG_ENGINES - 8 * group : 8;

        rim_beam_lane_group #(
            .LANES (LANES)
        ) u_group (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .enable          (group_valid[group]),
            .sum             (group_sum[group]),
            .difference      (group_difference[group]),
            .coef_in         (chain_coef[group]),
            .in_range_in     (chain_in_range[group]),
            .segment_end_in  (chain_segment_end[group]),
            .coef_out        (chain_coef[group+1]),
            .in_range_out    (chain_in_range[group+1]),
            .segment_end_out (chain_segment_end[group+1]),
            .group_i         (group_i[group]),
            .group_q         (group_q[group])
        );
    end

    // ------------------------------------------------------------------------
    // Magnitude and max-hold
    // ------------------------------------------------------------------------

    logic             metric_valid;
    logic             metric_half;
    logic             metric_lane_last;
    logic [2:0][15:0] metric;

    rim_beam_magnitude #(
        .LAG_ENGINES (LAG_ENGINES),
        .GROUPS      (GROUPS)
    ) u_magnitude (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (clear),
        .scan_en          (scan_en),
        .result_valid     (result_valid),
        .result_first     (result_first),
        .result_last      (result_last),
        .result_lane_last (result_lane_last),
        .result_half      (result_half),
        .group_i          (group_i),
        .group_q          (group_q),
        .metric_valid     (metric_valid),
        .metric_half      (metric_half),
        .metric_lane_last (metric_lane_last),
        .metric           (metric)
    );

    logic             bin_valid;
    logic             bin_last;
    logic [9:0]       bin_index;
    logic [2:0][15:0] bin_value;

    rim_beam_maxhold #(
        .LAG_ENGINES (LAG_ENGINES)
    ) u_maxhold (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (clear),
        .win_start        (win_start),
        .pos_limit        (pos_limit),
        .bin_final        (bin_final),
        .acc_shift        (cfg_acc_shift),
        .metric_valid     (metric_valid),
        .metric_half      (metric_half),
        .metric_lane_last (metric_lane_last),
        .metric           (metric),
        .bin_valid        (bin_valid),
        .bin_last         (bin_last),
        .bin_index        (bin_index),
        .bin_value        (bin_value),
        .metrics_done     (metrics_done)
    );

    // ------------------------------------------------------------------------
    // Accumulate and rank
    // ------------------------------------------------------------------------

    logic             rank_req;
    logic [1:0]       rank_reference;
    logic [7:0]       rank_address;
    logic [2:0][63:0] rank_rdata;

    rim_beam_accumulate u_accumulate (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .scan_mode      (scan_mode),
        .first_period   (first_period),
        .bin_valid      (bin_valid),
        .bin_last       (bin_last),
        .bin_index      (bin_index),
        .bin_value      (bin_value),
        .rank_req       (rank_req),
        .rank_reference (rank_reference),
        .rank_address   (rank_address),
        .rank_rdata     (rank_rdata),
        .window_done    (window_done),
        .overflow       (overflow)
    );

    rim_beam_rank u_rank (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .scan_en        (scan_en),
        .start          (rank_start),
        .bin_count      (bin_count),
        .threshold      (cfg_threshold),
        .rank_req       (rank_req),
        .rank_reference (rank_reference),
        .rank_address   (rank_address),
        .rank_rdata     (rank_rdata),
        .pk_valid       (pk_valid),
        .pk_data        (pk_data),
        .pk_last        (pk_last),
        .pk_ready       (pk_ready),
        .done           (rank_done)
    );

endmodule
