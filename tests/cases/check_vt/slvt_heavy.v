// ============================================================================
// slvt_heavy.v
// Netlist with too many SLVT cells
// ============================================================================

// Three SLVT cells of eight counted (37.5%), with a tap, a fill, a decap and
// a macro that are left out, and one hierarchical instance used twice.

module slvt_pair (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n));
  BUFx2_ASAP7_75t_L u_second (.A(n), .Y(y));
endmodule

module slvt_heavy (clk, a, y);
  input clk;
  input a;
  output y;
  wire [1:0] n;
  slvt_pair u_pair_0 (.a(a), .y(n[0]));
  slvt_pair u_pair_1 (.a(n[0]), .y(n[1]));
  DFFHQNx1_ASAP7_75t_SL \u_state_reg[0] (.CLK(clk), .D(n[1]), .QN(y));
  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(n[1]), .Y());
  INVx2_ASAP7_75t_R u_inverter (.A(a), .Y());
  TIELOx1_ASAP7_75t_L u_tie (.L());
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  DECAPx2_ASAP7_75t_R u_decap ();
  fakeregfile_128x64 u_macro (.rclk(clk), .wclk(clk));
endmodule
