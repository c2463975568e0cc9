// ============================================================================
// rim_beam_history.sv
// Sample history ring and batch stream
// ============================================================================

module rim_beam_history #(
    parameter int LAG_ENGINES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_mode,
    input  logic        win_start,
    input  logic [13:0] win_length,
    input  logic [13:0] pos_limit,
    input  logic        write_pending,
    input  logic [9:0]  write_index,
    input  logic [15:0] write_sample,
    output logic        write_taken,
    output logic        stream_valid,
    output logic [15:0] stream_sample,
    output logic [8:0]  stream_time,
    output logic        stream_lead,
    output logic        stream_half,
    output logic        stream_flush
);

    localparam int BATCH = 256 + LAG_ENGINES;

    localparam logic [13:0] ENGINES      = 14'(LAG_ENGINES);
    localparam logic [13:0] REACH        = 14'(LAG_ENGINES + 257);
    localparam logic [8:0]  WHOLE_LAST   = 9'(BATCH - 1);
    localparam logic [8:0]  HALF_LAST    = 9'(BATCH);
    localparam logic [5:0]  FLUSH_CYCLES = 6'(LAG_ENGINES);

    // ------------------------------------------------------------------------
    // Committed samples
    // ------------------------------------------------------------------------

    logic [13:0] commit_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_count <= '0;
        end else if (win_start | clear) begin
            commit_count <= '0;
        end else if (write_taken) begin
            commit_count <= commit_count + 14'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Block schedule
    // ------------------------------------------------------------------------

    logic        running;
    logic        next_half;
    logic [13:0] block_base;
    logic [13:0] block_need;
    logic        block_ready;
    logic        start_whole;
    logic        start_half;
    logic        read_active;
    logic        read_half;
    logic        read_issue;
    logic        read_final;

    // The last block needs only the samples of the window
    assign block_ready = (commit_count >= block_need) | (commit_count == win_length);
    assign start_whole = running & ~read_active & ~next_half & block_ready;
    assign start_half  = running & ~read_active & next_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            next_half  <= 1'b0;
            block_base <= '0;
            block_need <= REACH;
        end else if (clear) begin
            running    <= 1'b0;
            next_half  <= 1'b0;
        end else if (win_start) begin
            running    <= 1'b1;
            next_half  <= 1'b0;
            block_base <= '0;
            block_need <= REACH;
        end else if (read_issue & read_final) begin
            next_half <= ~read_half;
            if (read_half) begin
                block_base <= block_base + ENGINES;
                block_need <= block_need + ENGINES;
                if (block_base + ENGINES >= pos_limit) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    logic [7:0] read_address;
    logic [6:0] read_words;
    logic       read_first;
    logic [1:0] read_offset;
    logic [2:0] reserved;
    logic       pop;
    logic [6:0] span;

    // Four buffer entries, counting the reads still on their way
    assign read_issue = read_active & (reserved < 3'd4);
    assign read_final = (read_words == 7'd1);

    // Words covering the batch from its offset in the first word
    assign span = 7'((9'(block_base[1:0]) + (next_half ? HALF_LAST : WHOLE_LAST) + 9'd4) >> 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active  <= 1'b0;
            read_half    <= 1'b0;
            read_first   <= 1'b0;
            read_offset  <= '0;
            read_words   <= '0;
            read_address <= '0;
        end else if (clear) begin
            read_active <= 1'b0;
        end else if (start_whole | start_half) begin
            read_active  <= 1'b1;
            read_half    <= next_half;
            read_first   <= 1'b1;
            read_offset  <= block_base[1:0];
            read_words   <= span;
            read_address <= block_base[9:2];
        end else if (read_issue) begin
            read_first   <= 1'b0;
            read_words   <= read_words - 7'd1;
            read_address <= read_address + 8'd1;
            if (read_final) begin
                read_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
        end else if (clear) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + 3'(read_issue) - 3'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // History SRAM
    // ------------------------------------------------------------------------

    logic        memory_req;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [63:0] memory_wdata;
    logic [15:0] mask_select;
    logic [63:0] memory_wmask;
    logic [63:0] memory_rdata;

    // Reads take priority, the held input sample waits for a free cycle
    assign write_taken = write_pending & ~read_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_req   <= 1'b0;
            memory_write <= 1'b0;
        end else begin
            memory_req   <= read_issue | write_taken;
            memory_write <= ~read_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            memory_address <= read_address;
        end else if (write_taken) begin
            memory_address <= write_index[9:2];
            memory_wdata   <= {4{write_sample}};
            for (int quarter = 0; quarter < 16; quarter++) begin
                mask_select[quarter] <= write_index[1:0] == 2'(quarter / 4);
            end
        end
    end

    // Each mask register drives four mask pins and the scan chain, within
    // the fanout limit of eight
    for (genvar quarter = 0; quarter < 16; quarter++) begin : g_mask
        assign memory_wmask[4*quarter +: 4] = {4{mask_select[quarter]}};
    end

    rim_sram_256x64 u_sram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .req       (memory_req),
        .write     (memory_write),
        .addr      (memory_address),
        .wdata     (memory_wdata),
        .wmask     (memory_wmask),
        .rdata     (memory_rdata)
    );

    // ------------------------------------------------------------------------
    // Read latency tags
    // ------------------------------------------------------------------------

    logic [2:0] tag_valid;
    logic [2:0] tag_first;
    logic [2:0] tag_half;
    logic [1:0] tag_offset [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else if (clear) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[1:0], read_issue};
        end
    end

    always_ff @(posedge clk) begin
        tag_first     <= {tag_first[1:0], read_first};
        tag_half      <= {tag_half[1:0], read_half};
        tag_offset[0] <= read_offset;
        tag_offset[1] <= tag_offset[0];
        tag_offset[2] <= tag_offset[1];
    end

    // ------------------------------------------------------------------------
    // Prefetch buffer
    // ------------------------------------------------------------------------

    logic [63:0] buffer_data   [4];
    logic [3:0]  buffer_first;
    logic [3:0]  buffer_half;
    logic [1:0]  buffer_offset [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  buffer_count;
    logic        push;

    assign push = tag_valid[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
        end else if (clear) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
        end else begin
            write_pointer <= write_pointer + 2'(push);
            read_pointer  <= read_pointer + 2'(pop);
            buffer_count  <= buffer_count + 3'(push) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            buffer_data[write_pointer]   <= memory_rdata;
            buffer_first[write_pointer]  <= tag_first[2];
            buffer_half[write_pointer]   <= tag_half[2];
            buffer_offset[write_pointer] <= tag_offset[2];
        end
    end

    // ------------------------------------------------------------------------
    // Sample stream
    // ------------------------------------------------------------------------

    logic       stream_active;
    logic       stream_start;
    logic       flushing;
    logic [5:0] flush_count;
    logic [1:0] sample_select;
    logic [8:0] sample_count;
    logic [8:0] sample_time;
    logic       sample_half;
    logic       sample_lead;
    logic       sample_end;

    assign flushing = (flush_count != '0);

    // Start once two words are buffered, so the stream never waits for the SRAM
    assign stream_start = ~stream_active & ~flushing & (buffer_count >= 3'd2)
                        & buffer_first[read_pointer];

    assign sample_lead = sample_half & (sample_count == '0);
    assign sample_end  = sample_count == (sample_half ? HALF_LAST : WHOLE_LAST);
    assign pop         = stream_active & ((sample_select == 2'd3) | sample_end);

    // An abort can leave a lane with a partial sum and an in-range chain
    // entry, and lane 0 sees no idle entry ahead of a batch. K idle entries at
    // every window start restart every lane before the first block.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_count <= '0;
        end else if (clear) begin
            flush_count <= '0;
        end else if (win_start) begin
            flush_count <= FLUSH_CYCLES;
        end else if (flushing) begin
            flush_count <= flush_count - 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            sample_select <= '0;
            sample_count  <= '0;
            sample_time   <= '0;
            sample_half   <= 1'b0;
        end else if (clear) begin
            stream_active <= 1'b0;
        end else if (stream_start) begin
            stream_active <= 1'b1;
            sample_select <= buffer_offset[read_pointer];
            sample_count  <= '0;
            sample_time   <= '0;
            sample_half   <= buffer_half[read_pointer];
        end else if (stream_active) begin
            sample_select <= sample_select + 2'd1;
            sample_count  <= sample_count + 9'd1;
            if (!sample_lead) begin
                sample_time <= sample_time + 9'd1;
            end
            if (sample_end) begin
                stream_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid <= 1'b0;
            stream_lead  <= 1'b0;
            stream_half  <= 1'b0;
            stream_flush <= 1'b0;
        end else begin
            stream_valid <= (stream_active | flushing) & ~clear;
            stream_lead  <= stream_active & sample_lead;
            stream_half  <= sample_half;
            stream_flush <= flushing;
        end
    end

    // Flush cycles carry a time past the reference, which no lane takes in range
    always_ff @(posedge clk) begin
        stream_sample <= buffer_data[read_pointer][16*sample_select +: 16];
        stream_time   <= flushing ? 9'd256 : sample_time;
    end

endmodule
