module vt_pair (a, b, y);
  input a, b;
  output y;
  wire n;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_R u_inv (.A(n), .Y(y));
endmodule

module vt_over (clk, a, b, y);
  input clk, a, b;
  output [1:0] y;
  wire [3:0] n;
  vt_pair u_pair0 (.a(a), .b(b), .y(n[0]));
  vt_pair u_pair1 (.a(b), .b(a), .y(n[1]));
  AND2x2_ASAP7_75t_SL u_and (.A(n[0]), .B(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_buf (.A(n[2]), .Y(n[3]));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(n[3]), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(n[2]), .QN(y[1]));
  INVx1_ASAP7_75t_R u_inv0 (.A(a), .Y());
  INVx1_ASAP7_75t_R u_inv1 (.A(b), .Y());
  fakeram7_128x64 u_ram (.clk(clk));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  DECAPx2_ASAP7_75t_R u_decap ();
  FILLER_ASAP7_75t_R u_fill ();
endmodule
