// ============================================================================
// rim_beam_tb.sv
// Self-checking testbench of the beam partition
// ============================================================================

`timescale 1ns/1ps

module rim_beam_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam integer SAMPLE_GAP     = 20;
    localparam integer MAX_SAMPLES    = 65536;
    localparam integer READY_TIMEOUT  = 60000;
    localparam integer LIST_TIMEOUT   = 200000;
    localparam integer RESET_CYCLES   = 8;
    localparam integer BUSY_ANY       = 0;
    localparam integer BUSY_ZERO      = 1;
    localparam integer BUSY_ONE       = 2;
    localparam integer FLAG_ANY       = 0;
    localparam integer FLAG_ZERO      = 1;
    localparam integer FLAG_STICKY    = 2;
    localparam integer FLAG_HOLD      = 3;
    localparam integer CUT_NONE       = 0;
    localparam integer CUT_ABORT      = 1;
    localparam integer CUT_RESET      = 2;
    localparam integer CUT_CLOCK_STOP = 3;
    localparam integer CUT_LIST_ABORT = 4;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bm_valid = 1'b0;
    logic [35:0] bm_data = '0;
    logic        seq_win_start = 1'b0;
    logic        seq_first = 1'b0;
    logic        seq_last = 1'b0;
    logic [10:0] seq_bins = 11'd1;
    logic        seq_abort = 1'b0;
    logic [3:0]  cfg_gain_shift = '0;
    logic [2:0]  cfg_acc_shift = '0;
    logic [15:0] cfg_threshold = '0;
    logic        pk_valid;
    logic        pk_ready = 1'b0;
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
    // Run options
    // ------------------------------------------------------------------------

    string  test_name = "single";
    string  case_name = "";
    string  abort_case_name = "";
    real    period_ns = 6.510;
    integer seed = 1;
    integer ready_percent = 70;
    integer start_gap = -1;
    integer watchdog_cycles = 2000000;
    integer ready_check = 1;
    integer abort_ready = -1;
    logic   clk_run = 1'b1;
    integer cycle_count = 0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("abort_case=%s", abort_case_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("ready_percent=%d", ready_percent));
        void'($value$plusargs("start_gap=%d", start_gap));
        void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
        void'($value$plusargs("ready_check=%d", ready_check));
        void'($value$plusargs("abort_ready=%d", abort_ready));
        void'($value$plusargs("period_ns=%f", period_ns));
    end

    // ------------------------------------------------------------------------
    // Clock and watchdog
    // ------------------------------------------------------------------------

    // The clock stops low while clk_run is cleared, so a stopped clock never
    // leaves a partial high phase behind.
    initial begin
        #0;
        forever begin
            #(period_ns / 2.0);
            if (clk_run)
                clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle_count <= cycle_count + 1;

    initial begin
        #1;
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    logic  failed = 1'b0;
    string failure = "";

    // Code after $finish still runs to the end of the time step, so only the
    // first reason is kept and the closing line is printed by the final block.
    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            failure = $sformatf("%s (test %s, cycle %0d)", reason, test_name, cycle_count);
            $display("BENCH FAIL %s", failure);
        end
        $finish;
    endtask

    final begin
        if (failed)
            $display("BENCH FAIL %s", failure);
    end

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [31:0] case_config [0:7];
    logic [36:0] case_samples [0:MAX_SAMPLES-1];
    logic [29:0] case_peaks [0:7];

    integer case_bins = 1;
    integer case_periods = 1;
    integer case_gain_shift = 0;
    integer case_acc_shift = 0;
    integer case_threshold = 0;
    integer case_period_samples = 265;
    integer case_flag = 0;
    integer case_valid_peaks = 0;

    // Every entry is preset with an extra top bit that a loaded line clears,
    // so a short or missing file is caught before the run starts.
    task automatic load_case(input string name);
        string folder;
        integer total;
        integer index;
        integer count;

        folder = {"tests/cases/beam/", name, "/"};
        for (index = 0; index < 8; index = index + 1) begin
            case_config[index] = 32'hffffffff;
            case_peaks[index] = 30'h20000000;
        end
        for (index = 0; index < MAX_SAMPLES; index = index + 1)
            case_samples[index] = 37'h1000000000;

        $readmemh({folder, "config.hex"}, case_config);
        $readmemh({folder, "pk_expect.hex"}, case_peaks);
        $readmemh({folder, "bm_in.hex"}, case_samples);

        for (index = 0; index < 8; index = index + 1) begin
            if ($isunknown(case_config[index]) || case_config[index] == 32'hffffffff)
                fail({"config.hex of case ", name, " is missing or short"});
            if ($isunknown(case_peaks[index]) || case_peaks[index][29])
                fail({"pk_expect.hex of case ", name, " is missing or short"});
        end

        case_bins           = case_config[0];
        case_periods        = case_config[1];
        case_gain_shift     = case_config[2];
        case_acc_shift      = case_config[3];
        case_threshold      = case_config[4];
        case_period_samples = case_config[5];
        case_flag           = case_config[6];
        case_valid_peaks    = case_config[7];

        if (case_bins < 1 || case_bins > 1024 || case_periods < 1 || case_periods > 255)
            fail({"config.hex of case ", name, " holds bins or periods out of range"});
        if (case_period_samples != 8 * case_bins + 257)
            fail({"config.hex of case ", name, " has a wrong sample count per period"});

        total = case_periods * case_period_samples;
        if (total >= MAX_SAMPLES)
            fail({"case ", name, " is longer than the sample memory"});
        for (index = 0; index < total; index = index + 1)
            if ($isunknown(case_samples[index]) || case_samples[index][36])
                fail($sformatf("bm_in.hex of case %s ends at line %0d of %0d", name, index, total));
        if (case_samples[total][36] !== 1'b1)
            fail({"bm_in.hex of case ", name, " is longer than its configuration"});

        count = 0;
        for (index = 0; index < 8; index = index + 1)
            if (case_peaks[index][28])
                count = count + 1;
        if (count != case_valid_peaks)
            fail({"pk_expect.hex of case ", name, " disagrees with its valid entry count"});

        $display("case %s: bins %0d, periods %0d, gain shift %0d, acc shift %0d, threshold %0d, flag %0d, peaks %0d",
                 name, case_bins, case_periods, case_gain_shift, case_acc_shift, case_threshold,
                 case_flag, case_valid_peaks);
    endtask

    // ------------------------------------------------------------------------
    // Monitor state
    // ------------------------------------------------------------------------

    integer      reset_edges = 0;
    logic        reset_acted = 1'b0;
    logic        list_open = 1'b0;
    integer      beat_count = 0;
    logic [28:0] beats [0:7];
    logic        stall_pending = 1'b0;
    logic [29:0] stall_beat = '0;
    integer      busy_mode = BUSY_ANY;
    integer      busy_grace = 0;
    integer      flag_mode = FLAG_ANY;
    integer      flag_grace = 0;
    logic        flag_previous = 1'b0;
    integer      beat_flag = -1;
    integer      idle_run = 0;
    logic [31:0] lags_previous = '0;
    logic [31:0] busy_cycles_previous = '0;
    logic        counters_known = 1'b0;
    logic [31:0] lags_expected = '0;
    logic [31:0] busy_expected = '0;
    logic        counters_based = 1'b0;
    logic        start_previous = 1'b0;
    logic        abort_quiet = 1'b0;

    task automatic set_busy_mode(input integer mode, input integer grace);
        busy_mode = mode;
        busy_grace = grace;
    endtask

    task automatic set_flag_mode(input integer mode, input integer grace);
        flag_mode = mode;
        flag_grace = grace;
    endtask

    // ------------------------------------------------------------------------
    // Reset monitor
    // ------------------------------------------------------------------------

    // The partition reset is taken as synchronous, so outputs are judged
    // from the second edge with rst_n low.
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            if (reset_edges >= 1) begin
                reset_acted = 1'b1;
                if (pk_valid !== 1'b0)
                    fail("pk_valid not low in reset");
                if (sts_busy !== 1'b0)
                    fail("sts_busy not low in reset");
                if (sts_overflow !== 1'b0)
                    fail("sts_overflow not low in reset");
                if (sts_lags !== 32'd0)
                    fail("sts_lags not cleared by reset");
                if (sts_busy_cycles !== 32'd0)
                    fail("sts_busy_cycles not cleared by reset");
            end
            reset_edges = reset_edges + 1;
        end else begin
            reset_edges = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Peak-list sink
    // ------------------------------------------------------------------------

    logic pk_ready_forced = 1'b0;
    logic pk_ready_value = 1'b0;

    always @(negedge clk) begin
        if (pk_ready_forced)
            pk_ready = pk_ready_value;
        else if ($urandom_range(99, 0) < ready_percent)
            pk_ready = 1'b1;
        else
            pk_ready = 1'b0;
    end

    // The sink drives pk_ready on the falling edge, so these act a quarter
    // period later to leave no race with it. hold_ready sets the current
    // cycle and those after it, plan_ready only those after it.
    task automatic hold_ready(input logic value);
        #(period_ns / 4.0);
        pk_ready_forced = 1'b1;
        pk_ready_value  = value;
        pk_ready        = value;
    endtask

    task automatic plan_ready(input logic value);
        #(period_ns / 4.0);
        pk_ready_forced = 1'b1;
        pk_ready_value  = value;
    endtask

    task automatic release_ready();
        #(period_ns / 4.0);
        pk_ready_forced = 1'b0;
    endtask

    // From the cycle after seq_abort until the next search begins, pk_valid
    // stays low and no beat can be taken. A held beat is released by the
    // abort in its own cycle.
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            beat_count = 0;
            stall_pending = 1'b0;
            abort_quiet = 1'b0;
        end else if (reset_acted) begin
            if ($isunknown(pk_valid))
                fail("pk_valid unknown");
            if (abort_quiet && pk_valid === 1'b1)
                fail((pk_ready === 1'b1) ? "peak-list beat taken after seq_abort" : "pk_valid high after seq_abort");
            if (stall_pending && (pk_valid !== 1'b1 || {pk_last, pk_data} !== stall_beat))
                fail("peak-list beat changed while stalled");
            if (pk_valid === 1'b1 && !list_open)
                fail("pk_valid outside a peak list");
            stall_pending = 1'b0;
            if (pk_valid === 1'b1 && pk_ready === 1'b1) begin
                if ($isunknown({pk_last, pk_data}))
                    fail("peak-list beat unknown");
                if (pk_last !== (beat_count == 7))
                    fail($sformatf("pk_last is %b on beat %0d", pk_last, beat_count));
                if (beat_flag >= 0 && sts_overflow !== beat_flag[0])
                    fail($sformatf("sts_overflow is %b at the peak list, expected %0d", sts_overflow, beat_flag));
                beats[beat_count] = pk_data;
                if (beat_count == 7) begin
                    list_open = 1'b0;
                    set_busy_mode(BUSY_ZERO, 2);
                end
                beat_count = beat_count + 1;
            end else if (pk_valid === 1'b1 && seq_abort !== 1'b1) begin
                stall_pending = 1'b1;
                stall_beat = {pk_last, pk_data};
            end
            if (seq_abort === 1'b1)
                abort_quiet = 1'b1;
            else if (seq_win_start === 1'b1 && seq_first === 1'b1)
                abort_quiet = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Status monitor
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            counters_known = 1'b0;
            idle_run = 0;
            start_previous = 1'b0;
        end else if (reset_acted) begin
            if ($isunknown({sts_ready, sts_busy, sts_overflow, sts_lags, sts_busy_cycles, scan_out}))
                fail("status output unknown");

            // A window start is taken only with sts_ready high, and the
            // partition cannot take another in the next cycle. The second
            // rule can be turned off with +ready_check=0 to look past it.
            if (ready_check != 0 && start_previous && sts_ready !== 1'b0)
                fail("sts_ready high in the cycle after seq_win_start");
            if (seq_win_start === 1'b1 && sts_ready !== 1'b1)
                fail("seq_win_start driven with sts_ready low");
            start_previous = (seq_win_start === 1'b1);

            if (busy_grace > 0)
                busy_grace = busy_grace - 1;
            else if (busy_mode == BUSY_ZERO && sts_busy !== 1'b0)
                fail("sts_busy high outside a search");
            else if (busy_mode == BUSY_ONE && sts_busy !== 1'b1)
                fail("sts_busy low during a search");

            if (flag_grace > 0)
                flag_grace = flag_grace - 1;
            else if (flag_mode == FLAG_ZERO && sts_overflow !== 1'b0)
                fail("sts_overflow set where no sum can saturate");
            else if (flag_mode == FLAG_STICKY && flag_previous && sts_overflow !== 1'b1)
                fail("sts_overflow fell during a search");
            else if (flag_mode == FLAG_HOLD && sts_overflow !== flag_previous)
                fail("sts_overflow changed after the search");
            flag_previous = sts_overflow;

            idle_run = (sts_busy === 1'b1) ? 0 : idle_run + 1;
            if (counters_known) begin
                if (sts_busy_cycles - busy_cycles_previous > 32'd1)
                    fail("sts_busy_cycles stepped by more than one");
                if (idle_run >= 8 && (sts_busy_cycles !== busy_cycles_previous || sts_lags !== lags_previous))
                    fail("lag counters moved while the partition is idle");
            end
            lags_previous = sts_lags;
            busy_cycles_previous = sts_busy_cycles;
            counters_known = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus primitives
    // ------------------------------------------------------------------------

    // Inputs change on the falling edge. Fields that carry no meaning in a
    // cycle are driven with random values so that a stray read shows.
    task automatic next_cycle();
        @(negedge clk);
        bm_valid      = 1'b0;
        bm_data       = {4'($urandom), $urandom};
        seq_win_start = 1'b0;
        seq_first     = $urandom_range(1, 0);
        seq_last      = $urandom_range(1, 0);
        seq_abort     = 1'b0;
    endtask

    task automatic idle_cycles(input integer count);
        integer index;
        for (index = 0; index < count; index = index + 1)
            next_cycle();
    endtask

    task automatic drive_junk_config();
        seq_bins       = 11'($urandom);
        cfg_gain_shift = 4'($urandom);
        cfg_acc_shift  = 3'($urandom);
        cfg_threshold  = 16'($urandom);
    endtask

    task automatic drive_case_config();
        seq_bins       = 11'(case_bins);
        cfg_gain_shift = 4'(case_gain_shift);
        cfg_acc_shift  = 3'(case_acc_shift);
        cfg_threshold  = 16'(case_threshold);
    endtask

    task automatic apply_reset(input integer length);
        next_cycle();
        rst_n = 1'b0;
        list_open = 1'b0;
        beat_flag = -1;
        set_busy_mode(BUSY_ZERO, 0);
        set_flag_mode(FLAG_ZERO, 0);
        drive_junk_config();
        idle_cycles(length);
        rst_n = 1'b1;
        if (!reset_acted)
            fail("reset did not act");
        lags_expected  = '0;
        busy_expected  = '0;
        counters_based = 1'b1;
    endtask

    task automatic wait_ready();
        integer waited;
        waited = 0;
        while (sts_ready !== 1'b1) begin
            next_cycle();
            waited = waited + 1;
            if (waited > READY_TIMEOUT)
                fail("sts_ready did not rise");
        end
    endtask

    task automatic junk_samples(input integer count);
        integer index;
        for (index = 0; index < count; index = index + 1) begin
            idle_cycles($urandom_range(SAMPLE_GAP, 1));
            bm_valid = 1'b1;
        end
    endtask

    // Inputs toggle while the clock is stopped low and are restored before it
    // runs again, so only a path that bypasses the clock can see them.
    task automatic stop_clock_with_pulses();
        logic        saved_valid;
        logic [35:0] saved_data;
        integer      index;

        saved_valid = bm_valid;
        saved_data  = bm_data;
        #(period_ns / 4.0);
        clk_run = 1'b0;
        #(period_ns * 3.0);
        for (index = 0; index < 4; index = index + 1) begin
            seq_win_start = 1'b1;
            seq_first     = 1'b1;
            seq_last      = 1'b1;
            bm_valid      = 1'b1;
            bm_data       = {4'($urandom), $urandom};
            seq_abort     = index[0];
            #(period_ns * 2.0);
            seq_win_start = 1'b0;
            bm_valid      = 1'b0;
            seq_abort     = 1'b0;
            #(period_ns * 3.0);
        end
        bm_valid = saved_valid;
        bm_data  = saved_data;
        #(period_ns * 2.0);
        clk_run = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Search
    // ------------------------------------------------------------------------

    integer found_engines = 0;
    real    lags_per_kcycle = 0.0;

    logic abort_ready_after = 1'b0;

    // seq_abort in a cycle in which a beat is offered and held, after
    // beats_first beats have been taken, with abort_ready_after on pk_ready
    // in the cycles after it
    task automatic abort_list(input integer beats_first);
        integer waited;
        integer index;
        integer taken;

        waited = 0;
        if (beats_first > 0) begin
            hold_ready(1'b1);
            while (beat_count < beats_first) begin
                next_cycle();
                waited = waited + 1;
                if (waited > LIST_TIMEOUT)
                    fail($sformatf("peak list stopped at %0d of %0d beats before the abort", beat_count, beats_first));
            end
            hold_ready(1'b0);
        end
        next_cycle();
        while (pk_valid !== 1'b1) begin
            next_cycle();
            waited = waited + 1;
            if (waited > LIST_TIMEOUT)
                fail("peak list not offered before the abort");
        end

        taken = beat_count;
        seq_abort = 1'b1;
        counters_based = 1'b0;
        set_busy_mode(BUSY_ZERO, 2);
        set_flag_mode(FLAG_ANY, 0);
        plan_ready(abort_ready_after);
        next_cycle();
        list_open = 1'b0;
        drive_junk_config();
        idle_cycles(2);
        if (pk_valid !== 1'b0 || sts_busy !== 1'b0)
            fail("search still running after seq_abort");
        idle_cycles(8);
        if (beat_count != taken)
            fail($sformatf("%0d peak-list beats taken after seq_abort", beat_count - taken));
        for (index = 0; index < taken; index = index + 1)
            if (beats[index] !== case_peaks[index][28:0])
                fail($sformatf("peak %0d before the abort is %08h, expected %08h", index, beats[index],
                               case_peaks[index][28:0]));
        release_ready();
    endtask

    // Runs the loaded case. A cut at (cut_period, cut_sample) aborts, resets
    // or stops the clock there; the first two end the search early. A list
    // abort cuts the peak list after cut_sample beats.
    task automatic run_search(input integer cut_kind, input integer cut_period,
                              input integer cut_sample, input logic sustained,
                              output logic completed);
        logic [31:0] lags_start;
        logic [31:0] busy_start;
        integer      period;
        integer      sample;
        integer      base;
        integer      waited;
        integer      index;
        integer      count;

        completed = 1'b0;
        if (!sustained) begin
            idle_cycles($urandom_range(40, 1));
            junk_samples($urandom_range(2, 0));
        end
        next_cycle();
        lags_start = sts_lags;
        busy_start = sts_busy_cycles;
        if (!counters_based) begin
            lags_expected  = sts_lags;
            busy_expected  = sts_busy_cycles;
            counters_based = 1'b1;
        end

        for (period = 0; period < case_periods; period = period + 1) begin
            next_cycle();
            wait_ready();
            seq_win_start = 1'b1;
            seq_first     = (period == 0);
            seq_last      = (period == case_periods - 1);
            if (period == 0) begin
                drive_case_config();
                beat_count = 0;
                beat_flag  = -1;
                set_busy_mode(BUSY_ONE, 2);
                if (cut_kind == CUT_ABORT || cut_kind == CUT_RESET)
                    set_flag_mode(FLAG_ANY, 0);
                else
                    set_flag_mode(FLAG_ZERO, 4);
            end else if (period == 1 && case_flag != 0 && flag_mode == FLAG_ZERO) begin
                set_flag_mode(FLAG_STICKY, 0);
            end
            if (period == case_periods - 1) begin
                list_open = 1'b1;
                if (cut_kind == CUT_NONE || cut_kind == CUT_CLOCK_STOP || cut_kind == CUT_LIST_ABORT)
                    beat_flag = case_flag;
            end

            base = period * case_period_samples;

            // Idle cycles between seq_win_start and the first sample
            idle_cycles((start_gap >= 0) ? start_gap : $urandom_range(SAMPLE_GAP - 2, 0));
            for (sample = 0; sample < case_period_samples; sample = sample + 1) begin
                if (sample > 0)
                    idle_cycles(SAMPLE_GAP - 1);
                if (period == cut_period && sample == cut_sample) begin
                    if (cut_kind == CUT_ABORT) begin
                        idle_cycles($urandom_range(SAMPLE_GAP - 2, 1));
                        seq_abort = 1'b1;
                        list_open = 1'b0;
                        counters_based = 1'b0;
                        set_busy_mode(BUSY_ZERO, 2);
                        next_cycle();
                        drive_junk_config();
                        idle_cycles(2);
                        if (pk_valid !== 1'b0 || sts_busy !== 1'b0)
                            fail("search still running after seq_abort");
                        return;
                    end
                    if (cut_kind == CUT_RESET) begin
                        idle_cycles($urandom_range(SAMPLE_GAP - 2, 1));
                        apply_reset(RESET_CYCLES);
                        next_cycle();
                        if (sts_lags !== 32'd0 || sts_busy_cycles !== 32'd0)
                            fail("lag counters not zero after reset");
                        return;
                    end
                    if (cut_kind == CUT_CLOCK_STOP) begin
                        idle_cycles(SAMPLE_GAP / 2);
                        stop_clock_with_pulses();
                        idle_cycles(SAMPLE_GAP / 2 - 1);
                    end
                end
                next_cycle();
                bm_valid = 1'b1;
                bm_data  = case_samples[base + sample][35:0];
            end
            if (!sustained) begin
                junk_samples($urandom_range(2, 0));
                idle_cycles($urandom_range(60, 0));
            end
        end

        if (cut_kind == CUT_LIST_ABORT) begin
            abort_list(cut_sample);
            return;
        end

        waited = 0;
        while (beat_count < 8) begin
            next_cycle();
            waited = waited + 1;
            if (waited > LIST_TIMEOUT)
                fail($sformatf("peak list incomplete, %0d of 8 beats", beat_count));
        end
        set_flag_mode(FLAG_HOLD, 2);
        idle_cycles(4);
        drive_junk_config();

        count = 0;
        for (index = 0; index < 8; index = index + 1) begin
            if (beats[index] !== case_peaks[index][28:0]) begin
                $display("peak %0d: read %08h, expected %08h", index, beats[index], case_peaks[index][28:0]);
                count = count + 1;
            end
        end
        if (count != 0)
            fail($sformatf("%0d of 8 peak-list entries differ", count));

        check_counters(sts_lags - lags_start, sts_busy_cycles - busy_start);
        if (sts_lags !== lags_expected || sts_busy_cycles !== busy_expected)
            fail($sformatf("lag counters read %0d lags and %0d busy cycles, expected %0d and %0d from the schedule",
                           sts_lags, sts_busy_cycles, lags_expected, busy_expected));
        completed = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Lag counters
    // ------------------------------------------------------------------------

    // Each window runs ceil(8 * BINS / K) blocks of two batches of 256 + K
    // cycles, and reference 0 counts K lags per batch, lanes past the bin
    // window included. The first completed search of a run fixes K, and every
    // later one must match the schedule exactly, as must the counters since
    // reset or since the last abort.
    task automatic check_counters(input logic [31:0] lags, input logic [31:0] busy);
        integer engines;
        integer blocks;
        integer found;

        found = 0;
        for (engines = 16; engines <= 40 && found == 0; engines = engines + 1) begin
            blocks = (8 * case_bins + engines - 1) / engines;
            if (busy == case_periods * blocks * 2 * (256 + engines) && lags == case_periods * blocks * 2 * engines)
                found = engines;
        end
        if (found == 0) begin
            fail($sformatf("lag counters (%0d lags, %0d busy cycles) fit no lane count", lags, busy));
            return;
        end
        if (found_engines != 0 && found != found_engines)
            fail($sformatf("lane count %0d differs from %0d of the previous search", found, found_engines));
        found_engines = found;
        blocks = (8 * case_bins + found - 1) / found;
        lags_expected = lags_expected + 32'(case_periods * blocks * 2 * found);
        busy_expected = busy_expected + 32'(case_periods * blocks * 2 * (256 + found));
        lags_per_kcycle = 1000.0 * lags / busy;
        $display("search: %0d lags in %0d busy cycles, LAG_ENGINES %0d, totals %0d and %0d",
                 lags, busy, found, sts_lags, sts_busy_cycles);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    task automatic test_case(input string name, input logic sustained);
        logic completed;
        load_case(name);
        run_search(CUT_NONE, -1, -1, sustained, completed);
    endtask

    // The strong cells and the lane sweeps follow the three-cell case, so that
    // the reported maxima of one run come from every lane of every reference,
    // at three gain shifts, and reach the upper bits of the metric. Case
    // close_whole puts a smaller whole-sample metric just after a bin's
    // maximum. Case first_sample sends each window's first sample in the
    // cycle after seq_win_start, the earliest that the partition interface
    // allows, after windows that ended at other sample counts.
    task automatic test_multi();
        if (case_name != "") begin
            test_case(case_name, 1'b0);
        end else begin
            test_case("multi", 1'b0);
            test_case("strong", 1'b0);
            test_case("lanes_gain1", 1'b0);
            test_case("lanes_gain3", 1'b0);
            test_case("lanes_gain5", 1'b0);
            test_case("close_whole", 1'b0);
            start_gap = 0;
            test_case("first_sample", 1'b0);
            start_gap = -1;
        end
    endtask

    // Each lane position of each reference saturates alone once, and then a
    // full lane sits beside a smaller sum of its word in all three
    // references, where only a flag taken from the staged lane stays low.
    task automatic test_sat_lanes();
        integer reference;
        integer lane;
        for (reference = 0; reference < 3; reference = reference + 1)
            for (lane = 0; lane < 4; lane = lane + 1)
                test_case($sformatf("sat_lanes/ref%0d_lane%0d", reference, lane), 1'b0);
        for (lane = 0; lane < 4; lane = lane + 1)
            test_case($sformatf("sat_lanes/guard_lane%0d", lane), 1'b0);
    endtask

    // The first block starts once K + 256 samples are in the history, at
    // most 296, and batches then stream to the end of the window.
    function automatic integer batch_sample();
        if (case_period_samples <= 297)
            return case_period_samples / 2;
        return 297 + $urandom_range(case_period_samples - 298, 0);
    endfunction

    // An abort in the middle of a batch leaves partial sums in the lanes and
    // the accumulators and flag of the aborted search behind. The next search
    // starts as soon as sts_ready allows and must see none of them.
    task automatic test_abort();
        logic completed;
        string first_case;
        string second_case;

        first_case  = (abort_case_name != "") ? abort_case_name : "sat_shift0";
        second_case = (case_name != "") ? case_name : "lanes_gain3";

        next_cycle();
        seq_abort = 1'b1;
        idle_cycles(4);

        load_case(first_case);
        run_search(CUT_ABORT, 0, batch_sample(), 1'b0, completed);
        run_search(CUT_ABORT, (case_periods > 2) ? 2 : case_periods - 1, batch_sample(), 1'b1, completed);
        if (completed)
            fail("aborted search completed");

        load_case(second_case);
        run_search(CUT_NONE, -1, -1, 1'b1, completed);
    endtask

    task automatic test_reset();
        logic completed;
        string name;

        name = (case_name != "") ? case_name : "multi";
        load_case(name);
        run_search(CUT_RESET, 1, batch_sample(), 1'b0, completed);
        run_search(CUT_NONE, -1, -1, 1'b1, completed);
    endtask

    task automatic test_clock_stop();
        logic completed;
        string name;

        name = (case_name != "") ? case_name : "single";
        next_cycle();
        stop_clock_with_pulses();
        idle_cycles(20);
        if (sts_busy !== 1'b0 || sts_lags !== 32'd0)
            fail("input pulses with the clock stopped started a search");

        load_case(name);
        run_search(CUT_CLOCK_STOP, 0, case_period_samples / 2, 1'b0, completed);
    endtask

    // One window start with no samples after it, ended by seq_abort
    task automatic probe_start();
        next_cycle();
        wait_ready();
        seq_win_start = 1'b1;
        seq_first     = 1'b1;
        seq_last      = 1'b1;
        seq_bins      = 11'd1;
        set_busy_mode(BUSY_ONE, 2);
        set_flag_mode(FLAG_ZERO, 4);
        idle_cycles(SAMPLE_GAP);
        seq_abort = 1'b1;
        counters_based = 1'b0;
        set_busy_mode(BUSY_ZERO, 2);
        next_cycle();
        drive_junk_config();
        idle_cycles(2);
    endtask

    // Window starts at the first cycle that sts_ready allows: on the idle
    // partition after reset, after an abort, in the second period of a case
    // and after a completed search. The status monitor checks each.
    task automatic test_ready_start();
        logic completed;

        probe_start();
        probe_start();
        load_case((case_name != "") ? case_name : "window1");
        start_gap = 0;
        run_search(CUT_NONE, -1, -1, 1'b1, completed);
        probe_start();
        run_search(CUT_NONE, -1, -1, 1'b1, completed);
        start_gap = -1;
    endtask

    // seq_abort while a beat is offered and held, on the first beat and on
    // the fourth, with pk_ready low and high in the next cycle (or only one
    // of them with +abort_ready). The next search must then run as usual.
    task automatic test_abort_valid();
        logic   completed;
        integer variant;

        load_case((case_name != "") ? case_name : "close_whole");
        for (variant = 0; variant < 4; variant = variant + 1) begin
            abort_ready_after = variant[0];
            if (abort_ready < 0 || abort_ready == variant[0]) begin
                next_cycle();
                hold_ready(1'b0);
                run_search(CUT_LIST_ABORT, -1, (variant < 2) ? 0 : 3, 1'b1, completed);
            end
        end
        run_search(CUT_NONE, -1, -1, 1'b1, completed);
    endtask

    // A lane count K gives 1000 * K / (256 + K) lags per 1,000 busy cycles,
    // at least 100 for K from 29 to 40.
    task automatic test_workload();
        integer figure;
        real    relation;

        test_case((case_name != "") ? case_name : "workload", 1'b1);
        figure = $rtoi(lags_per_kcycle);
        relation = 1000.0 * found_engines / (256.0 + found_engines);
        $display("FIGURE lags_per_kcycle %0d", figure);
        if (lags_per_kcycle < relation - 1.0 || lags_per_kcycle > relation + 1.0)
            fail($sformatf("lag rate %0d differs from %0d for LAG_ENGINES %0d", figure, $rtoi(relation), found_engines));
        if (figure < 100)
            fail($sformatf("lag rate %0d is below 100 per 1,000 busy cycles", figure));
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        #0;
        void'($urandom(seed));
        drive_junk_config();
        apply_reset(16);

        // The sign-off bench takes twelve runs at most, so the runs abort
        // and reset go on with the abort of an offered beat and the window
        // starts at the first cycle that sts_ready allows
        if (test_name == "abort") begin
            test_abort();
            test_abort_valid();
        end else if (test_name == "reset") begin
            test_reset();
            test_ready_start();
        end
        else if (test_name == "clock_stop")
            test_clock_stop();
        else if (test_name == "workload")
            test_workload();
        else if (test_name == "multi")
            test_multi();
        else if (test_name == "sat_lanes")
            test_sat_lanes();
        else if (test_name == "ready_start")
            test_ready_start();
        else if (test_name == "abort_valid")
            test_abort_valid();
        else
            test_case((case_name != "") ? case_name : test_name, 1'b0);

        idle_cycles(40);
        if (!failed) begin
            $display("FIGURE cycles %0d", cycle_count);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
