// ----------------------------------------------------------------------------
// bsd_reset_sync.sv -- reset synchronizer
// ----------------------------------------------------------------------------

module bsd_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic reset_stage1;
  logic reset_stage2;

  // Assertion is asynchronous and release takes two clock edges. These are the
  // only asynchronous-reset flops in the design. The kit has no scan flop with
  // an asynchronous reset, so they stay outside the scan chains.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  assign rst_n = reset_stage2;

endmodule
