// ----------------------------------------------------------------------------
// BUFx2_ASAP7_75t_L.sv -- testbench model of the kit buffer
// ----------------------------------------------------------------------------

module BUFx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
