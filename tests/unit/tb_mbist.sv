// ----------------------------------------------------------------------------
// tb_mbist.sv -- MBIST engine, TAP and all ten memory wrappers
// ----------------------------------------------------------------------------

module tb_mbist;

  logic clk = 1'b0;
  logic raw_rst_n = 1'b1;
  logic rst_n;
  int   errors = 0;

  always #0.533 clk = !clk;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 30) $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Resets are asserted just after time zero so that the asynchronous
  // assertion in the reset synchronizers sees an edge.
  initial begin
    #0.1;
    raw_rst_n = 1'b0;
  end

  bsd_reset_sync u_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .rst_n     (rst_n)
  );

  // --------------------------------------------------------------------------
  // TAP and engine
  // --------------------------------------------------------------------------

  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic       tdo_en;
  logic       tap_in_reset;
  logic       mbist_run_toggle;

  logic       quiesce_request;
  logic       quiesce_done = 1'b0;
  logic       locked;
  logic       running;
  logic       done;
  logic [9:0] fail;

  logic       mbist_select;
  logic [9:0] mbist_enable;
  logic       mbist_write;
  logic [7:0] mbist_address;
  logic       mbist_background;
  logic       mbist_compare;
  logic       mbist_expected;
  logic [9:0] mbist_mismatch;

  `include "tap_tasks.svh"

  bsd_tap u_tap (
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .tap_in_reset     (tap_in_reset),
    .mbist_run_toggle (mbist_run_toggle),
    .clk              (clk),
    .rst_n            (rst_n),
    .raw_rst_n        (raw_rst_n),
    .mbist_running    (running),
    .mbist_done       (done),
    .mbist_fail       (fail)
  );

  bsd_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .tap_run_toggle   (mbist_run_toggle),
    .tap_in_reset     (tap_in_reset),
    .quiesce_request  (quiesce_request),
    .quiesce_done     (quiesce_done),
    .locked           (locked),
    .running          (running),
    .done             (done),
    .fail             (fail),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch)
  );

  // --------------------------------------------------------------------------
  // Memories, in engine index order
  // --------------------------------------------------------------------------

  localparam int DEPTH [10] = '{256, 256, 64, 256, 256, 256, 256, 64, 64, 32};
  localparam int WIDTH [10] = '{34, 34, 21, 128, 128, 128, 128, 64, 64, 46};

  // functional ports of the single-port memories, indices 0..6 and 9
  logic         ce    [10];
  logic         we    [10];
  logic [7:0]   addr  [10];
  logic [127:0] wdata [10];
  logic [127:0] rdata [10];

  // functional ports of the heap memories, indices 7 and 8
  logic         heap_read_enable   [7:8];
  logic [5:0]   heap_read_address  [7:8];
  logic         heap_write_enable  [7:8];
  logic [5:0]   heap_write_address [7:8];
  logic [63:0]  heap_write_data    [7:8];

  initial begin
    for (int i = 0; i < 10; i++) begin
      ce[i] = 1'b0;
      we[i] = 1'b0;
      addr[i] = '0;
      wdata[i] = '0;
    end
    for (int i = 7; i <= 8; i++) begin
      heap_read_enable[i]   = 1'b0;
      heap_read_address[i]  = '0;
      heap_write_enable[i]  = 1'b0;
      heap_write_address[i] = '0;
      heap_write_data[i]    = '0;
    end
  end

  assign rdata[0][127:34] = '0;
  assign rdata[1][127:34] = '0;
  assign rdata[2][127:21] = '0;
  assign rdata[9][127:46] = '0;

  bsd_mem_trie u_trie_mem0 (
    .clk (clk), .ce (ce[0]), .we (we[0]), .addr (addr[0]), .wdata (wdata[0][33:0]),
    .rdata (rdata[0][33:0]),
    .mbist_select (mbist_select), .mbist_enable (mbist_enable[0]), .mbist_write (mbist_write),
    .mbist_address (mbist_address), .mbist_background (mbist_background),
    .mbist_compare (mbist_compare), .mbist_expected (mbist_expected),
    .mbist_mismatch (mbist_mismatch[0])
  );

  bsd_mem_trie u_trie_mem1 (
    .clk (clk), .ce (ce[1]), .we (we[1]), .addr (addr[1]), .wdata (wdata[1][33:0]),
    .rdata (rdata[1][33:0]),
    .mbist_select (mbist_select), .mbist_enable (mbist_enable[1]), .mbist_write (mbist_write),
    .mbist_address (mbist_address), .mbist_background (mbist_background),
    .mbist_compare (mbist_compare), .mbist_expected (mbist_expected),
    .mbist_mismatch (mbist_mismatch[1])
  );

  bsd_mem_tag u_tag_mem (
    .clk (clk), .ce (ce[2]), .we (we[2]), .addr (addr[2][5:0]), .wdata (wdata[2][20:0]),
    .rdata (rdata[2][20:0]),
    .mbist_select (mbist_select), .mbist_enable (mbist_enable[2]), .mbist_write (mbist_write),
    .mbist_address (mbist_address[5:0]), .mbist_background (mbist_background),
    .mbist_compare (mbist_compare), .mbist_expected (mbist_expected),
    .mbist_mismatch (mbist_mismatch[2])
  );

  for (genvar index = 3; index <= 6; index++) begin : g_data
    bsd_mem_data u_data_mem (
      .clk (clk), .ce (ce[index]), .we (we[index]), .addr (addr[index]), .wdata (wdata[index]),
      .rdata (rdata[index]),
      .mbist_select (mbist_select), .mbist_enable (mbist_enable[index]), .mbist_write (mbist_write),
      .mbist_address (mbist_address), .mbist_background (mbist_background),
      .mbist_compare (mbist_compare), .mbist_expected (mbist_expected),
      .mbist_mismatch (mbist_mismatch[index])
    );
  end

  for (genvar index = 7; index <= 8; index++) begin : g_heap
    bsd_mem_heap u_heap_mem (
      .clk (clk),
      .read_enable (heap_read_enable[index]), .read_address (heap_read_address[index]),
      .read_data (rdata[index][63:0]),
      .write_enable (heap_write_enable[index]), .write_address (heap_write_address[index]),
      .write_data (heap_write_data[index]),
      .mbist_select (mbist_select), .mbist_enable (mbist_enable[index]), .mbist_write (mbist_write),
      .mbist_address (mbist_address[5:0]), .mbist_background (mbist_background),
      .mbist_compare (mbist_compare), .mbist_expected (mbist_expected),
      .mbist_mismatch (mbist_mismatch[index])
    );
    assign rdata[index][127:64] = '0;
  end

  bsd_mem_finished u_finished_mem (
    .clk (clk), .ce (ce[9]), .we (we[9]), .addr (addr[9][4:0]), .wdata (wdata[9][45:0]),
    .rdata (rdata[9][45:0]),
    .mbist_select (mbist_select), .mbist_enable (mbist_enable[9]), .mbist_write (mbist_write),
    .mbist_address (mbist_address[4:0]), .mbist_background (mbist_background),
    .mbist_compare (mbist_compare), .mbist_expected (mbist_expected),
    .mbist_mismatch (mbist_mismatch[9])
  );

  // --------------------------------------------------------------------------
  // Functional access
  // --------------------------------------------------------------------------

  function automatic logic [127:0] mask(input int index);
    return (128'd1 << WIDTH[index]) - 128'd1;
  endfunction

  task automatic memory_write(input int index, input int address, input logic [127:0] value);
    @(negedge clk);
    if (index == 7 || index == 8) begin
      heap_write_enable[index]  = 1'b1;
      heap_write_address[index] = 6'(address);
      heap_write_data[index]    = value[63:0];
    end else begin
      ce[index]    = 1'b1;
      we[index]    = 1'b1;
      addr[index]  = 8'(address);
      wdata[index] = value & mask(index);
    end
    @(negedge clk);
    if (index == 7 || index == 8) heap_write_enable[index] = 1'b0;
    else ce[index] = 1'b0;
  endtask

  task automatic memory_read(input int index, input int address, output logic [127:0] value);
    @(negedge clk);
    if (index == 7 || index == 8) begin
      heap_read_enable[index]  = 1'b1;
      heap_read_address[index] = 6'(address);
    end else begin
      ce[index]   = 1'b1;
      we[index]   = 1'b0;
      addr[index] = 8'(address);
    end
    @(negedge clk);
    value = rdata[index];
    if (index == 7 || index == 8) heap_read_enable[index] = 1'b0;
    else ce[index] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Engine bus monitor against a reference March C- sequence
  // --------------------------------------------------------------------------
  //   each entry: {macro[3:0], write, value, address[7:0]}

  int          fault = -1;
  logic        late_fault = 1'b0;
  logic [13:0] expected_operations [$];
  int          reads  [10];
  int          writes [10];
  logic        read_pending = 1'b0;
  logic        read_value;

  function automatic void build_march();
    // step: order (1 down), read value or -1, write value or -1
    int order  [6] = '{0, 0, 0, 1, 1, 0};
    int read   [6] = '{-1, 0, 1, 0, 1, 0};
    int write  [6] = '{0, 1, 0, 1, 0, -1};
    expected_operations.delete();
    for (int macro = 0; macro < 10; macro++) begin
      for (int step = 0; step < 6; step++) begin
        for (int count = 0; count < DEPTH[macro]; count++) begin
          int address;
          address = (order[step] == 1) ? DEPTH[macro] - 1 - count : count;
          if (read[step] >= 0) begin
            expected_operations.push_back({4'(macro), 1'b0, 1'(read[step]), 8'(address)});
          end
          if (write[step] >= 0) begin
            expected_operations.push_back({4'(macro), 1'b1, 1'(write[step]), 8'(address)});
          end
        end
      end
    end
  endfunction

  // The bus is judged only once the synchronous reset has acted.
  logic reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_acted <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_acted) monitor_bus();
  end

  task automatic monitor_bus();
    // compare and expected value follow each read by one cycle
    check(mbist_compare === read_pending, "compare out of step with the reads");
    if (read_pending) check(mbist_expected === read_value, "expected value of a read");
    read_pending = 1'b0;

    if (mbist_enable != '0) begin
      logic [13:0] operation;
      logic [3:0]  macro;
      check($onehot(mbist_enable), "more than one macro enabled");
      check(mbist_select === 1'b1, "macro enabled without the collar select");
      macro = 4'd0;
      for (int i = 0; i < 10; i++) if (mbist_enable[i]) macro = 4'(i);
      if (mbist_write) writes[macro]++;
      else reads[macro]++;
      if (expected_operations.size() == 0) begin
        check(1'b0, "operation beyond the March sequence");
      end else begin
        operation = expected_operations.pop_front();
        if (late_fault && expected_operations.size() == 0) begin
          fork
            begin
              @(posedge clk);
              #0.1 force u_finished_mem.rdata[45] = 1'b1;
            end
          join_none
        end
        check(operation === {macro, mbist_write, mbist_background,
                             (macro == 4'd2 || macro == 4'd7 || macro == 4'd8) ? {2'b00, mbist_address[5:0]}
                             : (macro == 4'd9) ? {3'b000, mbist_address[4:0]} : mbist_address},
              $sformatf("operation %h, expected %h", {macro, mbist_write, mbist_background, mbist_address},
                        operation));
      end
      if (!mbist_write) begin
        read_pending = 1'b1;
        read_value   = mbist_background;
      end
    end
  endtask

  // Functional requests during the run must not reach the macros.
  logic noise = 1'b0;

  // The noise stops with the last operation, while the collars are still
  // selected, so that no functional write lands after the run.
  always @(negedge clk) begin
    if (noise && expected_operations.size() == 0) begin
      stop_noise();
    end else if (noise) begin
      for (int i = 0; i < 10; i++) begin
        ce[i]    = $urandom_range(0, 1);
        we[i]    = $urandom_range(0, 1);
        addr[i]  = 8'($urandom_range(0, DEPTH[i] - 1));
        wdata[i] = {$urandom, $urandom, $urandom, $urandom} & mask(i);
      end
      for (int i = 7; i <= 8; i++) begin
        heap_write_enable[i]  = $urandom_range(0, 1);
        heap_write_address[i] = 6'($urandom_range(0, 63));
        heap_write_data[i]    = {$urandom, $urandom};
        heap_read_enable[i]   = $urandom_range(0, 1);
        heap_read_address[i]  = 6'($urandom_range(0, 63));
      end
    end
  end

  task automatic stop_noise();
    noise = 1'b0;
    for (int i = 0; i < 10; i++) ce[i] = 1'b0;
    for (int i = 7; i <= 8; i++) begin
      heap_write_enable[i] = 1'b0;
      heap_read_enable[i]  = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Fault injection: one read data bit of one macro stuck
  // --------------------------------------------------------------------------


  task automatic inject_fault();
    case (fault)
      0: force u_trie_mem0.rdata[33] = 1'b1;
      1: force u_trie_mem1.rdata[0] = 1'b0;
      2: force u_tag_mem.rdata[20] = 1'b1;
      3: force g_data[3].u_data_mem.rdata[0] = 1'b1;
      4: force g_data[4].u_data_mem.rdata[64] = 1'b0;
      5: force g_data[5].u_data_mem.rdata[100] = 1'b1;
      6: force g_data[6].u_data_mem.rdata[127] = 1'b0;
      7: force g_heap[7].u_heap_mem.read_data[63] = 1'b1;
      8: force g_heap[8].u_heap_mem.read_data[0] = 1'b0;
      9: force u_finished_mem.rdata[45] = 1'b1;
      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic no_start(input int cycles, input string message);
    repeat (cycles) begin
      @(posedge clk);
      check(!running && !quiesce_request && !mbist_select, message);
    end
  endtask

  task automatic run_toggle(input logic value);
    logic [31:0] ignored;
    shift_dr({31'd0, value}, 1, 0, ignored);
  endtask

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [3:0]   ir_out;
    logic [31:0]  dr_out;
    logic [127:0] value;
    logic [9:0]   expected_fail;
    int           run_cycles;
    string        fault_text;

    // +fault=last sticks a bit of the finished memory only for the very last
    // read of the run, which the engine must still count.
    if ($value$plusargs("fault=%s", fault_text) && fault_text != "none") begin
      if (fault_text == "last") begin
        late_fault = 1'b1;
        fault      = 9;
      end else begin
        fault = fault_text.atoi();
      end
    end
    expected_fail = (fault >= 0) ? 10'(1 << fault) : '0;
    $display("fault %0d, expected fail bits %b", fault, expected_fail);

    // ------------------------------------------------------------------------
    // A toggle raised before rst_n is released is stale
    // ------------------------------------------------------------------------
    tap_reset();
    shift_ir(4'b1000, ir_out);
    run_toggle(1'b1);
    raw_rst_n = 1'b1;
    no_start(300, "start from a toggle raised before reset release");

    // not armed: the TAP has not been in Test-Logic-Reset since rst_n
    run_toggle(1'b1);
    no_start(300, "start before the TAP was seen in Test-Logic-Reset");
    run_toggle(1'b1);
    no_start(300, "start before the TAP was seen in Test-Logic-Reset");

    // functional preload and read back, one cycle read latency
    for (int i = 0; i < 10; i++) begin
      for (int a = 0; a < 4; a++) begin
        memory_write(i, a * (DEPTH[i] / 4) + 1, {4{$urandom}} ^ 128'(a));
      end
      memory_write(i, 2, mask(i));
      memory_read(i, 2, value);
      check(value === mask(i), $sformatf("functional read back of memory %0d", i));
    end

    // armed by Test-Logic-Reset; the current level is not an event
    tap_reset();
    no_start(300, "start from the level seen at arming");
    shift_ir(4'b1000, ir_out);
    run_toggle(1'b0);
    no_start(300, "start on Update-DR with a zero");

    // ------------------------------------------------------------------------
    // Start: quiesce first, then run
    // ------------------------------------------------------------------------
    if (!late_fault) inject_fault();
    build_march();
    run_toggle(1'b1);
    repeat (10) @(posedge clk);
    check(quiesce_request === 1'b1, "no quiesce request after the start");
    check(running === 1'b1, "not running after the start");
    repeat (200) begin
      @(posedge clk);
      check(!mbist_select && (mbist_enable == '0), "engine ran before quiesce_done");
    end
    if (fault < 0) noise = 1'b1;
    @(negedge clk);
    quiesce_done = 1'b1;

    run_cycles = 0;
    while (!done && run_cycles < 30000) begin
      @(posedge clk);
      run_cycles++;
      // a second start during the run is dropped
      if (run_cycles == 12000) begin
        fork
          run_toggle(1'b1);
        join_none
      end
    end
    check(!noise, "noise still on after the run");
    $display("run took %0d cycles, fail %b", run_cycles, fail);
    check(done === 1'b1, "run did not finish");
    check(run_cycles >= 17600 && run_cycles <= 17620, "run length is not 10N plus a few cycles");
    check(fail === expected_fail, $sformatf("fail %b, expected %b", fail, expected_fail));
    for (int i = 0; i < 10; i++) begin
      check(reads[i] == 5 * DEPTH[i], $sformatf("memory %0d: %0d reads", i, reads[i]));
      check(writes[i] == 5 * DEPTH[i], $sformatf("memory %0d: %0d writes", i, writes[i]));
    end
    check(expected_operations.size() == 0, "March sequence not completed");
    check(locked && quiesce_request && !running && !mbist_select, "state after the run");

    // status through the TAP, after the dropped start has settled
    #200;
    check(!running, "a start during the run was queued");
    shift_ir(4'b1001, ir_out);
    shift_dr(32'h0, 12, 0, dr_out);
    check(dr_out[11:0] === {1'b0, 1'b1, expected_fail},
          $sformatf("MBIST_STATUS %h", dr_out[11:0]));

    // the run leaves every memory cleared
    if (fault < 0) begin
      for (int i = 0; i < 10; i++) begin
        for (int a = 0; a < 4; a++) begin
          memory_read(i, a * (DEPTH[i] / 4) + 1, value);
          check(value === '0, $sformatf("memory %0d not cleared by the run", i));
        end
      end
    end

    // ------------------------------------------------------------------------
    // rst_n unlocks and disarms
    // ------------------------------------------------------------------------
    @(negedge clk);
    raw_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    raw_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check(!locked && !quiesce_request && !done && (fail == '0), "state after rst_n");
    shift_ir(4'b1000, ir_out);
    run_toggle(1'b1);
    no_start(300, "start after rst_n without Test-Logic-Reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
