// ============================================================================
// rim_sequencer.sv
// Search schedule, windows, shadows and peak-list collection
// ============================================================================

module rim_sequencer (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                core_srst,
    input  logic                scan_en,

    // Input samples
    input  logic                sample_valid,
    input  logic                frame_strobe,

    // Configuration, aclk domain
    input  logic [23:0]         reg_tdd_period,
    input  logic [23:0]         reg_win_start,
    input  logic [10:0]         reg_bins,
    input  logic [7:0]          reg_periods,
    input  logic [4:0]          reg_spacing,
    input  logic [3:0]          reg_phase,
    input  logic [23:0]         reg_nco_freq,
    input  logic [3:0]          reg_gain_shift,
    input  logic [2:0]          reg_acc_shift,
    input  logic [15:0]         reg_threshold,

    // Control
    input  logic                core_start,
    input  logic                core_abort,
    input  logic                det_done,
    output logic                core_busy,
    output logic                search_saturated,
    output logic                cand_start,

    // Datapath
    output logic                window_valid,
    output logic                window_first,
    output logic                window_last,
    output logic                datapath_enable,
    output logic                search_window,
    output logic                capture_window,
    output logic                capture_open,
    output logic [23:0]         nco_freq,
    output logic [3:0]          gain_shift,
    input  logic                capture_done,

    // Partitions
    output logic                seq_win_start,
    output logic                seq_first,
    output logic                seq_last,
    output logic [10:0]         seq_bins,
    output logic                seq_abort,
    output logic [2:0]          cfg_acc_shift,
    output logic [15:0]         cfg_threshold,
    input  logic [3:0]          beam_ready,
    input  logic [3:0]          beam_overflow,
    input  logic [3:0]          pk_valid,
    input  logic [3:0][28:0]    pk_data,
    input  logic [3:0]          pk_last,
    output logic [3:0]          pk_ready,

    // Merge
    output logic                merge_load,
    output logic [28:0]         merge_entry,
    output logic                merge_start,
    input  logic                merge_done,
    input  logic [3:0]          cand_count
);

    typedef enum logic [2:0] {
        IDLE,
        SEARCH,
        COLLECT,
        MERGE,
        CAPTURE,
        DETECT
    } state_t;

    state_t state;
    logic   start_accept;

    assign start_accept = core_start && (state == IDLE);

    // ------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------

    logic        shadow_clk;
    logic [23:0] tdd_period;
    logic [23:0] win_start;
    logic [10:0] bin_count;
    logic [7:0]  periods;
    logic [4:0]  spacing;
    logic [3:0]  phase;
    logic [3:0]  gain_shift_raw;

    rim_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (start_accept),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    // Reset to the register reset values, so the position counter runs on
    // the default period before the first search.
    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            tdd_period     <= 24'h0257FF;
            win_start      <= 24'h000040;
            bin_count      <= 11'd1024;
            periods        <= 8'd1;
            spacing        <= 5'd1;
            phase          <= 4'd0;
            nco_freq       <= 24'd0;
            gain_shift_raw <= 4'd4;
            cfg_acc_shift  <= 3'd0;
            cfg_threshold  <= 16'h0100;
        end else begin
            tdd_period     <= reg_tdd_period;
            win_start      <= reg_win_start;
            bin_count      <= reg_bins;
            periods        <= reg_periods;
            spacing        <= reg_spacing;
            phase          <= reg_phase;
            nco_freq       <= reg_nco_freq;
            gain_shift_raw <= reg_gain_shift;
            cfg_acc_shift  <= reg_acc_shift;
            cfg_threshold  <= reg_threshold;
        end
    end

    // Effective values
    logic [7:0]  periods_used;
    logic [4:0]  spacing_used;
    logic [15:0] search_length;
    logic [15:0] capture_length;
    logic [23:0] capture_position;

    always_comb begin
        if (bin_count == 11'd0) begin
            seq_bins = 11'd1;
        end else if (bin_count > 11'd1024) begin
            seq_bins = 11'd1024;
        end else begin
            seq_bins = bin_count;
        end
    end

    assign periods_used     = (periods == 8'd0) ? 8'd1 : periods;
    assign spacing_used     = (spacing == 5'd0) ? 5'd1 : spacing;
    assign gain_shift       = (gain_shift_raw > 4'd10) ? 4'd10 : gain_shift_raw;
    assign search_length    = 16'(seq_bins) * 16'd32 + 16'd1028;
    assign capture_length   = 16'(seq_bins) * 16'd32 + 16'd3312;
    assign capture_position = win_start - 24'd64;

    // ------------------------------------------------------------------------
    // Position counter
    // ------------------------------------------------------------------------

    // Each sample's position, the window match and the period's schedule
    // slot are prepared between samples, so that the arriving sample meets
    // only a few gates before the window decision.
    logic        strobe;
    logic [23:0] position;
    logic [23:0] next_position;
    logic        next_wraps;
    logic [23:0] open_position;
    logic        open_match;
    logic        open_at_zero;
    logic        period_begin;
    logic        position_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe        <= 1'b0;
            position      <= 24'd0;
            next_position <= 24'd0;
            next_wraps    <= 1'b0;
            open_match    <= 1'b0;
            open_at_zero  <= 1'b0;
        end else begin
            strobe        <= frame_strobe;
            next_wraps    <= (position == tdd_period);
            next_position <= (position == tdd_period) ? 24'd0 : position + 24'd1;
            open_match    <= (next_position == open_position);
            open_at_zero  <= (open_position == 24'd0);
            if (sample_valid) begin
                position <= strobe ? 24'd0 : next_position;
            end
        end
    end

    assign open_position = (state == CAPTURE) ? capture_position : win_start;
    assign period_begin  = strobe || next_wraps;
    assign position_hit  = strobe ? open_at_zero : open_match;

    // ------------------------------------------------------------------------
    // Period numbering and schedule slots
    // ------------------------------------------------------------------------

    logic       numbering;
    logic       numbered;
    logic [4:0] period_index;
    logic [4:0] next_period_index;
    logic       slot;
    logic       next_slot;

    // Numbering begins two cycles after the start, once the prepared slot
    // flag has seen the cleared numbering.
    assign next_period_index = (!numbered || period_index == spacing_used - 5'd1) ? 5'd0 : period_index + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            numbering    <= 1'b0;
            numbered     <= 1'b0;
            period_index <= 5'd0;
            slot         <= 1'b0;
            next_slot    <= 1'b0;
        end else begin
            numbering <= core_busy;
            next_slot <= (next_period_index == 5'(phase));
            if (start_accept) begin
                numbered <= 1'b0;
                slot     <= 1'b0;
            end else if (sample_valid && period_begin && numbering) begin
                numbered     <= 1'b1;
                period_index <= next_period_index;
                slot         <= next_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window start
    // ------------------------------------------------------------------------

    // The arming flag is registered, so it follows a state change one cycle
    // later, together with the window match of the new open position.
    logic        armed;
    logic        slot_now;
    logic        window_hit;
    logic        all_ready;
    logic        open_now;
    logic        window_open;
    logic [15:0] samples_left;
    logic [5:0]  drain;
    logic [7:0]  search_count;
    logic        last_search;

    assign slot_now    = period_begin ? next_slot : slot;
    assign window_hit  = sample_valid && armed && position_hit && slot_now && !window_open;
    assign open_now    = window_hit && (state == CAPTURE || all_ready);
    assign last_search = (search_count == periods_used - 8'd1);

    assign window_valid = sample_valid && (window_open || open_now);
    assign window_first = open_now;
    assign window_last  = sample_valid && window_open && (samples_left == 16'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed           <= 1'b0;
            all_ready       <= 1'b0;
            window_open     <= 1'b0;
            samples_left    <= 16'd0;
            drain           <= 6'd0;
            datapath_enable <= 1'b0;
            search_window   <= 1'b0;
            capture_window  <= 1'b0;
            capture_open    <= 1'b0;
            seq_win_start   <= 1'b0;
            seq_first       <= 1'b0;
            seq_last        <= 1'b0;
        end else begin
            armed         <= (state == SEARCH) || (state == CAPTURE && !capture_window);
            all_ready     <= &beam_ready;
            seq_win_start <= 1'b0;
            seq_first     <= 1'b0;
            seq_last      <= 1'b0;
            capture_open  <= 1'b0;

            if (core_abort && core_busy) begin
                window_open    <= 1'b0;
                search_window  <= 1'b0;
                capture_window <= 1'b0;
            end else if (open_now) begin
                window_open <= 1'b1;
                if (state == CAPTURE) begin
                    samples_left   <= capture_length - 16'd1;
                    search_window  <= 1'b0;
                    capture_window <= 1'b1;
                    capture_open   <= 1'b1;
                end else begin
                    samples_left   <= search_length - 16'd1;
                    search_window  <= 1'b1;
                    capture_window <= 1'b0;
                    seq_win_start  <= 1'b1;
                    seq_first      <= (search_count == 8'd0);
                    seq_last       <= last_search;
                end
            end else if (window_valid) begin
                samples_left <= samples_left - 16'd1;
                if (samples_left == 16'd1) begin
                    window_open <= 1'b0;
                end
            end

            // Keep the datapath clock on until the last sample has left it
            if (window_open || open_now) begin
                drain <= 6'd40;
            end else if (drain != 6'd0) begin
                drain <= drain - 6'd1;
            end
            datapath_enable <= window_open || open_now || (drain != 6'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Peak-list collection
    // ------------------------------------------------------------------------

    // The lists are taken one partition after the other, beam 0 first
    logic [1:0] collect_beam;
    logic       collect_last;

    always_comb begin
        pk_ready               = 4'd0;
        pk_ready[collect_beam] = (state == COLLECT);
    end

    assign merge_load   = pk_valid[collect_beam] && pk_ready[collect_beam];
    assign merge_entry  = pk_data[collect_beam];
    assign collect_last = merge_load && pk_last[collect_beam];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_beam <= 2'd0;
        end else if (start_accept) begin
            collect_beam <= 2'd0;
        end else if (collect_last) begin
            collect_beam <= collect_beam + 2'd1;
        end
    end

    // The saturation flag goes into the peak-list records, so it takes the
    // core reset through D and changes on clock edges alone
    always_ff @(posedge clk) begin
        if (core_srst || start_accept) begin
            search_saturated <= 1'b0;
        end else if (collect_last && beam_overflow[collect_beam]) begin
            search_saturated <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Search state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            core_busy    <= 1'b0;
            search_count <= 8'd0;
            seq_abort    <= 1'b0;
            merge_start  <= 1'b0;
            cand_start   <= 1'b0;
        end else begin
            seq_abort   <= 1'b0;
            merge_start <= 1'b0;
            cand_start  <= 1'b0;

            if (core_abort && core_busy) begin
                state     <= IDLE;
                core_busy <= 1'b0;
                seq_abort <= 1'b1;
            end else begin
                case (state)
                    IDLE: begin
                        if (core_start) begin
                            state        <= SEARCH;
                            core_busy    <= 1'b1;
                            search_count <= 8'd0;
                        end
                    end
                    SEARCH: begin
                        if (open_now) begin
                            search_count <= search_count + 8'd1;
                            if (last_search) begin
                                state <= COLLECT;
                            end
                        end
                    end
                    COLLECT: begin
                        if (collect_last && collect_beam == 2'd3) begin
                            state       <= MERGE;
                            merge_start <= 1'b1;
                        end
                    end
                    MERGE: begin
                        if (merge_done) begin
                            if (cand_count == 4'd0) begin
                                state      <= DETECT;
                                cand_start <= 1'b1;
                            end else begin
                                state <= CAPTURE;
                            end
                        end
                    end
                    CAPTURE: begin
                        if (capture_done) begin
                            state      <= DETECT;
                            cand_start <= 1'b1;
                        end
                    end
                    DETECT: begin
                        if (det_done) begin
                            state     <= IDLE;
                            core_busy <= 1'b0;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
