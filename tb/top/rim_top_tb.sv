// ============================================================================
// rim_top_tb.sv
// Self-checking testbench of the top level
// ============================================================================

`timescale 1ns/1ps

module rim_top_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam integer MAX_SAMPLES   = 65536;
    localparam integer MAX_WORDS     = 1 + 64 * 4;
    localparam integer AXI_TIMEOUT   = 4000;
    localparam integer DONE_TIMEOUT  = 1500000;
    localparam integer POLL_CYCLES   = 4000;
    localparam integer CORE_RESET    = 8;
    localparam integer AXI_RESET     = 8;
    localparam integer XZ_DELAY      = 20;
    localparam integer RESET_LEAD    = 12;
    localparam integer READ_LEAD     = 20;
    localparam integer READ_ANSWERS  = 60;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    localparam logic [15:0] CTRL       = 16'h0000;
    localparam logic [15:0] STATUS     = 16'h0004;
    localparam logic [15:0] TDD_PERIOD = 16'h0010;
    localparam logic [15:0] WIN_START  = 16'h0014;
    localparam logic [15:0] BINS       = 16'h0018;
    localparam logic [15:0] PERIODS    = 16'h001c;
    localparam logic [15:0] SPACING    = 16'h0020;
    localparam logic [15:0] NCO_FREQ   = 16'h0024;
    localparam logic [15:0] GAIN       = 16'h0028;
    localparam logic [15:0] THRESHOLD  = 16'h002c;
    localparam logic [15:0] IRQ_STATUS = 16'h0030;
    localparam logic [15:0] IRQ_ENABLE = 16'h0034;
    localparam logic [15:0] LAGS0      = 16'h0040;
    localparam logic [15:0] BUSY0      = 16'h0050;
    localparam logic [15:0] ID         = 16'h007c;
    localparam logic [15:0] RESULTS    = 16'h1000;
    localparam logic [31:0] ID_VALUE   = 32'h52494d01;

    localparam integer STREAM_IDLE   = 0;
    localparam integer STREAM_CASE   = 1;
    localparam integer STREAM_RANDOM = 2;
    localparam integer STREAM_NOISE  = 3;
    localparam integer IRQ_ZERO      = 0;
    localparam integer IRQ_MAY_RISE  = 1;
    localparam integer IRQ_ANY       = 2;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         aclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         aresetn = 1'b0;
    logic         smp_in_valid = 1'b0;
    logic [127:0] smp_in_data = '0;
    logic         frame_strobe = 1'b0;
    logic         smp_out_valid;
    logic [127:0] smp_out_data;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [15:0]  s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [15:0]  s_axi_araddr = '0;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         irq;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    rim_top dut (
        .clk           (clk),
        .aclk          (aclk),
        .rst_n         (rst_n),
        .aresetn       (aresetn),
        .smp_in_valid  (smp_in_valid),
        .smp_in_data   (smp_in_data),
        .frame_strobe  (frame_strobe),
        .smp_out_valid (smp_out_valid),
        .smp_out_data  (smp_out_data),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------

    string  test_name = "basic";
    string  case_name = "";
    real    period_ns = 6.510;
    integer seed = 1;
    integer ready_percent = 70;
    integer watchdog_cycles = 3000000;
    integer cycle_count = 0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("ready_percent=%d", ready_percent));
        void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
        void'($value$plusargs("period_ns=%f", period_ns));
    end

    // ------------------------------------------------------------------------
    // Clocks and watchdog
    // ------------------------------------------------------------------------

    // Both clocks come from one process, so every rising edge of aclk falls
    // in the same time step as a rising edge of clk.
    initial begin
        #0;
        forever begin
            #(period_ns / 2.0);
            clk  = 1'b1;
            aclk = ~aclk;
            #(period_ns / 2.0);
            clk  = 1'b0;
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
    // Reset state seen by the monitors
    // ------------------------------------------------------------------------

    integer axi_reset_edges = 0;
    logic   axi_reset_acted = 1'b0;
    integer both_run_edges = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && aresetn === 1'b1)
            both_run_edges = both_run_edges + 1;
        else
            both_run_edges = 0;
    end

    // ------------------------------------------------------------------------
    // Output X and Z assertion
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (both_run_edges > XZ_DELAY) begin
            assert (!$isunknown({smp_out_valid, smp_out_data, s_axi_awready, s_axi_wready,
                                 s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                                 s_axi_rdata, s_axi_rresp, irq, scan_out}))
            else
                fail("an output port is X or Z");
        end
    end

    // ------------------------------------------------------------------------
    // Sample stream
    // ------------------------------------------------------------------------

    logic [129:0] case_samples [0:MAX_SAMPLES-1];
    integer       stream_mode = STREAM_IDLE;
    integer       stream_index = 0;
    integer       stream_count = 0;
    integer       stream_phase = 0;
    integer       noise_strobe = -1;
    integer       noise_first_aclk = 0;
    integer       aclk_count = 0;

    logic [63:0]  irq_trace = '0;

    // irq as sampled at each aclk edge, newest in bit 0, counted in the same
    // process as the edges so a trace position always names one edge
    always @(posedge aclk) begin
        aclk_count = aclk_count + 1;
        irq_trace  = {irq_trace[62:0], irq === 1'b1};
    end

    function automatic logic irq_at(input integer edge_count);
        return irq_trace[aclk_count - edge_count];
    endfunction

    // A valid every fifth cycle, random data on the others. frame_strobe is
    // only raised with a valid. The noise stream strobes its first sample and
    // one more if asked, and starts only in a cycle that follows an aclk
    // edge, so searches on it repeat to the cycle.
    always @(negedge clk) begin
        smp_in_valid = 1'b0;
        frame_strobe = 1'b0;
        smp_in_data  = {$urandom, $urandom, $urandom, $urandom};
        stream_phase = (stream_phase >= 4) ? 0 : stream_phase + 1;
        if (stream_phase == 0) begin
            if (stream_mode == STREAM_CASE) begin
                if (stream_index < stream_count) begin
                    smp_in_valid = 1'b1;
                    frame_strobe = case_samples[stream_index][128];
                    smp_in_data  = case_samples[stream_index][127:0];
                    stream_index = stream_index + 1;
                end else begin
                    stream_mode = STREAM_IDLE;
                end
            end else if (stream_mode == STREAM_RANDOM) begin
                smp_in_valid = 1'b1;
                frame_strobe = ($urandom_range(2047, 0) == 0);
            end else if (stream_mode == STREAM_NOISE && (stream_index > 0 || aclk === 1'b1)) begin
                smp_in_valid = 1'b1;
                frame_strobe = (stream_index == 0 || stream_index == noise_strobe);
                if (stream_index == 0)
                    noise_first_aclk = aclk_count;
                stream_index = stream_index + 1;
            end
        end
    end

    task automatic stream_start(input integer count);
        stream_index = 0;
        stream_count = count;
        stream_mode  = STREAM_CASE;
    endtask

    task automatic noise_start(input integer extra_strobe);
        @(negedge clk);
        stream_index = 0;
        noise_strobe = extra_strobe;
        stream_mode  = STREAM_NOISE;
    endtask

    // ------------------------------------------------------------------------
    // Pass-through scoreboard
    // ------------------------------------------------------------------------

    logic [128:0] input_history [0:2];
    integer       core_reset_edges = 0;
    integer       core_run_edges = 0;
    integer       passthrough_latency = -1;
    logic         probe_pending = 1'b0;
    logic [127:0] probe_data = '0;
    integer       probe_cycle = 0;
    integer       passthrough_checked = 0;

    // smp_out_valid is low while the synchronized core reset is active, which
    // ends two or three edges after rst_n rises, and carries the delayed
    // input from the seventh edge. The data registers may be cleared by the
    // reset or keep passing data, so either is accepted until then.
    always @(posedge clk) begin
        logic [128:0] observed;
        logic         data_ok;
        observed = {smp_out_valid, smp_out_data};
        if (rst_n !== 1'b1) begin
            core_reset_edges = core_reset_edges + 1;
            core_run_edges = 0;
        end else begin
            core_reset_edges = 0;
            core_run_edges = core_run_edges + 1;
        end
        data_ok = (smp_out_data === 128'h0 || smp_out_data === input_history[2][127:0]);
        if (rst_n !== 1'b1) begin
            if (core_reset_edges >= 2 && smp_out_valid !== 1'b0)
                fail("smp_out_valid high in core reset");
            if (core_reset_edges >= 4 && !data_ok)
                fail("smp_out_data neither cleared nor delayed in core reset");
            probe_pending = 1'b0;
        end else if (core_run_edges <= 5) begin
            if (smp_out_valid !== 1'b0 || !data_ok)
                fail($sformatf("pass-through output wrong %0d edges after core reset", core_run_edges));
        end else if (core_run_edges == 6) begin
            if (observed !== {1'b0, smp_out_data} && observed !== input_history[2] || !data_ok)
                fail("pass-through output wrong 6 edges after core reset");
        end else begin
            if (observed !== input_history[2])
                fail($sformatf("smp_out differs from smp_in three cycles earlier (valid %b, expected %b)",
                               smp_out_valid, input_history[2][128]));
            passthrough_checked = passthrough_checked + 1;
            if (probe_pending && smp_out_valid === 1'b1 && smp_out_data === probe_data) begin
                if (cycle_count - probe_cycle > passthrough_latency)
                    passthrough_latency = cycle_count - probe_cycle;
                probe_pending = 1'b0;
            end
        end
        if (rst_n === 1'b1 && !probe_pending && smp_in_valid === 1'b1) begin
            probe_pending = 1'b1;
            probe_data = smp_in_data;
            probe_cycle = cycle_count;
        end
        input_history[2] = input_history[1];
        input_history[1] = input_history[0];
        input_history[0] = {smp_in_valid, smp_in_data};
    end

    // ------------------------------------------------------------------------
    // AXI protocol monitor
    // ------------------------------------------------------------------------

    integer      aw_count = 0;
    integer      w_count = 0;
    integer      b_count = 0;
    integer      ar_count = 0;
    integer      r_count = 0;
    logic        b_stalled = 1'b0;
    logic [1:0]  b_held = '0;
    logic        r_stalled = 1'b0;
    logic [33:0] r_held = '0;

    always @(posedge aclk) begin
        if (aresetn !== 1'b1) begin
            axi_reset_edges = axi_reset_edges + 1;
            if (axi_reset_edges >= 2 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
                fail("AXI ready high in AXI reset");
            if (axi_reset_edges >= 3) begin
                axi_reset_acted = 1'b1;
                if ({s_axi_bvalid, s_axi_rvalid} !== 2'b00)
                    fail("AXI response valid in AXI reset");
            end
            aw_count = 0;
            w_count = 0;
            b_count = 0;
            ar_count = 0;
            r_count = 0;
            b_stalled = 1'b0;
            r_stalled = 1'b0;
        end else if (axi_reset_acted) begin
            axi_reset_edges = 0;
            if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
                fail("write response changed before it was taken");
            if (r_stalled && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
                fail("read response changed before it was taken");
            if (s_axi_bvalid === 1'b1 && !(aw_count > b_count && w_count > b_count))
                fail("write response without a write");
            if (s_axi_rvalid === 1'b1 && !(ar_count > r_count))
                fail("read response without a read");
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
                fail("AXI handshake output unknown");

            b_stalled = (s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1);
            b_held = s_axi_bresp;
            r_stalled = (s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1);
            r_held = {s_axi_rresp, s_axi_rdata};

            if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
                aw_count = aw_count + 1;
            if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
                w_count = w_count + 1;
            if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
                b_count = b_count + 1;
            if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
                ar_count = ar_count + 1;
            if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
                r_count = r_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt monitor
    // ------------------------------------------------------------------------

    integer irq_mode = IRQ_ZERO;
    integer irq_grace = 0;
    logic   irq_seen = 1'b0;

    task automatic set_irq_mode(input integer mode, input integer grace);
        irq_mode = mode;
        irq_grace = grace;
        irq_seen = 1'b0;
    endtask

    // irq is a level: it may rise only after a search started with the enable
    // set, and once high it stays high until software clears or disables it.
    always @(posedge aclk) begin
        if (aresetn === 1'b1 && axi_reset_acted) begin
            if (irq_grace > 0) begin
                irq_grace = irq_grace - 1;
            end else begin
                if (irq_mode == IRQ_ZERO && irq !== 1'b0)
                    fail("irq high with no completed search or with the enable clear");
                if (irq_mode == IRQ_MAY_RISE && irq_seen && irq !== 1'b1)
                    fail("irq fell without a clear");
                if (irq === 1'b1)
                    irq_seen = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    // The master drives on the falling clk edge inside the high phase of
    // aclk, so every input is steady across both clk edges of an aclk cycle,
    // and samples the slave on the rising aclk edge.
    task automatic axi_align();
        if (aclk !== 1'b1 || clk !== 1'b0)
            @(negedge clk);
        if (aclk !== 1'b1)
            @(negedge clk);
    endtask

    logic axi_random_delays = 1'b1;

    function automatic logic random_ready();
        return !axi_random_delays || ($urandom_range(99, 0) < ready_percent);
    endfunction

    function automatic integer random_delay(input integer largest);
        return axi_random_delays ? $urandom_range(largest, 0) : 0;
    endfunction

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [1:0] response,
                             output logic aborted);
        integer address_delay;
        integer data_delay;
        integer waited;
        logic   address_done;
        logic   data_done;
        logic   response_done;

        axi_align();
        address_delay = random_delay(2);
        data_delay = random_delay(2);
        address_done = 1'b0;
        data_done = 1'b0;
        response_done = 1'b0;
        aborted = 1'b0;
        response = 2'bxx;
        waited = 0;
        while (!response_done && !aborted) begin
            if (!address_done && waited >= address_delay) begin
                s_axi_awvalid = 1'b1;
                s_axi_awaddr  = address;
            end
            if (!data_done && waited >= data_delay) begin
                s_axi_wvalid = 1'b1;
                s_axi_wdata  = data;
                s_axi_wstrb  = strobe;
            end
            s_axi_bready = random_ready();
            @(posedge aclk);
            if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
                address_done = 1'b1;
            if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
                data_done = 1'b1;
            if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
                response_done = 1'b1;
                response = s_axi_bresp;
            end
            @(negedge clk);
            if (address_done || aresetn !== 1'b1) begin
                s_axi_awvalid = 1'b0;
                s_axi_awaddr  = 16'($urandom);
            end
            if (data_done || aresetn !== 1'b1) begin
                s_axi_wvalid = 1'b0;
                s_axi_wdata  = $urandom;
                s_axi_wstrb  = 4'($urandom);
            end
            if (aresetn !== 1'b1)
                aborted = 1'b1;
            waited = waited + 1;
            if (waited > AXI_TIMEOUT)
                fail($sformatf("write to %04h not answered", address));
        end
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                            output logic [1:0] response, output logic aborted);
        integer address_delay;
        integer waited;
        logic   address_done;
        logic   response_done;

        axi_align();
        address_delay = random_delay(1);
        address_done = 1'b0;
        response_done = 1'b0;
        aborted = 1'b0;
        response = 2'bxx;
        data = 'x;
        waited = 0;
        while (!response_done && !aborted) begin
            if (!address_done && waited >= address_delay) begin
                s_axi_arvalid = 1'b1;
                s_axi_araddr  = address;
            end
            s_axi_rready = random_ready();
            @(posedge aclk);
            if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
                address_done = 1'b1;
            if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
                response_done = 1'b1;
                response = s_axi_rresp;
                data = s_axi_rdata;
            end
            @(negedge clk);
            if (address_done || aresetn !== 1'b1) begin
                s_axi_arvalid = 1'b0;
                s_axi_araddr  = 16'($urandom);
            end
            if (aresetn !== 1'b1)
                aborted = 1'b1;
            waited = waited + 1;
            if (waited > AXI_TIMEOUT)
                fail($sformatf("read of %04h not answered", address));
        end
        s_axi_rready = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------

    logic [31:0] mirror [0:63];

    function automatic logic is_config(input logic [15:0] address);
        return (address >= TDD_PERIOD && address <= THRESHOLD) || address == IRQ_ENABLE;
    endfunction

    function automatic logic is_core(input logic [15:0] address);
        return address == STATUS || (address >= LAGS0 && address <= 16'h005c)
               || (address >= RESULTS && address < 16'h1400);
    endfunction

    function automatic logic [31:0] field_mask(input logic [15:0] address);
        case (address)
            TDD_PERIOD, WIN_START, NCO_FREQ: return 32'h00ffffff;
            BINS:       return 32'h000007ff;
            PERIODS:    return 32'h000000ff;
            SPACING:    return 32'h00000f1f;
            GAIN:       return 32'h0000070f;
            THRESHOLD:  return 32'h0000ffff;
            IRQ_ENABLE: return 32'h00000001;
            default:    return 32'h00000000;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(input logic [15:0] address);
        case (address)
            TDD_PERIOD: return 32'h000257ff;
            WIN_START:  return 32'h00000040;
            BINS:       return 32'd1024;
            PERIODS:    return 32'h00000001;
            SPACING:    return 32'h00000001;
            GAIN:       return 32'h00000004;
            THRESHOLD:  return 32'h00000100;
            ID:         return ID_VALUE;
            default:    return 32'h00000000;
        endcase
    endfunction

    function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    task automatic mirror_reset();
        integer index;
        for (index = 0; index < 64; index = index + 1)
            mirror[index] = reset_value(16'(index * 4));
    endtask

    // ------------------------------------------------------------------------
    // Register access with checks
    // ------------------------------------------------------------------------

    integer irq_enable_bit = 0;

    task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe);
        logic [1:0] response;
        logic       aborted;

        if (address == IRQ_STATUS || address == IRQ_ENABLE)
            set_irq_mode(IRQ_ANY, 0);
        axi_write(address, data, strobe, response, aborted);
        if (aborted)
            fail($sformatf("write to %04h aborted", address));
        if (response !== OKAY)
            fail($sformatf("write to %04h answered %b, expected OKAY", address, response));
        if (is_config(address))
            mirror[address[7:2]] = ((mirror[address[7:2]] & ~strobe_mask(strobe))
                                    | (data & strobe_mask(strobe))) & field_mask(address);
        if (address == IRQ_STATUS || address == IRQ_ENABLE) begin
            irq_enable_bit = mirror[IRQ_ENABLE[7:2]][0];
            set_irq_mode(IRQ_ZERO, 3);
        end
    endtask

    task automatic write_word(input logic [15:0] address, input logic [31:0] data);
        write_register(address, data, 4'hf);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        logic [1:0] response;
        logic       aborted;

        axi_read(address, data, response, aborted);
        if (aborted)
            fail($sformatf("read of %04h aborted", address));
        if (response !== OKAY)
            fail($sformatf("read of %04h answered %b, expected OKAY", address, response));
        if ($isunknown(data))
            fail($sformatf("read of %04h returned unknown bits", address));
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected)
            fail($sformatf("register %04h reads %08h, expected %08h", address, data, expected));
    endtask

    // Registers of the AXI domain read from the mirror, unlisted ones read 0.
    task automatic check_register_file();
        integer index;
        logic [15:0] address;
        for (index = 0; index < 64; index = index + 1) begin
            address = 16'(index * 4);
            if (is_config(address) || address == ID || address == CTRL)
                expect_register(address, mirror[index]);
            else if (!is_core(address) && address != IRQ_STATUS)
                expect_register(address, 32'h0);
        end
    endtask

    task automatic expect_core_error(input logic [15:0] address);
        logic [31:0] data;
        logic [1:0]  response;
        logic        aborted;
        axi_read(address, data, response, aborted);
        if (aborted || response !== SLVERR || data !== 32'h0)
            fail($sformatf("read of %04h in core reset answered %b with %08h, expected SLVERR and 0",
                           address, response, data));
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [32:0] case_registers [0:31];
    logic [32:0] case_results [0:MAX_WORDS-1];
    integer      case_register_count = 0;
    integer      case_sample_count = 0;
    integer      case_record_count = 0;
    integer      case_bins = 1;
    integer      case_periods = 1;
    integer      case_tdd_period = 1;

    // Every entry is preset with an extra top bit that a loaded line clears,
    // so a short or missing file is caught before the run starts.
    task automatic load_case(input string name);
        string  folder;
        integer index;

        folder = {"tests/cases/top/", name, "/"};
        for (index = 0; index < 32; index = index + 1)
            case_registers[index] = 33'h100000000;
        for (index = 0; index < MAX_WORDS; index = index + 1)
            case_results[index] = 33'h100000000;
        for (index = 0; index < MAX_SAMPLES; index = index + 1)
            case_samples[index] = {2'b10, 128'h0};

        $readmemh({folder, "regs.hex"}, case_registers);
        $readmemh({folder, "results_expect.hex"}, case_results);
        $readmemh({folder, "smp_in.hex"}, case_samples);

        case_register_count = 0;
        while (case_register_count < 32 && case_registers[case_register_count][32] === 1'b0)
            case_register_count = case_register_count + 1;
        if (case_register_count == 0 || case_register_count % 2 != 0)
            fail({"regs.hex of case ", name, " is missing or has an odd line count"});

        case_sample_count = 0;
        while (case_sample_count < MAX_SAMPLES && case_samples[case_sample_count][129] === 1'b0)
            case_sample_count = case_sample_count + 1;
        if (case_sample_count == 0 || case_samples[0][128] !== 1'b1)
            fail({"smp_in.hex of case ", name, " is missing or does not start with a frame strobe"});

        if (case_results[0][32] !== 1'b0 || case_results[0] > 64)
            fail({"results_expect.hex of case ", name, " is missing or holds a bad count"});
        case_record_count = case_results[0];
        for (index = 1; index <= 4 * case_record_count; index = index + 1)
            if (case_results[index][32] !== 1'b0)
                fail({"results_expect.hex of case ", name, " is short"});
        if (case_results[4 * case_record_count + 1][32] !== 1'b1)
            fail({"results_expect.hex of case ", name, " is longer than its count"});

        case_bins = 1;
        case_periods = 1;
        for (index = 0; index < case_register_count; index = index + 2) begin
            if (case_registers[index][15:0] == BINS)
                case_bins = (case_registers[index + 1][10:0] == 0) ? 1 : case_registers[index + 1][10:0];
            if (case_registers[index][15:0] == PERIODS)
                case_periods = (case_registers[index + 1][7:0] == 0) ? 1 : case_registers[index + 1][7:0];
            if (case_registers[index][15:0] == TDD_PERIOD)
                case_tdd_period = case_registers[index + 1][23:0] + 1;
        end
        $display("case %s: %0d register writes, %0d samples, %0d records, bins %0d, periods %0d",
                 name, case_register_count / 2, case_sample_count, case_record_count, case_bins, case_periods);
    endtask

    // ------------------------------------------------------------------------
    // Search bookkeeping
    // ------------------------------------------------------------------------

    integer      search_count = 0;
    integer      write_pointer = 0;
    integer      pointer_slack = 0;
    logic        done_seen = 1'b0;
    integer      found_engines = 0;
    logic [31:0] lags_before [0:3];
    logic [31:0] busy_before [0:3];
    integer      lags_per_kcycle = -1;

    task automatic core_reset_bookkeeping();
        search_count = 0;
        write_pointer = 0;
        done_seen = 1'b0;
    endtask

    task automatic read_counters(output logic [31:0] lags [0:3], output logic [31:0] busy [0:3]);
        integer beam;
        for (beam = 0; beam < 4; beam = beam + 1) begin
            read_register(16'(LAGS0 + 4 * beam), lags[beam]);
            read_register(16'(BUSY0 + 4 * beam), busy[beam]);
        end
    endtask

    // Each window runs ceil(8 * BINS / K) blocks of two batches of 256 + K
    // cycles, and reference 0 counts K lags per batch, lanes past the bin
    // window included. Every search of a run must fit the same K exactly.
    task automatic check_counters();
        logic [31:0] lags_after [0:3];
        logic [31:0] busy_after [0:3];
        logic [31:0] lags;
        logic [31:0] busy;
        integer      beam;
        integer      engines;
        integer      blocks;
        integer      found;
        integer      positions;

        read_counters(lags_after, busy_after);
        lags = lags_after[0] - lags_before[0];
        busy = busy_after[0] - busy_before[0];
        for (beam = 1; beam < 4; beam = beam + 1)
            if (lags_after[beam] - lags_before[beam] !== lags || busy_after[beam] - busy_before[beam] !== busy)
                fail($sformatf("LAGS%0d or BUSY%0d differs from beam 0", beam, beam));

        positions = 8 * case_bins;
        found = 0;
        for (engines = 16; engines <= 40 && found == 0; engines = engines + 1) begin
            blocks = (positions + engines - 1) / engines;
            if (busy == case_periods * blocks * 2 * (256 + engines) && lags == case_periods * blocks * 2 * engines)
                found = engines;
        end
        if (found == 0)
            fail($sformatf("LAGS0 and BUSY0 moved by %0d and %0d, which fit no lane count", lags, busy));
        if (found_engines != 0 && found != found_engines)
            fail("lane count differs between searches");
        found_engines = found;
        lags_per_kcycle = (1000 * lags) / busy;
        $display("search: %0d lags in %0d busy cycles, LAG_ENGINES %0d", lags, busy, found);

        repeat (200) @(negedge clk);
        expect_register(LAGS0, lags_after[0]);
        expect_register(BUSY0 + 16'hc, busy_after[3]);
    endtask

    task automatic check_status(input logic [31:0] value, input logic busy, input logic done);
        if (value[2] !== 1'b0)
            fail("STATUS.CORE_RESET read with OKAY");
        if ({value[23:22], value[15:4]} !== '0)
            fail($sformatf("STATUS %08h has unused bits set", value));
        if (value[0] !== busy || value[1] !== done)
            fail($sformatf("STATUS %08h, expected BUSY %b and DONE %b", value, busy, done));
        if ((value[21:16] - 6'(write_pointer)) > 6'(pointer_slack))
            fail($sformatf("STATUS write pointer %0d, expected %0d", value[21:16], write_pointer));
        if (value[31:24] !== 8'(search_count))
            fail($sformatf("STATUS search count %0d, expected %0d", value[31:24], search_count));
    endtask

    // ------------------------------------------------------------------------
    // Search steps
    // ------------------------------------------------------------------------

    task automatic program_case();
        integer index;
        for (index = 0; index < case_register_count; index = index + 2)
            write_word(case_registers[index][15:0], case_registers[index + 1][31:0]);
        for (index = 0; index < case_register_count; index = index + 2)
            expect_register(case_registers[index][15:0], mirror[case_registers[index][7:2]]);
    endtask

    // START reaches the core as a two-cycle level, so the stream waits a few
    // cycles after the write response before the first frame strobe.
    task automatic start_case();
        logic [31:0] value;
        read_counters(lags_before, busy_before);
        write_word(CTRL, 32'h1);
        set_irq_mode(irq_enable_bit ? IRQ_MAY_RISE : IRQ_ZERO, 0);
        repeat (16) @(negedge clk);
        read_register(STATUS, value);
        check_status(value, 1'b1, 1'b0);
        stream_start(case_sample_count);
    endtask

    // Polls STATUS and watches irq until the search count moves on.
    task automatic wait_done(output logic [31:0] status_value);
        integer waited;
        integer since_poll;
        logic   finished;
        logic   irq_before;

        waited = 0;
        since_poll = 0;
        finished = 1'b0;
        pointer_slack = case_record_count;
        while (!finished) begin
            @(negedge clk);
            waited = waited + 1;
            since_poll = since_poll + 1;
            if (waited > DONE_TIMEOUT)
                fail("search did not complete");
            if (irq === 1'b1 || since_poll >= POLL_CYCLES) begin
                since_poll = 0;
                irq_before = irq;
                read_register(STATUS, status_value);
                if (status_value[0] === 1'b0) begin
                    finished = 1'b1;
                end else begin
                    check_status(status_value, 1'b1, 1'b0);
                    if (irq_before === 1'b1)
                        fail("irq high while STATUS.BUSY is set");
                end
            end
        end
        pointer_slack = 0;
    endtask

    task automatic finish_case(input logic [31:0] status_value);
        logic [31:0] value;
        logic [31:0] expected;
        integer      record;
        integer      word;
        integer      errors;
        integer      base;
        integer      index;
        logic        saturated;
        logic [9:0]  record_nid [0:63];

        base = write_pointer;
        write_pointer = (base + case_record_count) % 64;
        search_count = search_count + 1;
        done_seen = 1'b1;
        check_status(status_value, 1'b0, 1'b1);

        if (irq_enable_bit) begin
            repeat (8) @(negedge clk);
            if (irq !== 1'b1)
                fail("irq not raised after DONE with IRQ_ENABLE.DONE set");
            expect_register(IRQ_STATUS, 32'h1);
            write_word(IRQ_STATUS, 32'h1);
            expect_register(IRQ_STATUS, 32'h0);
        end else if (irq !== 1'b0) begin
            fail("irq raised with IRQ_ENABLE.DONE clear");
        end

        // Every record carries the identified bit and a full N_ID, and no
        // N_ID repeats within one search, whatever the expected file says
        errors = 0;
        for (record = 0; record < case_record_count; record = record + 1) begin
            for (word = 0; word < 4; word = word + 1) begin
                expected = case_results[1 + 4 * record + word][31:0];
                if (word == 2)
                    expected[31:16] = 16'(search_count);
                read_register(16'(RESULTS + 16 * ((base + record) % 64) + 4 * word), value);
                if (value !== expected) begin
                    $display("record %0d word %0d: read %08h, expected %08h", record, word, value, expected);
                    errors = errors + 1;
                end
                if (word == 0) begin
                    if (value[31:30] !== 2'b11)
                        fail($sformatf("record %0d word 0 is %08h, without the valid and identified bits", record, value));
                    record_nid[record] = value[9:0];
                    for (index = 0; index < record; index = index + 1)
                        if (record_nid[index] == value[9:0])
                            fail($sformatf("N_ID %0d written twice in one search", value[9:0]));
                end
            end
            saturated = case_results[1 + 4 * record][29];
        end
        if (errors != 0)
            fail($sformatf("%0d result words differ", errors));

        read_register(STATUS, value);
        check_status(value, 1'b0, 1'b1);
        if (case_record_count > 0 && value[3] !== saturated)
            fail("STATUS.SATURATED differs from the records");
        check_counters();
    endtask

    task automatic wait_stream_end();
        while (stream_mode == STREAM_CASE)
            @(negedge clk);
    endtask

    task automatic run_case(input string name);
        logic [31:0] status_value;
        load_case(name);
        program_case();
        start_case();
        wait_done(status_value);
        finish_case(status_value);
        wait_stream_end();
    endtask

    task automatic wait_stream(input integer index);
        while (stream_mode == STREAM_CASE && stream_index < index)
            @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic wait_core_ready();
        logic [31:0] data;
        logic [1:0]  response;
        logic        aborted;
        integer      tries;
        tries = 0;
        response = SLVERR;
        while (response !== OKAY) begin
            axi_read(STATUS, data, response, aborted);
            tries = tries + 1;
            if (tries > 50)
                fail("core resources still answer SLVERR after the core reset");
            if (response !== OKAY && (response !== SLVERR || data !== 32'h0))
                fail($sformatf("STATUS after core reset answered %b with %08h", response, data));
        end
    endtask

    // Both resets assert and release on a falling clk edge inside the high
    // phase of aclk, so an access driven at the release is seen by the first
    // aclk edge after it.
    task automatic pulse_resets(input logic core, input logic axi);
        axi_align();
        if (core)
            rst_n = 1'b0;
        if (axi) begin
            aresetn = 1'b0;
            set_irq_mode(IRQ_ZERO, 4);
        end
        repeat (axi ? AXI_RESET : CORE_RESET) @(negedge clk);
        rst_n = 1'b1;
        aresetn = 1'b1;
        if (core) begin
            if (stream_mode == STREAM_CASE)
                stream_mode = STREAM_IDLE;
            core_reset_bookkeeping();
        end
        if (axi) begin
            mirror_reset();
            irq_enable_bit = 0;
        end
    endtask

    task automatic check_after_both_resets();
        logic [31:0] value;
        integer      beam;
        wait_core_ready();
        check_register_file();
        expect_register(STATUS, 32'h0);
        expect_register(IRQ_STATUS, 32'h0);
        for (beam = 0; beam < 4; beam = beam + 1) begin
            expect_register(16'(LAGS0 + 4 * beam), 32'h0);
            expect_register(16'(BUSY0 + 4 * beam), 32'h0);
        end
        if (irq !== 1'b0)
            fail("irq high after both resets");
    endtask

    // ------------------------------------------------------------------------
    // Tests: cases
    // ------------------------------------------------------------------------

    task automatic test_workload();
        integer relation;
        run_case((case_name != "") ? case_name : "offset3");
        relation = (1000 * found_engines) / (256 + found_engines);
        $display("FIGURE lags_per_kcycle %0d", lags_per_kcycle);
        if (lags_per_kcycle < relation - 1 || lags_per_kcycle > relation + 1)
            fail($sformatf("lag rate %0d differs from %0d for LAG_ENGINES %0d", lags_per_kcycle, relation, found_engines));
        if (lags_per_kcycle < 100)
            fail($sformatf("lag rate %0d is below 100 per 1,000 busy cycles", lags_per_kcycle));
    endtask

    // ABORT between two record writes keeps the first record and its step of
    // the write pointer, and that record carries the search count of the
    // next completed search
    task automatic test_abort_records(input string name);
        logic [31:0] value;
        integer      base;
        integer      waited;

        load_case(name);
        if (case_record_count < 2)
            fail({"case ", name, " writes fewer than two records"});
        program_case();
        start_case();
        base = write_pointer;
        pointer_slack = case_record_count;
        waited = 0;
        value = 32'(base) << 16;
        while (value[21:16] == 6'(base)) begin
            repeat (200) @(negedge clk);
            waited = waited + 200;
            if (waited > DONE_TIMEOUT)
                fail("no record written");
            read_register(STATUS, value);
            if (value[0] !== 1'b1)
                fail("search completed before ABORT could fall between its records");
        end
        write_word(CTRL, 32'h2);
        set_irq_mode(IRQ_ZERO, 0);
        stream_mode = STREAM_IDLE;
        repeat (40) @(negedge clk);
        pointer_slack = 0;
        write_pointer = (base + 1) % 64;
        read_register(STATUS, value);
        check_status(value, 1'b0, 1'b0);
        read_register(16'(RESULTS + 16 * base + 8), value);
        if (value[31:16] !== 16'(search_count + 1))
            fail($sformatf("record kept by ABORT carries count %0d, expected %0d", value[31:16], search_count + 1));
        repeat (2000) @(negedge clk);

        run_case(name);
        read_register(16'(RESULTS + 16 * base + 8), value);
        if (value[31:16] !== 16'(search_count))
            fail("record kept by ABORT changed by the next search");
    endtask

    // A cell ID is written once within a search, and the next search writes
    // it again under its own count
    task automatic test_repeat(input string name);
        run_case(name);
        run_case(name);
        $display("cycle %0d: RESULTS copies and writes", cycle_count);
        test_result_space();
    endtask

    // ------------------------------------------------------------------------
    // Tests: register interface
    // ------------------------------------------------------------------------

    task automatic test_register_values();
        integer index;
        integer strobe;
        logic [15:0] address;
        logic [31:0] value;
        logic [1:0]  response;
        logic        aborted;

        check_after_both_resets();

        for (index = 0; index < 64; index = index + 1) begin
            address = 16'(index * 4);
            if (is_config(address)) begin
                write_word(address, 32'hffffffff);
                expect_register(address, field_mask(address));
                write_word(address, 32'h0);
                expect_register(address, 32'h0);
                for (strobe = 1; strobe < 16; strobe = strobe + 1) begin
                    write_register(address, $urandom, 4'(strobe));
                    expect_register(address, mirror[index]);
                end
            end else if (address == ID) begin
                axi_write(address, 32'hffffffff, 4'hf, response, aborted);
                if (response !== OKAY && response !== SLVERR)
                    fail($sformatf("write to ID answered %b", response));
                expect_register(address, ID_VALUE);
            end else if (address == CTRL) begin
                write_word(address, 32'h0);
                expect_register(address, 32'h0);
            end else if (!is_core(address)) begin
                write_register(address, 32'hffffffff, 4'hf);
                expect_register(address, 32'h0);
            end
        end
        if (irq !== 1'b0)
            fail("irq raised by register writes");

        for (index = 0; index < 48; index = index + 1) begin
            address = 16'($urandom_range(16'h0fff, 16'h0100)) & 16'hfffc;
            write_register(address, $urandom, 4'($urandom));
            expect_register(address, 32'h0);
        end

        for (index = 0; index < 12; index = index + 1) begin
            address = (index < 4) ? 16'h2000 + 16'(4 * index) : 16'($urandom_range(16'hffff, 16'h2000)) & 16'hfffc;
            axi_read(address, value, response, aborted);
            if (response !== DECERR)
                fail($sformatf("read of %04h answered %b, expected DECERR", address, response));
            axi_write(address, $urandom, 4'hf, response, aborted);
            if (response !== DECERR)
                fail($sformatf("write to %04h answered %b, expected DECERR", address, response));
        end
        check_register_file();
    endtask

    // A read and a write of the same register in one aclk cycle: the read
    // returns the old or the new value, and a later read the new one.
    task automatic test_same_cycle();
        integer      index;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_value;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        logic        read_aborted;
        logic        write_aborted;

        axi_random_delays = 1'b0;
        for (index = 0; index < 6; index = index + 1) begin
            old_value = mirror[THRESHOLD[7:2]];
            new_value = $urandom & field_mask(THRESHOLD);
            axi_align();
            fork
                axi_write(THRESHOLD, new_value, 4'hf, write_response, write_aborted);
                axi_read(THRESHOLD, read_value, read_response, read_aborted);
            join
            if (write_response !== OKAY || read_response !== OKAY)
                fail("read and write in one cycle not answered OKAY");
            if (read_value !== old_value && read_value !== new_value)
                fail($sformatf("read beside a write returned %08h, neither %08h nor %08h",
                               read_value, old_value, new_value));
            mirror[THRESHOLD[7:2]] = new_value;
            expect_register(THRESHOLD, new_value);
        end
        axi_random_delays = 1'b1;
    endtask

    task automatic test_core_reset_errors();
        integer beam;
        logic [31:0] value;
        logic [1:0]  response;
        logic        aborted;

        axi_align();
        rst_n = 1'b0;
        core_reset_bookkeeping();
        repeat (CORE_RESET) @(negedge clk);
        expect_core_error(STATUS);
        for (beam = 0; beam < 4; beam = beam + 1) begin
            expect_core_error(16'(LAGS0 + 4 * beam));
            expect_core_error(16'(BUSY0 + 4 * beam));
        end
        expect_core_error(RESULTS);
        expect_core_error(16'h13fc);
        expect_core_error(16'h1400);
        expect_core_error(16'h1ffc);
        axi_write(STATUS, $urandom, 4'hf, response, aborted);
        if (response !== SLVERR)
            fail("write to STATUS in core reset not answered SLVERR");
        expect_register(ID, ID_VALUE);
        write_word(WIN_START, 32'h000123);
        expect_register(WIN_START, 32'h000123);
        write_word(CTRL, 32'h0);
        axi_align();
        rst_n = 1'b1;
        wait_core_ready();
        expect_register(STATUS, 32'h0);
    endtask

    // rst_n falls at each core cycle from RESET_LEAD cycles ahead of an
    // access to a core resource to past its response, because the core reset
    // state reaches the AXI domain only some cycles after rst_n. The access
    // must answer, with SLVERR and zero data or with OKAY, and with OKAY when
    // rst_n fell after the response.
    task automatic test_reset_in_access();
        integer      offset;
        integer      kind;
        integer      duration;
        integer      start_cycle;
        integer      errors;
        logic [31:0] value;
        logic [1:0]  response;
        logic        aborted;

        axi_random_delays = 1'b0;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            axi_align();
            start_cycle = cycle_count;
            if (kind == 0)
                axi_read(STATUS, value, response, aborted);
            else if (kind == 1)
                axi_write(STATUS, 32'h0, 4'hf, response, aborted);
            else
                axi_write(THRESHOLD, 32'h55, 4'hf, response, aborted);
            duration = cycle_count - start_cycle;
            errors = 0;
            for (offset = -RESET_LEAD; offset <= duration + 1; offset = offset + 1) begin
                axi_align();
                fork
                    begin
                        repeat (RESET_LEAD) @(negedge clk);
                        if (kind == 0)
                            axi_read(STATUS, value, response, aborted);
                        else if (kind == 1)
                            axi_write(STATUS, 32'h0, 4'hf, response, aborted);
                        else
                            axi_write(THRESHOLD, 32'(offset), 4'hf, response, aborted);
                    end
                    begin
                        repeat (offset + RESET_LEAD) @(negedge clk);
                        rst_n = 1'b0;
                        repeat (CORE_RESET) @(negedge clk);
                        rst_n = 1'b1;
                    end
                join
                if (offset > duration && response !== OKAY) begin
                    fail($sformatf("access answered %b though rst_n fell after it", response));
                end else if (kind == 2) begin
                    if (response !== OKAY)
                        fail($sformatf("THRESHOLD write with rst_n falling at cycle %0d answered %b", offset, response));
                    mirror[THRESHOLD[7:2]] = 32'(offset) & field_mask(THRESHOLD);
                end else if (response === SLVERR) begin
                    errors = errors + 1;
                    if (kind == 0 && value !== 32'h0)
                        fail("STATUS read answered SLVERR with nonzero data");
                end else if (response === OKAY) begin
                    if (kind == 0 && value[2] !== 1'b0)
                        fail("STATUS read answered OKAY with CORE_RESET set");
                end else begin
                    fail($sformatf("access with rst_n falling at cycle %0d answered %b", offset, response));
                end
                wait_core_ready();
                expect_register(THRESHOLD, mirror[THRESHOLD[7:2]]);
            end
            $display("access kind %0d takes %0d cycles, SLVERR at %0d of %0d reset offsets",
                     kind, duration, errors, duration + 2 + RESET_LEAD);
        end
        axi_random_delays = 1'b1;
        core_reset_bookkeeping();
        expect_register(STATUS, 32'h0);
    endtask

    // In scan mode aresetn reaches the register file past both of its
    // synchronizer chains, so the file must take writes while aresetn is high
    // and hold its reset values right after a pulse.
    task automatic test_scan_mode_resets();
        axi_align();
        scan_mode = 1'b1;
        repeat (4) @(negedge clk);
        write_word(THRESHOLD, 32'h00001234);
        write_word(NCO_FREQ, 32'h00a5c3e1);
        check_register_file();
        pulse_resets(1'b0, 1'b1);
        check_register_file();
        write_word(GAIN, 32'h00000306);
        check_register_file();
        axi_align();
        scan_mode = 1'b0;
        pulse_resets(1'b1, 1'b1);
        check_after_both_resets();
    endtask

    // RESULTS is decoded on address bits 9:2 alone, so 0x1400 to 0x1FFF are
    // three more copies of it. Writes there and to STATUS are ignored with
    // OKAY. The words read are those of the last record written and the last
    // word of the ring.
    task automatic test_result_space();
        integer      index;
        integer      copy;
        logic [15:0] address;
        logic [31:0] value;
        logic [31:0] alias_value;
        logic [1:0]  response;
        logic        aborted;
        for (index = 0; index < 4; index = index + 1) begin
            address = 16'(RESULTS + ((index == 3) ? 16'h3fc : 16 * ((write_pointer + 63) % 64) + 4 * index));
            read_register(address, value);
            for (copy = 0; copy < 4; copy = copy + 1) begin
                axi_write(16'(address + 16'h400 * copy), ~value, 4'hf, response, aborted);
                if (response !== OKAY)
                    fail($sformatf("write to %04h answered %b, expected OKAY", address + 16'h400 * copy, response));
            end
            for (copy = 0; copy < 4; copy = copy + 1) begin
                read_register(16'(address + 16'h400 * copy), alias_value);
                if (alias_value !== value)
                    fail($sformatf("%04h reads %08h, expected %08h as at %04h", address + 16'h400 * copy,
                                   alias_value, value, address));
            end
        end
        axi_write(STATUS, 32'hffffffff, 4'hf, response, aborted);
        if (response !== OKAY)
            fail("write to STATUS answered other than OKAY");
        read_register(STATUS, value);
        check_status(value, 1'b0, done_seen);
    endtask

    // START and ABORT in one write act each as alone on the state before the
    // write: while idle the search starts and ABORT is ignored
    task automatic test_start_abort_idle();
        logic [31:0] value;
        write_word(CTRL, 32'h3);
        repeat (16) @(negedge clk);
        read_register(STATUS, value);
        check_status(value, 1'b1, 1'b0);
        write_word(CTRL, 32'h2);
        repeat (16) @(negedge clk);
        read_register(STATUS, value);
        check_status(value, 1'b0, 1'b0);
    endtask

    // START is written so that its write response rises at each clk cycle
    // from a few before the rise of rst_n to several after it. It is lost while
    // rst_n is low and taken from the first clk edge after the rise, though
    // core resources still answer SLVERR for some cycles.
    task automatic test_start_in_reset();
        integer      offset;
        integer      release_cycle;
        integer      response_cycle;
        integer      distance;
        logic [31:0] value;
        logic [1:0]  response;
        logic        aborted;
        string       outcome;

        axi_random_delays = 1'b0;
        outcome = "";
        for (offset = 0; offset < 14; offset = offset + 1) begin
            axi_align();
            rst_n = 1'b0;
            core_reset_bookkeeping();
            repeat (CORE_RESET) @(negedge clk);
            fork
                begin
                    repeat (2 * (offset / 2)) @(negedge clk);
                    axi_write(CTRL, 32'h1, 4'hf, response, aborted);
                    response_cycle = cycle_count - 2;
                end
                begin
                    repeat (8 + offset % 2) @(negedge clk);
                    rst_n = 1'b1;
                    release_cycle = cycle_count;
                end
            join
            if (response !== OKAY)
                fail("START across the rise of rst_n not answered OKAY");
            distance = response_cycle - release_cycle;
            wait_core_ready();
            read_register(STATUS, value);
            if (distance < 1 && value[0] !== 1'b0)
                fail($sformatf("START answered %0d cycles before the rise of rst_n started a search", 1 - distance));
            if (distance >= 1 && value[0] !== 1'b1)
                fail($sformatf("START answered %0d cycles after the rise of rst_n was lost", distance));
            check_status(value, value[0], 1'b0);
            outcome = {outcome, $sformatf(" %0d:%0d", distance, value[0])};
            if (value[0] === 1'b1) begin
                write_word(CTRL, 32'h2);
                repeat (16) @(negedge clk);
                read_register(STATUS, value);
                check_status(value, 1'b0, 1'b0);
            end
        end
        $display("START response cycle from the rise of rst_n, and search taken:%s", outcome);
        axi_random_delays = 1'b1;
    endtask

    task automatic test_axi();
        stream_mode = STREAM_RANDOM;
        mirror_reset();
        $display("cycle %0d: register values, strobes and DECERR", cycle_count);
        test_register_values();
        $display("cycle %0d: read and write in one cycle", cycle_count);
        test_same_cycle();
        $display("cycle %0d: SLVERR in core reset", cycle_count);
        test_core_reset_errors();
        $display("cycle %0d: rst_n in each cycle of an access", cycle_count);
        test_reset_in_access();
        $display("cycle %0d: ABORT while idle", cycle_count);
        write_word(CTRL, 32'h2);
        expect_register(STATUS, 32'h0);
        check_register_file();
        $display("cycle %0d: START and ABORT in one write while idle", cycle_count);
        test_start_abort_idle();
        $display("cycle %0d: START across the rise of rst_n", cycle_count);
        test_start_in_reset();
        $display("cycle %0d: aresetn in scan mode", cycle_count);
        test_scan_mode_resets();
    endtask

    // ------------------------------------------------------------------------
    // Tests: configuration during a search
    // ------------------------------------------------------------------------

    // One CTRL write of START and ABORT during a search stops it for good,
    // because START is ignored while busy, and it writes nothing and leaves
    // the count. A search that sees every configuration register rewritten,
    // a second START and an ABORT while idle must still give the case's
    // records.
    task automatic test_config();
        string       name;
        logic [31:0] value;
        logic [31:0] status_value;
        integer      index;
        logic [15:0] address;

        name = (case_name != "") ? case_name : "basic";
        write_word(CTRL, 32'h2);
        load_case(name);
        program_case();
        start_case();
        wait_stream(case_tdd_period / 2);
        write_word(CTRL, 32'h3);
        set_irq_mode(IRQ_ZERO, 0);
        stream_mode = STREAM_IDLE;
        repeat (40) @(negedge clk);
        read_register(STATUS, value);
        check_status(value, 1'b0, 1'b0);
        repeat (2000) @(negedge clk);

        program_case();
        start_case();
        wait_stream(case_tdd_period + case_tdd_period / 2);
        for (index = 0; index < 64; index = index + 1) begin
            address = 16'(index * 4);
            if (is_config(address) && address != IRQ_ENABLE)
                write_word(address, $urandom);
        end
        write_word(CTRL, 32'h1);
        wait_done(status_value);
        finish_case(status_value);
        wait_stream_end();
        check_register_file();
        test_noise_searches();
        check_register_file();
    endtask

    // ------------------------------------------------------------------------
    // Searches on the noise stream
    // ------------------------------------------------------------------------

    // No accumulated bin can exceed THRESHOLD 0xFFFF, so these searches find
    // no candidate, capture nothing and complete right after their last
    // window. LAGS0 then shows which periods opened a window.
    localparam integer NOISE_PERIOD = 1400;
    localparam integer SHORT_PERIOD = 1200;
    localparam integer NOISE_WAIT   = 400000;

    integer lags_base = 0;

    function automatic integer window_lags(input integer bin_count);
        return ((8 * bin_count + found_engines - 1) / found_engines) * 2 * found_engines;
    endfunction

    function automatic integer window_busy(input integer bin_count);
        return ((8 * bin_count + found_engines - 1) / found_engines) * 2 * (256 + found_engines);
    endfunction

    task automatic program_noise(input integer period, input integer win_start, input integer bin_count,
                                 input integer periods, input logic [31:0] spacing);
        write_word(TDD_PERIOD, 32'(period - 1));
        write_word(WIN_START, 32'(win_start));
        write_word(BINS, 32'(bin_count));
        write_word(PERIODS, 32'(periods));
        write_word(SPACING, spacing);
        write_word(NCO_FREQ, 32'h0);
        write_word(GAIN, 32'h004);
        write_word(THRESHOLD, 32'hffff);
        write_word(IRQ_ENABLE, 32'h0);
    endtask

    task automatic wait_noise(input integer index);
        while (stream_index < index)
            @(negedge clk);
    endtask

    task automatic expect_lags(input integer windows, input integer bin_count, input string where);
        logic [31:0] value;
        read_register(LAGS0, value);
        if (value - 32'(lags_base) !== 32'(windows * window_lags(bin_count)))
            fail($sformatf("LAGS0 moved by %0d %s, expected %0d windows of %0d bins",
                           value - 32'(lags_base), where, windows, bin_count));
    endtask

    // The first sample follows START by at least eight cycles, so the core is
    // numbering periods when its strobe arrives
    task automatic start_noise(input integer extra_strobe);
        logic [31:0] value;
        read_register(LAGS0, value);
        lags_base = value;
        write_word(CTRL, 32'h1);
        repeat (8) @(negedge clk);
        noise_start(extra_strobe);
    endtask

    // Completion with no records: DONE, the next search count, the write
    // pointer where it was
    task automatic finish_noise();
        logic [31:0] value;
        integer      waited;
        waited = 0;
        value = 32'h1;
        while (value[0] !== 1'b0) begin
            repeat (1000) @(negedge clk);
            waited = waited + 1000;
            if (waited > NOISE_WAIT)
                fail("noise search did not complete");
            read_register(STATUS, value);
        end
        search_count = search_count + 1;
        check_status(value, 1'b0, 1'b1);
        if (value[3] !== 1'b0)
            fail("STATUS.SATURATED set by a noise search");
        stream_mode = STREAM_IDLE;
        repeat (20) @(negedge clk);
    endtask

    // PHASE at or above SPACING matches no period. The search stays busy and
    // opens no window until ABORT, which ends it like any other.
    task automatic test_phase_unmatched();
        integer      pass;
        logic [31:0] value;
        for (pass = 0; pass < 2; pass = pass + 1) begin
            program_noise(NOISE_PERIOD, 64, 1, 1, (pass == 0) ? 32'h0202 : 32'h0f00);
            start_noise(-1);
            wait_noise(3 * NOISE_PERIOD + 200);
            read_register(STATUS, value);
            check_status(value, 1'b1, 1'b0);
            write_word(CTRL, 32'h1);
            expect_lags(0, 1, "with PHASE at or above SPACING");
            read_register(STATUS, value);
            check_status(value, 1'b1, 1'b0);
            write_word(CTRL, 32'h2);
            stream_mode = STREAM_IDLE;
            repeat (40) @(negedge clk);
            read_register(STATUS, value);
            check_status(value, 1'b0, 1'b0);
            expect_register(IRQ_STATUS, 32'h0);
        end
    endtask

    // SPACING 17 with PHASE 2 opens windows in periods 2 and 19 alone. Taken
    // modulo 16 it would open the second in period 3, and clamped to 16 in
    // period 18, whose window has been counted 1,000 samples into period 19
    // while the window of period 19 has not.
    task automatic test_spacing_wide();
        program_noise(SHORT_PERIOD, 64, 1, 2, 32'h0211);
        start_noise(-1);
        wait_noise(2 * SHORT_PERIOD);
        expect_lags(0, 1, "before period 2");
        wait_noise(3 * SHORT_PERIOD + 400);
        expect_lags(1, 1, "after period 2");
        wait_noise(19 * SHORT_PERIOD + 1000);
        expect_lags(1, 1, "before the window of period 19 ends");
        finish_noise();
        expect_lags(2, 1, "over the search");
    endtask

    // BINS above 1024 acts as 1024. A window of one bin, as 1025 modulo 1024
    // would give, has ended and been counted by sample 3000, and 2047 taken
    // as written would not complete with the counts of 1024 bins.
    // IRQ_STATUS.DONE is set with IRQ_ENABLE.DONE clear, and irq follows the
    // enable once it is written.
    task automatic test_bins_clamp();
        logic [31:0] value;
        logic [31:0] busy_start;
        logic [1:0]  response;
        logic        aborted;

        program_noise(34000, 64, 1025, 1, 32'h0001);
        expect_register(BINS, 32'd1025);
        start_noise(-1);
        wait_noise(3000);
        read_register(STATUS, value);
        check_status(value, 1'b1, 1'b0);
        read_register(LAGS0, value);
        if (value - 32'(lags_base) >= 32'(window_lags(1024)) || value - 32'(lags_base) == 32'(window_lags(1)))
            fail($sformatf("LAGS0 moved by %0d at sample 3000 with BINS 1025", value - 32'(lags_base)));
        write_word(CTRL, 32'h2);
        stream_mode = STREAM_IDLE;
        repeat (40) @(negedge clk);

        program_noise(34000, 64, 2047, 1, 32'h0001);
        expect_register(BINS, 32'd2047);
        read_register(BUSY0, busy_start);
        start_noise(-1);
        finish_noise();
        expect_lags(1, 1024, "with BINS 2047");
        read_register(BUSY0, value);
        if (value - busy_start !== 32'(window_busy(1024)))
            fail($sformatf("BUSY0 moved by %0d with BINS 2047, expected %0d", value - busy_start, window_busy(1024)));

        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE.DONE clear");
        expect_register(IRQ_STATUS, 32'h1);

        // IRQ_ENABLE over a set IRQ_STATUS raises irq
        set_irq_mode(IRQ_ANY, 0);
        axi_write(IRQ_ENABLE, 32'h1, 4'hf, response, aborted);
        repeat (8) @(negedge clk);
        if (irq !== 1'b1)
            fail("irq not raised by IRQ_ENABLE.DONE over a set IRQ_STATUS.DONE");

        // rst_n clears DONE and the search count and keeps IRQ_STATUS
        pulse_resets(1'b1, 1'b0);
        wait_core_ready();
        read_register(STATUS, value);
        check_status(value, 1'b0, 1'b0);
        expect_register(IRQ_STATUS, 32'h1);
        if (irq !== 1'b1)
            fail("irq fell with rst_n");

        // aresetn clears IRQ_STATUS and IRQ_ENABLE
        pulse_resets(1'b0, 1'b1);
        expect_register(IRQ_STATUS, 32'h0);
        expect_register(IRQ_ENABLE, 32'h0);
        if (irq !== 1'b0)
            fail("irq high after aresetn");
    endtask

    // The first period that begins after START is period 0, and a
    // frame_strobe away from the wrap restarts the position and begins the
    // next period. With SPACING 2 the windows lie in period 0 and in the
    // period begun by the strobe at sample 2100, not in the one the wrap
    // would begin at 2800. A period under way at START is not numbered.
    task automatic test_numbering();
        program_noise(NOISE_PERIOD, 64, 1, 2, 32'h0002);
        start_noise(2100);
        wait_noise(NOISE_PERIOD - 10);
        expect_lags(1, 1, "in the first period");
        wait_noise(3500);
        expect_lags(2, 1, "after the strobe at sample 2100");
        finish_noise();
        expect_lags(2, 1, "over the search");

        program_noise(NOISE_PERIOD, 700, 1, 1, 32'h0001);
        noise_start(-1);
        wait_noise(300);
        start_noise_late();
        wait_noise(2000);
        expect_lags(0, 1, "in the period under way at START");
        finish_noise();
        expect_lags(1, 1, "over the search");
    endtask

    task automatic start_noise_late();
        logic [31:0] value;
        read_register(LAGS0, value);
        lags_base = value;
        write_word(CTRL, 32'h1);
    endtask

    // A write of 1 to IRQ_STATUS.DONE in the aclk cycle in which a search
    // sets it leaves it set. The first search finds that cycle from the rise
    // of irq, the next three place the clear one cycle early, in it and one
    // cycle late, and only the late clear may leave DONE clear.
    task automatic test_irq_collision();
        integer      shift;
        integer      done_edge;
        integer      write_edge;
        integer      waited;
        logic [1:0]  response;
        logic        aborted;

        axi_random_delays = 1'b0;
        program_noise(NOISE_PERIOD, 64, 1, 1, 32'h0001);
        set_irq_mode(IRQ_ANY, 0);
        axi_write(IRQ_ENABLE, 32'h1, 4'hf, response, aborted);
        mirror[IRQ_ENABLE[7:2]] = 32'h1;

        start_noise(-1);
        waited = 0;
        while (irq !== 1'b1) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited > NOISE_WAIT)
                fail("irq did not rise after a noise search");
        end
        repeat (4) @(negedge clk);
        done_edge = aclk_count;
        while (irq_at(done_edge - 1))
            done_edge = done_edge - 1;
        done_edge = done_edge - 2 - noise_first_aclk;
        finish_noise();

        // irq follows a register-file write by one aclk edge
        axi_write(IRQ_ENABLE, 32'h0, 4'hf, response, aborted);
        repeat (4) @(negedge clk);
        axi_write(IRQ_ENABLE, 32'h1, 4'hf, response, aborted);
        write_edge = aclk_count;
        repeat (6) @(negedge clk);
        if (irq_at(write_edge) !== 1'b0 || irq_at(write_edge + 1) !== 1'b1)
            fail("irq does not rise one aclk edge after the write response of IRQ_ENABLE");
        axi_write(IRQ_STATUS, 32'h1, 4'hf, response, aborted);

        for (shift = -1; shift <= 1; shift = shift + 1) begin
            start_noise(-1);
            while (stream_index == 0 || !(aclk === 1'b1 && aclk_count - noise_first_aclk == done_edge + shift - 2))
                @(negedge clk);
            axi_write(IRQ_STATUS, 32'h1, 4'hf, response, aborted);
            if (aclk_count - noise_first_aclk != done_edge + shift + 1)
                fail("clear of IRQ_STATUS not placed on its cycle");
            repeat (10) @(negedge clk);
            if (irq !== (shift <= 0))
                fail($sformatf("irq is %b after a clear %0d aclk cycles from DONE", irq, shift));
            finish_noise();
            expect_register(IRQ_STATUS, (shift <= 0) ? 32'h1 : 32'h0);
            axi_write(IRQ_STATUS, 32'h1, 4'hf, response, aborted);
            $display("IRQ_STATUS clear %0d aclk cycles from DONE leaves it %0d", shift, shift <= 0);
        end
        axi_write(IRQ_ENABLE, 32'h0, 4'hf, response, aborted);
        mirror[IRQ_ENABLE[7:2]] = 32'h0;
        irq_enable_bit = 0;
        set_irq_mode(IRQ_ZERO, 4);
        axi_random_delays = 1'b1;
    endtask

    task automatic test_noise_searches();
        $display("cycle %0d: PHASE at or above SPACING", cycle_count);
        test_phase_unmatched();
        $display("cycle %0d: SPACING 17 and PHASE 2", cycle_count);
        test_spacing_wide();
        $display("cycle %0d: period numbering", cycle_count);
        test_numbering();
        $display("cycle %0d: BINS above 1024 and IRQ_STATUS without IRQ_ENABLE", cycle_count);
        test_bins_clamp();
        $display("cycle %0d: IRQ_STATUS clear against DONE", cycle_count);
        test_irq_collision();
    endtask

    // ------------------------------------------------------------------------
    // Tests: resets in mid-traffic
    // ------------------------------------------------------------------------

    task automatic test_resets();
        string       name;
        logic [31:0] value;
        logic [31:0] status_value;
        logic [1:0]  response;
        logic [1:0]  write_response;
        logic        aborted;
        logic        write_aborted;
        logic [31:0] expected;

        name = (case_name != "") ? case_name : "basic";
        load_case(name);

        // aresetn alone: the search keeps its shadowed configuration
        program_case();
        start_case();
        wait_stream(case_tdd_period + case_tdd_period / 3);
        expected = mirror[THRESHOLD[7:2]];
        fork
            axi_read(THRESHOLD, value, response, aborted);
            begin
                @(negedge clk);
                pulse_resets(1'b0, 1'b1);
                axi_write(IRQ_ENABLE, 32'h1, 4'hf, write_response, write_aborted);
            end
        join
        if (write_aborted || write_response !== OKAY)
            fail("write in the first cycle after aresetn not answered OKAY");
        if (!aborted && (response !== OKAY || value !== expected))
            fail("read across aresetn answered wrongly");
        mirror[IRQ_ENABLE[7:2]] = 32'h1;
        irq_enable_bit = 1;
        set_irq_mode(IRQ_MAY_RISE, 0);
        check_register_file();
        wait_done(status_value);
        finish_case(status_value);
        wait_stream_end();

        // ABORT and aresetn while idle keep STATUS.DONE and the search count
        write_word(CTRL, 32'h2);
        read_register(STATUS, value);
        check_status(value, 1'b0, 1'b1);
        pulse_resets(1'b0, 1'b1);
        read_register(STATUS, value);
        check_status(value, 1'b0, 1'b1);
        expect_register(IRQ_STATUS, 32'h0);

        // rst_n alone: the register file is kept
        program_case();
        start_case();
        wait_stream(case_tdd_period + case_tdd_period / 3);
        fork
            axi_write(THRESHOLD, mirror[THRESHOLD[7:2]], 4'hf, write_response, write_aborted);
            begin
                @(negedge clk);
                pulse_resets(1'b1, 1'b0);
                axi_read(STATUS, value, response, aborted);
            end
        join
        if (write_response !== OKAY)
            fail("THRESHOLD write across rst_n not answered OKAY");
        if (response !== SLVERR || value !== 32'h0)
            fail($sformatf("STATUS read in the first cycle after rst_n answered %b with %08h", response, value));
        set_irq_mode(IRQ_ZERO, 0);
        wait_core_ready();
        expect_register(STATUS, 32'h0);
        check_register_file();
        repeat (500) @(negedge clk);

        // both resets together
        program_case();
        start_case();
        wait_stream(case_tdd_period / 2);
        fork
            axi_write(GAIN, 32'h3, 4'hf, write_response, write_aborted);
            begin
                @(negedge clk);
                pulse_resets(1'b1, 1'b1);
                axi_read(ID, value, response, aborted);
            end
        join
        if (aborted || response !== OKAY || value !== ID_VALUE)
            fail("ID read in the first cycle after both resets answered wrongly");
        check_after_both_resets();
        repeat (500) @(negedge clk);

        run_case(name);
    endtask

    // ------------------------------------------------------------------------
    // Tests: rst_n against reads of core resources
    // ------------------------------------------------------------------------

    real reset_fall_time = 0.0;
    real reset_edge_time = 0.0;
    real rvalid_rise_time = 0.0;

    // Fall of rst_n and first aclk edge after it
    always @(negedge rst_n) begin
        reset_fall_time = $realtime;
        @(posedge aclk);
        reset_edge_time = $realtime;
    end

    always @(posedge s_axi_rvalid)
        rvalid_rise_time = $realtime;

    // rvalid rises in the time step of the aclk edge that launches it, so the
    // edge is found from the times rather than from aclk_count. Edge 0 stands
    // for an answer ahead of the fall.
    function automatic integer edge_after_fall(input real answer_time);
        if (answer_time < reset_fall_time)
            return 0;
        return $rtoi((answer_time - reset_edge_time) / (2.0 * period_ns) + 1.5);
    endfunction

    // Phase 0 is the falling clk edge. Phase 1 is a quarter period after the
    // next rising edge, while the clock gate latches are closed.
    task automatic wait_reset_phase(input integer phase);
        if (phase == 1) begin
            @(posedge clk);
            #(period_ns / 4.0);
        end
    endtask

    function automatic string response_name(input logic [1:0] response);
        if (response === OKAY)
            return "OKAY";
        if (response === SLVERR)
            return "SLVERR";
        return $sformatf("%b", response);
    endfunction

    task automatic check_reset_answer(input logic [15:0] address, input logic [1:0] response,
                                      input logic [31:0] value, input integer edge_number,
                                      input logic in_reset, input logic [31:0] value_before,
                                      input logic [31:0] value_after);
        logic  error_zero;
        logic  legal;
        string okay_values;
        string expected;

        error_zero = (response === SLVERR && value === 32'h0);
        okay_values = (value_before === value_after) ? $sformatf("%08h", value_after)
                                                     : $sformatf("%08h or %08h", value_before, value_after);
        if (edge_number == 0) begin
            legal = (response === OKAY && value === value_before);
            expected = $sformatf("OKAY with %08h", value_before);
        end else if (edge_number <= 2) begin
            legal = error_zero || (response === OKAY && (value === value_before || value === value_after));
            expected = {"SLVERR with 0 or OKAY with ", okay_values};
        end else if (in_reset) begin
            legal = error_zero;
            expected = "SLVERR with 0 in the core reset state";
        end else begin
            legal = error_zero || (response === OKAY && value === value_after);
            expected = $sformatf("SLVERR with 0 or OKAY with %08h", value_after);
        end
        if (!legal)
            fail($sformatf("read of %04h answered %s with %08h, rvalid at aclk edge %0d after the fall of rst_n, expected %s",
                           address, response_name(response), value, edge_number, expected));
    endtask

    // rst_n falls in each clk cycle from READ_LEAD cycles ahead of a read of
    // RESULTS or STATUS to past its response, at both reset phases, and
    // STATUS is polled after the read until it answers OKAY after the
    // release. READ_LEAD is long enough for the first reads of a sweep to
    // come after the core reset state has fallen. From the third edge on, an
    // answer is taken to fall in the core reset state while rst_n is low or
    // when a later answer of the poll is still SLVERR. The second sweep of
    // each phase makes one more core access after each reset, so the count
    // of accesses answered since the core reset is odd in one of the two.
    task automatic test_reset_read();
        string       name;
        logic [31:0] kept [0:3];
        logic [31:0] status_now;
        logic [31:0] value;
        logic [1:0]  response;
        logic        aborted;
        logic        polled;
        logic [15:0] address;
        logic [15:0] read_address;
        logic [15:0] answer_address [0:READ_ANSWERS-1];
        logic [1:0]  answer_response [0:READ_ANSWERS-1];
        logic [31:0] answer_value [0:READ_ANSWERS-1];
        real         answer_time [0:READ_ANSWERS-1];
        logic        answer_in_reset [0:READ_ANSWERS-1];
        integer      answer_edge [0:READ_ANSWERS-1];
        logic        later_error;
        logic [31:0] value_before;
        logic [31:0] value_after;
        real         release_time;
        integer      answers;
        integer      base;
        integer      target;
        integer      phase;
        integer      extra;
        integer      offset;
        integer      index;
        integer      start_cycle;
        integer      duration;
        integer      ahead;
        integer      early_okay;
        integer      early_error;
        integer      late_okay;
        integer      late_error;
        integer      late_released;
        integer      late_unproven;
        string       outcome;

        name = (case_name != "") ? case_name : "one_bin";
        run_case(name);
        if (case_record_count < 1)
            fail({"case ", name, " writes no record"});
        base = (write_pointer + 64 - case_record_count) % 64;
        for (index = 0; index < 4; index = index + 1)
            read_register(16'(RESULTS + 16 * base + 4 * index), kept[index]);
        read_register(STATUS, status_now);
        $display("record %0d at %04h: %08h %08h %08h %08h, STATUS %08h", base, RESULTS + 16 * base,
                 kept[0], kept[1], kept[2], kept[3], status_now);

        ahead = 0;
        early_okay = 0;
        early_error = 0;
        late_okay = 0;
        late_error = 0;
        late_released = 0;
        late_unproven = 0;
        stream_mode = STREAM_RANDOM;
        axi_random_delays = 1'b0;
        for (target = 0; target < 2; target = target + 1) begin
            address = (target == 0) ? 16'(RESULTS + 16 * base) : STATUS;
            axi_align();
            start_cycle = cycle_count;
            axi_read(address, value, response, aborted);
            duration = cycle_count - start_cycle;
            for (phase = 0; phase < 2; phase = phase + 1) begin
                for (extra = 0; extra < 2; extra = extra + 1) begin
                    outcome = "";
                    for (offset = -READ_LEAD; offset <= duration + 1; offset = offset + 1) begin
                        for (index = 0; index < extra; index = index + 1)
                            read_register(STATUS, value);

                        // A search under way sets STATUS.BUSY, so STATUS
                        // differs between before the fall and after the reset.
                        write_word(CTRL, 32'h1);
                        read_register(STATUS, status_now);
                        if (status_now[0] !== 1'b1)
                            fail($sformatf("STATUS %08h after START, expected BUSY set", status_now));

                        // Read, poll and reset
                        answers = 0;
                        release_time = 1.0e30;
                        axi_align();
                        fork
                            begin
                                repeat (READ_LEAD) @(negedge clk);
                                read_address = address;
                                polled = 1'b0;
                                while (!polled) begin
                                    axi_read(read_address, value, response, aborted);
                                    if (aborted)
                                        fail($sformatf("read of %04h across rst_n aborted", read_address));
                                    if (answers >= READ_ANSWERS)
                                        fail($sformatf("STATUS still answers SLVERR %0d reads after the fall of rst_n", answers));
                                    answer_address[answers]  = read_address;
                                    answer_response[answers] = response;
                                    answer_value[answers]    = value;
                                    answer_time[answers]     = rvalid_rise_time;
                                    answers = answers + 1;
                                    polled = (response === OKAY && rvalid_rise_time > release_time);
                                    read_address = STATUS;
                                end
                            end
                            begin
                                repeat (offset + READ_LEAD) @(negedge clk);
                                wait_reset_phase(phase);
                                rst_n = 1'b0;
                                repeat (CORE_RESET) @(negedge clk);
                                wait_reset_phase(phase);
                                rst_n = 1'b1;
                                release_time = $realtime;
                            end
                        join
                        core_reset_bookkeeping();

                        // Edge and reset state of each answer
                        later_error = 1'b0;
                        for (index = answers - 1; index >= 0; index = index - 1) begin
                            answer_edge[index] = edge_after_fall(answer_time[index]);
                            answer_in_reset[index] = later_error || answer_time[index] < release_time;
                            if (answer_edge[index] >= 3 && answer_response[index] === SLVERR)
                                later_error = 1'b1;
                        end

                        // Answers against the response table
                        for (index = 0; index < answers; index = index + 1) begin
                            value_before = (answer_address[index] == STATUS) ? status_now : kept[0];
                            value_after  = (answer_address[index] == STATUS) ? 32'h0 : kept[0];
                            check_reset_answer(answer_address[index], answer_response[index],
                                               answer_value[index], answer_edge[index],
                                               answer_in_reset[index], value_before, value_after);
                        end

                        // Tally of the read under test
                        if (answer_edge[0] == 0)
                            ahead = ahead + 1;
                        else if (answer_edge[0] <= 2 && answer_response[0] === OKAY)
                            early_okay = early_okay + 1;
                        else if (answer_edge[0] <= 2)
                            early_error = early_error + 1;
                        else if (answer_response[0] === OKAY)
                            late_okay = late_okay + 1;
                        else
                            late_error = late_error + 1;
                        if (answer_edge[0] >= 3 && answer_time[0] > release_time)
                            late_released = late_released + 1;
                        if (answer_edge[0] >= 3 && !answer_in_reset[0])
                            late_unproven = late_unproven + 1;
                        outcome = {outcome, $sformatf(" %0d:%s", answer_edge[0], response_name(answer_response[0]))};
                        if (answer_edge[0] >= 1 && answer_edge[0] <= 2 && answer_response[0] === OKAY)
                            outcome = {outcome, $sformatf("=%08h", answer_value[0])};

                        read_register(16'(RESULTS + 16 * base), value);
                        if (value !== kept[0])
                            fail($sformatf("record %0d word 0 reads %08h after rst_n, expected %08h", base, value, kept[0]));
                    end
                    $display("read of %04h, reset phase %0d, %0d more accesses: aclk edge of the answer after the fall of rst_n, and response:%s",
                             address, phase, extra, outcome);
                end
            end
        end
        axi_random_delays = 1'b1;
        $display("reads across rst_n: %0d answered ahead of the fall, %0d OKAY and %0d SLVERR at edge 1 or 2, %0d OKAY and %0d SLVERR from edge 3",
                 ahead, early_okay, early_error, late_okay, late_error);
        $display("reads across rst_n from edge 3: %0d answered after the release of rst_n, %0d with no later SLVERR to show the core reset state",
                 late_released, late_unproven);

        for (index = 0; index < 4; index = index + 1) begin
            read_register(16'(RESULTS + 16 * base + 4 * index), value);
            if (value !== kept[index])
                fail($sformatf("record %0d word %0d reads %08h after the resets, expected %08h",
                               base, index, value, kept[index]));
        end
        read_register(STATUS, value);
        check_status(value, 1'b0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Tests: random traffic ahead of a search
    // ------------------------------------------------------------------------

    // Random configuration, searches, aborts, register traffic and resets
    // bring the design into an arbitrary state before both resets and a
    // case, since Verilator starts every flop at zero.
    task automatic test_random();
        integer      step;
        integer      choice;
        logic [15:0] address;
        logic [31:0] value;
        logic [1:0]  response;
        logic        aborted;

        stream_mode = STREAM_RANDOM;
        for (step = 0; step < 400; step = step + 1) begin
            choice = $urandom_range(99, 0);
            if (choice < 30) begin
                address = 16'($urandom_range(16'h0fc, 16'h010)) & 16'hfffc;
                if (is_config(address) && address != IRQ_ENABLE) begin
                    value = $urandom;
                    if (address == TDD_PERIOD)
                        value = $urandom_range(3000, 600);
                    if (address == WIN_START)
                        value = $urandom_range(200, 64);
                    if (address == BINS)
                        value = $urandom_range(8, 0);
                    write_word(address, value);
                end
            end else if (choice < 55) begin
                address = 16'($urandom_range(16'h0fc, 16'h000)) & 16'hfffc;
                axi_read(address, value, response, aborted);
                if (response !== OKAY && !(is_core(address) && response === SLVERR))
                    fail($sformatf("random read of %04h answered %b", address, response));
                if (response === OKAY && (is_config(address) || address == ID) && value !== mirror[address[7:2]])
                    fail($sformatf("random read of %04h returned %08h, expected %08h", address, value, mirror[address[7:2]]));
            end else if (choice < 65) begin
                write_word(CTRL, 32'h1);
            end else if (choice < 70) begin
                write_word(CTRL, 32'h2);
            end else if (choice < 73) begin
                address = 16'($urandom_range(16'hffff, 16'h2000)) & 16'hfffc;
                axi_read(address, value, response, aborted);
                if (response !== DECERR)
                    fail($sformatf("read of %04h answered %b, expected DECERR", address, response));
            end else if (choice < 75) begin
                pulse_resets(1'b1, 1'b0);
                stream_mode = STREAM_RANDOM;
            end else if (choice < 76) begin
                pulse_resets(1'b0, 1'b1);
            end else begin
                repeat ($urandom_range(400, 1)) @(negedge clk);
            end
        end

        stream_mode = STREAM_RANDOM;
        repeat (100) @(negedge clk);
        pulse_resets(1'b1, 1'b1);
        check_after_both_resets();
        run_case((case_name != "") ? case_name : "basic");
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        #0;
        void'($urandom(seed));
        mirror_reset();
        @(negedge clk);
        repeat (16) @(negedge clk);
        axi_align();
        rst_n = 1'b1;
        aresetn = 1'b1;
        repeat (8) @(negedge clk);
        wait_core_ready();

        if (test_name == "axi")
            test_axi();
        else if (test_name == "config")
            test_config();
        // The sign-off bench takes twelve runs at most, so the run resets
        // goes on with the reads of RESULTS and STATUS across rst_n
        else if (test_name == "resets") begin
            test_resets();
            test_reset_read();
        end
        else if (test_name == "random")
            test_random();
        else if (test_name == "workload")
            test_workload();
        else if (test_name == "fine_offset")
            test_repeat("fine_offset");
        else if (test_name == "beams")
            test_abort_records("beams");
        else if (test_name == "reset_read")
            test_reset_read();
        else
            run_case((case_name != "") ? case_name : test_name);

        repeat (40) @(negedge clk);
        if (passthrough_latency < 0)
            fail("no sample crossed the pass-through");
        if (!failed) begin
            $display("FIGURE passthrough_cycles %0d", passthrough_latency);
            $display("FIGURE cycles %0d", cycle_count);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
