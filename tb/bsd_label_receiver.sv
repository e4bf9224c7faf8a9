// ----------------------------------------------------------------------------
// bsd_label_receiver.sv -- label stream receiver of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bsd_label_receiver (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lbl_valid,
  output logic         lbl_ready,
  input  logic [31:0]  lbl_data,

  input  logic [7:0]   pressure,
  input  logic [31:0]  random_seed,
  input  logic         stall
);

  import bsd_tb_pkg::*;

  logic [63:0] random_state;
  int          resets = 0;
  logic        hold;
  logic [31:0] data_last;

  always @(posedge clk or negedge rst_n) begin
    logic [63:0] state;
    logic [31:0] value;

    if (!rst_n) begin
      lbl_ready    <= 1'b0;
      hold         <= 1'b0;
      random_state <= random_start(random_seed, 32'h1b03 + resets);
      resets       <= resets + 1;
    end else begin
      state = random_state;

      // Hold rule
      if (hold) begin
        if (!lbl_valid) begin
          bench_fail("lbl_valid dropped before lbl_ready");
        end else if (lbl_data != data_last) begin
          bench_fail($sformatf("lbl_data changed while held: %h after %h", lbl_data, data_last));
        end
      end

      value        = next_random(state);
      lbl_ready    <= !(value[7:0] < pressure) && !stall;
      hold         <= lbl_valid && !lbl_ready;
      data_last    <= lbl_data;
      random_state <= state;
    end
  end

endmodule
