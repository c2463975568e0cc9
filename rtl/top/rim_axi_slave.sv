// ============================================================================
// rim_axi_slave.sv
// AXI4-Lite slave, register file and interrupt
// ============================================================================

module rim_axi_slave (
    input  logic        aclk,
    input  logic        axi_rst_n,
    input  logic        axi_srst,
    input  logic        core_rst_n,
    input  logic        core_srst,
    input  logic        scan_en,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        irq,

    output logic [23:0] reg_tdd_period,
    output logic [23:0] reg_win_start,
    output logic [10:0] reg_bins,
    output logic [7:0]  reg_periods,
    output logic [4:0]  reg_spacing,
    output logic [3:0]  reg_phase,
    output logic [23:0] reg_nco_freq,
    output logic [3:0]  reg_gain_shift,
    output logic [2:0]  reg_acc_shift,
    output logic [15:0] reg_threshold,

    output logic        ctrl_start,
    output logic        ctrl_abort,
    output logic        acc_req,
    output logic [10:0] acc_addr,
    input  logic        acc_ack,
    input  logic [31:0] acc_rdata,
    input  logic        done_event
);

    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;
    localparam logic [1:0]  RESP_DECERR = 2'b11;
    localparam logic [31:0] ID_VALUE    = 32'h5249_4D01;

    // ------------------------------------------------------------------------
    // Core reset state
    // ------------------------------------------------------------------------

    // Set at once by core_rst_n and held until core_srst has released, so it
    // never falls while the core response registers are still in reset.
    logic core_reset_state;
    logic core_in_reset;

    assign core_reset_state = !core_rst_n || core_srst;

    rim_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clk      (aclk),
        .rst_n    (axi_rst_n),
        .async_in (core_reset_state),
        .sync_out (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        TARGET_LOCAL,
        TARGET_CORE,
        TARGET_NONE
    } target_t;

    function automatic target_t decode(input logic [15:2] address);
        if (address[15:13] != 3'd0) begin
            return TARGET_NONE;
        end
        if (address[12]) begin
            return TARGET_CORE;
        end
        case (address[11:2])
            10'h001,
            10'h010, 10'h011, 10'h012, 10'h013,
            10'h014, 10'h015, 10'h016, 10'h017: return TARGET_CORE;
            default:                            return TARGET_LOCAL;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Transfer enable
    // ------------------------------------------------------------------------

    logic accept_enable;

    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            accept_enable <= 1'b0;
        end else begin
            accept_enable <= !axi_srst;
        end
    end

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------

    logic        aw_full;
    logic [15:2] aw_addr;
    logic        w_full;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        write_go;
    target_t     write_target;

    // accept_enable is low whenever axi_srst is set, so the readies carry no
    // term of axi_srst. Such a term gives a path from aresetn to the ports
    // through the scan bypass, which synthesis merges into the ready logic.
    assign s_axi_awready = accept_enable && !aw_full && !s_axi_bvalid;
    assign s_axi_wready  = accept_enable && !w_full && !s_axi_bvalid;
    assign write_go      = aw_full && w_full;
    assign write_target  = decode(aw_addr);

    logic aw_take;
    logic w_take;
    logic aw_clk;
    logic w_clk;

    assign aw_take = s_axi_awvalid && s_axi_awready;
    assign w_take  = s_axi_wvalid && s_axi_wready;

    rim_clock_gate u_aw_gate (
        .clk         (aclk),
        .enable      (aw_take),
        .test_enable (scan_en),
        .gated_clk   (aw_clk)
    );

    rim_clock_gate u_w_gate (
        .clk         (aclk),
        .enable      (w_take),
        .test_enable (scan_en),
        .gated_clk   (w_clk)
    );

    always_ff @(posedge aw_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            aw_addr <= '0;
        end else begin
            aw_addr <= s_axi_awaddr[15:2];
        end
    end

    always_ff @(posedge w_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            w_data <= '0;
            w_strb <= '0;
        end else begin
            w_data <= s_axi_wdata;
            w_strb <= s_axi_wstrb;
        end
    end

    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            aw_full      <= 1'b0;
            w_full       <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= RESP_OKAY;
        end else begin
            if (aw_take) begin
                aw_full <= 1'b1;
            end
            if (w_take) begin
                w_full <= 1'b1;
            end

            if (write_go) begin
                aw_full      <= 1'b0;
                w_full       <= 1'b0;
                s_axi_bvalid <= 1'b1;
                case (write_target)
                    TARGET_NONE: s_axi_bresp <= RESP_DECERR;
                    TARGET_CORE: s_axi_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
                    default:     s_axi_bresp <= RESP_OKAY;
                endcase
            end else if (s_axi_bvalid && s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [31:0] write_mask;
    logic [31:0] write_bits;
    logic        write_local;
    logic [9:0]  write_word;
    logic        irq_status_done;
    logic        irq_enable_done;

    assign write_mask  = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
    assign write_bits  = w_data & write_mask;
    assign write_local = write_go && write_target == TARGET_LOCAL;
    assign write_word  = aw_addr[11:2];

    // Register images by word address
    logic [31:0] image [32];

    always_comb begin
        image     = '{default: 32'd0};
        image[4]  = {8'd0, reg_tdd_period};
        image[5]  = {8'd0, reg_win_start};
        image[6]  = {21'd0, reg_bins};
        image[7]  = {24'd0, reg_periods};
        image[8]  = {20'd0, reg_phase, 3'd0, reg_spacing};
        image[9]  = {8'd0, reg_nco_freq};
        image[10] = {21'd0, reg_acc_shift, 4'd0, reg_gain_shift};
        image[11] = {16'd0, reg_threshold};
        image[12] = {31'd0, irq_status_done};
        image[13] = {31'd0, irq_enable_done};
        image[31] = ID_VALUE;
    end

    logic [23:0] write_value;

    assign write_value = 24'((image[write_word[4:0]] & ~write_mask) | write_bits);

    // Reset through D only, because the core samples these registers. Each
    // configuration word is clocked through a gate of its own, opened by a
    // write to the word or by the synchronous reset.
    localparam int FIRST_WORD = 4;
    localparam int LAST_WORD  = 11;

    logic [LAST_WORD:FIRST_WORD] word_clk;

    for (genvar word = FIRST_WORD; word <= LAST_WORD; word++) begin : g_word
        rim_clock_gate u_gate (
            .clk         (aclk),
            .enable      (axi_srst || (write_local && write_word == 10'(word))),
            .test_enable (scan_en),
            .gated_clk   (word_clk[word])
        );
    end

    always_ff @(posedge word_clk[4]) begin
        reg_tdd_period <= axi_srst ? 24'h0257FF : write_value[23:0];
    end

    always_ff @(posedge word_clk[5]) begin
        reg_win_start <= axi_srst ? 24'h000040 : write_value[23:0];
    end

    always_ff @(posedge word_clk[6]) begin
        reg_bins <= axi_srst ? 11'd1024 : write_value[10:0];
    end

    always_ff @(posedge word_clk[7]) begin
        reg_periods <= axi_srst ? 8'd1 : write_value[7:0];
    end

    always_ff @(posedge word_clk[8]) begin
        reg_spacing <= axi_srst ? 5'd1 : write_value[4:0];
        reg_phase   <= axi_srst ? 4'd0 : write_value[11:8];
    end

    always_ff @(posedge word_clk[9]) begin
        reg_nco_freq <= axi_srst ? 24'd0 : write_value[23:0];
    end

    always_ff @(posedge word_clk[10]) begin
        reg_gain_shift <= axi_srst ? 4'd4 : write_value[3:0];
        reg_acc_shift  <= axi_srst ? 3'd0 : write_value[10:8];
    end

    always_ff @(posedge word_clk[11]) begin
        reg_threshold <= axi_srst ? 16'h0100 : write_value[15:0];
    end

    always_ff @(posedge aclk) begin
        if (axi_srst) begin
            irq_enable_done <= 1'b0;
            irq_status_done <= 1'b0;
            ctrl_start      <= 1'b0;
            ctrl_abort      <= 1'b0;
        end else begin
            ctrl_start <= write_local && write_word == 10'h000 && write_bits[0];
            ctrl_abort <= write_local && write_word == 10'h000 && write_bits[1];

            if (write_local && write_word == 10'h00D) begin
                irq_enable_done <= write_value[0];
            end

            // A new DONE wins over a clear in the same cycle
            if (done_event) begin
                irq_status_done <= 1'b1;
            end else if (write_local && write_word == 10'h00C && write_bits[0]) begin
                irq_status_done <= 1'b0;
            end
        end
    end

    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_status_done && irq_enable_done;
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    logic        read_busy;
    logic        read_pending;
    logic        core_answer;
    target_t     read_target;
    logic        read_take;
    logic        core_take;
    logic        rdata_load;
    logic [31:0] rdata_next;
    logic [1:0]  rresp_next;
    logic        rdata_clk;

    assign s_axi_arready = accept_enable && !read_busy;
    assign read_target   = decode(s_axi_araddr[15:2]);
    assign read_take     = s_axi_arvalid && s_axi_arready;
    assign core_take     = read_take && read_target == TARGET_CORE && !core_in_reset;
    assign core_answer   = read_pending && (core_in_reset || (acc_req && acc_ack));

    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            read_busy    <= 1'b0;
            read_pending <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            if (read_take) begin
                read_busy <= 1'b1;
                if (core_take) begin
                    read_pending <= 1'b1;
                end else begin
                    s_axi_rvalid <= 1'b1;
                end
            end

            if (core_answer) begin
                read_pending <= 1'b0;
                s_axi_rvalid <= 1'b1;
            end

            if (s_axi_rvalid && s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
                read_busy    <= 1'b0;
            end
        end
    end

    // Read data and response, clock gated: loaded with the response, data
    // zero on SLVERR and DECERR
    assign rdata_load = (read_take && !core_take) || core_answer;

    always_comb begin
        rdata_next = '0;
        rresp_next = RESP_OKAY;
        if (read_pending) begin
            if (core_in_reset) begin
                rresp_next = RESP_SLVERR;
            end else begin
                rdata_next = acc_rdata;
            end
        end else begin
            case (read_target)
                TARGET_LOCAL: begin
                    if (s_axi_araddr[11:7] == 5'd0) begin
                        rdata_next = image[s_axi_araddr[6:2]];
                    end
                end
                TARGET_NONE: rresp_next = RESP_DECERR;
                default:     rresp_next = RESP_SLVERR;
            endcase
        end
    end

    rim_clock_gate u_rdata_gate (
        .clk         (aclk),
        .enable      (rdata_load),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_rdata <= '0;
            s_axi_rresp <= RESP_OKAY;
        end else begin
            s_axi_rdata <= rdata_next;
            s_axi_rresp <= rresp_next;
        end
    end

    // ------------------------------------------------------------------------
    // Core access request
    // ------------------------------------------------------------------------

    // A request is raised once the answer to the one before has fallen, and
    // held until its own answer or the core reset state ends it.
    always_ff @(posedge aclk) begin
        if (axi_srst) begin
            acc_req <= 1'b0;
        end else if (core_answer) begin
            acc_req <= 1'b0;
        end else if ((core_take || read_pending) && !acc_ack) begin
            acc_req <= 1'b1;
        end
    end

    logic address_clk;

    rim_clock_gate u_address_gate (
        .clk         (aclk),
        .enable      (axi_srst || core_take),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        acc_addr <= axi_srst ? 11'd0 : s_axi_araddr[12:2];
    end

endmodule
