// ============================================================================
// rim_passthrough.sv
// Three-stage sample pass-through, west to east
// ============================================================================

module rim_passthrough (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [127:0] in_data,
    output logic         west_valid,
    output logic [127:0] west_data,
    output logic         out_valid,
    output logic [127:0] out_data
);

    logic         centre_valid;
    logic [127:0] centre_data;
    logic         east_valid;
    logic [127:0] east_data;

    // Valid stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_valid   <= 1'b0;
            centre_valid <= 1'b0;
            east_valid   <= 1'b0;
        end else begin
            west_valid   <= in_valid;
            centre_valid <= west_valid;
            east_valid   <= centre_valid;
        end
    end

    // Data stages
    always_ff @(posedge clk) begin
        west_data   <= in_data;
        centre_data <= west_data;
        east_data   <= centre_data;
    end

    assign out_valid = east_valid;
    assign out_data  = east_data;

endmodule
