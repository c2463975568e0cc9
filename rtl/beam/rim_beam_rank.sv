// ============================================================================
// rim_beam_rank.sv
// Local-maximum test, peak list and peak output
// ============================================================================

module rim_beam_rank (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_en,
    input  logic             start,
    input  logic [10:0]      bin_count,
    input  logic [15:0]      threshold,
    output logic             rank_req,
    output logic [1:0]       rank_reference,
    output logic [7:0]       rank_address,
    input  logic [2:0][63:0] rank_rdata,
    output logic             pk_valid,
    output logic [28:0]      pk_data,
    output logic             pk_last,
    input  logic             pk_ready,
    output logic             done
);

    localparam int LIST = 8;

    // ------------------------------------------------------------------------
    // Scan sequence
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        SCAN,
        DRAIN,
        SEND
    } state_t;

    state_t      state;
    logic [10:0] step;
    logic [2:0]  drain_count;
    logic [2:0]  beat;
    logic        step_end;
    logic        take;

    assign step_end = (step == bin_count);
    assign take     = pk_valid & pk_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            step           <= '0;
            rank_reference <= '0;
            drain_count    <= '0;
            beat           <= '0;
        end else if (clear) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state          <= SCAN;
                        step           <= '0;
                        rank_reference <= '0;
                    end
                end
                SCAN: begin
                    if (step_end) begin
                        step <= '0;
                        if (rank_reference == 2'd2) begin
                            state       <= DRAIN;
                            drain_count <= '0;
                        end else begin
                            rank_reference <= rank_reference + 2'd1;
                        end
                    end else begin
                        step <= step + 11'd1;
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == 3'd6) begin
                        state <= SEND;
                        beat  <= '0;
                    end
                end
                SEND: begin
                    if (take) begin
                        beat <= beat + 3'd1;
                        if (beat == 3'd7) begin
                            state <= IDLE;
                        end
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    assign rank_req     = (state == SCAN) & (step[1:0] == 2'd0) & ~step_end;
    assign rank_address = step[9:2];

    // ------------------------------------------------------------------------
    // Read latency tags
    // ------------------------------------------------------------------------

    // Four stages to the read data, one for the lane of each reference and
    // one for the selected bin
    localparam int DEPTH = 6;

    logic [DEPTH-1:0] tag_valid;
    logic [DEPTH-1:0] tag_first;
    logic [DEPTH-1:0] tag_end;
    logic [1:0]       tag_lane      [DEPTH];
    logic [1:0]       tag_reference [DEPTH];
    logic [9:0]       tag_bin       [DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else if (clear) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[DEPTH-2:0], state == SCAN};
        end
    end

    always_ff @(posedge clk) begin
        tag_first        <= {tag_first[DEPTH-2:0], step == '0};
        tag_end          <= {tag_end[DEPTH-2:0], step_end};
        tag_lane[0]      <= step[1:0];
        tag_reference[0] <= rank_reference;
        tag_bin[0]       <= step[9:0];
        for (int stage = 1; stage < DEPTH; stage++) begin
            tag_lane[stage]      <= tag_lane[stage-1];
            tag_reference[stage] <= tag_reference[stage-1];
            tag_bin[stage]       <= tag_bin[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Bin selection
    // ------------------------------------------------------------------------

    // The lane is taken at each SRAM, from a copy of the lane tag of its own,
    // before the reference is chosen, so that no wide select spans the SRAM
    // column.
    logic [2:0][1:0]  lane_pick;
    logic [2:0][15:0] lane_word;
    logic [15:0]      value;

    always_ff @(posedge clk) begin
        for (int reference = 0; reference < 3; reference++) begin
            lane_pick[reference] <= tag_lane[DEPTH-4];
            lane_word[reference] <= rank_rdata[reference][16*lane_pick[reference] +: 16];
        end
    end

    always_ff @(posedge clk) begin
        case (tag_reference[DEPTH-2])
            2'd1:    value <= lane_word[1];
            2'd2:    value <= lane_word[2];
            default: value <= lane_word[0];
        endcase
    end

    // ------------------------------------------------------------------------
    // Three-bin window
    // ------------------------------------------------------------------------

    logic [15:0] previous;
    logic        previous_lower;
    logic [15:0] current;
    logic [9:0]  current_bin;
    logic        peak;

    // A neighbour outside the window counts as lower
    assign peak = (current > threshold)
                & (previous_lower | (current > previous))
                & (tag_end[DEPTH-1] | (current >= value));

    always_ff @(posedge clk) begin
        if (tag_valid[DEPTH-1]) begin
            previous       <= current;
            previous_lower <= tag_first[DEPTH-1];
            current        <= value;
            current_bin    <= tag_bin[DEPTH-1];
        end
    end

    logic        candidate_valid;
    logic [1:0]  candidate_reference;
    logic [9:0]  candidate_bin;
    logic [15:0] candidate_power;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= tag_valid[DEPTH-1] & ~tag_first[DEPTH-1] & peak & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        candidate_reference <= tag_reference[DEPTH-1];
        candidate_bin       <= current_bin;
        candidate_power     <= current;
    end

    // ------------------------------------------------------------------------
    // Peak list
    // ------------------------------------------------------------------------

    // Candidates arrive in reference and bin order, so a new entry goes
    // behind every entry of equal or higher power.
    logic             gated_clk;
    logic             list_clear;
    logic             list_enable;
    logic [LIST-1:0]  entry_valid;
    logic [1:0]       entry_reference [LIST];
    logic [9:0]       entry_bin       [LIST];
    logic [15:0]      entry_power     [LIST];
    logic [LIST-1:0]  keep;
    logic [LIST-1:0]  insert;

    assign list_clear  = (state == IDLE) & start;
    assign list_enable = list_clear | candidate_valid | take;

    rim_clock_gate u_gate (
        .clk         (clk),
        .enable      (list_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    for (genvar index = 0; index < LIST; index++) begin : g_keep
        assign keep[index] = entry_valid[index] & (entry_power[index] >= candidate_power);
        if (index == 0) begin : g_head
            assign insert[index] = ~keep[index];
        end else begin : g_tail
            assign insert[index] = ~keep[index] & keep[index-1];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            for (int index = 0; index < LIST; index++) begin
                entry_reference[index] <= '0;
                entry_bin[index]       <= '0;
                entry_power[index]     <= '0;
            end
        end else if (list_clear) begin
            entry_valid <= '0;
            for (int index = 0; index < LIST; index++) begin
                entry_reference[index] <= '0;
                entry_bin[index]       <= '0;
                entry_power[index]     <= '0;
            end
        end else if (take) begin
            entry_valid <= {1'b0, entry_valid[LIST-1:1]};
            for (int index = 0; index < LIST - 1; index++) begin
                entry_reference[index] <= entry_reference[index+1];
                entry_bin[index]       <= entry_bin[index+1];
                entry_power[index]     <= entry_power[index+1];
            end
            entry_reference[LIST-1] <= '0;
            entry_bin[LIST-1]       <= '0;
            entry_power[LIST-1]     <= '0;
        end else if (candidate_valid) begin
            for (int index = 0; index < LIST; index++) begin
                if (insert[index]) begin
                    entry_valid[index]     <= 1'b1;
                    entry_reference[index] <= candidate_reference;
                    entry_bin[index]       <= candidate_bin;
                    entry_power[index]     <= candidate_power;
                end
            end
            for (int index = 1; index < LIST; index++) begin
                if (!keep[index] && !insert[index]) begin
                    entry_valid[index]     <= entry_valid[index-1];
                    entry_reference[index] <= entry_reference[index-1];
                    entry_bin[index]       <= entry_bin[index-1];
                    entry_power[index]     <= entry_power[index-1];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Peak output
    // ------------------------------------------------------------------------

    // The state leaves SEND a cycle after seq_abort, so clear masks that cycle
    assign pk_valid = (state == SEND) & ~clear;
    assign pk_last  = pk_valid & (beat == 3'd7);
    assign pk_data  = {entry_valid[0], entry_reference[0], entry_bin[0], entry_power[0]};
    assign done     = take & (beat == 3'd7);

endmodule
