// ----------------------------------------------------------------------------
// bsd_mem_tag.sv -- behavioural 64 x 21 tag memory for the unit bench
// ----------------------------------------------------------------------------

module bsd_mem_tag (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic [20:0] memory [64];

  // power-up contents
  initial begin
    for (int word = 0; word < 64; word++) begin
      memory[word] = 21'($urandom);
    end
    rdata = 21'($urandom);
  end

  // A write leaves the output inverted from the written word, so that a
  // design relying on the output across a write fails.
  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
      rdata        <= ~wdata;
    end else if (ce) begin
      rdata <= memory[addr];
    end
  end

endmodule
