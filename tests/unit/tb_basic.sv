// ----------------------------------------------------------------------------
// tb_basic.sv -- synchronizer, reset synchronizer and clock gate bench
// ----------------------------------------------------------------------------

module tb_basic;

  logic       clk = 1'b0;
  logic       raw_rst_n = 1'b0;
  logic       rst_n;
  logic [3:0] sync_in = 4'd0;
  logic [3:0] sync_out;
  logic       gate_enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  int         errors = 0;

  always #0.5 clk = !clk;

  bsd_reset_sync u_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .rst_n     (rst_n)
  );

  bsd_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  bsd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Gated clock observers
  // --------------------------------------------------------------------------

  int gated_edges = 0;
  int cycle = 0;
  int clock_sample;
  int gated_sample;

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    clock_sample <= cycle;
  end

  // A flop on the gated clock must take the same old value as one on clk.
  always @(posedge gated_clk) begin
    gated_edges  <= gated_edges + 1;
    gated_sample <= cycle;
    #0.1;
    check(gated_sample == clock_sample, "gated flop took a value from after the edge");
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    // ------------------------------------------------------------------------
    // Reset synchronizer
    // ------------------------------------------------------------------------
    repeat (3) @(posedge clk);
    check(rst_n === 1'b0, "reset held while raw reset low");
    #0.2 raw_rst_n = 1'b1;
    @(posedge clk);
    #0.1 check(rst_n === 1'b0, "reset released after one edge");
    @(posedge clk);
    #0.1 check(rst_n === 1'b1, "reset not released after two edges");
    repeat (3) @(posedge clk);
    #0.3 raw_rst_n = 1'b0;
    #0.05 check(rst_n === 1'b0, "assertion is not asynchronous");
    #0.3 raw_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.1 check(rst_n === 1'b1, "second release");

    // ------------------------------------------------------------------------
    // Two-flop synchronizer
    // ------------------------------------------------------------------------
    @(posedge clk);
    #0.2 sync_in = 4'hA;
    @(posedge clk);
    #0.1 check(sync_out === 4'h0, "synchronizer passed data after one edge");
    @(posedge clk);
    #0.1 check(sync_out === 4'hA, "synchronizer did not pass data after two edges");
    #0.2 raw_rst_n = 1'b0;
    @(posedge clk);
    #0.1 check(sync_out === 4'h0, "synchronizer not cleared by reset");
    raw_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1 check(sync_out === 4'h0, "synchronizer refilled too early");
    @(posedge clk);
    #0.1 check(sync_out === 4'hA, "synchronizer did not refill");

    // ------------------------------------------------------------------------
    // Clock gate: an enable set at an edge opens the next edge
    // ------------------------------------------------------------------------
    begin
      int   edges_before;
      int   expected_edges;
      logic chosen;
      edges_before   = gated_edges;
      expected_edges = 0;
      for (int i = 0; i < 400; i++) begin
        @(posedge clk);
        chosen = ($urandom_range(0, 1) == 1);
        gate_enable <= chosen;
        if (chosen) expected_edges++;
        // a pulse in the high phase must not pass the latch
        #0.2 gate_enable = !chosen;
        #0.2 gate_enable = chosen;
      end
      @(posedge clk);
      #0.1;
      check(gated_edges - edges_before == expected_edges,
            $sformatf("gated edges %0d, expected %0d", gated_edges - edges_before, expected_edges));
      check(expected_edges > 100, "too few enabled cycles");
    end

    // Test enable opens every edge
    begin
      int edges_before;
      @(negedge clk);
      gate_enable = 1'b0;
      test_enable = 1'b1;
      edges_before = gated_edges;
      repeat (10) @(posedge clk);
      #0.1 check(gated_edges - edges_before == 10, "test enable did not open the gate");
      test_enable = 1'b0;
      @(negedge clk);
      edges_before = gated_edges;
      repeat (10) @(posedge clk);
      #0.1 check(gated_edges == edges_before, "gate open without enable");
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
