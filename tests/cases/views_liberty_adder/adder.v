// ============================================================================
// adder.v
// Full adder into a flop, the model writer's case
// ============================================================================

module adder_case (clk, a, b, c, q);
  input  clk, a, b, c;
  output q;

  wire carry_n, sum_n;

  FAx1_ASAP7_75t_L u_adder (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum_n));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(sum_n), .QN(q));
endmodule
