// ============================================================================
// vpu_clock_reset.sv
// Reset synchronizer, AXI clock divider and phase output
// ============================================================================

module vpu_clock_reset (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic axi_clk,
  output logic axi_phase
);

  logic rst_n_synchronized;
  logic reset_request;
  logic reset_q;
  logic phase_q;

  // Reset release
  vpu_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (core_clk),
    .d   (rst_n),
    .q   (rst_n_synchronized)
  );

  assign reset_request = !rst_n_synchronized;

  // Internal reset
  // Registered on axi_clk so that it changes only at edges that both clocks
  // share. The AXI readies and lk_ready can then be gated by it directly.
  always_ff @(posedge axi_clk) begin
    reset_q <= reset_request;
  end

  // The tester drives the reset directly in test mode
  assign reset = test_mode ? !rst_n : reset_q;

  // Divide by two
  // The phase register is set while a reset is requested or held, so the gate
  // passes every edge and the reset register and the AXI registers are clocked.
  always_ff @(posedge core_clk) begin
    if (reset_request | reset) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= !phase_q;
    end
  end

  vpu_clock_gate u_divider_gate (
    .clk         (core_clk),
    .enable      (phase_q),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = phase_q;

endmodule
