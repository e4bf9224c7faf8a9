// ----------------------------------------------------------------------------
// bsd_mem_heap.sv -- hypothesis heap register file, 64 x 64
// ----------------------------------------------------------------------------

module bsd_mem_heap (
  input  logic          clk,

  // functional ports
  input  logic          read_enable,
  input  logic [5:0]    read_address,
  output logic [63:0]   read_data,
  input  logic          write_enable,
  input  logic [5:0]    write_address,
  input  logic [63:0]   write_data,

  // MBIST
  input  logic          mbist_select,
  input  logic          mbist_enable,
  input  logic          mbist_write,
  input  logic [5:0]    mbist_address,
  input  logic          mbist_background,
  input  logic          mbist_compare,
  input  logic          mbist_expected,
  output logic          mbist_mismatch
);

  logic          macro_read_enable;
  logic          macro_write_enable;
  logic [5:0]    macro_read_address;
  logic [5:0]    macro_write_address;
  logic [63:0]   macro_write_data;

  bsd_mbist_collar #(
    .ADDRESS_WIDTH (6),
    .DATA_WIDTH    (64),
    .TWO_PORT      (1'b1)
  ) u_collar (
    .clk                    (clk),
    .mbist_select           (mbist_select),
    .mbist_enable           (mbist_enable),
    .mbist_write            (mbist_write),
    .mbist_address          (mbist_address),
    .mbist_background       (mbist_background),
    .mbist_compare          (mbist_compare),
    .mbist_expected         (mbist_expected),
    .mbist_mismatch         (mbist_mismatch),
    .function_enable        (read_enable),
    .function_write         (write_enable),
    .function_address       (read_address),
    .function_write_address (write_address),
    .function_write_data    (write_data),
    .macro_enable           (macro_read_enable),
    .macro_write            (macro_write_enable),
    .macro_address          (macro_read_address),
    .macro_write_address    (macro_write_address),
    .macro_write_data       (macro_write_data),
    .macro_read_data        (read_data)
  );

  // Both ports run on the core clock. Every write is a full word, in MBIST as
  // in function, so the mask is tied high and needs no multiplexer.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
