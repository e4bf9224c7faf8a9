// ----------------------------------------------------------------------------
// tb_collar.sv -- memory wrapper and MBIST collar bench
// ----------------------------------------------------------------------------

module tb_collar;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.533 clk = !clk;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Engine-side bus, shared by the wrappers under test
  // --------------------------------------------------------------------------

  logic       mbist_select     = 1'b0;
  logic [2:0] mbist_enable     = 3'b000;
  logic       mbist_write      = 1'b0;
  logic [7:0] mbist_address    = 8'd0;
  logic       mbist_background = 1'b0;
  logic       mbist_compare    = 1'b0;
  logic       mbist_expected   = 1'b0;
  logic [2:0] mbist_mismatch;

  // --------------------------------------------------------------------------
  // Wrappers: tag (1RW, 64 x 21), data (1RW, 256 x 128), heap (1R1W, 64 x 64)
  // --------------------------------------------------------------------------

  logic         tag_ce = 1'b0;
  logic         tag_we = 1'b0;
  logic [5:0]   tag_addr = 6'd0;
  logic [20:0]  tag_wdata = '0;
  logic [20:0]  tag_rdata;

  logic         data_ce = 1'b0;
  logic         data_we = 1'b0;
  logic [7:0]   data_addr = 8'd0;
  logic [127:0] data_wdata = '0;
  logic [127:0] data_rdata;

  logic         heap_read_enable = 1'b0;
  logic [5:0]   heap_read_address = 6'd0;
  logic [63:0]  heap_read_data;
  logic         heap_write_enable = 1'b0;
  logic [5:0]   heap_write_address = 6'd0;
  logic [63:0]  heap_write_data = '0;

  bsd_mem_tag u_tag (
    .clk              (clk),
    .ce               (tag_ce),
    .we               (tag_we),
    .addr             (tag_addr),
    .wdata            (tag_wdata),
    .rdata            (tag_rdata),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[0]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address[5:0]),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[0])
  );

  bsd_mem_data u_data (
    .clk              (clk),
    .ce               (data_ce),
    .we               (data_we),
    .addr             (data_addr),
    .wdata            (data_wdata),
    .rdata            (data_rdata),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[1]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[1])
  );

  bsd_mem_heap u_heap (
    .clk              (clk),
    .read_enable      (heap_read_enable),
    .read_address     (heap_read_address),
    .read_data        (heap_read_data),
    .write_enable     (heap_write_enable),
    .write_address    (heap_write_address),
    .write_data       (heap_write_data),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[2]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address[5:0]),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[2])
  );

  // --------------------------------------------------------------------------
  // Reference contents
  // --------------------------------------------------------------------------

  logic [20:0]  tag_model  [64];
  logic [127:0] data_model [256];
  logic [63:0]  heap_model [64];

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // --------------------------------------------------------------------------
  // Functional traffic: read data is due in the cycle after the access
  // --------------------------------------------------------------------------

  task automatic functional_traffic(input int cycles);
    logic         tag_read_due;
    logic [20:0]  tag_expected;
    logic         data_read_due;
    logic [127:0] data_expected;
    logic         heap_read_due;
    logic [63:0]  heap_expected;
    tag_read_due  = 1'b0;
    data_read_due = 1'b0;
    heap_read_due = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (tag_read_due)  check(tag_rdata === tag_expected, "tag read data");
      if (data_read_due) check(data_rdata === data_expected, "data read data");
      if (heap_read_due) check(heap_read_data === heap_expected, "heap read data");

      tag_ce    = ($urandom_range(0, 3) != 0);
      tag_we    = $urandom_range(0, 1);
      tag_addr  = 6'($urandom_range(0, 7));
      tag_wdata = 21'(random_word());
      tag_read_due = tag_ce && !tag_we;
      tag_expected = tag_model[tag_addr];
      if (tag_ce && tag_we) tag_model[tag_addr] = tag_wdata;

      data_ce    = ($urandom_range(0, 3) != 0);
      data_we    = $urandom_range(0, 1);
      data_addr  = 8'($urandom_range(0, 7) * 37);
      data_wdata = random_word();
      data_read_due = data_ce && !data_we;
      data_expected = data_model[data_addr];
      if (data_ce && data_we) data_model[data_addr] = data_wdata;

      // same-address read and write return the old word
      heap_read_enable   = ($urandom_range(0, 3) != 0);
      heap_write_enable  = $urandom_range(0, 1);
      heap_read_address  = 6'($urandom_range(0, 7));
      heap_write_address = ($urandom_range(0, 1) == 1) ? heap_read_address : 6'($urandom_range(0, 7));
      heap_write_data    = 64'(random_word());
      heap_read_due = heap_read_enable;
      heap_expected = heap_model[heap_read_address];
      if (heap_write_enable) heap_model[heap_write_address] = heap_write_data;
    end
    @(negedge clk);
    if (tag_read_due)  check(tag_rdata === tag_expected, "tag read data");
    if (data_read_due) check(data_rdata === data_expected, "data read data");
    if (heap_read_due) check(heap_read_data === heap_expected, "heap read data");
    tag_ce            = 1'b0;
    data_ce           = 1'b0;
    heap_read_enable  = 1'b0;
    heap_write_enable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Engine operations: the compare goes out one cycle after the read, and the
  // mismatch is due two cycles after that
  // --------------------------------------------------------------------------

  task automatic engine_write(input int macro, input logic [7:0] address, input logic value);
    @(negedge clk);
    mbist_enable     = 3'(1 << macro);
    mbist_write      = 1'b1;
    mbist_address    = address;
    mbist_background = value;
    @(negedge clk);
    mbist_enable     = 3'b000;
    mbist_write      = 1'b0;
  endtask

  task automatic engine_read(input int macro, input logic [7:0] address, input logic value,
                             input logic [2:0] expected_mismatch);
    @(negedge clk);
    mbist_enable   = 3'(1 << macro);
    mbist_write    = 1'b0;
    mbist_address  = address;
    @(negedge clk);
    mbist_enable   = 3'b000;
    mbist_compare  = 1'b1;
    mbist_expected = value;
    @(negedge clk);
    mbist_compare  = 1'b0;
    check(mbist_mismatch === 3'b000, "mismatch one cycle early");
    @(negedge clk);
    check(mbist_mismatch === expected_mismatch,
          $sformatf("mismatch %b, expected %b", mbist_mismatch, expected_mismatch));
    @(negedge clk);
    check(mbist_mismatch === 3'b000, "mismatch held too long");
  endtask

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    for (int i = 0; i < 64; i++) tag_model[i] = 'x;
    for (int i = 0; i < 256; i++) data_model[i] = 'x;
    for (int i = 0; i < 64; i++) heap_model[i] = 'x;

    // fill the addresses used, then run mixed traffic
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      tag_ce = 1'b1; tag_we = 1'b1; tag_addr = 6'(i); tag_wdata = 21'(random_word());
      tag_model[i] = tag_wdata;
      data_ce = 1'b1; data_we = 1'b1; data_addr = 8'(i * 37); data_wdata = random_word();
      data_model[i * 37] = data_wdata;
      heap_write_enable = 1'b1; heap_write_address = 6'(i); heap_write_data = 64'(random_word());
      heap_model[i] = heap_write_data;
    end
    @(negedge clk);
    tag_ce = 1'b0; data_ce = 1'b0; heap_write_enable = 1'b0;
    functional_traffic(2000);

    // ------------------------------------------------------------------------
    // Engine side: writes and compares through the collars
    // ------------------------------------------------------------------------
    @(negedge clk);
    mbist_select = 1'b1;

    // functional requests are ignored while selected
    tag_ce = 1'b1; tag_we = 1'b1; tag_addr = 6'd3; tag_wdata = '0;
    data_ce = 1'b1; data_we = 1'b1; data_addr = 8'd74; data_wdata = '0;
    heap_write_enable = 1'b1; heap_write_address = 6'd3; heap_write_data = '0;

    engine_write(0, 8'd3, 1'b1);
    engine_write(1, 8'd74, 1'b1);
    engine_write(2, 8'd3, 1'b1);
    engine_write(0, 8'd5, 1'b0);
    engine_write(1, 8'd111, 1'b0);
    engine_write(2, 8'd5, 1'b0);

    engine_read(0, 8'd3, 1'b1, 3'b000);
    engine_read(1, 8'd74, 1'b1, 3'b000);
    engine_read(2, 8'd3, 1'b1, 3'b000);
    engine_read(0, 8'd3, 1'b0, 3'b001);
    engine_read(1, 8'd74, 1'b0, 3'b010);
    engine_read(2, 8'd3, 1'b0, 3'b100);
    engine_read(0, 8'd5, 1'b0, 3'b000);
    engine_read(1, 8'd111, 1'b0, 3'b000);
    engine_read(2, 8'd5, 1'b0, 3'b000);
    engine_read(2, 8'd5, 1'b1, 3'b100);

    // a word that is neither all zeros nor all ones fails both compares
    engine_read(0, 8'd1, 1'b0, (tag_model[1] == '0) ? 3'b000 : 3'b001);
    engine_read(0, 8'd1, 1'b1, (tag_model[1] == '1) ? 3'b000 : 3'b001);

    // compare without a read of this macro
    @(negedge clk);
    mbist_compare  = 1'b1;
    mbist_expected = 1'b0;
    @(negedge clk);
    mbist_compare  = 1'b0;
    repeat (3) begin
      @(negedge clk);
      check(mbist_mismatch === 3'b000, "mismatch without a read");
    end

    @(negedge clk);
    mbist_select = 1'b0;
    tag_ce = 1'b0; data_ce = 1'b0; heap_write_enable = 1'b0;
    tag_model[3]   = '1;
    data_model[74] = '1;
    heap_model[3]  = '1;
    tag_model[5]   = '0;
    data_model[111] = '0;
    heap_model[5]  = '0;

    // engine writes are seen on the functional side
    @(negedge clk);
    tag_ce = 1'b1; tag_we = 1'b0; tag_addr = 6'd3;
    data_ce = 1'b1; data_we = 1'b0; data_addr = 8'd111;
    heap_read_enable = 1'b1; heap_read_address = 6'd3;
    @(negedge clk);
    check(tag_rdata === '1, "tag word written by the engine");
    check(data_rdata === '0, "data word written by the engine");
    check(heap_read_data === '1, "heap word written by the engine");
    tag_ce = 1'b0; data_ce = 1'b0; heap_read_enable = 1'b0;

    functional_traffic(500);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
