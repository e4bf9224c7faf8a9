// ----------------------------------------------------------------------------
// fakeram7_256x34.sv -- trie macro model for the unit testbench
// ----------------------------------------------------------------------------

module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] memory [256];

  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = 34'({$urandom, $urandom});
    end
  end

  // The kit model drives X after a cycle without ce_in; random data stands in
  // for X here, so a read that uses stale output fails the checks.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 34'({$urandom, $urandom});
    end
  end

endmodule
