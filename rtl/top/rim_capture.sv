// ============================================================================
// rim_capture.sv
// Candidate capture buffers and detector read port
// ============================================================================

module rim_capture (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             scan_mode,
    input  logic             open,
    input  logic             capture_abort,
    input  logic [3:0]       gain_shift,
    input  logic             beam_valid,
    input  logic             beam_first,
    input  logic             beam_last,
    input  logic [3:0][35:0] beam_data,
    input  logic [3:0]       cand_count,
    input  logic [15:0]      cand_beam,
    input  logic [79:0]      cand_bin,
    output logic             done,
    input  logic             cap_rd_req,
    input  logic             cap_wr_req,
    input  logic [31:0]      cap_wr_data,
    input  logic [2:0]       cap_rd_sel,
    input  logic [7:0]       cap_rd_addr,
    output logic [31:0]      cap_rd_data
);

    logic active;
    logic capture_clk;

    rim_clock_gate u_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // ------------------------------------------------------------------------
    // Sample index
    // ------------------------------------------------------------------------

    logic [13:0] sample_count;
    logic [13:0] sample_index;

    always_ff @(posedge capture_clk) begin
        if (beam_valid) begin
            sample_index <= beam_first ? 14'd0 : sample_count;
            sample_count <= beam_first ? 14'd1 : sample_count + 14'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Candidate steps
    // ------------------------------------------------------------------------

    // One candidate per cycle after each sample, so one offset subtractor
    // and one quantizer serve all eight buffers. The beam samples stay in
    // the beamformer's output registers for 20 cycles.
    logic               stepping;
    logic [2:0]         step;
    logic               step_last;
    logic [1:0]         step_beam;
    logic [9:0]         step_bin;
    logic               offset_valid;
    logic               offset_last;
    logic [2:0]         offset_cand;
    logic signed [14:0] offset;
    logic [35:0]        selected;

    assign step_beam = cand_beam[2 * step +: 2];
    assign step_bin  = cand_bin[10 * step +: 10];

    always_ff @(posedge capture_clk) begin
        offset      <= signed'({1'b0, sample_index}) - signed'({2'b0, step_bin, 3'd7});
        offset_cand <= step;
        selected    <= beam_data[step_beam];
    end

    // ------------------------------------------------------------------------
    // Quantization, sat_8((B + r) >>> g)
    // ------------------------------------------------------------------------

    function automatic logic [7:0] saturate_8(input logic signed [18:0] value);
        if (value > 19'sd127) begin
            return 8'h7F;
        end else if (value < -19'sd128) begin
            return 8'h80;
        end else begin
            return value[7:0];
        end
    endfunction

    logic signed [18:0] rounding;
    logic signed [18:0] rounded_i;
    logic signed [18:0] rounded_q;
    logic [15:0]        sample;

    assign rounding  = (gain_shift == 4'd0) ? 19'sd0 : 19'sd1 <<< (gain_shift - 4'd1);
    assign rounded_i = 19'(signed'(selected[35:18])) + rounding;
    assign rounded_q = 19'(signed'(selected[17:0])) + rounding;
    assign sample    = {saturate_8(rounded_i >>> gain_shift), saturate_8(rounded_q >>> gain_shift)};

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    logic signed [14:0] sss_offset;
    logic               in_pss;
    logic               in_sss;
    logic [15:0]        first_half [8];
    logic [7:0]         write_request;
    logic [7:0]         write_address;
    logic [31:0]        write_data;

    assign sss_offset = offset - 15'sd548;
    assign in_pss     = (offset >= 15'sd0) && (offset <= 15'sd255);
    assign in_sss     = (sss_offset >= 15'sd0) && (sss_offset <= 15'sd255);

    // Sample pairs start on even offsets, as 548 is even
    always_ff @(posedge capture_clk) begin
        if (offset_valid && (in_pss || in_sss)) begin
            if (!offset[0]) begin
                first_half[offset_cand] <= sample;
            end else begin
                write_data    <= {sample, first_half[offset_cand]};
                write_address <= in_pss ? {1'b0, offset[7:1]} : {1'b1, sss_offset[7:1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active          <= 1'b0;
            stepping        <= 1'b0;
            step            <= 3'd0;
            step_last       <= 1'b0;
            offset_valid    <= 1'b0;
            offset_last     <= 1'b0;
            write_request   <= 8'd0;
            done            <= 1'b0;
        end else if (capture_abort) begin
            active          <= 1'b0;
            stepping        <= 1'b0;
            offset_valid    <= 1'b0;
            write_request   <= 8'd0;
            done            <= 1'b0;
        end else begin
            if (beam_valid && active) begin
                stepping  <= 1'b1;
                step      <= 3'd0;
                step_last <= beam_last;
            end else if (stepping) begin
                step <= step + 3'd1;
                if (step == 3'd7) begin
                    stepping <= 1'b0;
                end
            end

            offset_valid <= stepping && (4'(step) < cand_count);
            offset_last  <= stepping && step_last && (step == 3'd7);

            write_request <= 8'd0;
            if (offset_valid && offset[0] && (in_pss || in_sss)) begin
                write_request[offset_cand] <= 1'b1;
            end

            done <= offset_last;

            if (open) begin
                active <= 1'b1;
            end else if (done) begin
                active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture buffers
    // ------------------------------------------------------------------------

    // A detector read enables all eight buffers and the data is selected two
    // cycles later, so every macro input stays one gate from a register. The
    // address follows the writer for the whole capture window. The selected
    // word is registered once more, because the eight buffers span the spine.
    // Outside the capture window the detector also writes the selected
    // buffer, with data from a register of its own. The selection is kept
    // one-hot in a register, so each buffer's strobe is one gate from flops.
    logic [7:0]  buffer_address;
    logic [31:0] buffer_wdata;
    logic [31:0] buffer_data [8];
    logic [2:0]  read_select [2];
    logic [7:0]  write_select;
    logic [7:0]  detector_write;

    assign buffer_address = active ? write_address : cap_rd_addr;
    assign buffer_wdata   = active ? write_data : cap_wr_data;
    assign detector_write = {8{cap_wr_req}} & write_select;

    for (genvar buffer = 0; buffer < 8; buffer++) begin : g_buffer
        rim_sram_256x32 u_sram (
            .clk       (clk),
            .scan_mode (scan_mode),
            .req       (write_request[buffer] || cap_rd_req || detector_write[buffer]),
            .write     (write_request[buffer] || detector_write[buffer]),
            .addr      (buffer_address),
            .wdata     (buffer_wdata),
            .wmask     (32'hFFFF_FFFF),
            .rdata     (buffer_data[buffer])
        );
    end

    always_ff @(posedge clk) begin
        read_select[0] <= cap_rd_sel;
        read_select[1] <= read_select[0];
        write_select   <= 8'd1 << cap_rd_sel;
    end

    always_ff @(posedge clk) begin
        cap_rd_data <= buffer_data[read_select[1]];
    end

endmodule
