// ============================================================================
// rim_freq_shift.sv
// NCO and time-shared complex multiplier
// ============================================================================

module rim_freq_shift (
    input  logic         clk,
    input  logic         datapath_clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [23:0]  nco_freq,
    input  logic         sample_valid,
    input  logic         sample_first,
    input  logic         sample_last,
    input  logic [127:0] sample_data,
    output logic         out_valid,
    output logic [1:0]   out_antenna,
    output logic         out_first,
    output logic         out_last,
    output logic [31:0]  out_data
);

    logic         sample_clk;
    logic [127:0] held_data;
    logic [23:0]  phase;
    logic [9:0]   nco_index;
    logic         held_first;
    logic         held_last;

    logic signed [11:0] table_cosine;
    logic signed [11:0] table_sine;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    logic [2:0]   slot;
    logic         product_active;
    logic [1:0]   antenna;
    logic [31:0]  antenna_data;

    // ------------------------------------------------------------------------
    // Sample hold and phase accumulator
    // ------------------------------------------------------------------------

    rim_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    // Sample 0 of a window takes phase 0, so the accumulator needs no reset
    always_ff @(posedge sample_clk) begin
        held_data  <= sample_data;
        held_first <= sample_first;
        held_last  <= sample_last;
        if (sample_first) begin
            nco_index <= 10'd0;
            phase     <= nco_freq;
        end else begin
            nco_index <= phase[23:14];
            phase     <= phase + nco_freq;
        end
    end

    // Only the first quadrant of the table is addressed and the other three
    // follow from it by symmetry, which the generated values meet exactly,
    // so synthesis keeps a quarter of the table.
    logic signed [11:0] quarter_cosine;
    logic signed [11:0] quarter_sine;

    rim_nco_table u_table (
        .index  ({2'b00, nco_index[7:0]}),
        .cosine (quarter_cosine),
        .sine   (quarter_sine)
    );

    always_comb begin
        case (nco_index[9:8])
            2'd0: begin
                table_cosine = quarter_cosine;
                table_sine   = quarter_sine;
            end
            2'd1: begin
                table_cosine = -quarter_sine;
                table_sine   = quarter_cosine;
            end
            2'd2: begin
                table_cosine = -quarter_cosine;
                table_sine   = -quarter_sine;
            end
            default: begin
                table_cosine = quarter_sine;
                table_sine   = -quarter_cosine;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Sample slot
    // ------------------------------------------------------------------------

    // Slot 1 reads the table, slots 2 to 5 feed antennas 0 to 3 to the
    // multiplier. The next sample is loaded at the end of slot 5 at the
    // earliest, after antenna 3 has left the hold register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 3'd0;
        end else if (sample_valid) begin
            slot <= 3'd1;
        end else if (slot == 3'd5) begin
            slot <= 3'd0;
        end else if (slot != 3'd0) begin
            slot <= slot + 3'd1;
        end
    end

    assign product_active = (slot >= 3'd2);
    assign antenna        = 2'(slot - 3'd2);

    logic table_clk;

    rim_clock_gate u_table_gate (
        .clk         (datapath_clk),
        .enable      (slot == 3'd1),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        cosine <= table_cosine;
        sine   <= table_sine;
    end

    // The antenna of the next slot is registered in slots 1 to 4, so the
    // multipliers start from flops on both operands
    logic       operand_clk;
    logic [1:0] next_antenna;

    assign next_antenna = 2'(slot - 3'd1);

    rim_clock_gate u_operand_gate (
        .clk         (datapath_clk),
        .enable      (slot >= 3'd1 && slot <= 3'd4),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        case (next_antenna)
            2'd0:    antenna_data <= held_data[31:0];
            2'd1:    antenna_data <= held_data[63:32];
            2'd2:    antenna_data <= held_data[95:64];
            default: antenna_data <= held_data[127:96];
        endcase
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each 16x12 product is split at bit 6 of the coefficient into a signed
    // high part and an unsigned low part, so one cycle holds a 16x6 product.
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [5:0]  cosine_high;
    logic signed [6:0]  cosine_low;
    logic signed [5:0]  sine_high;
    logic signed [6:0]  sine_low;

    assign x_i         = antenna_data[31:16];
    assign x_q         = antenna_data[15:0];
    assign cosine_high = cosine[11:6];
    assign cosine_low  = {1'b0, cosine[5:0]};
    assign sine_high   = sine[11:6];
    assign sine_low    = {1'b0, sine[5:0]};

    logic signed [22:0] ic_high;
    logic signed [22:0] ic_low;
    logic signed [22:0] qs_high;
    logic signed [22:0] qs_low;
    logic signed [22:0] is_high;
    logic signed [22:0] is_low;
    logic signed [22:0] qc_high;
    logic signed [22:0] qc_low;

    logic product_clk;

    rim_clock_gate u_product_gate (
        .clk         (datapath_clk),
        .enable      (product_active),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        ic_high <= x_i * cosine_high;
        ic_low  <= x_i * cosine_low;
        qs_high <= x_q * sine_high;
        qs_low  <= x_q * sine_low;
        is_high <= x_i * sine_high;
        is_low  <= x_i * sine_low;
        qc_high <= x_q * cosine_high;
        qc_low  <= x_q * cosine_low;
    end

    // ------------------------------------------------------------------------
    // Complex sum with rounding constant
    // ------------------------------------------------------------------------

    // The high and the low parts are summed apart first, so that no cycle
    // holds more than one carry chain of 29 bits
    localparam logic signed [23:0] ROUND_11 = 24'sd1024;

    logic signed [23:0] high_i;
    logic signed [23:0] low_i;
    logic signed [23:0] high_q;
    logic signed [23:0] low_q;

    always_ff @(posedge datapath_clk) begin
        high_i <= 24'(ic_high) - 24'(qs_high);
        low_i  <= 24'(ic_low) - 24'(qs_low) + ROUND_11;
        high_q <= 24'(is_high) + 24'(qc_high);
        low_q  <= 24'(is_low) + 24'(qc_low) + ROUND_11;
    end

    // Bits 10:0 fall away in the shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [28:0] sum_i;
    logic signed [28:0] sum_q;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge datapath_clk) begin
        sum_i <= (29'(high_i) <<< 6) + 29'(low_i);
        sum_q <= (29'(high_q) <<< 6) + 29'(low_q);
    end

    // ------------------------------------------------------------------------
    // Shift and saturation
    // ------------------------------------------------------------------------

    function automatic logic [15:0] saturate_16(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'h7FFF;
        end else if (value < -18'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    logic signed [17:0] shifted_i;
    logic signed [17:0] shifted_q;

    assign shifted_i = sum_i[28:11];
    assign shifted_q = sum_q[28:11];

    always_ff @(posedge datapath_clk) begin
        out_data <= {saturate_16(shifted_i), saturate_16(shifted_q)};
    end

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    logic [3:0] stage_valid;
    logic [1:0] stage_antenna [4];
    logic [3:0] stage_first;
    logic [3:0] stage_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:0], product_active};
        end
    end

    always_ff @(posedge datapath_clk) begin
        stage_antenna[0] <= antenna;
        stage_antenna[1] <= stage_antenna[0];
        stage_antenna[2] <= stage_antenna[1];
        stage_antenna[3] <= stage_antenna[2];
        stage_first      <= {stage_first[2:0], held_first};
        stage_last       <= {stage_last[2:0], held_last};
    end

    assign out_valid   = stage_valid[3];
    assign out_antenna = stage_antenna[3];
    assign out_first   = stage_first[3];
    assign out_last    = stage_last[3];

endmodule
