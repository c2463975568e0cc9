// ============================================================================
// rim_top.v
// Small top netlist whose net1 feeds two partition ports
// ============================================================================
module rim_top (clk,
    in,
    out,
    rst_n);
 input clk;
 input in;
 output out;
 input rst_n;

 wire net1;
 wire net2;

 sg13g2_buf_1 _1_ (.A(in),
    .X(net1));
 sg13g2_antennanp ANTENNA_1 (.A(net1));
 rim_beam u_beam0 (.clk(clk),
    .d(net1),
    .e(net1),
    .q(net2),
    .rst_n(rst_n));
 sg13g2_dfrbpq_1 _2_ (.CLK(clk),
    .D(net2),
    .RESET_B(rst_n),
    .Q(out));
endmodule
