// ============================================================================
// rim_core_access.sv
// Core side of the AXI access path
// ============================================================================

module rim_core_access (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         core_srst,
    input  logic         scan_en,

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
            core_start <= 1'b0;
        end else begin
            start_seen <= ctrl_start;
            core_start <= ctrl_start && !start_seen;
        end
    end

    // The abort pulse cancels the peak-list writer, which loads the macro's
    // input registers from it, so it takes the core reset through D
    always_ff @(posedge clk) begin
        if (core_srst) begin
            abort_seen <= 1'b0;
            core_abort <= 1'b0;
        end else begin
            abort_seen <= ctrl_abort;
            core_abort <= ctrl_abort && !abort_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Request entry
    // ------------------------------------------------------------------------

    // The request and address are taken into the core domain before any
    // decode, so no path from an aclk register crosses the read multiplexer.
    logic       request;
    logic       result_access;
    logic [7:0] address;

    always_ff @(posedge clk) begin
        result_access <= acc_addr[10];
        address       <= acc_addr[7:0];
    end

    // ------------------------------------------------------------------------
    // Resource select
    // ------------------------------------------------------------------------

    logic [31:0] status_word;
    logic [9:0]  select;
    logic [31:0] resource_data;

    assign status_word = {res_count[7:0], 2'd0, res_pointer, 12'd0,
                          search_saturated, 1'b0, res_done, core_busy};

    always_ff @(posedge clk) begin
        select <= '0;
        if (result_access) begin
            select[9] <= 1'b1;
        end else begin
            case (address[4:0])
                5'h01:   select[0] <= 1'b1;
                5'h10:   select[1] <= 1'b1;
                5'h11:   select[2] <= 1'b1;
                5'h12:   select[3] <= 1'b1;
                5'h13:   select[4] <= 1'b1;
                5'h14:   select[5] <= 1'b1;
                5'h15:   select[6] <= 1'b1;
                5'h16:   select[7] <= 1'b1;
                5'h17:   select[8] <= 1'b1;
                default: ;
            endcase
        end
    end

    always_comb begin
        resource_data = 32'd0;
        for (int word = 0; word < 4; word++) begin
            resource_data |= {32{select[word + 1]}} & beam_lags[32*word +: 32];
            resource_data |= {32{select[word + 5]}} & beam_busy_cycles[32*word +: 32];
        end
        resource_data |= {32{select[0]}} & status_word;
        resource_data |= {32{select[9]}} & res_rd_data;
    end

    // ------------------------------------------------------------------------
    // Request service
    // ------------------------------------------------------------------------

    // Served once per raised request. The answer is a level, raised with its
    // data and held until the request falls, so the reset that clears it
    // never reads as an answer on the AXI side.
    logic answered;
    logic local_read;
    logic result_wait;
    logic done_hold;
    logic rdata_load;
    logic rdata_clk;
    logic address_load;
    logic address_clk;

    always_ff @(posedge clk) begin
        if (core_srst) begin
            request     <= 1'b0;
            answered    <= 1'b0;
            local_read  <= 1'b0;
            result_wait <= 1'b0;
            res_rd_req  <= 1'b0;
            acc_ack     <= 1'b0;
            done_hold   <= 1'b0;
            done_event  <= 1'b0;
        end else begin
            request    <= acc_req;
            res_rd_req <= 1'b0;
            local_read <= 1'b0;

            if (!request) begin
                answered <= 1'b0;
                acc_ack  <= 1'b0;
            end else if (!answered && !result_wait) begin
                if (result_access) begin
                    result_wait <= 1'b1;
                    res_rd_req  <= 1'b1;
                end else begin
                    answered   <= 1'b1;
                    local_read <= 1'b1;
                end
            end

            if (local_read && request) begin
                acc_ack <= 1'b1;
            end

            if (result_wait && res_rd_valid) begin
                result_wait <= 1'b0;
                answered    <= 1'b1;
                acc_ack     <= request;
            end

            // Two cycles, so the AXI side samples it whatever the phase
            done_hold  <= det_done;
            done_event <= det_done || done_hold;
        end
    end

    // Read data and result address, clock gated
    assign rdata_load   = core_srst || local_read || (result_wait && res_rd_valid);
    assign address_load = core_srst || (request && !answered && !result_wait && result_access);

    rim_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_load),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    rim_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge rdata_clk) begin
        acc_rdata <= core_srst ? 32'd0 : resource_data;
    end

    always_ff @(posedge address_clk) begin
        res_rd_addr <= core_srst ? 8'd0 : address;
    end

endmodule
