// ----------------------------------------------------------------------------
// fakeram_32x46.sv -- finished set macro model for the unit testbench
// ----------------------------------------------------------------------------

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [32];

  initial begin
    for (int word = 0; word < 32; word++) begin
      memory[word] = 46'({$urandom, $urandom});
    end
  end

  // Random data stands in for the X that the kit model drives after a cycle
  // without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 46'({$urandom, $urandom});
    end
  end

endmodule
