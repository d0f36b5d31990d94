// A bad case for scripts/port_gates.py: m_axi_wready reaches a clock gate's
// enable through one gate, and prim_valid reaches a register through seven
// logic cells. The check must refuse both.
module binner(clk, test_mode, m_axi_wready, prim_valid, other, q1, q2);
  input clk;
  input test_mode;
  input m_axi_wready;
  input prim_valid;
  input other;
  output q1;
  output q2;
  wire enable, gclk, n1, n2, n3, n4, n5, n6, n7, n8;
  AND2x2_ASAP7_75t_R u_and (.A(m_axi_wready), .B(other), .Y(enable));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L u_gated (.CLK(gclk), .D(other), .QN(q1));
  NAND2xp5_ASAP7_75t_R u_l1 (.A(prim_valid), .B(other), .Y(n1));
  NOR2xp33_ASAP7_75t_R u_l2 (.A(n1), .B(other), .Y(n2));
  INVx1_ASAP7_75t_R u_i1 (.A(n2), .Y(n3));
  XOR2xp5_ASAP7_75t_R u_l3 (.A(n3), .B(other), .Y(n4));
  AO21x1_ASAP7_75t_R u_l4 (.A1(n4), .A2(other), .B(other), .Y(n5));
  OA21x2_ASAP7_75t_R u_l5 (.A1(n5), .A2(other), .B(other), .Y(n6));
  OR2x2_ASAP7_75t_R u_l6 (.A(n6), .B(other), .Y(n7));
  AND2x2_ASAP7_75t_R u_l7 (.A(n7), .B(other), .Y(n8));
  DFFHQNx1_ASAP7_75t_L u_deep (.CLK(clk), .D(n8), .QN(q2));
endmodule
