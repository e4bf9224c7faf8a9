// ----------------------------------------------------------------------------
// bsd_mem_data.sv -- behavioural 256 x 128 data memory for the unit bench
// ----------------------------------------------------------------------------

module bsd_mem_data (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] memory [256];

  // power-up contents
  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = {$urandom, $urandom, $urandom, $urandom};
    end
    rdata = {$urandom, $urandom, $urandom, $urandom};
  end

  // The output is poisoned in every cycle without a read, as the kit's model
  // drives it to X, so a beat left waiting in the macro output is lost.
  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
      rdata        <= ~wdata;
    end else if (ce) begin
      rdata <= memory[addr];
    end else begin
      rdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
