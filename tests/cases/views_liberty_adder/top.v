// ============================================================================
// top.v
// One instance of the adder case's model
// ============================================================================

module adder_top (clk, a, b, c, q);
  input  clk, a, b, c;
  output q;

  adder_case u_block (.clk(clk), .a(a), .b(b), .c(c), .q(q));
endmodule
