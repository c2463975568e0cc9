// ============================================================================
// rim_fft.sv
// 256-point in-place radix-2 DIF FFT
// ============================================================================

module rim_fft (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,

    input  logic        start,
    input  logic        symbol,
    input  logic        cancel,
    output logic        done,

    output logic        cap_rd_req,
    output logic        cap_wr_req,
    output logic [7:0]  cap_rd_addr,
    input  logic [31:0] cap_rd_data,

    input  logic        ext_cap_read,
    input  logic        ext_cap_write,
    input  logic [7:0]  ext_cap_addr,

    input  logic        ext_req,
    input  logic        ext_write,
    input  logic [7:0]  ext_addr,
    input  logic [31:0] ext_wdata,
    output logic [31:0] store_rdata
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_LOAD,
        STATE_STAGES
    } state_t;

    state_t      state;
    logic [8:0]  load_count;
    logic [2:0]  stage;
    logic [7:0]  slot;
    logic [1:0]  phase;

    logic        sram_req;
    logic        sram_write;
    logic [7:0]  sram_addr;
    logic [31:0] sram_wdata;

    // ------------------------------------------------------------------------
    // Butterfly addressing
    // ------------------------------------------------------------------------

    logic [6:0] low_mask;
    logic [7:0] half;
    logic [7:0] slot_next;
    logic [7:0] next_addr_a;
    logic [7:0] addr_b;
    logic [7:0] addr_a;
    logic [7:0] prev_addr_a;
    logic [7:0] prev_addr_b;
    logic [7:0] prev2_addr_b;
    logic [6:0] twiddle_index;

    // Upper address of a pair, with a zero inserted above the low index bits
    function automatic logic [7:0] pair_a(input logic [6:0] index, input logic [6:0] mask);
        return {index & ~mask, 1'b0} | {1'b0, index & mask};
    endfunction

    assign low_mask      = 7'h7F >> stage;
    assign slot_next     = (slot == 8'd129) ? 8'd0 : slot + 8'd1;
    assign addr_a        = pair_a(slot[6:0], low_mask);
    assign next_addr_a   = pair_a(slot_next[6:0], low_mask);
    assign half          = 8'h80 >> stage;
    assign addr_b        = addr_a | half;
    assign twiddle_index = (slot[6:0] & low_mask) << stage;

    // ------------------------------------------------------------------------
    // Input formatting
    // ------------------------------------------------------------------------

    function automatic logic [31:0] widen(input logic [15:0] sample);
        return {{2{sample[15]}}, sample[15:8], 6'd0, {2{sample[7]}}, sample[7:0], 6'd0};
    endfunction

    // ------------------------------------------------------------------------
    // Butterfly datapath
    // ------------------------------------------------------------------------

    logic gated_clk;

    rim_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (state == STATE_STAGES),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic signed [15:0] twiddle_real;
    logic signed [15:0] twiddle_imag;

    rim_twiddle_rom u_twiddle_rom (
        .index     (twiddle_index),
        .real_part (twiddle_real),
        .imag_part (twiddle_imag)
    );

    logic        [31:0] a_hold;
    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic signed [15:0] half_real;
    logic signed [15:0] half_imag;
    logic signed [16:0] diff_real;
    logic signed [16:0] diff_imag;
    logic signed [15:0] w_real;
    logic signed [15:0] w_imag;

    assign a_real   = a_hold[31:16];
    assign a_imag   = a_hold[15:0];
    assign b_real   = store_rdata[31:16];
    assign b_imag   = store_rdata[15:0];

    logic hold_clk;
    logic operand_clk;

    rim_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (state == STATE_STAGES && phase == 2'd2),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    rim_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (state == STATE_STAGES && phase == 2'd3),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge hold_clk) begin
        a_hold <= store_rdata;
    end

    // The halved sum always fits in 16 bits, so it needs no saturation
    always_ff @(posedge operand_clk) begin
        half_real <= 16'((17'(a_real) + 17'(b_real) + 17'sd1) >>> 1);
        half_imag <= 16'((17'(a_imag) + 17'(b_imag) + 17'sd1) >>> 1);
        diff_real <= 17'(a_real) - 17'(b_real);
        diff_imag <= 17'(a_imag) - 17'(b_imag);
        w_real    <= twiddle_real;
        w_imag    <= twiddle_imag;
    end

    // One multiplier takes the four products of a pair in turn: dI * Wr in
    // phase 0, dQ * Wi in phase 1, dI * Wi in phase 2 and dQ * Wr in phase 3,
    // while the difference and twiddle hold for the slot. W is split into a
    // signed high and an unsigned low byte, and the rounding constant enters
    // with the first product of each sum. The operands are registered one
    // phase ahead, so the multiplier starts from flops, and the phase 0
    // operands are taken where the difference itself is.
    logic signed [16:0] operand_d;
    logic signed [15:0] operand_w;
    logic               operand_round;
    logic signed [25:0] part_low;
    logic signed [24:0] part_high;
    logic signed [32:0] product;
    logic signed [32:0] first_product;
    logic signed [34:0] rounded_real;
    logic signed [34:0] rounded_imag;
    logic               first_clk;
    logic               real_clk;
    logic               imag_clk;

    always_ff @(posedge gated_clk) begin
        case (phase)
            2'd0: begin
                operand_d     <= diff_imag;
                operand_w     <= w_imag;
                operand_round <= 1'b0;
            end
            2'd1: begin
                operand_d     <= diff_real;
                operand_w     <= w_imag;
                operand_round <= 1'b1;
            end
            2'd2: begin
                operand_d     <= diff_imag;
                operand_w     <= w_real;
                operand_round <= 1'b0;
            end
            default: begin
                operand_d     <= 17'(a_real) - 17'(b_real);
                operand_w     <= twiddle_real;
                operand_round <= 1'b1;
            end
        endcase
    end

    always_ff @(posedge gated_clk) begin
        part_low  <= operand_d * $signed({1'b0, operand_w[7:0]}) + (operand_round ? 26'sd16384 : 26'sd0);
        part_high <= operand_d * $signed(operand_w[15:8]);
        product   <= (33'(part_high) <<< 8) + 33'(part_low);
    end

    rim_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (state == STATE_STAGES && !phase[0]),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    rim_clock_gate u_real_gate (
        .clk         (clk),
        .enable      (state == STATE_STAGES && phase == 2'd3),
        .test_enable (scan_en),
        .gated_clk   (real_clk)
    );

    rim_clock_gate u_imag_gate (
        .clk         (clk),
        .enable      (state == STATE_STAGES && phase == 2'd1),
        .test_enable (scan_en),
        .gated_clk   (imag_clk)
    );

    always_ff @(posedge first_clk) begin
        first_product <= product;
    end

    always_ff @(posedge real_clk) begin
        rounded_real <= 35'(first_product) - 35'(product);
    end

    always_ff @(posedge imag_clk) begin
        rounded_imag <= 35'(first_product) + 35'(product);
    end

    function automatic logic [15:0] saturate(input logic signed [19:0] shifted);
        if (shifted > 20'sd32767) begin
            return 16'h7FFF;
        end
        if (shifted < -20'sd32768) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Sequencing and store commands
    // ------------------------------------------------------------------------

    // Slot n reads pair n in phases 0 and 1, writes the sum of pair n - 1 in
    // phase 2 and the product of pair n - 2 in phase 3. Two empty slots
    // close each stage, so no read of a stage meets a write of the last.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            done         <= 1'b0;
            load_count   <= '0;
            stage        <= '0;
            slot         <= '0;
            phase        <= '0;
            cap_rd_req   <= 1'b0;
            cap_wr_req   <= 1'b0;
            cap_rd_addr  <= '0;
            sram_req     <= 1'b0;
            sram_write   <= 1'b0;
            sram_addr    <= '0;
            sram_wdata   <= '0;
            prev_addr_a  <= '0;
            prev_addr_b  <= '0;
            prev2_addr_b <= '0;
        end else begin
            done       <= 1'b0;
            cap_rd_req <= 1'b0;
            cap_wr_req <= 1'b0;
            sram_req   <= 1'b0;
            sram_write <= 1'b0;

            // The store and the capture buffers serve the identity test
            // while the FFT is idle
            case (state)
                STATE_IDLE: begin
                    sram_req    <= ext_req;
                    sram_write  <= ext_write;
                    sram_addr   <= ext_addr;
                    sram_wdata  <= ext_wdata;
                    cap_rd_req  <= ext_cap_read;
                    cap_wr_req  <= ext_cap_write;
                    cap_rd_addr <= ext_cap_addr;
                    if (start) begin
                        state      <= STATE_LOAD;
                        load_count <= '0;
                        sram_req   <= 1'b0;
                        sram_write <= 1'b0;
                        cap_rd_req <= 1'b0;
                        cap_wr_req <= 1'b0;
                    end
                end

                STATE_LOAD: begin
                    load_count  <= load_count + 9'd1;
                    cap_rd_req  <= !load_count[8] && !load_count[0];
                    cap_rd_addr <= {symbol, load_count[7:1]};

                    if (load_count >= 9'd4 && load_count <= 9'd259) begin
                        sram_req   <= 1'b1;
                        sram_write <= 1'b1;
                        sram_addr  <= 8'(load_count - 9'd4);
                        sram_wdata <= load_count[0] ? widen(cap_rd_data[31:16]) : widen(cap_rd_data[15:0]);
                    end

                    if (load_count == 9'd260) begin
                        state     <= STATE_STAGES;
                        stage     <= '0;
                        slot      <= '0;
                        phase     <= '0;
                        sram_req  <= 1'b1;
                        sram_addr <= 8'd0;
                    end
                end

                default: begin
                    phase <= phase + 2'd1;

                    case (phase)
                        2'd0: begin
                            sram_req  <= slot < 8'd128;
                            sram_addr <= addr_b;
                        end
                        2'd1: begin
                            sram_req   <= slot >= 8'd1 && slot <= 8'd128;
                            sram_write <= 1'b1;
                            sram_addr  <= prev_addr_a;
                            sram_wdata <= {half_real, half_imag};
                        end
                        2'd2: begin
                            sram_req   <= slot >= 8'd2;
                            sram_write <= 1'b1;
                            sram_addr  <= prev2_addr_b;
                            sram_wdata <= {saturate(20'(rounded_real >>> 15)), saturate(20'(rounded_imag >>> 15))};
                        end
                        default: begin
                            slot         <= slot_next;
                            prev_addr_a  <= addr_a;
                            prev_addr_b  <= addr_b;
                            prev2_addr_b <= prev_addr_b;
                            sram_req     <= slot_next < 8'd128 && !(slot == 8'd129 && stage == 3'd7);
                            sram_addr    <= next_addr_a;
                            if (slot == 8'd129) begin
                                stage <= stage + 3'd1;
                                if (stage == 3'd7) begin
                                    state <= STATE_IDLE;
                                    done  <= 1'b1;
                                end
                            end
                        end
                    endcase
                end
            endcase

            if (cancel) begin
                state      <= STATE_IDLE;
                done       <= 1'b0;
                cap_rd_req <= 1'b0;
                cap_wr_req <= 1'b0;
                sram_req   <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // FFT store
    // ------------------------------------------------------------------------

    rim_sram_256x32 u_store (
        .clk       (clk),
        .scan_mode (scan_mode),
        .req       (sram_req),
        .write     (sram_write),
        .addr      (sram_addr),
        .wdata     (sram_wdata),
        .wmask     (32'hFFFF_FFFF),
        .rdata     (store_rdata)
    );

endmodule
