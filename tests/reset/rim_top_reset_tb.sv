// ============================================================================
// rim_top_reset_tb.sv
// Four-state reset testbench of the top level
// ============================================================================

`timescale 1ns/1ps

module rim_top_reset_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam real    PERIOD_NS     = 6.510;
    localparam integer CORE_RESET    = 8;
    localparam integer AXI_RESET     = 4;
    localparam integer CHECK_CYCLES  = 400;
    localparam integer AXI_TIMEOUT   = 400;

    localparam logic [15:0] CTRL       = 16'h0000;
    localparam logic [15:0] STATUS     = 16'h0004;
    localparam logic [15:0] IRQ_ENABLE = 16'h0034;
    localparam logic [15:0] LAGS0      = 16'h0040;
    localparam logic [15:0] BUSY0      = 16'h0050;
    localparam logic [15:0] ID         = 16'h007c;
    localparam logic [15:0] RESULTS    = 16'h1000;
    localparam logic [31:0] ID_VALUE   = 32'h52494d01;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         aclk = 1'b0;
    logic         rst_n;
    logic         aresetn;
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
    // Clocks
    // ------------------------------------------------------------------------

    string test_name = "powerup";
    logic  clocks_on = 1'b0;
    integer errors = 0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        $timeformat(-9, 1, " ns", 12);
    end

    // Both clocks come from one process, so every rising edge of aclk falls
    // in the same time step as a rising edge of clk.
    initial begin
        wait (clocks_on);
        forever begin
            #(PERIOD_NS / 2.0);
            clk  = 1'b1;
            aclk = ~aclk;
            #(PERIOD_NS / 2.0);
            clk  = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Unknown control outputs
    // ------------------------------------------------------------------------

    logic   checking = 1'b0;
    integer checks = 0;

    // Narrow outputs arrive zero-extended, so only their own bits can be unknown
    task automatic expect_known(input string name, input logic [15:0] value);
        if ($isunknown(value)) begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RESET FAIL %s is %b at %0t in %s", name, value, $time, test_name);
        end
    endtask

    // No port may accept a transfer while the logic behind it is in reset,
    // which the asynchronous assertion makes true at once
    task automatic expect_low(input string name, input logic value);
        if (value !== 1'b0) begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RESET FAIL %s is %b in reset at %0t in %s", name, value, $time, test_name);
        end
    endtask

    // Sampled on both clk edges, a quarter period after each, so a value that
    // is unknown for half a cycle is seen too.
    always @(clk) begin
        #(PERIOD_NS / 4.0);
        if (checking) begin
            checks = checks + 1;
            expect_known("smp_out_valid", 16'(smp_out_valid));
            expect_known("s_axi_awready", 16'(s_axi_awready));
            expect_known("s_axi_wready", 16'(s_axi_wready));
            expect_known("s_axi_bvalid", 16'(s_axi_bvalid));
            expect_known("s_axi_bresp", 16'(s_axi_bresp));
            expect_known("s_axi_arready", 16'(s_axi_arready));
            expect_known("s_axi_rvalid", 16'(s_axi_rvalid));
            expect_known("s_axi_rresp", 16'(s_axi_rresp));
            expect_known("irq", 16'(irq));
            expect_known("scan_out", scan_out);
        end
        if (rst_n === 1'b0)
            expect_low("smp_out_valid", smp_out_valid);
        if (aresetn === 1'b0) begin
            expect_low("s_axi_awready", s_axi_awready);
            expect_low("s_axi_wready", s_axi_wready);
            expect_low("s_axi_arready", s_axi_arready);
        end
    end

    // ------------------------------------------------------------------------
    // Sample stream
    // ------------------------------------------------------------------------

    logic   streaming = 1'b0;
    integer sample_phase = 0;
    integer sample_count = 0;

    // A valid on every fifth cycle, with a frame strobe every 64 samples
    always @(negedge clk) begin
        if (streaming) begin
            sample_phase = (sample_phase + 1) % 5;
            smp_in_valid = (sample_phase == 0);
            smp_in_data  = {$urandom, $urandom, $urandom, $urandom};
            frame_strobe = (sample_phase == 0) && (sample_count % 64 == 0);
            if (sample_phase == 0)
                sample_count = sample_count + 1;
        end else begin
            smp_in_valid = 1'b0;
            frame_strobe = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    // Inputs change on the falling clk edge inside the high phase of aclk,
    // so they are steady across both clk edges of an aclk cycle.
    task automatic axi_align();
        if (aclk !== 1'b1 || clk !== 1'b0)
            @(negedge clk);
        if (aclk !== 1'b1)
            @(negedge clk);
    endtask

    task automatic axi_cycle();
        @(negedge clk);
        @(negedge clk);
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
        integer waited = 0;
        axi_align();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hf;
        s_axi_bready  = 1'b1;
        while ((s_axi_awvalid || s_axi_wvalid || s_axi_bready) && waited < AXI_TIMEOUT) begin
            @(posedge aclk);
            #0;
            if (s_axi_awready === 1'b1)
                s_axi_awvalid <= 1'b0;
            if (s_axi_wready === 1'b1)
                s_axi_wvalid <= 1'b0;
            if (s_axi_bvalid === 1'b1)
                s_axi_bready <= 1'b0;
            waited = waited + 1;
        end
        axi_idle();
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
        integer waited = 0;
        data = 'x;
        axi_align();
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        s_axi_rready  = 1'b1;
        while ((s_axi_arvalid || s_axi_rready) && waited < AXI_TIMEOUT) begin
            @(posedge aclk);
            #0;
            if (s_axi_arready === 1'b1)
                s_axi_arvalid <= 1'b0;
            if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
                s_axi_rready <= 1'b0;
                data = s_axi_rdata;
            end
            waited = waited + 1;
        end
        axi_idle();
    endtask

    // The address of a read is taken but its response is held, so a reset
    // can land while the slave waits on rready
    task automatic axi_read_held(input logic [15:0] address);
        integer waited = 0;
        axi_align();
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        s_axi_rready  = 1'b0;
        while (s_axi_arvalid && waited < AXI_TIMEOUT) begin
            @(posedge aclk);
            #0;
            if (s_axi_arready === 1'b1)
                s_axi_arvalid <= 1'b0;
            waited = waited + 1;
        end
        axi_cycle();
        axi_cycle();
    endtask

    task automatic axi_drain();
        integer waited = 0;
        axi_align();
        s_axi_rready = 1'b1;
        while (s_axi_rready && waited < AXI_TIMEOUT) begin
            @(posedge aclk);
            #0;
            if (s_axi_rvalid === 1'b1)
                s_axi_rready <= 1'b0;
            waited = waited + 1;
        end
        axi_idle();
    endtask

    task automatic axi_idle();
        axi_align();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each reset is held for its minimum length in its own clock's rising
    // edges, asserted and released on a falling clk edge in the high phase
    // of aclk. The master drops its valids while the AXI side is in reset.
    task automatic apply_resets(input logic core, input logic axi);
        integer core_edges = 0;
        integer axi_edges = 0;
        axi_align();
        if (core)
            rst_n = 1'b0;
        if (axi) begin
            aresetn = 1'b0;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            s_axi_arvalid = 1'b0;
        end
        fork
            while (core && core_edges < CORE_RESET) begin
                @(posedge clk);
                core_edges = core_edges + 1;
            end
            while (axi && axi_edges < AXI_RESET) begin
                @(posedge aclk);
                axi_edges = axi_edges + 1;
            end
        join
        axi_align();
        rst_n   = 1'b1;
        aresetn = 1'b1;
    endtask

    task automatic run_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    // The identity read shows that the slave answers after the reset. The
    // register file and the core's status and counters must read known,
    // which catches unknown state that no control output shows yet. The
    // result memory is not reset, so its read data is not judged.
    task automatic traffic();
        logic [31:0] data;
        logic [15:0] address;
        streaming = 1'b1;
        axi_read(ID, data);
        if (data !== ID_VALUE) begin
            errors = errors + 1;
            $display("RESET FAIL ID read %h at %0t in %s", data, $time, test_name);
        end
        for (address = CTRL; address <= BUSY0 + 16'hc; address = address + 16'h4) begin
            axi_read(address, data);
            if ($isunknown(data)) begin
                errors = errors + 1;
                $display("RESET FAIL register %h read %h at %0t in %s", address, data, $time, test_name);
            end
        end
        axi_write(IRQ_ENABLE, 32'h1);
        axi_read(RESULTS, data);
        run_cycles(40);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    initial begin
        #1;
        case (test_name)

            // Resets low before the clocks start, every register unknown
            "powerup": begin
                rst_n   = 1'b0;
                aresetn = 1'b0;
                #(PERIOD_NS * 2.0);
                clocks_on = 1'b1;
                #(PERIOD_NS * 0.6);
                apply_resets(1'b1, 1'b1);
                checking = 1'b1;
                traffic();
                run_cycles(CHECK_CYCLES);
                traffic();
            end

            // Clocks run with the resets high before both are applied
            "running": begin
                rst_n   = 1'b1;
                aresetn = 1'b1;
                clocks_on = 1'b1;
                streaming = 1'b1;
                run_cycles(50);
                apply_resets(1'b1, 1'b1);
                checking = 1'b1;
                traffic();
                run_cycles(CHECK_CYCLES);
                traffic();
                axi_read_held(ID);
                apply_resets(1'b1, 1'b1);
                run_cycles(CHECK_CYCLES);
                traffic();
            end

            // AXI reset alone, during a read and with samples flowing
            "axi_alone": begin
                rst_n   = 1'b0;
                aresetn = 1'b0;
                clocks_on = 1'b1;
                apply_resets(1'b1, 1'b1);
                checking = 1'b1;
                traffic();
                axi_read_held(ID);
                apply_resets(1'b0, 1'b1);
                run_cycles(CHECK_CYCLES);
                traffic();
            end

            // Core reset alone, during a read and with samples flowing
            "core_alone": begin
                rst_n   = 1'b0;
                aresetn = 1'b0;
                clocks_on = 1'b1;
                apply_resets(1'b1, 1'b1);
                checking = 1'b1;
                traffic();
                axi_read_held(STATUS);
                apply_resets(1'b1, 1'b0);
                axi_drain();
                run_cycles(CHECK_CYCLES);
                traffic();
            end

            default: begin
                $display("RESET FAIL unknown test %s", test_name);
                errors = errors + 1;
            end
        endcase

        if (errors == 0)
            $display("RESET PASS %s: %0d samples of the outputs up to %0t", test_name, checks, $time);
        else
            $error("RESET FAIL %s: %0d faults", test_name, errors);
        $finish;
    end

endmodule
