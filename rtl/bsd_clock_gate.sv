// ----------------------------------------------------------------------------
// bsd_clock_gate.sv -- integrated clock gate wrapper
// ----------------------------------------------------------------------------

module bsd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated rather than inferred so that the enable latch
  // closes on the rising edge in every simulator, as it does in silicon.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
