// ============================================================================
// rim_beam_accumulate.sv
// Bin accumulators across search periods
// ============================================================================

module rim_beam_accumulate (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_mode,
    input  logic [3:0]       first_period,
    input  logic             bin_valid,
    input  logic             bin_last,
    input  logic [9:0]       bin_index,
    input  logic [2:0][15:0] bin_value,
    input  logic             rank_req,
    input  logic [1:0]       rank_reference,
    input  logic [7:0]       rank_address,
    output logic [2:0][63:0] rank_rdata,
    output logic             window_done,
    output logic [2:0]       overflow
);

    // ------------------------------------------------------------------------
    // Staged bin
    // ------------------------------------------------------------------------

    // Bins arrive at least eight cycles apart, so the staged bin stays valid
    // through its read-modify-write and needs no copy along the pipeline.
    logic [3:0]       staged_valid;
    logic             staged_last;
    logic [7:0]       staged_address;
    logic [2:0][3:0]  staged_select;
    logic [2:0][15:0] staged_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_valid <= '0;
        end else begin
            staged_valid <= {4{bin_valid & ~clear}};
        end
    end

    // The lane is kept as a one-hot select per reference, so that no staged
    // register drives more than a few mask registers.
    always_ff @(posedge clk) begin
        if (bin_valid) begin
            staged_last    <= bin_last;
            staged_address <= bin_index[9:2];
            for (int reference = 0; reference < 3; reference++) begin
                staged_value[reference] <= bin_value[reference];
                for (int lane = 0; lane < 4; lane++) begin
                    staged_select[reference][lane] <= bin_index[1:0] == 2'(lane);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write sequence
    // ------------------------------------------------------------------------

    // A later period reads the word when the bin is staged and writes it back
    // three cycles later, five cycles before the next bin can read the word.
    // Each reference has its own copy of the sequence, so that the enables of
    // its write registers start next to its SRAM, and the completion and
    // saturation flags have a fourth.
    logic [3:0]      fresh;
    logic [3:0]      modify_read;
    logic [2:0][2:0] modify_pending;
    logic [2:0]      modify_write;
    logic [2:0]      flag_pending;

    assign fresh       = staged_valid & first_period;
    assign modify_read = staged_valid & ~first_period;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            modify_pending <= '0;
            flag_pending   <= '0;
        end else if (clear) begin
            modify_pending <= '0;
            flag_pending   <= '0;
        end else begin
            flag_pending <= {flag_pending[1:0], modify_read[3]};
            for (int reference = 0; reference < 3; reference++) begin
                modify_pending[reference] <= {modify_pending[reference][1:0], modify_read[reference]};
            end
        end
    end

    for (genvar reference = 0; reference < 3; reference++) begin : g_write
        assign modify_write[reference] = modify_pending[reference][2];
    end

    // ------------------------------------------------------------------------
    // Rank reads
    // ------------------------------------------------------------------------

    // A rank read waits one cycle in a register of its own reference, so
    // that only registers drive the long wires into the SRAM channels. The
    // rank's tags allow for the cycle.
    logic [2:0]      rank_pending;
    logic [2:0][7:0] rank_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rank_pending <= '0;
        end else begin
            for (int reference = 0; reference < 3; reference++) begin
                rank_pending[reference] <= rank_req & (rank_reference == 2'(reference));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int reference = 0; reference < 3; reference++) begin
            rank_word[reference] <= rank_address;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator SRAMs
    // ------------------------------------------------------------------------

    logic [2:0] sums_saturated;

    for (genvar reference = 0; reference < 3; reference++) begin : g_reference
        logic        memory_req;
        logic        memory_write;
        logic [7:0]  memory_address;
        logic [63:0] memory_wdata;
        logic [15:0] mask_select;
        logic [63:0] memory_wmask;
        logic [63:0] memory_rdata;
        logic [63:0] result;
        logic [3:0]  lane_saturated;
        logic        write_now;

        assign write_now = modify_write[reference] | fresh[reference];

        // Every lane of the word is summed under its own pins, which spread
        // over the SRAM's width, and the mask writes only the staged lane.
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            logic [16:0] total;

            assign total = 17'(memory_rdata[16*lane +: 16]) + 17'(staged_value[reference]);
            assign result[16*lane +: 16] = ~modify_write[reference] ? staged_value[reference]
                                         : total[16]                ? 16'hFFFF
                                         :                            total[15:0];
            assign lane_saturated[lane] = total[16];
        end

        assign sums_saturated[reference] = |(lane_saturated & staged_select[reference]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                memory_req   <= 1'b0;
                memory_write <= 1'b0;
            end else begin
                memory_req   <= (write_now | modify_read[reference] | rank_pending[reference]) & ~clear;
                memory_write <= write_now;
            end
        end

        always_ff @(posedge clk) begin
            if (write_now) begin
                memory_address <= staged_address;
                memory_wdata   <= result;
                for (int quarter = 0; quarter < 16; quarter++) begin
                    mask_select[quarter] <= staged_select[reference][quarter/4];
                end
            end else if (modify_read[reference]) begin
                memory_address <= staged_address;
            end else if (rank_pending[reference]) begin
                memory_address <= rank_word[reference];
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

        assign rank_rdata[reference] = memory_rdata;
    end

    // ------------------------------------------------------------------------
    // Completion and saturation
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_done <= 1'b0;
            overflow    <= '0;
        end else begin
            window_done <= (fresh[3] | flag_pending[2]) & staged_last & ~clear;
            overflow    <= {3{flag_pending[2] & ~clear}} & sums_saturated;
        end
    end

endmodule
