// ============================================================================
// rim_beam_accumulate.sv
// Bin accumulators across search periods
// ============================================================================

module rim_beam_accumulate (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_mode,
    input  logic             first_period,
    input  logic [2:0]       acc_shift,
    input  logic             bin_valid,
    input  logic             bin_last,
    input  logic [9:0]       bin_index,
    input  logic [2:0][15:0] bin_value,
    input  logic             rank_req,
    input  logic [1:0]       rank_reference,
    input  logic [7:0]       rank_address,
    output logic [2:0][63:0] rank_rdata,
    output logic             window_done,
    output logic             overflow
);

    // ------------------------------------------------------------------------
    // Shift with rounding
    // ------------------------------------------------------------------------

    // Bins arrive at least eight cycles apart, so the staged bin stays valid
    // through its read-modify-write and needs no copy along the pipeline.
    logic             staged_valid;
    logic             staged_last;
    logic [7:0]       staged_address;
    logic [1:0]       staged_lane;
    logic [2:0][15:0] staged_value;
    logic [16:0]      rounding;

    assign rounding = (acc_shift == 3'd0) ? 17'd0 : (17'd1 << (acc_shift - 3'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= bin_valid & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        if (bin_valid) begin
            staged_last    <= bin_last;
            staged_address <= bin_index[9:2];
            staged_lane    <= bin_index[1:0];
            for (int reference = 0; reference < 3; reference++) begin
                staged_value[reference] <= 16'((17'(bin_value[reference]) + rounding) >> acc_shift);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write sequence
    // ------------------------------------------------------------------------

    // A later period reads the word when the bin is staged and writes it back
    // three cycles later, five cycles before the next bin can read the word.
    logic       fresh;
    logic       modify_read;
    logic [2:0] modify_pending;
    logic       modify_write;

    assign fresh       = staged_valid & first_period;
    assign modify_read = staged_valid & ~first_period;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            modify_pending <= '0;
        end else if (clear) begin
            modify_pending <= '0;
        end else begin
            modify_pending <= {modify_pending[1:0], modify_read};
        end
    end

    assign modify_write = modify_pending[2];

    // ------------------------------------------------------------------------
    // Accumulator SRAMs
    // ------------------------------------------------------------------------

    logic [2:0]       sums_saturated;
    logic [2:0][15:0] lane_value;

    for (genvar reference = 0; reference < 3; reference++) begin : g_reference
        logic        memory_req;
        logic        memory_write;
        logic [7:0]  memory_address;
        logic [63:0] memory_wdata;
        logic [63:0] memory_wmask;
        logic [63:0] memory_rdata;
        logic [16:0] total;
        logic [15:0] result;
        logic        rank_select;

        assign lane_value[reference] = memory_rdata[16*staged_lane +: 16];
        assign total  = 17'(lane_value[reference]) + 17'(staged_value[reference]);
        assign result = modify_write ? (total[16] ? 16'hFFFF : total[15:0]) : staged_value[reference];
        assign sums_saturated[reference] = total[16];
        assign rank_select = rank_req & (rank_reference == 2'(reference));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                memory_req   <= 1'b0;
                memory_write <= 1'b0;
            end else begin
                memory_req   <= (modify_write | fresh | modify_read | rank_select) & ~clear;
                memory_write <= modify_write | fresh;
            end
        end

        always_ff @(posedge clk) begin
            if (modify_write | fresh) begin
                memory_address <= staged_address;
                memory_wdata   <= {4{result}};
                for (int lane = 0; lane < 4; lane++) begin
                    memory_wmask[16*lane +: 16] <= {16{staged_lane == 2'(lane)}};
                end
            end else if (modify_read) begin
                memory_address <= staged_address;
            end else if (rank_select) begin
                memory_address <= rank_address;
            end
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
            overflow    <= 1'b0;
        end else begin
            window_done <= (fresh | modify_write) & staged_last & ~clear;
            overflow    <= modify_write & (|sums_saturated) & ~clear;
        end
    end

endmodule
