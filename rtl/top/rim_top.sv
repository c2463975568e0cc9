// ============================================================================
// rim_top.sv
// Palembango-RIM top level
// ============================================================================

module rim_top (
    input  logic         clk,
    input  logic         aclk,
    input  logic         rst_n,
    input  logic         aresetn,

    // Sample bus
    input  logic         smp_in_valid,
    input  logic [127:0] smp_in_data,
    input  logic         frame_strobe,
    output logic         smp_out_valid,
    output logic [127:0] smp_out_data,

    // AXI4-Lite
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [15:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [15:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         irq,

    // Test
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 16'd0;

    // ========================================================================
    // Resets
    // ========================================================================

    // The synchronized resets are also the data inputs of the synchronous
    // reset chains
    /* verilator lint_off SYNCASYNCNET */
    logic       core_rst_n;
    logic       axi_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic       core_srst;
    logic [3:0] beam_rst_n;
    logic       axi_srst;

    rim_reset_ctrl u_reset_ctrl (
        .clk        (clk),
        .aclk       (aclk),
        .rst_n      (rst_n),
        .aresetn    (aresetn),
        .scan_mode  (scan_mode),
        .core_rst_n (core_rst_n),
        .core_srst  (core_srst),
        .beam_rst_n (beam_rst_n),
        .axi_rst_n  (axi_rst_n),
        .axi_srst   (axi_srst)
    );

    // ========================================================================
    // Pass-through
    // ========================================================================

    logic         west_valid;
    logic [127:0] west_data;

    rim_passthrough u_passthrough (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (smp_in_valid),
        .in_data    (smp_in_data),
        .west_valid (west_valid),
        .west_data  (west_data),
        .out_valid  (smp_out_valid),
        .out_data   (smp_out_data)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    logic [23:0] reg_tdd_period;
    logic [23:0] reg_win_start;
    logic [10:0] reg_bins;
    logic [7:0]  reg_periods;
    logic [4:0]  reg_spacing;
    logic [3:0]  reg_phase;
    logic [23:0] reg_nco_freq;
    logic [3:0]  reg_gain_shift;
    logic [2:0]  reg_acc_shift;
    logic [15:0] reg_threshold;

    logic        core_start;
    logic        core_abort;
    logic        core_busy;
    logic        search_saturated;
    logic        det_done;

    logic        window_valid;
    logic        window_first;
    logic        window_last;
    logic        datapath_enable;
    logic        search_window;
    logic        capture_window;
    logic        capture_open;
    logic        capture_done;
    logic [23:0] nco_freq;
    logic [3:0]  gain_shift;

    logic        seq_win_start;
    logic        seq_first;
    logic        seq_last;
    logic [10:0] seq_bins;
    logic        seq_abort;
    logic [2:0]  cfg_acc_shift;
    logic [15:0] cfg_threshold;

    logic [3:0]        beam_ready;
    logic [3:0]        beam_overflow;
    logic [3:0]        pk_valid;
    logic [3:0][28:0]  pk_data;
    logic [3:0]        pk_last;
    logic [3:0]        pk_ready;

    logic              merge_load;
    logic [28:0]       merge_entry;
    logic              merge_start;
    logic              merge_done;

    logic              cand_start;
    logic [3:0]        cand_count;
    logic [15:0]       cand_beam;
    logic [15:0]       cand_ref;
    logic [79:0]       cand_bin;
    logic [127:0]      cand_power;

    rim_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .core_srst        (core_srst),
        .scan_en          (scan_en),
        .sample_valid     (west_valid),
        .frame_strobe     (frame_strobe),
        .reg_tdd_period   (reg_tdd_period),
        .reg_win_start    (reg_win_start),
        .reg_bins         (reg_bins),
        .reg_periods      (reg_periods),
        .reg_spacing      (reg_spacing),
        .reg_phase        (reg_phase),
        .reg_nco_freq     (reg_nco_freq),
        .reg_gain_shift   (reg_gain_shift),
        .reg_acc_shift    (reg_acc_shift),
        .reg_threshold    (reg_threshold),
        .core_start       (core_start),
        .core_abort       (core_abort),
        .det_done         (det_done),
        .core_busy        (core_busy),
        .search_saturated (search_saturated),
        .cand_start       (cand_start),
        .window_valid     (window_valid),
        .window_first     (window_first),
        .window_last      (window_last),
        .datapath_enable  (datapath_enable),
        .search_window    (search_window),
        .capture_window   (capture_window),
        .capture_open     (capture_open),
        .nco_freq         (nco_freq),
        .gain_shift       (gain_shift),
        .capture_done     (capture_done),
        .seq_win_start    (seq_win_start),
        .seq_first        (seq_first),
        .seq_last         (seq_last),
        .seq_bins         (seq_bins),
        .seq_abort        (seq_abort),
        .cfg_acc_shift    (cfg_acc_shift),
        .cfg_threshold    (cfg_threshold),
        .beam_ready       (beam_ready),
        .beam_overflow    (beam_overflow),
        .pk_valid         (pk_valid),
        .pk_data          (pk_data),
        .pk_last          (pk_last),
        .pk_ready         (pk_ready),
        .merge_load       (merge_load),
        .merge_entry      (merge_entry),
        .merge_start      (merge_start),
        .merge_done       (merge_done),
        .cand_count       (cand_count)
    );

    // ========================================================================
    // Datapath: frequency shift, decimators and beamformer
    // ========================================================================

    logic datapath_clk;

    rim_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    logic        shifted_valid;
    logic [1:0]  shifted_antenna;
    logic        shifted_first;
    logic        shifted_last;
    logic [31:0] shifted_data;

    rim_freq_shift u_freq_shift (
        .clk          (clk),
        .datapath_clk (datapath_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .nco_freq     (nco_freq),
        .sample_valid (window_valid),
        .sample_first (window_first),
        .sample_last  (window_last),
        .sample_data  (west_data),
        .out_valid    (shifted_valid),
        .out_antenna  (shifted_antenna),
        .out_first    (shifted_first),
        .out_last     (shifted_last),
        .out_data     (shifted_data)
    );

    logic        decimated_valid;
    logic [1:0]  decimated_antenna;
    logic        decimated_first;
    logic        decimated_last;
    logic [31:0] decimated_data;

    rim_decimator u_decimator (
        .clk          (clk),
        .datapath_clk (datapath_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .in_valid     (shifted_valid),
        .in_antenna   (shifted_antenna),
        .in_first     (shifted_first),
        .in_last      (shifted_last),
        .in_data      (shifted_data),
        .out_valid    (decimated_valid),
        .out_antenna  (decimated_antenna),
        .out_first    (decimated_first),
        .out_last     (decimated_last),
        .out_data     (decimated_data)
    );

    logic             beam_valid;
    logic             beam_first;
    logic             beam_last;
    logic [3:0][35:0] beam_data;

    rim_beamformer u_beamformer (
        .clk          (clk),
        .datapath_clk (datapath_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .in_valid     (decimated_valid),
        .in_antenna   (decimated_antenna),
        .in_first     (decimated_first),
        .in_last      (decimated_last),
        .in_data      (decimated_data),
        .beam_valid   (beam_valid),
        .beam_first   (beam_first),
        .beam_last    (beam_last),
        .beam_data    (beam_data)
    );

    // ========================================================================
    // Partitions
    // ========================================================================

    logic         bm_valid;
    logic [127:0] beam_lags;
    logic [127:0] beam_busy_cycles;

    assign bm_valid = beam_valid && search_window;

    // Unused partition outputs: busy is covered by sts_ready, and the scan
    // outputs are connected when the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  beam_busy;
    logic [15:0] beam_chain_out;
    /* verilator lint_on UNUSEDSIGNAL */

    rim_beam u_beam0 (
        .clk             (clk),
        .rst_n           (beam_rst_n[0]),
        .bm_valid        (bm_valid),
        .bm_data         (beam_data[0]),
        .seq_win_start   (seq_win_start),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_bins        (seq_bins),
        .seq_abort       (seq_abort),
        .cfg_gain_shift  (gain_shift),
        .cfg_acc_shift   (cfg_acc_shift),
        .cfg_threshold   (cfg_threshold),
        .pk_valid        (pk_valid[0]),
        .pk_ready        (pk_ready[0]),
        .pk_data         (pk_data[0]),
        .pk_last         (pk_last[0]),
        .sts_ready       (beam_ready[0]),
        .sts_busy        (beam_busy[0]),
        .sts_overflow    (beam_overflow[0]),
        .sts_lags        (beam_lags[31:0]),
        .sts_busy_cycles (beam_busy_cycles[31:0]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (4'd0),
        .scan_out        (beam_chain_out[3:0])
    );

    rim_beam u_beam1 (
        .clk             (clk),
        .rst_n           (beam_rst_n[1]),
        .bm_valid        (bm_valid),
        .bm_data         (beam_data[1]),
        .seq_win_start   (seq_win_start),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_bins        (seq_bins),
        .seq_abort       (seq_abort),
        .cfg_gain_shift  (gain_shift),
        .cfg_acc_shift   (cfg_acc_shift),
        .cfg_threshold   (cfg_threshold),
        .pk_valid        (pk_valid[1]),
        .pk_ready        (pk_ready[1]),
        .pk_data         (pk_data[1]),
        .pk_last         (pk_last[1]),
        .sts_ready       (beam_ready[1]),
        .sts_busy        (beam_busy[1]),
        .sts_overflow    (beam_overflow[1]),
        .sts_lags        (beam_lags[63:32]),
        .sts_busy_cycles (beam_busy_cycles[63:32]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (4'd0),
        .scan_out        (beam_chain_out[7:4])
    );

    rim_beam u_beam2 (
        .clk             (clk),
        .rst_n           (beam_rst_n[2]),
        .bm_valid        (bm_valid),
        .bm_data         (beam_data[2]),
        .seq_win_start   (seq_win_start),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_bins        (seq_bins),
        .seq_abort       (seq_abort),
        .cfg_gain_shift  (gain_shift),
        .cfg_acc_shift   (cfg_acc_shift),
        .cfg_threshold   (cfg_threshold),
        .pk_valid        (pk_valid[2]),
        .pk_ready        (pk_ready[2]),
        .pk_data         (pk_data[2]),
        .pk_last         (pk_last[2]),
        .sts_ready       (beam_ready[2]),
        .sts_busy        (beam_busy[2]),
        .sts_overflow    (beam_overflow[2]),
        .sts_lags        (beam_lags[95:64]),
        .sts_busy_cycles (beam_busy_cycles[95:64]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (4'd0),
        .scan_out        (beam_chain_out[11:8])
    );

    rim_beam u_beam3 (
        .clk             (clk),
        .rst_n           (beam_rst_n[3]),
        .bm_valid        (bm_valid),
        .bm_data         (beam_data[3]),
        .seq_win_start   (seq_win_start),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_bins        (seq_bins),
        .seq_abort       (seq_abort),
        .cfg_gain_shift  (gain_shift),
        .cfg_acc_shift   (cfg_acc_shift),
        .cfg_threshold   (cfg_threshold),
        .pk_valid        (pk_valid[3]),
        .pk_ready        (pk_ready[3]),
        .pk_data         (pk_data[3]),
        .pk_last         (pk_last[3]),
        .sts_ready       (beam_ready[3]),
        .sts_busy        (beam_busy[3]),
        .sts_overflow    (beam_overflow[3]),
        .sts_lags        (beam_lags[127:96]),
        .sts_busy_cycles (beam_busy_cycles[127:96]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (4'd0),
        .scan_out        (beam_chain_out[15:12])
    );

    // ========================================================================
    // Merge and capture
    // ========================================================================

    rim_merge u_merge (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .load       (merge_load),
        .load_entry (merge_entry),
        .start      (merge_start),
        .done       (merge_done),
        .cand_count (cand_count),
        .cand_beam  (cand_beam),
        .cand_ref   (cand_ref),
        .cand_bin   (cand_bin),
        .cand_power (cand_power)
    );

    logic        cap_rd_req;
    logic        cap_wr_req;
    logic [31:0] cap_wr_data;
    logic [2:0]  cap_rd_sel;
    logic [7:0]  cap_rd_addr;
    logic [31:0] cap_rd_data;

    rim_capture u_capture (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .open          (capture_open),
        .capture_abort (seq_abort),
        .gain_shift    (gain_shift),
        .beam_valid    (beam_valid && capture_window),
        .beam_first    (beam_first),
        .beam_last     (beam_last),
        .beam_data     (beam_data),
        .cand_count    (cand_count),
        .cand_beam     (cand_beam),
        .cand_bin      (cand_bin),
        .done          (capture_done),
        .cap_rd_req    (cap_rd_req),
        .cap_wr_req    (cap_wr_req),
        .cap_wr_data   (cap_wr_data),
        .cap_rd_sel    (cap_rd_sel),
        .cap_rd_addr   (cap_rd_addr),
        .cap_rd_data   (cap_rd_data)
    );

    // ========================================================================
    // Back end
    // ========================================================================

    logic        ctrl_start;
    logic        ctrl_abort;
    logic        acc_req;
    logic [10:0] acc_addr;
    logic        acc_ack;
    logic [31:0] acc_rdata;
    logic        done_event;

    rim_axi_slave u_axi_slave (
        .aclk           (aclk),
        .axi_rst_n      (axi_rst_n),
        .axi_srst       (axi_srst),
        .core_rst_n     (core_rst_n),
        .core_srst      (core_srst),
        .scan_en        (scan_en),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .irq            (irq),
        .reg_tdd_period (reg_tdd_period),
        .reg_win_start  (reg_win_start),
        .reg_bins       (reg_bins),
        .reg_periods    (reg_periods),
        .reg_spacing    (reg_spacing),
        .reg_phase      (reg_phase),
        .reg_nco_freq   (reg_nco_freq),
        .reg_gain_shift (reg_gain_shift),
        .reg_acc_shift  (reg_acc_shift),
        .reg_threshold  (reg_threshold),
        .ctrl_start     (ctrl_start),
        .ctrl_abort     (ctrl_abort),
        .acc_req        (acc_req),
        .acc_addr       (acc_addr),
        .acc_ack        (acc_ack),
        .acc_rdata      (acc_rdata),
        .done_event     (done_event)
    );

    logic        res_done;
    logic [5:0]  res_pointer;
    logic [15:0] res_count;
    logic        res_rd_req;
    logic [7:0]  res_rd_addr;
    logic        res_rd_valid;
    logic [31:0] res_rd_data;

    rim_core_access u_core_access (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .core_srst        (core_srst),
        .scan_en          (scan_en),
        .ctrl_start       (ctrl_start),
        .ctrl_abort       (ctrl_abort),
        .core_start       (core_start),
        .core_abort       (core_abort),
        .acc_req          (acc_req),
        .acc_addr         (acc_addr),
        .acc_ack          (acc_ack),
        .acc_rdata        (acc_rdata),
        .done_event       (done_event),
        .core_busy        (core_busy),
        .search_saturated (search_saturated),
        .det_done         (det_done),
        .res_done         (res_done),
        .res_pointer      (res_pointer),
        .res_count        (res_count),
        .beam_lags        (beam_lags),
        .beam_busy_cycles (beam_busy_cycles),
        .res_rd_req       (res_rd_req),
        .res_rd_addr      (res_rd_addr),
        .res_rd_valid     (res_rd_valid),
        .res_rd_data      (res_rd_data)
    );

    rim_detect u_detect (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .core_srst        (core_srst),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .core_start       (core_start),
        .core_abort       (core_abort),
        .search_saturated (search_saturated),
        .cand_start       (cand_start),
        .cand_count       (cand_count),
        .cand_beam        (cand_beam),
        .cand_ref         (cand_ref),
        .cand_bin         (cand_bin),
        .cand_power       (cand_power),
        .cap_rd_req       (cap_rd_req),
        .cap_wr_req       (cap_wr_req),
        .cap_wr_data      (cap_wr_data),
        .cap_rd_sel       (cap_rd_sel),
        .cap_rd_addr      (cap_rd_addr),
        .cap_rd_data      (cap_rd_data),
        .det_done         (det_done),
        .res_done         (res_done),
        .res_pointer      (res_pointer),
        .res_count        (res_count),
        .res_rd_req       (res_rd_req),
        .res_rd_addr      (res_rd_addr),
        .res_rd_valid     (res_rd_valid),
        .res_rd_data      (res_rd_data)
    );

endmodule
