// ============================================================================
// rim_results.sv
// Result record writer and peak-list memory
// ============================================================================

module rim_results (
    input  logic        clk,
    input  logic        srst,
    input  logic        scan_mode,
    input  logic        scan_en,

    input  logic        search_begin,
    input  logic        cancel,
    input  logic        clear_done,
    input  logic        record_write,
    input  logic        saturated,
    input  logic [1:0]  beam,
    input  logic [9:0]  delay_bin,
    input  logic [9:0]  nid,
    input  logic [15:0] pss_power,
    input  logic [15:0] sss_power,
    input  logic [7:0]  ratio,
    output logic        record_done,
    input  logic        finish,

    input  logic        rd_req,
    input  logic [7:0]  rd_addr,
    output logic        rd_valid,
    output logic [31:0] rd_data,

    output logic        done_flag,
    output logic [5:0]  pointer,
    output logic [15:0] search_count
);

    localparam int CELL_SLOTS = 8;

    // ------------------------------------------------------------------------
    // Cell IDs of the current search
    // ------------------------------------------------------------------------

    logic [CELL_SLOTS-1:0] cell_valid;
    logic [CELL_SLOTS-1:0] cell_match;
    logic [2:0]            cell_count;
    logic                  duplicate;

    assign duplicate = |cell_match;

    // ------------------------------------------------------------------------
    // Record words
    // ------------------------------------------------------------------------

    logic        writing;
    logic [1:0]  word_count;
    logic [1:0]  word;
    logic [15:0] record_count;
    logic [31:0] record_word;

    // Word 0, which holds the valid bit, goes last
    assign record_count = search_count + 16'd1;
    assign word         = word_count + 2'd1;

    always_comb begin
        case (word)
            2'd0:    record_word = {1'b1, 1'b1, saturated, beam, 1'b0, delay_bin, 6'd0, nid};
            2'd1:    record_word = {pss_power, sss_power};
            2'd2:    record_word = {record_count, 8'd0, ratio};
            default: record_word = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Peak-list access
    // ------------------------------------------------------------------------

    // A record write takes the cycle and a waiting read goes in the next
    // free one, so it returns every word written up to its own request.
    logic        sram_req;
    logic        sram_write;
    logic [7:0]  sram_addr;
    logic [31:0] sram_wdata;
    logic        read_wait;
    logic [7:0]  read_addr;
    logic        read_issued;
    logic        read_flight;

    // The macro keeps its contents through rst_n, and every register that
    // feeds its input registers takes the core reset through D, so that no
    // edge loads a write from values on both sides of a reset.
    always_ff @(posedge clk) begin
        if (srst) begin
            cell_valid   <= '0;
            cell_count   <= '0;
            writing      <= 1'b0;
            word_count   <= '0;
            record_done  <= 1'b0;
            pointer      <= '0;
            search_count <= '0;
            done_flag    <= 1'b0;
            read_wait    <= 1'b0;
            read_addr    <= '0;
            read_issued  <= 1'b0;
            read_flight  <= 1'b0;
            rd_valid     <= 1'b0;
        end else begin
            record_done <= 1'b0;
            read_issued <= 1'b0;
            read_flight <= read_issued;
            rd_valid    <= read_flight;

            if (search_begin) begin
                cell_valid <= '0;
                cell_count <= '0;
            end

            if (clear_done) begin
                done_flag <= 1'b0;
            end

            if (finish) begin
                done_flag    <= 1'b1;
                search_count <= record_count;
            end

            if (rd_req) begin
                read_wait <= 1'b1;
                read_addr <= rd_addr;
            end

            if (record_write && !writing && !cancel) begin
                if (duplicate) begin
                    record_done <= 1'b1;
                end else begin
                    writing                <= 1'b1;
                    word_count             <= '0;
                    cell_valid[cell_count] <= 1'b1;
                    cell_count             <= cell_count + 3'd1;
                end
            end

            if (writing && !cancel) begin
                word_count <= word_count + 2'd1;
                if (word_count == 2'd3) begin
                    writing     <= 1'b0;
                    record_done <= 1'b1;
                    pointer     <= pointer + 6'd1;
                end
            end else if (read_wait) begin
                read_wait   <= rd_req;
                read_issued <= 1'b1;
            end

            // An abort drops the rest of a record, and the pointer stays
            if (cancel) begin
                writing <= 1'b0;
            end
        end
    end

    // Macro inputs
    always_ff @(posedge clk) begin
        sram_req   <= 1'b0;
        sram_write <= 1'b0;
        if (writing && !cancel) begin
            sram_req   <= 1'b1;
            sram_write <= 1'b1;
            sram_addr  <= {pointer, word};
            sram_wdata <= record_word;
        end else if (read_wait) begin
            sram_req  <= 1'b1;
            sram_addr <= read_addr;
        end
    end

    // Cell ID store
    for (genvar slot = 0; slot < CELL_SLOTS; slot++) begin : g_cell
        logic       cell_clk;
        logic [9:0] cell_id;

        assign cell_match[slot] = cell_valid[slot] && cell_id == nid;

        rim_clock_gate u_gate (
            .clk         (clk),
            .enable      (record_write && !writing && !cancel && !duplicate && cell_count == 3'(slot)),
            .test_enable (scan_en),
            .gated_clk   (cell_clk)
        );

        always_ff @(posedge cell_clk) begin
            cell_id <= nid;
        end
    end

    rim_sram_256x32 u_peak_list (
        .clk       (clk),
        .scan_mode (scan_mode),
        .req       (sram_req),
        .write     (sram_write),
        .addr      (sram_addr),
        .wdata     (sram_wdata),
        .wmask     (32'hFFFF_FFFF),
        .rdata     (rd_data)
    );

endmodule
