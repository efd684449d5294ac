module rob_slice (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  TAPCELL_ASAP7_75t_R tap_0 ();
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(n3), .QN(y));
endmodule
