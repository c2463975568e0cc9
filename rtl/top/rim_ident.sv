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

    output logic        store_rd_req,
    output logic [7:0]  store_rd_addr,
    input  logic [31:0] store_rdata,

    output logic [9:0]  nid,
    output logic [15:0] sss_power,
    output logic [7:0]  ratio
);

    localparam int LAST_SUBCARRIER = 126;
    localparam int LAST_HYPOTHESIS = 335;
    localparam int SQUARE_STEPS    = 28;

    // Store read data arrives four cycles after the request register is set
    localparam int READ_DELAY = 4;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_LOAD,
        STATE_RUN,
        STATE_DRAIN,
        STATE_DIVIDE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Subcarrier and hypothesis counters
    // ------------------------------------------------------------------------

    logic [6:0] subcarrier;
    logic [1:0] group_high;
    logic [6:0] group_low;
    logic [8:0] hypothesis;
    logic [6:0] x0_index;
    logic [6:0] x1_index;
    logic       issue;
    logic       stream_end;
    logic [1:0] next_group_high;
    logic [6:0] next_group_low;
    logic [5:0] next_m0;

    assign stream_end      = subcarrier == 7'(LAST_SUBCARRIER) && hypothesis == 9'(LAST_HYPOTHESIS);
    assign next_group_high = (group_low == 7'd111) ? group_high + 2'd1 : group_high;
    assign next_group_low  = (group_low == 7'd111) ? 7'd0 : group_low + 7'd1;
    assign next_m0         = 6'({next_group_high, 4'd0} - next_group_high) + 6'({pss_reference, 2'd0} + pss_reference);

    function automatic logic [6:0] wrap_increment(input logic [6:0] value);
        return (value == 7'd126) ? 7'd0 : value + 7'd1;
    endfunction

    // Bin (m - 64) mod 256 of the FFT sits at its bit-reversed store address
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
    logic [6:0] head_index;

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
    // Control pipeline
    // ------------------------------------------------------------------------

    logic [8:1] pipe_valid;
    logic [7:1] pipe_first;
    logic [8:1] pipe_last;
    logic [7:1] pipe_negative;
    logic [READ_DELAY:1] load_valid;
    logic       rotate;
    logic [6:0] subcarrier_delayed;

    assign rotate     = pipe_valid[1];
    assign head_index = subcarrier_delayed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid         <= '0;
            pipe_first         <= '0;
            pipe_last          <= '0;
            pipe_negative      <= '0;
            load_valid         <= '0;
            subcarrier_delayed <= '0;
        end else begin
            pipe_valid         <= {pipe_valid[7:1], issue && state == STATE_RUN};
            pipe_first         <= {pipe_first[6:1], subcarrier == 7'd0};
            pipe_last          <= {pipe_last[7:1], subcarrier == 7'(LAST_SUBCARRIER)};
            pipe_negative      <= {pipe_negative[6:1], x0_bit ^ x1_bit};
            load_valid         <= {load_valid[READ_DELAY-1:1], issue && state == STATE_LOAD};
            subcarrier_delayed <= subcarrier;
            if (cancel) begin
                pipe_valid <= '0;
                load_valid <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // PSS bin bank
    // ------------------------------------------------------------------------

    // Yp[0..126] as a ring of 127 words clocked only when it moves. The ring
    // turns once per cycle while scoring, so its last word is always the next
    // bin and no read multiplexer is needed.
    logic        bank_clk;
    logic [31:0] bank [LAST_SUBCARRIER+1];

    rim_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (load_valid[READ_DELAY] || rotate),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
        bank[0] <= load_valid[READ_DELAY] ? store_rdata : bank[LAST_SUBCARRIER];
        for (int index = 1; index <= LAST_SUBCARRIER; index++) begin
            bank[index] <= bank[index-1];
        end
    end

    // ------------------------------------------------------------------------
    // Channel estimate and Z
    // ------------------------------------------------------------------------

    logic datapath_clk;
    logic datapath_enable;

    assign datapath_enable = state == STATE_RUN || state == STATE_DRAIN;

    rim_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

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
    logic signed [18:0] h_real;
    logic signed [18:0] h_imag;

    assign head_real  = bank[LAST_SUBCARRIER][31:16];
    assign head_imag  = bank[LAST_SUBCARRIER][15:0];
    assign lower_real = pipe_first[3] ? 17'sd0 : e0_real;
    assign lower_imag = pipe_first[3] ? 17'sd0 : e0_imag;
    assign upper_real = pipe_last[3] ? 17'sd0 : e2_real;
    assign upper_imag = pipe_last[3] ? 17'sd0 : e2_imag;

    always_ff @(posedge datapath_clk) begin
        e2_real <= pss_negative ? -17'(head_real) : 17'(head_real);
        e2_imag <= pss_negative ? -17'(head_imag) : 17'(head_imag);
        e1_real <= e2_real;
        e1_imag <= e2_imag;
        e0_real <= e1_real;
        e0_imag <= e1_imag;
        h_real  <= 19'(lower_real) + (19'(e1_real) <<< 1) + 19'(upper_real);
        h_imag  <= 19'(lower_imag) + (19'(e1_imag) <<< 1) + 19'(upper_imag);
    end

    // Ys * conj(H) with H split into a signed high and an unsigned low part.
    // The rounding constant enters with the low partial products.
    logic signed [15:0] ys_real;
    logic signed [15:0] ys_imag;
    logic signed [26:0] part_rr_low;
    logic signed [24:0] part_rr_high;
    logic signed [26:0] part_ii_low;
    logic signed [24:0] part_ii_high;
    logic signed [26:0] part_ir_low;
    logic signed [24:0] part_ir_high;
    logic signed [26:0] part_ri_low;
    logic signed [24:0] part_ri_high;
    logic signed [34:0] product_rr;
    logic signed [34:0] product_ii;
    logic signed [34:0] product_ir;
    logic signed [34:0] product_ri;
    logic signed [34:0] z_full_real;
    logic signed [34:0] z_full_imag;

    assign ys_real = store_rdata[31:16];
    assign ys_imag = store_rdata[15:0];

    always_ff @(posedge datapath_clk) begin
        part_rr_low  <= ys_real * $signed({1'b0, h_real[9:0]}) + 27'sd2048;
        part_rr_high <= ys_real * $signed(h_real[18:10]);
        part_ii_low  <= ys_imag * $signed({1'b0, h_imag[9:0]});
        part_ii_high <= ys_imag * $signed(h_imag[18:10]);
        part_ir_low  <= ys_imag * $signed({1'b0, h_real[9:0]}) + 27'sd2048;
        part_ir_high <= ys_imag * $signed(h_real[18:10]);
        part_ri_low  <= ys_real * $signed({1'b0, h_imag[9:0]});
        part_ri_high <= ys_real * $signed(h_imag[18:10]);

        product_rr <= (35'(part_rr_high) <<< 10) + 35'(part_rr_low);
        product_ii <= (35'(part_ii_high) <<< 10) + 35'(part_ii_low);
        product_ir <= (35'(part_ir_high) <<< 10) + 35'(part_ir_low);
        product_ri <= (35'(part_ri_high) <<< 10) + 35'(part_ri_low);

        z_full_real <= product_rr + product_ii;
        z_full_imag <= product_ir - product_ri;
    end

    // ------------------------------------------------------------------------
    // Hypothesis sums
    // ------------------------------------------------------------------------

    logic signed [22:0] z_real;
    logic signed [22:0] z_imag;
    logic signed [28:0] sum_real;
    logic signed [28:0] sum_imag;
    logic signed [28:0] next_sum_real;
    logic signed [28:0] next_sum_imag;
    logic signed [28:0] base_real;
    logic signed [28:0] base_imag;
    logic signed [28:0] final_real;
    logic signed [28:0] final_imag;
    logic               final_ready;

    assign z_real    = 23'(z_full_real >>> 12);
    assign z_imag    = 23'(z_full_imag >>> 12);
    assign base_real = pipe_first[7] ? 29'sd0 : sum_real;
    assign base_imag = pipe_first[7] ? 29'sd0 : sum_imag;

    always_comb begin
        if (pipe_negative[7]) begin
            next_sum_real = base_real - 29'(z_real);
            next_sum_imag = base_imag - 29'(z_imag);
        end else begin
            next_sum_real = base_real + 29'(z_real);
            next_sum_imag = base_imag + 29'(z_imag);
        end
    end

    always_ff @(posedge datapath_clk) begin
        sum_real <= next_sum_real;
        sum_imag <= next_sum_imag;
    end

    logic final_clk;

    rim_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (pipe_valid[7] && pipe_last[7]),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk) begin
        final_real <= next_sum_real;
        final_imag <= next_sum_imag;
    end

    assign final_ready = pipe_valid[8] && pipe_last[8];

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
            group_high       <= '0;
            group_low        <= '0;
            hypothesis       <= '0;
            x0_index         <= '0;
            x1_index         <= '0;
            store_rd_req     <= 1'b0;
            store_rd_addr    <= '0;
            load_done        <= 1'b0;
            run_done         <= 1'b0;
            square_busy      <= 1'b0;
            square_step      <= '0;
            score_ready      <= 1'b0;
            score_hypothesis <= '0;
            divide_step      <= '0;
        end else begin
            load_done    <= 1'b0;
            run_done     <= 1'b0;
            score_ready  <= 1'b0;
            store_rd_req <= issue;

            // Stream counters
            if (issue) begin
                store_rd_addr <= bin_address(subcarrier);
                subcarrier    <= wrap_increment(subcarrier);
                x0_index      <= wrap_increment(x0_index);
                x1_index      <= wrap_increment(x1_index);
                if (subcarrier == 7'(LAST_SUBCARRIER)) begin
                    hypothesis <= hypothesis + 9'd1;
                    group_high <= next_group_high;
                    group_low  <= next_group_low;
                    x0_index   <= 7'(next_m0);
                    x1_index   <= next_group_low;
                    if (state == STATE_LOAD || stream_end) begin
                        issue <= 1'b0;
                    end
                end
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
                    if (load_start || run_start) begin
                        issue      <= 1'b1;
                        subcarrier <= '0;
                        hypothesis <= '0;
                        group_high <= '0;
                        group_low  <= '0;
                        x0_index   <= 7'({pss_reference, 2'd0} + pss_reference);
                        x1_index   <= '0;
                    end
                    if (load_start) begin
                        state <= STATE_LOAD;
                    end
                    if (run_start) begin
                        state            <= STATE_RUN;
                        score_hypothesis <= '0;
                    end
                end

                STATE_LOAD: begin
                    if (!issue && load_valid == '0) begin
                        state     <= STATE_IDLE;
                        load_done <= 1'b1;
                    end
                end

                STATE_RUN: begin
                    if (!issue) begin
                        state <= STATE_DRAIN;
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
                state       <= STATE_IDLE;
                issue       <= 1'b0;
                square_busy <= 1'b0;
                divide_step <= '0;
            end
        end
    end

endmodule
