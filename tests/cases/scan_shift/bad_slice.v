// Three short chains with two faults that only a shift shows: a flop of
// chain 1 has its scan enable tied low, and the flops of chain 2 sit behind a
// clock gate whose test enable is tied low.
module bin_slice (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire c0;
 wire c1;
 wire low;
 wire gated_clk;
 wire d;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 INVx1_ASAP7_75t_SL logic0 (.A(a1),
    .Y(d));
 SDFHx1_ASAP7_75t_L \a_reg[0]  (.CLK(clk),
    .D(d),
    .QN(a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \a_reg[1]  (.CLK(clk),
    .D(d),
    .QN(a1),
    .SE(scan_en),
    .SI(a0));
 SDFHx1_ASAP7_75t_L \a_reg[2]  (.CLK(clk),
    .D(d),
    .QN(a2),
    .SE(scan_en),
    .SI(a1));
 BUFx2_ASAP7_75t_L out0 (.A(a2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \b_reg[0]  (.CLK(clk),
    .D(d),
    .QN(b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \b_reg[1]  (.CLK(clk),
    .D(d),
    .QN(b1),
    .SE(low),
    .SI(b0));
 SDFHx1_ASAP7_75t_L \b_reg[2]  (.CLK(clk),
    .D(d),
    .QN(b2),
    .SE(scan_en),
    .SI(b1));
 BUFx2_ASAP7_75t_L out1 (.A(b2),
    .Y(scan_out[1]));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(low),
    .SE(low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \c_reg[0]  (.CLK(gated_clk),
    .D(d),
    .QN(c0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \c_reg[1]  (.CLK(gated_clk),
    .D(d),
    .QN(c1),
    .SE(scan_en),
    .SI(c0));
 INVx1_ASAP7_75t_L out2 (.A(c1),
    .Y(scan_out[2]));
 FILLER_ASAP7_75t_L FILLER_0_1 ();
endmodule
