// ============================================================================
// rim_beam_input.sv
// Beam sample quantizer and window counter
// ============================================================================

module rim_beam_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        win_start,
    input  logic [13:0] win_last,
    input  logic        bm_valid,
    input  logic [35:0] bm_data,
    input  logic [3:0]  gain_shift,
    input  logic        write_taken,
    output logic        write_pending,
    output logic [9:0]  write_index,
    output logic [15:0] write_sample
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic        port_valid;
    logic [35:0] port_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= bm_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (bm_valid) begin
            port_data <= bm_data;
        end
    end

    // ------------------------------------------------------------------------
    // Window sample count
    // ------------------------------------------------------------------------

    logic        in_window;
    logic [13:0] sample_count;
    logic        accept;

    assign accept = port_valid & in_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_window    <= 1'b0;
            sample_count <= '0;
        end else if (clear) begin
            in_window    <= 1'b0;
            sample_count <= '0;
        end else if (win_start) begin
            in_window    <= 1'b1;
            sample_count <= '0;
        end else if (accept) begin
            sample_count <= sample_count + 14'd1;
            if (sample_count == win_last) begin
                in_window <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rounding shift
    // ------------------------------------------------------------------------

    logic [3:0]         shift;
    logic signed [18:0] offset;
    logic signed [18:0] rounded_i;
    logic signed [18:0] rounded_q;

    // Register values above 10 act as 10
    assign shift  = (gain_shift > 4'd10) ? 4'd10 : gain_shift;
    assign offset = (shift == 4'd0) ? 19'sd0 : (19'sd1 <<< (shift - 4'd1));

    assign rounded_i = ($signed({port_data[35], port_data[35:18]}) + offset) >>> shift;
    assign rounded_q = ($signed({port_data[17], port_data[17:0]}) + offset) >>> shift;

    logic               shifted_valid;
    logic [9:0]         shifted_index;
    logic signed [18:0] shifted_i;
    logic signed [18:0] shifted_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_valid <= 1'b0;
        end else begin
            shifted_valid <= accept & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            shifted_index <= sample_count[9:0];
            shifted_i     <= rounded_i;
            shifted_q     <= rounded_q;
        end
    end

    // ------------------------------------------------------------------------
    // Saturation and write hold
    // ------------------------------------------------------------------------

    function automatic logic [7:0] saturate_8(input logic signed [18:0] value);
        if (value > 19'sd127) begin
            return 8'h7F;
        end else if (value < -19'sd128) begin
            return 8'h80;
        end
        return value[7:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (clear) begin
            write_pending <= 1'b0;
        end else if (shifted_valid) begin
            write_pending <= 1'b1;
        end else if (write_taken) begin
            write_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (shifted_valid) begin
            write_index  <= shifted_index;
            write_sample <= {saturate_8(shifted_i), saturate_8(shifted_q)};
        end
    end

endmodule
