// ============================================================================
// asap7_icg.sv
// Behavioural model of the ICGx2 clock gate cell
// ============================================================================

// The module takes the cell name, which differs from the file name
// verilator lint_off DECLFILENAME
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
// verilator lint_on DECLFILENAME
