// ============================================================================
// rim_detect.sv
// Detection sequencer over the candidates
// ============================================================================

module rim_detect (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_srst,
    input  logic         scan_mode,
    input  logic         scan_en,

    input  logic         core_start,
    input  logic         core_abort,
    input  logic         search_saturated,

    input  logic         cand_start,
    input  logic [3:0]   cand_count,
    input  logic [15:0]  cand_beam,
    input  logic [15:0]  cand_ref,
    input  logic [79:0]  cand_bin,
    input  logic [127:0] cand_power,

    output logic         cap_rd_req,
    output logic         cap_wr_req,
    output logic [31:0]  cap_wr_data,
    output logic [2:0]   cap_rd_sel,
    output logic [7:0]   cap_rd_addr,
    input  logic [31:0]  cap_rd_data,

    output logic         det_done,

    input  logic         res_rd_req,
    input  logic [7:0]   res_rd_addr,
    output logic         res_rd_valid,
    output logic [31:0]  res_rd_data,
    output logic         res_done,
    output logic [5:0]   res_pointer,
    output logic [15:0]  res_count
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_PSS,
        STATE_LOAD,
        STATE_SSS,
        STATE_IDENT,
        STATE_RECORD,
        STATE_FINISH
    } state_t;

    state_t      state;
    logic [3:0]  candidate;
    logic [2:0]  next_candidate;
    logic [1:0]  beam;
    logic [1:0]  pss_reference;
    logic [9:0]  delay_bin;
    logic [15:0] pss_power;

    logic        fft_start;
    logic        fft_symbol;
    logic        fft_done;
    logic        ident_load;
    logic        ident_run;
    logic        ident_load_done;
    logic        ident_run_done;
    logic        record_write;
    logic        record_done;
    logic        finish;

    logic        ext_req;
    logic        ext_write;
    logic [7:0]  ext_addr;
    logic [31:0] ext_wdata;
    logic [31:0] store_rdata;
    logic        buffer_read;
    logic        buffer_write;
    logic [7:0]  buffer_addr;
    logic [9:0]  nid;
    logic [15:0] sss_power;
    logic [7:0]  ratio;

    // ------------------------------------------------------------------------
    // Candidate sequencing
    // ------------------------------------------------------------------------

    assign next_candidate = 3'(candidate + 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            candidate     <= '0;
            pss_reference <= '0;
            fft_start     <= 1'b0;
            fft_symbol    <= 1'b0;
            ident_load    <= 1'b0;
            ident_run     <= 1'b0;
            record_write  <= 1'b0;
            finish        <= 1'b0;
            det_done      <= 1'b0;
        end else begin
            fft_start    <= 1'b0;
            ident_load   <= 1'b0;
            ident_run    <= 1'b0;
            record_write <= 1'b0;
            finish       <= 1'b0;
            det_done     <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (cand_start) begin
                        candidate <= '0;
                        state     <= STATE_FINISH;
                        if (cand_count != 4'd0) begin
                            state         <= STATE_PSS;
                            fft_start     <= 1'b1;
                            fft_symbol    <= 1'b0;
                            pss_reference <= cand_ref[1:0];
                        end
                    end
                end

                STATE_PSS: begin
                    if (fft_done) begin
                        state      <= STATE_LOAD;
                        ident_load <= 1'b1;
                    end
                end

                STATE_LOAD: begin
                    if (ident_load_done) begin
                        state      <= STATE_SSS;
                        fft_start  <= 1'b1;
                        fft_symbol <= 1'b1;
                    end
                end

                STATE_SSS: begin
                    if (fft_done) begin
                        state     <= STATE_IDENT;
                        ident_run <= 1'b1;
                    end
                end

                STATE_IDENT: begin
                    if (ident_run_done) begin
                        state        <= STATE_RECORD;
                        record_write <= 1'b1;
                    end
                end

                STATE_RECORD: begin
                    if (record_done) begin
                        candidate <= candidate + 4'd1;
                        if (candidate + 4'd1 == cand_count) begin
                            state <= STATE_FINISH;
                        end else begin
                            state         <= STATE_PSS;
                            fft_start     <= 1'b1;
                            fft_symbol    <= 1'b0;
                            pss_reference <= cand_ref[2*next_candidate +: 2];
                        end
                    end
                end

                default: begin
                    state    <= STATE_IDLE;
                    finish   <= 1'b1;
                    det_done <= 1'b1;
                end
            endcase

            if (core_abort) begin
                state <= STATE_IDLE;
            end
        end
    end

    // Record fields
    // The record writer loads them into the peak-list macro's input
    // registers, so they take the core reset through D and change on clock
    // edges alone.
    logic       field_load;
    logic [2:0] field_index;

    always_comb begin
        field_load  = 1'b0;
        field_index = '0;
        if (state == STATE_IDLE && cand_start && cand_count != 4'd0) begin
            field_load = 1'b1;
        end else if (state == STATE_RECORD && record_done && candidate + 4'd1 != cand_count) begin
            field_load  = 1'b1;
            field_index = next_candidate;
        end
    end

    always_ff @(posedge clk) begin
        if (core_srst) begin
            beam      <= '0;
            delay_bin <= '0;
            pss_power <= '0;
        end else if (field_load) begin
            beam      <= cand_beam[2*field_index +: 2];
            delay_bin <= cand_bin[10*field_index +: 10];
            pss_power <= cand_power[16*field_index +: 16];
        end
    end

    // The identity test writes the PSS bins from the store's read register
    // into the candidate's own capture buffer
    assign cap_rd_sel  = candidate[2:0];
    assign cap_wr_data = store_rdata;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    rim_fft u_fft (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .start         (fft_start),
        .symbol        (fft_symbol),
        .cancel        (core_abort),
        .done          (fft_done),
        .cap_rd_req    (cap_rd_req),
        .cap_wr_req    (cap_wr_req),
        .cap_rd_addr   (cap_rd_addr),
        .cap_rd_data   (cap_rd_data),
        .ext_cap_read  (buffer_read),
        .ext_cap_write (buffer_write),
        .ext_cap_addr  (buffer_addr),
        .ext_req       (ext_req),
        .ext_write     (ext_write),
        .ext_addr      (ext_addr),
        .ext_wdata     (ext_wdata),
        .store_rdata   (store_rdata)
    );

    rim_ident u_ident (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .load_start    (ident_load),
        .run_start     (ident_run),
        .pss_reference (pss_reference),
        .cancel        (core_abort),
        .load_done     (ident_load_done),
        .run_done      (ident_run_done),
        .store_req     (ext_req),
        .store_write   (ext_write),
        .store_addr    (ext_addr),
        .store_wdata   (ext_wdata),
        .store_rdata   (store_rdata),
        .buffer_read   (buffer_read),
        .buffer_write  (buffer_write),
        .buffer_addr   (buffer_addr),
        .buffer_rdata  (cap_rd_data),
        .nid           (nid),
        .sss_power     (sss_power),
        .ratio         (ratio)
    );

    rim_results u_results (
        .clk          (clk),
        .srst         (core_srst),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .search_begin (cand_start),
        .cancel       (core_abort),
        .clear_done   (core_start),
        .record_write (record_write),
        .saturated    (search_saturated),
        .beam         (beam),
        .delay_bin    (delay_bin),
        .nid          (nid),
        .pss_power    (pss_power),
        .sss_power    (sss_power),
        .ratio        (ratio),
        .record_done  (record_done),
        .finish       (finish),
        .rd_req       (res_rd_req),
        .rd_addr      (res_rd_addr),
        .rd_valid     (res_rd_valid),
        .rd_data      (res_rd_data),
        .done_flag    (res_done),
        .pointer      (res_pointer),
        .search_count (res_count)
    );

endmodule
