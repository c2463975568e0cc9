// ============================================================================
// rim_core_access.sv
// Core side of the AXI access path
// ============================================================================

module rim_core_access (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         core_srst,

    input  logic         ctrl_start,
    input  logic         ctrl_abort,
    output logic         core_start,
    output logic         core_abort,

    input  logic         acc_req,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]  acc_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         acc_ack,
    output logic [31:0]  acc_rdata,
    output logic         done_event,

    input  logic         core_busy,
    input  logic         search_saturated,
    input  logic         det_done,
    input  logic         res_done,
    input  logic [5:0]   res_pointer,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  res_count,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [127:0] beam_lags,
    input  logic [127:0] beam_busy_cycles,

    output logic         res_rd_req,
    output logic [7:0]   res_rd_addr,
    input  logic         res_rd_valid,
    input  logic [31:0]  res_rd_data
);

    // ------------------------------------------------------------------------
    // Control pulses
    // ------------------------------------------------------------------------

    logic start_seen;
    logic abort_seen;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_seen <= 1'b0;
            abort_seen <= 1'b0;
            core_start <= 1'b0;
            core_abort <= 1'b0;
        end else begin
            start_seen <= ctrl_start;
            abort_seen <= ctrl_abort;
            core_start <= ctrl_start && !start_seen;
            core_abort <= ctrl_abort && !abort_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Resource select
    // ------------------------------------------------------------------------

    logic [31:0] status_word;
    logic [31:0] resource_data;

    assign status_word = {res_count[7:0], 2'd0, res_pointer, 12'd0,
                          search_saturated, 1'b0, res_done, core_busy};

    always_comb begin
        case (acc_addr[4:0])
            5'h01:   resource_data = status_word;
            5'h10:   resource_data = beam_lags[31:0];
            5'h11:   resource_data = beam_lags[63:32];
            5'h12:   resource_data = beam_lags[95:64];
            5'h13:   resource_data = beam_lags[127:96];
            5'h14:   resource_data = beam_busy_cycles[31:0];
            5'h15:   resource_data = beam_busy_cycles[63:32];
            5'h16:   resource_data = beam_busy_cycles[95:64];
            5'h17:   resource_data = beam_busy_cycles[127:96];
            default: resource_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Request service
    // ------------------------------------------------------------------------

    // Served once per raised request. The AXI side drops the request on the
    // toggle and keeps it low for at least one aclk cycle before the next.
    logic answered;
    logic result_wait;
    logic done_hold;

    always_ff @(posedge clk) begin
        if (core_srst) begin
            answered    <= 1'b0;
            result_wait <= 1'b0;
            res_rd_req  <= 1'b0;
            res_rd_addr <= '0;
            acc_ack     <= 1'b0;
            acc_rdata   <= '0;
            done_hold   <= 1'b0;
            done_event  <= 1'b0;
        end else begin
            res_rd_req <= 1'b0;

            if (!acc_req) begin
                answered <= 1'b0;
            end else if (!answered && !result_wait) begin
                if (acc_addr[10]) begin
                    result_wait <= 1'b1;
                    res_rd_req  <= 1'b1;
                    res_rd_addr <= acc_addr[7:0];
                end else begin
                    answered  <= 1'b1;
                    acc_rdata <= resource_data;
                    acc_ack   <= !acc_ack;
                end
            end

            if (result_wait && res_rd_valid) begin
                result_wait <= 1'b0;
                answered    <= 1'b1;
                acc_rdata   <= res_rd_data;
                acc_ack     <= !acc_ack;
            end

            // Two cycles, so the AXI side samples it whatever the phase
            done_hold  <= det_done;
            done_event <= det_done || done_hold;
        end
    end

endmodule
