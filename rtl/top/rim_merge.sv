// ============================================================================
// rim_merge.sv
// Merge of the four peak lists into eight candidates
// ============================================================================

module rim_merge (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              load,
    input  logic [28:0]       load_entry,
    input  logic              start,
    output logic              done,
    output logic [3:0]        cand_count,
    output logic [15:0]       cand_beam,
    output logic [15:0]       cand_ref,
    output logic [79:0]       cand_bin,
    output logic [127:0]      cand_power
);

    // The four peak lists are loaded in turn into one 32-entry shift
    // register, so entry 8b + k is beat k of beam b. Each pass rotates it
    // once, looking at the head only, for the strongest entry not yet used,
    // and keeps the earlier entry on equal power. The winner is then taken
    // or dropped.

    typedef enum logic [1:0] {
        IDLE,
        SCAN,
        DECIDE
    } state_t;

    state_t      state;
    logic        merge_clk;
    logic [4:0]  index;
    logic [31:0] used;
    logic        found;
    logic [4:0]  best_index;
    logic [1:0]  best_ref;
    logic [9:0]  best_bin;
    logic [15:0] best_power;

    rim_clock_gate u_gate (
        .clk         (clk),
        .enable      (start || done || state != IDLE),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    // ------------------------------------------------------------------------
    // Entry store
    // ------------------------------------------------------------------------

    logic        store_clk;
    logic        rotate;
    logic [28:0] entries [32];

    assign rotate = (state == SCAN);

    rim_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (load || rotate),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        entries[31] <= rotate ? entries[0] : load_entry;
        for (int position = 0; position < 31; position++) begin
            entries[position] <= entries[position + 1];
        end
    end

    // ------------------------------------------------------------------------
    // Entry fields
    // ------------------------------------------------------------------------

    logic [28:0] entry;
    logic        entry_valid;
    logic [1:0]  entry_ref;
    logic [9:0]  entry_bin;
    logic [15:0] entry_power;
    logic        entry_better;

    assign entry        = entries[0];
    assign entry_valid  = entry[28] && !used[index];
    assign entry_ref    = entry[27:26];
    assign entry_bin    = entry[25:16];
    assign entry_power  = entry[15:0];
    assign entry_better = entry_valid && (!found || entry_power > best_power);

    // ------------------------------------------------------------------------
    // Conflict with the candidates taken
    // ------------------------------------------------------------------------

    logic [1:0] best_beam;
    logic [7:0] conflict;

    assign best_beam = best_index[4:3];

    for (genvar taken = 0; taken < 8; taken++) begin : g_conflict
        logic [1:0]        taken_beam;
        logic [1:0]        taken_ref;
        logic [9:0]        taken_bin;
        logic signed [10:0] distance;

        assign taken_beam = cand_beam[2 * taken +: 2];
        assign taken_ref  = cand_ref[2 * taken +: 2];
        assign taken_bin  = cand_bin[10 * taken +: 10];
        assign distance   = signed'({1'b0, taken_bin}) - signed'({1'b0, best_bin});

        assign conflict[taken] = (4'(taken) < cand_count)
                              && (taken_ref == best_ref)
                              && (taken_beam != best_beam)
                              && (distance >= -11'sd1)
                              && (distance <= 11'sd1);
    end

    // ------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------

    always_ff @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            index      <= 5'd0;
            used       <= 32'd0;
            found      <= 1'b0;
            best_index <= 5'd0;
            best_ref   <= 2'd0;
            best_bin   <= 10'd0;
            best_power <= 16'd0;
            done       <= 1'b0;
            cand_count <= 4'd0;
            cand_beam  <= '0;
            cand_ref   <= '0;
            cand_bin   <= '0;
            cand_power <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= SCAN;
                        index      <= 5'd0;
                        used       <= 32'd0;
                        found      <= 1'b0;
                        cand_count <= 4'd0;
                        cand_beam  <= '0;
                        cand_ref   <= '0;
                        cand_bin   <= '0;
                        cand_power <= '0;
                    end
                end
                SCAN: begin
                    if (entry_better) begin
                        found      <= 1'b1;
                        best_index <= index;
                        best_ref   <= entry_ref;
                        best_bin   <= entry_bin;
                        best_power <= entry_power;
                    end
                    index <= index + 5'd1;
                    if (index == 5'd31) begin
                        state <= DECIDE;
                    end
                end
                DECIDE: begin
                    found <= 1'b0;
                    if (!found) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end else begin
                        used[best_index] <= 1'b1;
                        state            <= SCAN;
                        if (conflict == 8'd0) begin
                            // Slot writes by constant index: a select by
                            // cand_count is read back as a shift that runs
                            // below bit 0, which one simulator zeroes.
                            for (int slot = 0; slot < 8; slot++) begin
                                if (cand_count == 4'(slot)) begin
                                    cand_beam[2 * slot +: 2]    <= best_beam;
                                    cand_ref[2 * slot +: 2]     <= best_ref;
                                    cand_bin[10 * slot +: 10]   <= best_bin;
                                    cand_power[16 * slot +: 16] <= best_power;
                                end
                            end
                            cand_count <= cand_count + 4'd1;
                            if (cand_count == 4'd7) begin
                                state <= IDLE;
                                done  <= 1'b1;
                            end
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
