// ============================================================================
// rim_beam.v
// Small partition netlist with a second input port
// ============================================================================
module rim_beam (clk,
    d,
    e,
    q,
    rst_n);
 input clk;
 input d;
 input e;
 output q;
 input rst_n;

 wire net1;

 sg13g2_buf_1 _1_ (.A(d),
    .X(net1));
 sg13g2_dfrbpq_1 _2_ (.CLK(clk),
    .D(net1),
    .RESET_B(rst_n),
    .Q(q));
 sg13g2_antennanp ANTENNA_1 (.A(d));
 sg13g2_antennanp ANTENNA_2 (.A(e));
endmodule
