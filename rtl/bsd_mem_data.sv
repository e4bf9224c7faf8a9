// ----------------------------------------------------------------------------
// bsd_mem_data.sv -- cache data memory, 256 x 128
// ----------------------------------------------------------------------------

module bsd_mem_data (
  input  logic          clk,

  // functional port
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata,

  // MBIST
  input  logic          mbist_select,
  input  logic          mbist_enable,
  input  logic          mbist_write,
  input  logic [7:0]    mbist_address,
  input  logic          mbist_background,
  input  logic          mbist_compare,
  input  logic          mbist_expected,
  output logic          mbist_mismatch
);

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [127:0]  macro_wdata;

  bsd_mbist_collar #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (128),
    .TWO_PORT      (1'b0)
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
    .function_enable        (ce),
    .function_write         (we),
    .function_address       (addr),
    .function_write_address ('0),
    .function_write_data    (wdata),
    .macro_enable           (macro_ce),
    .macro_write            (macro_we),
    .macro_address          (macro_addr),
    // The macro has a single address, so the write address output stays open.
    /* verilator lint_off PINCONNECTEMPTY */
    .macro_write_address    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .macro_write_data       (macro_wdata),
    .macro_read_data        (rdata)
  );

  // Read data comes straight from the macro's output register.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
