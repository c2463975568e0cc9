// ============================================================================
// scan_shift_tb.sv
// Scan shift of a stitched layout netlist
// ============================================================================

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int EXPECTED [CHAINS] = `SCAN_EXPECTED;
    localparam int FLUSH = `SCAN_FLUSH;
    localparam int CYCLES = `SCAN_CYCLES;
    localparam time HALF_PERIOD = 20ns;

    logic                clk = 1'b0;
    logic [CHAINS-1:0]   scan_in;
    wire  [CHAINS-1:0]   scan_out;
    logic [CHAINS-1:0]   observed [CYCLES];

    // Shift: both clocks from the tester clock, resets released
    `SCAN_DUT u_dut (
`ifdef SCAN_AXI_CLOCK
        .aclk      (clk),
        .aresetn   (1'b1),
`endif
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(HALF_PERIOD) clk = !clk;

    // Zeros clear the chains, then 0011 repeats
    function automatic logic stimulus(int cycle);
        if (cycle < FLUSH) begin
            return 1'b0;
        end
        return ((cycle - FLUSH) % 4) >= 2;
    endfunction

    // Cycle n drives stimulus(n) ahead of edge n + 1 and samples after it,
    // so a chain of length L shows stimulus(n + 1 - L)
    initial begin
        int length;
        int errors;
        int failures;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = {CHAINS{stimulus(cycle)}};
            @(posedge clk);
            @(negedge clk);
            observed[cycle] = scan_out;
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = -1;
            for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
                if (observed[cycle][chain]) begin
                    length = cycle - FLUSH - 1;
                    break;
                end
            end
            errors = 0;
            if (length > 0) begin
                for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
                    if (observed[cycle][chain] !== stimulus(cycle + 1 - length)) begin
                        errors++;
                    end
                end
            end
            if (length != EXPECTED[chain] || errors != 0) begin
                failures++;
            end
            $display("chain %0d expected %0d measured %0d mismatches %0d %s", chain, EXPECTED[chain],
                     length, errors, (length == EXPECTED[chain] && errors == 0) ? "PASS" : "FAIL");
        end

        if (failures == 0) begin
            $display("scan shift: all %0d chains PASS", CHAINS);
        end else begin
            $display("scan shift: %0d of %0d chains FAIL", failures, CHAINS);
        end
        $finish;
    end

endmodule
