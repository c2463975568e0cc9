// ============================================================================
// rim_ident.sv
// SSS identity test over 336 hypotheses
// ============================================================================

module rim_ident (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        load_start,
    input  logic        run_start,
    input  logic [1:0]  pss_reference,
    input  logic        cancel,
    output logic        load_done,
    output logic        run_done,

    output logic        store_req,
    output logic        store_write,
    output logic [7:0]  store_addr,
    output logic [31:0] store_wdata,
    input  logic [31:0] store_rdata,

    output logic        buffer_read,
    output logic        buffer_write,
    output logic [7:0]  buffer_addr,
    input  logic [31:0] buffer_rdata,

    output logic [9:0]  nid,
    output logic [15:0] sss_power,
    output logic [7:0]  ratio
);

    localparam int LAST_SUBCARRIER = 126;
    localparam int LAST_HYPOTHESIS = 335;
    localparam int LAST_SLOT       = 128;
    localparam int SQUARE_STEPS    = 28;

    // Store read data arrives four cycles after the request register is set,
    // capture buffer read data five
    localparam int READ_DELAY  = 4;
    localparam int FETCH_DELAY = 5;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_LOAD,
        STATE_FETCH,
        STATE_COMBINE,
        STATE_SCORE,
        STATE_DRAIN,
        STATE_DIVIDE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [6:0] subcarrier;
    logic       part;
    logic [7:0] slot;
    logic [1:0] phase;
    logic [1:0] group_high;
    logic [6:0] group_low;
    logic [8:0] hypothesis;
    logic [6:0] x0_index;
    logic [6:0] x1_index;
    logic [6:0] head_index;
    logic       issue;
    logic       stream_end;
    logic [1:0] next_group_high;
    logic [6:0] next_group_low;
    logic [5:0] next_m0;
    logic [6:0] combine_write_index;

    assign stream_end          = part && subcarrier == 7'(LAST_SUBCARRIER) && hypothesis == 9'(LAST_HYPOTHESIS);
    assign next_group_high     = (group_low == 7'd111) ? group_high + 2'd1 : group_high;
    assign next_group_low      = (group_low == 7'd111) ? 7'd0 : group_low + 7'd1;
    assign next_m0             = 6'({next_group_high, 4'd0} - next_group_high) + 6'({pss_reference, 2'd0} + pss_reference);
    assign combine_write_index = 7'(slot - 8'd2);

    function automatic logic [6:0] wrap_increment(input logic [6:0] value);
        return (value == 7'd126) ? 7'd0 : value + 7'd1;
    endfunction

    // Bin (m - 64) mod 256 of the FFT sits at its bit-reversed store address.
    // These addresses are 0 or 3 modulo 4, so address ^ 1 is a free word.
    function automatic logic [7:0] bin_address(input logic [6:0] index);
        logic [7:0] bin;
        bin = {1'b0, index} + 8'd192;
        return {bin[0], bin[1], bin[2], bin[3], bin[4], bin[5], bin[6], bin[7]};
    endfunction

    // ------------------------------------------------------------------------
    // Sequence tables
    // ------------------------------------------------------------------------

    logic x0_bit;
    logic x1_bit;
    logic pss_negative;

    /* verilator lint_off UNUSEDSIGNAL */
    logic x0_unused;
    logic x1_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    rim_sss_seq_rom u_x0_rom (
        .index  (x0_index),
        .x0_bit (x0_bit),
        .x1_bit (x1_unused)
    );

    rim_sss_seq_rom u_x1_rom (
        .index  (x1_index),
        .x0_bit (x0_unused),
        .x1_bit (x1_bit)
    );

    rim_pss_seq_rom u_pss_rom (
        .reference (pss_reference),
        .index     (head_index),
        .negative  (pss_negative)
    );

    // ------------------------------------------------------------------------
    // Read tags
    // ------------------------------------------------------------------------

    logic [READ_DELAY:1] load_valid;
    logic [READ_DELAY:1] score_valid;
    logic [READ_DELAY:1] score_part;
    logic [READ_DELAY:1] score_first;
    logic [READ_DELAY:1] score_last;
    logic [READ_DELAY:1] score_negative;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid     <= '0;
            score_valid    <= '0;
            score_part     <= '0;
            score_first    <= '0;
            score_last     <= '0;
            score_negative <= '0;
        end else begin
            load_valid     <= {load_valid[READ_DELAY-1:1], issue && state == STATE_LOAD};
            score_valid    <= {score_valid[READ_DELAY-1:1], issue && state == STATE_SCORE};
            score_part     <= {score_part[READ_DELAY-1:1], part};
            score_first    <= {score_first[READ_DELAY-1:1], subcarrier == 7'd0};
            score_last     <= {score_last[READ_DELAY-1:1], subcarrier == 7'(LAST_SUBCARRIER)};
            score_negative <= {score_negative[READ_DELAY-1:1], x0_bit ^ x1_bit};
            if (cancel) begin
                load_valid  <= '0;
                score_valid <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // PSS bins in the capture buffer
    // ------------------------------------------------------------------------

    // Yp[0..126] is written to words 0 to 126 of the candidate's own capture
    // buffer, whose PSS half is free once the FFT has loaded it. The store
    // read data is written as it arrives, so the write is raised two cycles
    // after the read tag and meets it at the buffer's pins. Yp[k] is read
    // back one turn ahead of the turn that takes it.
    logic       turn;
    logic [2:0] fetch_count;
    logic [6:0] fetch_index;

    assign turn = (state == STATE_FETCH && fetch_count == 3'(FETCH_DELAY))
               || (state == STATE_COMBINE && phase == 2'd3 && slot <= 8'(LAST_SUBCARRIER));

    always_comb begin
        fetch_index = 7'd0;
        if (state == STATE_FETCH) begin
            fetch_index = (fetch_count == 3'd0) ? 7'd0 : 7'd1;
        end else if (slot <= 8'(LAST_SUBCARRIER - 2)) begin
            fetch_index = 7'(slot + 8'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Channel estimate
    // ------------------------------------------------------------------------

    // The window moves one bin per slot of four cycles. In slot m + 1 it
    // holds E[m - 1], E[m] and E[m + 1].
    logic               window_clk;
    logic signed [15:0] head_real;
    logic signed [15:0] head_imag;
    logic signed [16:0] e0_real;
    logic signed [16:0] e0_imag;
    logic signed [16:0] e1_real;
    logic signed [16:0] e1_imag;
    logic signed [16:0] e2_real;
    logic signed [16:0] e2_imag;
    logic signed [16:0] lower_real;
    logic signed [16:0] lower_imag;
    logic signed [16:0] upper_real;
    logic signed [16:0] upper_imag;

    assign head_real  = buffer_rdata[31:16];
    assign head_imag  = buffer_rdata[15:0];
    assign lower_real = (slot == 8'd1) ? 17'sd0 : e0_real;
    assign lower_imag = (slot == 8'd1) ? 17'sd0 : e0_imag;
    assign upper_real = (slot == 8'(LAST_SUBCARRIER + 1)) ? 17'sd0 : e2_real;
    assign upper_imag = (slot == 8'(LAST_SUBCARRIER + 1)) ? 17'sd0 : e2_imag;

    rim_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (turn),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        e2_real <= pss_negative ? -17'(head_real) : 17'(head_real);
        e2_imag <= pss_negative ? -17'(head_imag) : 17'(head_imag);
        e1_real <= e2_real;
        e1_imag <= e2_imag;
        e0_real <= e1_real;
        e0_imag <= e1_imag;
    end

    // ------------------------------------------------------------------------
    // Z = round_12(Ys * conj(H))
    // ------------------------------------------------------------------------

    // One multiplier takes the four products of a bin in turn: YI * HI in
    // phase 1, YQ * HQ in phase 2, YQ * HI in phase 3 and YI * HQ in phase 0
    // of the next slot. H is split into a signed high and an unsigned low
    // part, and the rounding constant enters with the first product of each
    // sum.
    logic               combine_clk;
    logic               ys_clk;
    logic signed [18:0] h_real;
    logic signed [18:0] h_imag;
    logic signed [15:0] ys_real;
    logic signed [15:0] ys_imag;
    logic signed [15:0] operand_y;
    logic signed [18:0] operand_h;
    logic               operand_round;
    logic signed [26:0] part_low;
    logic signed [24:0] part_high;
    logic signed [34:0] product;

    assign operand_round = phase[0];
    assign operand_y     = (phase == 2'd1 || phase == 2'd0) ? ys_real : ys_imag;
    assign operand_h     = phase[0] ? h_real : h_imag;

    rim_clock_gate u_combine_gate (
        .clk         (clk),
        .enable      (state == STATE_COMBINE),
        .test_enable (scan_en),
        .gated_clk   (combine_clk)
    );

    rim_clock_gate u_ys_gate (
        .clk         (clk),
        .enable      (state == STATE_COMBINE && phase == 2'd0),
        .test_enable (scan_en),
        .gated_clk   (ys_clk)
    );

    always_ff @(posedge ys_clk) begin
        ys_real <= store_rdata[31:16];
        ys_imag <= store_rdata[15:0];
    end

    always_ff @(posedge combine_clk) begin
        h_real    <= 19'(lower_real) + (19'(e1_real) <<< 1) + 19'(upper_real);
        h_imag    <= 19'(lower_imag) + (19'(e1_imag) <<< 1) + 19'(upper_imag);
        part_low  <= operand_y * $signed({1'b0, operand_h[9:0]}) + (operand_round ? 27'sd2048 : 27'sd0);
        part_high <= operand_y * $signed(operand_h[18:10]);
        product   <= (35'(part_high) <<< 10) + 35'(part_low);
    end

    // Sums of the products, two cycles behind the multiplier
    logic               first_clk;
    logic               z_real_clk;
    logic               z_imag_clk;
    logic signed [34:0] first_product;
    logic signed [34:0] z_full_real;
    logic signed [34:0] z_full_imag;

    rim_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (state == STATE_COMBINE && phase[0]),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    rim_clock_gate u_z_real_gate (
        .clk         (clk),
        .enable      (state == STATE_COMBINE && phase == 2'd0),
        .test_enable (scan_en),
        .gated_clk   (z_real_clk)
    );

    rim_clock_gate u_z_imag_gate (
        .clk         (clk),
        .enable      (state == STATE_COMBINE && phase == 2'd2),
        .test_enable (scan_en),
        .gated_clk   (z_imag_clk)
    );

    always_ff @(posedge first_clk) begin
        first_product <= product;
    end

    always_ff @(posedge z_real_clk) begin
        z_full_real <= first_product + product;
    end

    always_ff @(posedge z_imag_clk) begin
        z_full_imag <= first_product - product;
    end

    // ------------------------------------------------------------------------
    // Hypothesis sums
    // ------------------------------------------------------------------------

    // ZI and ZQ of a bin are read on two cycles and summed by one adder. The
    // sum of a part was last written two cycles before its next term arrives,
    // so the addend is picked a cycle ahead and the adder starts from flops.
    logic               sum_real_clk;
    logic               sum_imag_clk;
    logic               final_clk;
    logic signed [22:0] z_value;
    logic signed [28:0] sum_real;
    logic signed [28:0] sum_imag;
    logic signed [28:0] base;
    logic signed [28:0] next_sum;
    logic signed [28:0] final_real;
    logic signed [28:0] final_imag;
    logic               final_load;
    logic               final_ready;

    assign z_value    = store_rdata[22:0];
    assign next_sum   = score_negative[READ_DELAY] ? base - 29'(z_value) : base + 29'(z_value);
    assign final_load = score_valid[READ_DELAY] && score_part[READ_DELAY] && score_last[READ_DELAY];

    rim_clock_gate u_sum_real_gate (
        .clk         (clk),
        .enable      (score_valid[READ_DELAY] && !score_part[READ_DELAY]),
        .test_enable (scan_en),
        .gated_clk   (sum_real_clk)
    );

    rim_clock_gate u_sum_imag_gate (
        .clk         (clk),
        .enable      (score_valid[READ_DELAY] && score_part[READ_DELAY]),
        .test_enable (scan_en),
        .gated_clk   (sum_imag_clk)
    );

    rim_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (final_load),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always_ff @(posedge clk) begin
        base <= score_first[READ_DELAY-1] ? 29'sd0 : (score_part[READ_DELAY-1] ? sum_imag : sum_real);
    end

    always_ff @(posedge sum_real_clk) begin
        sum_real <= next_sum;
    end

    always_ff @(posedge sum_imag_clk) begin
        sum_imag <= next_sum;
    end

    always_ff @(posedge final_clk) begin
        final_real <= sum_real;
        final_imag <= next_sum;
    end

    // ------------------------------------------------------------------------
    // Score by shift and add
    // ------------------------------------------------------------------------

    logic [27:0] magnitude_real;
    logic [27:0] magnitude_imag;
    logic [27:0] multiplier_real;
    logic [27:0] multiplier_imag;
    logic [29:0] partial_high;
    logic [27:0] partial_low;
    logic [29:0] partial_sum;
    logic [4:0]  square_step;
    logic        square_busy;
    logic        score_ready;
    logic [56:0] score;
    logic [8:0]  score_hypothesis;

    assign partial_sum = partial_high
                       + (multiplier_real[0] ? 30'(magnitude_real) : 30'd0)
                       + (multiplier_imag[0] ? 30'(magnitude_imag) : 30'd0);
    assign score       = {partial_high[28:0], partial_low};

    logic square_clk;

    rim_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (final_ready || square_busy),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always_ff @(posedge square_clk) begin
        if (final_ready) begin
            magnitude_real  <= 28'(final_real[28] ? -final_real : final_real);
            magnitude_imag  <= 28'(final_imag[28] ? -final_imag : final_imag);
            multiplier_real <= 28'(final_real[28] ? -final_real : final_real);
            multiplier_imag <= 28'(final_imag[28] ? -final_imag : final_imag);
            partial_high    <= '0;
            partial_low     <= '0;
        end else begin
            partial_high    <= {1'b0, partial_sum[29:1]};
            partial_low     <= {partial_sum[0], partial_low[27:1]};
            multiplier_real <= multiplier_real >> 1;
            multiplier_imag <= multiplier_imag >> 1;
        end
    end

    // ------------------------------------------------------------------------
    // Best and second
    // ------------------------------------------------------------------------

    logic [56:0] best;
    logic [56:0] second;
    logic [8:0]  best_hypothesis;

    logic rank_clk;

    rim_clock_gate u_rank_gate (
        .clk         (clk),
        .enable      (score_ready),
        .test_enable (scan_en),
        .gated_clk   (rank_clk)
    );

    // A tie with the best leaves the lower hypothesis as best
    always_ff @(posedge rank_clk) begin
        if (score_hypothesis == 9'd0) begin
            best            <= score;
            second          <= '0;
            best_hypothesis <= '0;
        end else if (score > best) begin
            best            <= score;
            second          <= best;
            best_hypothesis <= score_hypothesis;
        end else if (score > second) begin
            second <= score;
        end
    end

    // ------------------------------------------------------------------------
    // Ratio by restoring division
    // ------------------------------------------------------------------------

    logic [60:0] remainder;
    logic [63:0] divisor;
    logic [7:0]  quotient;
    logic [3:0]  divide_step;
    logic        divide_fit;

    logic        divide_clk;

    assign divide_fit = {3'd0, remainder} >= divisor;

    rim_clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (state == STATE_DIVIDE),
        .test_enable (scan_en),
        .gated_clk   (divide_clk)
    );

    always_ff @(posedge divide_clk) begin
        if (divide_step == 4'd0) begin
            remainder <= {best, 4'd0};
            divisor   <= {second, 7'd0};
            quotient  <= '0;
            nid       <= 10'({best_hypothesis, 1'b0} + best_hypothesis) + 10'(pss_reference);
            sss_power <= (best[56:40] != '0) ? 16'hFFFF : best[39:24];
        end else begin
            quotient <= {quotient[6:0], divide_fit};
            divisor  <= divisor >> 1;
            if (divide_fit) begin
                remainder <= remainder - 61'(divisor);
            end
        end
        if (divide_step == 4'd9) begin
            if (second == '0 || {4'd0, best} >= {second, 4'd0}) begin
                ratio <= 8'd255;
            end else begin
                ratio <= quotient;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            issue            <= 1'b0;
            subcarrier       <= '0;
            part             <= 1'b0;
            slot             <= '0;
            phase            <= '0;
            group_high       <= '0;
            group_low        <= '0;
            hypothesis       <= '0;
            x0_index         <= '0;
            x1_index         <= '0;
            head_index       <= '0;
            store_req        <= 1'b0;
            store_write      <= 1'b0;
            store_addr       <= '0;
            store_wdata      <= '0;
            load_done        <= 1'b0;
            run_done         <= 1'b0;
            final_ready      <= 1'b0;
            square_busy      <= 1'b0;
            square_step      <= '0;
            score_ready      <= 1'b0;
            score_hypothesis <= '0;
            divide_step      <= '0;
            buffer_read      <= 1'b0;
            buffer_write     <= 1'b0;
            buffer_addr      <= '0;
            fetch_count      <= '0;
        end else begin
            load_done    <= 1'b0;
            run_done     <= 1'b0;
            score_ready  <= 1'b0;
            final_ready  <= final_load;
            store_req    <= 1'b0;
            store_write  <= 1'b0;
            buffer_read  <= 1'b0;
            buffer_write <= 1'b0;

            if (turn) begin
                head_index <= wrap_increment(head_index);
            end

            // Squaring of the finished hypothesis
            if (final_ready) begin
                square_busy <= 1'b1;
                square_step <= '0;
            end else if (square_busy) begin
                square_step <= square_step + 5'd1;
                if (square_step == 5'(SQUARE_STEPS - 1)) begin
                    square_busy <= 1'b0;
                    score_ready <= 1'b1;
                end
            end
            if (score_ready) begin
                score_hypothesis <= score_hypothesis + 9'd1;
            end

            case (state)
                STATE_IDLE: begin
                    subcarrier <= '0;
                    part       <= 1'b0;
                    slot       <= '0;
                    phase      <= '0;
                    if (load_start) begin
                        state <= STATE_LOAD;
                        issue <= 1'b1;
                    end
                    if (run_start) begin
                        state       <= STATE_FETCH;
                        fetch_count <= '0;
                    end
                end

                // Yp[m] into the capture buffer, one read per cycle, the slot
                // counting the writes
                STATE_LOAD: begin
                    if (load_valid[READ_DELAY-2]) begin
                        buffer_write <= 1'b1;
                        buffer_addr  <= {1'b0, slot[6:0]};
                        slot         <= slot + 8'd1;
                    end
                    if (issue) begin
                        store_req  <= 1'b1;
                        store_addr <= bin_address(subcarrier);
                        subcarrier <= wrap_increment(subcarrier);
                        if (subcarrier == 7'(LAST_SUBCARRIER)) begin
                            issue <= 1'b0;
                        end
                    end else if (load_valid == '0) begin
                        state      <= STATE_IDLE;
                        head_index <= '0;
                        load_done  <= 1'b1;
                    end
                end

                // Yp[0] and Yp[1] read back, the first turn as Yp[0] arrives
                STATE_FETCH: begin
                    fetch_count <= fetch_count + 3'd1;
                    if (fetch_count == 3'd0 || fetch_count == 3'(FETCH_DELAY - 1)) begin
                        buffer_read <= 1'b1;
                        buffer_addr <= {1'b0, fetch_index};
                    end
                    if (fetch_count == 3'(FETCH_DELAY)) begin
                        state <= STATE_COMBINE;
                    end
                end

                // Ys[m] read in phase 0 of slot m, ZI[m - 2] written to the bin's
                // own word in phase 1 and ZQ[m - 2] to its neighbour in phase 3.
                // Yp[m + 2] is read in phase 2, for the turn at the end of
                // slot m + 1.
                STATE_COMBINE: begin
                    phase <= phase + 2'd1;
                    case (phase)
                        2'd0: begin
                            store_req  <= slot <= 8'(LAST_SUBCARRIER);
                            store_addr <= bin_address(slot[6:0]);
                        end
                        2'd1: begin
                            store_req   <= slot >= 8'd2;
                            store_write <= 1'b1;
                            store_addr  <= bin_address(combine_write_index);
                            store_wdata <= 32'(z_full_real >>> 12);
                        end
                        2'd3: begin
                            store_req   <= slot >= 8'd2;
                            store_write <= 1'b1;
                            store_addr  <= bin_address(combine_write_index) ^ 8'd1;
                            store_wdata <= 32'(z_full_imag >>> 12);
                            slot        <= slot + 8'd1;
                            if (slot == 8'(LAST_SLOT)) begin
                                state      <= STATE_SCORE;
                                issue      <= 1'b1;
                                hypothesis <= '0;
                                group_high <= '0;
                                group_low  <= '0;
                                x0_index   <= 7'({pss_reference, 2'd0} + pss_reference);
                                x1_index   <= '0;
                                score_hypothesis <= '0;
                            end
                        end
                        default: begin
                            buffer_read <= slot <= 8'(LAST_SUBCARRIER - 1);
                            buffer_addr <= {1'b0, fetch_index};
                        end
                    endcase
                end

                // ZI[m] and ZQ[m] read on two cycles for each hypothesis
                STATE_SCORE: begin
                    if (issue) begin
                        store_req  <= 1'b1;
                        store_addr <= bin_address(subcarrier) ^ {7'd0, part};
                        part       <= !part;
                        if (part) begin
                            subcarrier <= wrap_increment(subcarrier);
                            x0_index   <= wrap_increment(x0_index);
                            x1_index   <= wrap_increment(x1_index);
                            if (subcarrier == 7'(LAST_SUBCARRIER)) begin
                                hypothesis <= hypothesis + 9'd1;
                                group_high <= next_group_high;
                                group_low  <= next_group_low;
                                x0_index   <= 7'(next_m0);
                                x1_index   <= next_group_low;
                            end
                        end
                        if (stream_end) begin
                            issue <= 1'b0;
                            state <= STATE_DRAIN;
                        end
                    end
                end

                STATE_DRAIN: begin
                    if (score_ready && score_hypothesis == 9'(LAST_HYPOTHESIS)) begin
                        state <= STATE_DIVIDE;
                    end
                end

                default: begin
                    divide_step <= divide_step + 4'd1;
                    if (divide_step == 4'd9) begin
                        state       <= STATE_IDLE;
                        divide_step <= '0;
                        run_done    <= 1'b1;
                    end
                end
            endcase

            if (cancel) begin
                state        <= STATE_IDLE;
                issue        <= 1'b0;
                store_req    <= 1'b0;
                buffer_read  <= 1'b0;
                buffer_write <= 1'b0;
                square_busy  <= 1'b0;
                divide_step  <= '0;
            end
        end
    end

endmodule
