module rob_top (core_clk, a, y);
  input core_clk;
  input a;
  output y;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  rob_slice u_slice0 (.core_clk(core_clk), .a(n1), .y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(core_clk), .D(n2), .QN(y));
endmodule
