// ============================================================================
// kept_writer.sv
// Writer of a kept SRAM, with and without async registers
// ============================================================================

module kept_writer #(
    parameter bit ASYNC_ADDRESS = 1'b0,
    parameter bit ASYNC_COUNT   = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [31:0] data,
    output logic [31:0] read_data
);

    logic        request_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [31:0] data_q;
    logic [7:0]  count_q;

    // Request, write and data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            write_q   <= 1'b0;
        end else begin
            request_q <= write | read;
            write_q   <= write;
        end
        data_q <= {data[31:8], data[7:0] ^ count_q};
    end

    // Write count, cleared at once by rst_n in the deep bad case
    if (ASYNC_COUNT) begin : g_async_count
        always_ff @(posedge clk or negedge rst_n)
            if (!rst_n)
                count_q <= '0;
            else if (write)
                count_q <= count_q + 8'd1;
    end else begin : g_sync_count
        always_ff @(posedge clk)
            if (!rst_n)
                count_q <= '0;
            else if (write)
                count_q <= count_q + 8'd1;
    end

    // Address, cleared at once by rst_n in the bad case
    if (ASYNC_ADDRESS) begin : g_async
        always_ff @(posedge clk or negedge rst_n)
            if (!rst_n)
                address_q <= '0;
            else
                address_q <= address;
    end else begin : g_sync
        always_ff @(posedge clk)
            address_q <= address;
    end

    RM_IHPSG13_1P_256x32_c2_bm_bist u_peak_list (
        .A_CLK       (clk),
        .A_MEN       (request_q),
        .A_WEN       (write_q),
        .A_REN       (request_q & ~write_q),
        .A_ADDR      (write_q ? address_q : address_q + 8'd1),
        .A_DIN       (data_q ^ {24'h0, address_q}),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{write_q}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h0),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0)
    );

endmodule

module kept_bad (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [31:0] data,
    output logic [31:0] read_data
);
    kept_writer #(.ASYNC_ADDRESS(1'b1), .ASYNC_COUNT(1'b0)) u_writer (.*);
endmodule

module kept_good (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [31:0] data,
    output logic [31:0] read_data
);
    kept_writer #(.ASYNC_ADDRESS(1'b0), .ASYNC_COUNT(1'b0)) u_writer (.*);
endmodule

module kept_deep_bad (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [31:0] data,
    output logic [31:0] read_data
);
    kept_writer #(.ASYNC_ADDRESS(1'b0), .ASYNC_COUNT(1'b1)) u_writer (.*);
endmodule
