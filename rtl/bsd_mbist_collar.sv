// ----------------------------------------------------------------------------
// bsd_mbist_collar.sv -- MBIST collar of one memory macro
// ----------------------------------------------------------------------------

module bsd_mbist_collar #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH    = 32,
  parameter bit TWO_PORT      = 1'b0
) (
  input  logic                     clk,

  // engine side
  input  logic                     mbist_select,
  input  logic                     mbist_enable,
  input  logic                     mbist_write,
  input  logic [ADDRESS_WIDTH-1:0] mbist_address,
  input  logic                     mbist_background,
  input  logic                     mbist_compare,
  input  logic                     mbist_expected,
  output logic                     mbist_mismatch,

  // functional side
  input  logic                     function_enable,
  input  logic                     function_write,
  input  logic [ADDRESS_WIDTH-1:0] function_address,
  input  logic [ADDRESS_WIDTH-1:0] function_write_address,
  input  logic [DATA_WIDTH-1:0]    function_write_data,

  // macro side
  output logic                     macro_enable,
  output logic                     macro_write,
  output logic [ADDRESS_WIDTH-1:0] macro_address,
  output logic [ADDRESS_WIDTH-1:0] macro_write_address,
  output logic [DATA_WIDTH-1:0]    macro_write_data,
  input  logic [DATA_WIDTH-1:0]    macro_read_data
);

  // --------------------------------------------------------------------------
  // Engine side registers
  // --------------------------------------------------------------------------

  logic                     test_write;
  logic                     test_read;
  logic [ADDRESS_WIDTH-1:0] test_address;
  logic                     test_background;
  logic                     compare_enable;
  logic                     expected_value;

  // These registers need no reset. The engine drives its bus idle whenever it
  // is not running, and it samples the mismatch bits only while it runs.
  always_ff @(posedge clk) begin
    test_write      <= mbist_enable && mbist_write;
    test_read       <= mbist_enable && !mbist_write;
    test_address    <= mbist_address;
    test_background <= mbist_background;
    compare_enable  <= mbist_compare && test_read;
    expected_value  <= mbist_expected;
  end

  // --------------------------------------------------------------------------
  // Macro input multiplexers
  // --------------------------------------------------------------------------

  assign macro_write      = mbist_select ? test_write                     : function_write;
  assign macro_address    = mbist_select ? test_address                   : function_address;
  assign macro_write_data = mbist_select ? {DATA_WIDTH{test_background}}  : function_write_data;

  generate
    if (TWO_PORT) begin : g_two_port
      assign macro_enable        = mbist_select ? test_read    : function_enable;
      assign macro_write_address = mbist_select ? test_address : function_write_address;
    end else begin : g_one_port
      logic test_enable;

      always_ff @(posedge clk) begin
        test_enable <= mbist_enable;
      end

      // A single-port macro has one address, so the separate write address
      // input is left unread.
      logic [ADDRESS_WIDTH-1:0] unused_write_address;
      assign unused_write_address = function_write_address;

      assign macro_enable        = mbist_select ? test_enable : function_enable;
      assign macro_write_address = macro_address;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    mbist_mismatch <= compare_enable && (macro_read_data != {DATA_WIDTH{expected_value}});
  end

endmodule
