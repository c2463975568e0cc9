// ============================================================================
// rim_decimator.sv
// Two half-band decimate-by-two stages, four antennas
// ============================================================================

module rim_decimator (
    input  logic        clk,
    input  logic        datapath_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [1:0]  in_antenna,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic [1:0]  out_antenna,
    output logic        out_first,
    output logic        out_last,
    output logic [31:0] out_data
);

    // Antennas arrive in turn, 0 to 3, so one 24-entry delay line holds six
    // samples of every antenna and tap 4j+3 is the same antenna j+1 samples
    // back. Taps older than the window start are masked to zero.

    logic        stream_valid   [3];
    logic [1:0]  stream_antenna [3];
    logic        stream_first   [3];
    logic        stream_last    [3];
    logic [31:0] stream_data    [3];

    assign stream_valid[0]   = in_valid;
    assign stream_antenna[0] = in_antenna;
    assign stream_first[0]   = in_first;
    assign stream_last[0]    = in_last;
    assign stream_data[0]    = in_data;

    function automatic logic [15:0] saturate_16(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'h7FFF;
        end else if (value < -17'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    for (genvar stage = 0; stage < 2; stage++) begin : g_stage

        // --------------------------------------------------------------------
        // Sample age since the window start
        // --------------------------------------------------------------------

        // The tap masks of the next sample are prepared from the saturating
        // age, so antenna 0 only selects between them and zero.
        logic       valid;
        logic [1:0] antenna;
        logic       first;
        logic       begins;
        logic [2:0] age;
        logic [2:0] new_age;
        logic       odd;
        logic       current_odd;
        logic [3:0] mask;
        logic [3:0] next_mask;
        logic [3:0] current_mask;
        logic       compute;
        logic       is_second;

        assign valid   = stream_valid[stage];
        assign antenna = stream_antenna[stage];
        assign first   = stream_first[stage];
        assign begins  = valid && (antenna == 2'd0);

        assign current_odd  = (antenna != 2'd0) ? odd  : (!first && !odd);
        assign current_mask = (antenna != 2'd0) ? mask : (first ? 4'd0 : next_mask);
        assign new_age      = first ? 3'd0 : (age == 3'd7) ? age : age + 3'd1;

        function automatic logic [3:0] tap_mask(input logic [2:0] sample_age);
            return {sample_age >= 3'd6, sample_age >= 3'd4, sample_age >= 3'd3, sample_age >= 3'd2};
        endfunction

        always_ff @(posedge datapath_clk) begin
            if (begins) begin
                age       <= new_age;
                odd       <= current_odd;
                mask      <= current_mask;
                next_mask <= tap_mask((new_age == 3'd7) ? new_age : new_age + 3'd1);
            end
        end

        assign compute   = valid && current_odd;
        assign is_second = (antenna != 2'd0) ? (age == 3'd1) : (!first && age == 3'd0);

        // --------------------------------------------------------------------
        // Delay line and taps
        // --------------------------------------------------------------------

        logic        delay_clk;
        logic [31:0] delay [24];

        rim_clock_gate u_delay_gate (
            .clk         (datapath_clk),
            .enable      (valid),
            .test_enable (scan_en),
            .gated_clk   (delay_clk)
        );

        always_ff @(posedge delay_clk) begin
            delay[0] <= stream_data[stage];
            for (int index = 1; index < 24; index++) begin
                delay[index] <= delay[index - 1];
            end
        end

        logic [31:0] tap_0;
        logic [31:0] tap_2;
        logic [31:0] tap_3;
        logic [31:0] tap_4;
        logic [31:0] tap_6;

        assign tap_0 = stream_data[stage];
        assign tap_2 = current_mask[0] ? delay[7]  : 32'd0;
        assign tap_3 = current_mask[1] ? delay[11] : 32'd0;
        assign tap_4 = current_mask[2] ? delay[15] : 32'd0;
        assign tap_6 = current_mask[3] ? delay[23] : 32'd0;

        // --------------------------------------------------------------------
        // Filter arithmetic, h = [-1, 0, 9, 16, 9, 0, -1]
        // --------------------------------------------------------------------

        logic signed [16:0] inner_i;
        logic signed [16:0] inner_q;
        logic signed [16:0] outer_i;
        logic signed [16:0] outer_q;
        logic signed [15:0] centre_i;
        logic signed [15:0] centre_q;
        logic               tap_clk;

        rim_clock_gate u_tap_gate (
            .clk         (datapath_clk),
            .enable      (compute),
            .test_enable (scan_en),
            .gated_clk   (tap_clk)
        );

        always_ff @(posedge tap_clk) begin
            inner_i  <= 17'(signed'(tap_2[31:16])) + 17'(signed'(tap_4[31:16]));
            inner_q  <= 17'(signed'(tap_2[15:0]))  + 17'(signed'(tap_4[15:0]));
            outer_i  <= 17'(signed'(tap_0[31:16])) + 17'(signed'(tap_6[31:16]));
            outer_q  <= 17'(signed'(tap_0[15:0]))  + 17'(signed'(tap_6[15:0]));
            centre_i <= tap_3[31:16];
            centre_q <= tap_3[15:0];
        end

        // Bits 4:0 fall away in the shift
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [21:0] sum_i;
        logic signed [21:0] sum_q;
        /* verilator lint_on UNUSEDSIGNAL */

        always_ff @(posedge datapath_clk) begin
            sum_i <= (22'(inner_i) <<< 3) + 22'(inner_i) + (22'(centre_i) <<< 4) - 22'(outer_i) + 22'sd16;
            sum_q <= (22'(inner_q) <<< 3) + 22'(inner_q) + (22'(centre_q) <<< 4) - 22'(outer_q) + 22'sd16;
        end

        logic [31:0] result;

        always_ff @(posedge datapath_clk) begin
            result <= {saturate_16(sum_i[21:5]), saturate_16(sum_q[21:5])};
        end

        // --------------------------------------------------------------------
        // Tags
        // --------------------------------------------------------------------

        // The first output is computed from input sample 1 and the last from
        // the window's last input sample, which always has an odd index.
        logic [2:0] tag_valid;
        logic [1:0] tag_antenna [3];
        logic [2:0] tag_first;
        logic [2:0] tag_last;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tag_valid <= '0;
            end else begin
                tag_valid <= {tag_valid[1:0], compute};
            end
        end

        always_ff @(posedge datapath_clk) begin
            tag_antenna[0] <= antenna;
            tag_antenna[1] <= tag_antenna[0];
            tag_antenna[2] <= tag_antenna[1];
            tag_first      <= {tag_first[1:0], is_second};
            tag_last       <= {tag_last[1:0], stream_last[stage]};
        end

        assign stream_valid[stage + 1]   = tag_valid[2];
        assign stream_antenna[stage + 1] = tag_antenna[2];
        assign stream_first[stage + 1]   = tag_first[2];
        assign stream_last[stage + 1]    = tag_last[2];
        assign stream_data[stage + 1]    = result;

    end

    assign out_valid   = stream_valid[2];
    assign out_antenna = stream_antenna[2];
    assign out_first   = stream_first[2];
    assign out_last    = stream_last[2];
    assign out_data    = stream_data[2];

endmodule
