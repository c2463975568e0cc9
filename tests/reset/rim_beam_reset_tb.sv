// ============================================================================
// rim_beam_reset_tb.sv
// Four-state reset testbench of the partition
// ============================================================================

`timescale 1ns/1ps

module rim_beam_reset_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam real    PERIOD_NS      = 6.510;
    localparam integer CORE_RESET     = 8;
    localparam integer CHECK_CYCLES   = 400;
    localparam integer SAMPLE_GAP     = 20;
    localparam integer SEARCH_BINS    = 4;
    localparam integer WINDOW_SAMPLES = 8 * SEARCH_BINS + 257;
    localparam integer SEARCH_TIMEOUT = 40000;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n;
    logic        bm_valid = 1'b0;
    logic [35:0] bm_data = '0;
    logic        seq_win_start = 1'b0;
    logic        seq_first = 1'b0;
    logic        seq_last = 1'b0;
    logic [10:0] seq_bins = 11'(SEARCH_BINS);
    logic        seq_abort = 1'b0;
    logic [3:0]  cfg_gain_shift = 4'd2;
    logic [2:0]  cfg_acc_shift = 3'd0;
    logic [15:0] cfg_threshold = 16'd0;
    logic        pk_valid;
    logic        pk_ready = 1'b1;
    logic [28:0] pk_data;
    logic        pk_last;
    logic        sts_ready;
    logic        sts_busy;
    logic        sts_overflow;
    logic [31:0] sts_lags;
    logic [31:0] sts_busy_cycles;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [3:0]  scan_in = '0;
    logic [3:0]  scan_out;

    rim_beam dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .bm_valid        (bm_valid),
        .bm_data         (bm_data),
        .seq_win_start   (seq_win_start),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_bins        (seq_bins),
        .seq_abort       (seq_abort),
        .cfg_gain_shift  (cfg_gain_shift),
        .cfg_acc_shift   (cfg_acc_shift),
        .cfg_threshold   (cfg_threshold),
        .pk_valid        (pk_valid),
        .pk_ready        (pk_ready),
        .pk_data         (pk_data),
        .pk_last         (pk_last),
        .sts_ready       (sts_ready),
        .sts_busy        (sts_busy),
        .sts_overflow    (sts_overflow),
        .sts_lags        (sts_lags),
        .sts_busy_cycles (sts_busy_cycles),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    string  test_name = "powerup";
    logic   clock_on = 1'b0;
    integer errors = 0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        $timeformat(-9, 1, " ns", 12);
    end

    initial begin
        wait (clock_on);
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Unknown control outputs
    // ------------------------------------------------------------------------

    logic   checking = 1'b0;
    integer checks = 0;

    task automatic expect_known(input string name, input logic [3:0] value);
        if ($isunknown(value)) begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RESET FAIL %s is %b at %0t in %s", name, value, $time, test_name);
        end
    endtask

    // Sampled a quarter period after both clk edges
    always @(clk) begin
        #(PERIOD_NS / 4.0);
        if (checking) begin
            checks = checks + 1;
            expect_known("pk_valid", 4'(pk_valid));
            expect_known("pk_last", 4'(pk_last));
            expect_known("sts_ready", 4'(sts_ready));
            expect_known("sts_busy", 4'(sts_busy));
            expect_known("sts_overflow", 4'(sts_overflow));
            expect_known("scan_out", scan_out);
        end
    end

    // ------------------------------------------------------------------------
    // Beam samples and search starts
    // ------------------------------------------------------------------------

    logic   streaming = 1'b0;
    integer sample_phase = 0;

    // One beam sample every twentieth cycle, as the decimator delivers them
    always @(negedge clk) begin
        if (streaming) begin
            sample_phase = (sample_phase + 1) % SAMPLE_GAP;
            bm_valid = (sample_phase == 0);
            bm_data  = 36'({$urandom, $urandom});
        end else begin
            bm_valid = 1'b0;
        end
    end

    integer peaks = 0;

    always @(posedge clk)
        if (pk_valid === 1'b1 && pk_ready === 1'b1)
            peaks = peaks + 1;

    task automatic run_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    // A one-period search: the window opens with the start pulse
    task automatic start_search();
        integer waited = 0;
        while (sts_ready !== 1'b1 && waited < CHECK_CYCLES) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (sts_ready !== 1'b1) begin
            errors = errors + 1;
            $display("RESET FAIL sts_ready did not rise at %0t in %s", $time, test_name);
        end
        @(negedge clk);
        seq_win_start = 1'b1;
        seq_first     = 1'b1;
        seq_last      = 1'b1;
        @(negedge clk);
        seq_win_start = 1'b0;
        seq_first     = 1'b0;
        seq_last      = 1'b0;
    endtask

    task automatic wait_search_end();
        integer waited = 0;
        run_cycles(2);
        while (sts_busy !== 1'b0 && waited < SEARCH_TIMEOUT) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (sts_busy !== 1'b0) begin
            errors = errors + 1;
            $display("RESET FAIL search did not end at %0t in %s", $time, test_name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // Held for its minimum length in rising clk edges, asserted and released
    // on a falling edge
    task automatic apply_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    initial begin
        #1;
        case (test_name)

            // Reset low before the clock starts, every register unknown
            "powerup": begin
                rst_n = 1'b0;
                #(PERIOD_NS * 2.0);
                clock_on = 1'b1;
                repeat (CORE_RESET) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                checking = 1'b1;
                run_cycles(CHECK_CYCLES);
            end

            // The clock runs with the reset high, then a whole search, then
            // a reset in the middle of the next window
            "running": begin
                rst_n = 1'b1;
                clock_on = 1'b1;
                streaming = 1'b1;
                run_cycles(50);
                apply_reset();
                checking = 1'b1;
                run_cycles(CHECK_CYCLES);
                start_search();
                run_cycles(SAMPLE_GAP * WINDOW_SAMPLES);
                wait_search_end();
                if (sts_lags === 32'd0 || $isunknown(sts_lags)) begin
                    errors = errors + 1;
                    $display("RESET FAIL the search counted lags %h in %s", sts_lags, test_name);
                end
                start_search();
                run_cycles(SAMPLE_GAP * WINDOW_SAMPLES / 2);
                apply_reset();
                run_cycles(CHECK_CYCLES);
                start_search();
                run_cycles(SAMPLE_GAP * WINDOW_SAMPLES);
                wait_search_end();
            end

            default: begin
                $display("RESET FAIL unknown test %s", test_name);
                errors = errors + 1;
            end
        endcase

        if (errors == 0)
            $display("RESET PASS %s: %0d samples of the outputs up to %0t, %0d peak entries, %0d lags",
                     test_name, checks, $time, peaks, sts_lags);
        else
            $error("RESET FAIL %s: %0d faults", test_name, errors);
        $finish;
    end

endmodule
