// ----------------------------------------------------------------------------
// tb_cdc_word.sv -- held-word crossing bench with resets on both sides
// ----------------------------------------------------------------------------

module tb_cdc_word;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  int   source_period      = 5000;
  int   destination_period = 1067;
  int   seed               = 1;
  int   fast               = 0;

  logic source_clk       = 1'b0;
  logic destination_clk  = 1'b0;
  logic source_raw_rst_n = 1'b1;
  logic destination_raw_rst_n = 1'b1;
  logic source_rst_n;
  logic destination_rst_n;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fast=%d", fast));
    if (fast != 0) begin
      source_period      = 1067;
      destination_period = 5000;
    end
    void'($value$plusargs("source_period=%d", source_period));
    void'($value$plusargs("destination_period=%d", destination_period));
    void'($urandom(seed));
    $display("source %0d ps, destination %0d ps, seed %0d", source_period, destination_period, seed);
  end

  initial begin
    #0.3;
    forever #(source_period / 2000.0) source_clk = !source_clk;
  end

  initial begin
    #0.7;
    forever #(destination_period / 2000.0) destination_clk = !destination_clk;
  end

  // Resets are asserted just after time zero so that the asynchronous
  // assertion in the reset synchronizers sees an edge.
  initial begin
    #0.1;
    source_raw_rst_n = 1'b0;
    destination_raw_rst_n = 1'b0;
  end

  bsd_reset_sync u_source_reset (
    .clk       (source_clk),
    .raw_rst_n (source_raw_rst_n),
    .rst_n     (source_rst_n)
  );

  bsd_reset_sync u_destination_reset (
    .clk       (destination_clk),
    .raw_rst_n (destination_raw_rst_n),
    .rst_n     (destination_rst_n)
  );

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        source_send = 1'b0;
  logic [15:0] source_data = 16'd0;
  logic        source_ready;
  logic        source_pending;
  logic        destination_valid;
  logic [15:0] destination_data;
  logic        source_in_reset;

  // The held word has its own reset, which some destination resets leave
  // high. The word must then survive the reset of the handshake.
  logic        keep_word = 1'b0;
  logic        destination_data_rst_n;

  assign destination_data_rst_n = keep_word || destination_rst_n;

  bsd_cdc_word #(
    .WIDTH (16)
  ) dut (
    .source_clk        (source_clk),
    .source_rst_n      (source_rst_n),
    .source_send       (source_send),
    .source_data       (source_data),
    .source_ready      (source_ready),
    .source_pending    (source_pending),
    .destination_clk   (destination_clk),
    .destination_rst_n (destination_rst_n),
    .destination_data_rst_n (destination_data_rst_n),
    .destination_valid (destination_valid),
    .destination_data  (destination_data),
    .source_in_reset   (source_in_reset)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  bit      sent      [65536];
  bit      delivered [65536];
  realtime sent_time [65536];
  realtime reset_start [$];
  realtime reset_end   [$];
  int      errors        = 0;
  int      sent_count    = 0;
  int      deliver_count = 0;
  int      last_delivered = -1;
  logic [15:0] sequence_number = 16'd1;

  task automatic error(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // source: accepted words carry rising sequence numbers
  always @(posedge source_clk) begin
    if (source_rst_n && source_send && source_ready) begin
      sent[source_data]      = 1'b1;
      sent_time[source_data] = $realtime;
      sent_count++;
      sequence_number <= sequence_number + 16'd1;
    end
    if (source_ready && source_pending) error("ready and pending together");
  end

  always @(negedge source_clk) begin
    source_data <= sequence_number;
  end

  // destination: each word at most once, in order, and only if it was sent
  logic [15:0] previous_data = 16'd0;

  // Outputs are judged only once the synchronous reset has acted.
  logic destination_reset_acted = 1'b0;

  always @(posedge destination_clk) begin
    if (!destination_rst_n) destination_reset_acted <= 1'b1;
  end

  always @(posedge destination_clk) begin
    if (destination_reset_acted && destination_valid) begin
      if (!sent[destination_data]) error($sformatf("word %0d invented", destination_data));
      if (delivered[destination_data]) error($sformatf("word %0d repeated", destination_data));
      if (int'(destination_data) <= last_delivered) error($sformatf("word %0d out of order", destination_data));
      delivered[destination_data] = 1'b1;
      last_delivered = int'(destination_data);
      deliver_count++;
    end else if (destination_reset_acted && destination_rst_n && destination_data != previous_data) begin
      error("held word changed without valid");
    end
    previous_data <= destination_data;
  end

  int kept_resets = 0;

  always @(posedge destination_clk) begin
    if (keep_word && !destination_rst_n && !destination_valid && destination_data !== previous_data) begin
      error("held word lost in a reset of the handshake alone");
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int slow_period;

  task automatic pulse_reset(input int side, input int source_cycles, input int destination_cycles);
    realtime length;
    length = (side == 0) ? source_cycles * source_period / 1000.0
                         : destination_cycles * destination_period / 1000.0;
    reset_start.push_back($realtime);
    if (side == 1 && $urandom_range(0, 1) == 1) begin
      keep_word = 1'b1;
      kept_resets++;
    end
    if (side != 1) source_raw_rst_n = 1'b0;
    if (side != 0) destination_raw_rst_n = 1'b0;
    if (side == 2) length = 20.0 * slow_period / 1000.0;
    #(length);
    source_raw_rst_n      = 1'b1;
    destination_raw_rst_n = 1'b1;
    reset_end.push_back($realtime);
    if (keep_word) begin
      repeat (4) @(posedge destination_clk);
      keep_word = 1'b0;
    end
  endtask

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    slow_period = (source_period > destination_period) ? source_period : destination_period;
    #(10.0 * slow_period / 1000.0);
    source_raw_rst_n      = 1'b1;
    destination_raw_rst_n = 1'b1;

    for (int round = 0; round < 60; round++) begin
      int quiet_cycles;
      int mode;
      mode         = $urandom_range(0, 3);
      quiet_cycles = $urandom_range(50, 400);

      // traffic: random sends, or a send held high as in a status copy
      for (int cycle = 0; cycle < quiet_cycles * slow_period / source_period; cycle++) begin
        @(negedge source_clk);
        source_send = (mode == 3) ? 1'b1 : ($urandom_range(0, 3) != 0);
      end

      // a reset of one side or both, with a random length at or above the
      // minimum, asserted at a random point of the clock period
      #($urandom_range(0, 997) / 1000.0);
      case ($urandom_range(0, 2))
        0: pulse_reset(0, 2 + 4 * (destination_period + source_period - 1) / source_period
                          + $urandom_range(0, 6), 0);
        1: pulse_reset(1, 0, 2 + 4 * (source_period + destination_period - 1) / destination_period
                             + $urandom_range(0, 6));
        default: pulse_reset(2, 0, 0);
      endcase
    end

    // drain
    @(negedge source_clk);
    source_send = 1'b0;
    #(40.0 * slow_period / 1000.0);

    // Every word sent well away from a reset is delivered.
    begin
      automatic int lost = 0;
      automatic int excused = 0;
      for (int id = 0; id < 65536; id++) begin
        if (sent[id] && !delivered[id]) begin
          logic near_reset;
          near_reset = 1'b0;
          foreach (reset_start[i]) begin
            if ((sent_time[id] > reset_start[i] - 12.0 * slow_period / 1000.0) &&
                (sent_time[id] < reset_end[i] + 12.0 * slow_period / 1000.0)) begin
              near_reset = 1'b1;
            end
          end
          if (near_reset) excused++;
          else lost++;
        end
      end
      $display("sent %0d delivered %0d dropped at resets %0d lost %0d",
               sent_count, deliver_count, excused, lost);
      if (lost != 0) error("words lost away from any reset");
      if (deliver_count < 1000) error("too little traffic");
      $display("destination resets that kept the held word: %0d", kept_resets);
      if (kept_resets == 0) error("no reset kept the held word");
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Reset flags
  // --------------------------------------------------------------------------

  // From the second cycle of a source reset on, the source neither offers
  // ready nor shows a pending word.
  logic source_reset_seen = 1'b0;

  always @(posedge source_clk) begin
    if (source_reset_seen && !source_rst_n && (source_ready || source_pending)) begin
      error("source ready or pending during its reset");
    end
    source_reset_seen <= !source_rst_n;
  end

  // A destination reset cancels a pending word on the source side.
  realtime destination_reset_since;

  always @(negedge destination_raw_rst_n) destination_reset_since = $realtime;

  always @(posedge source_clk) begin
    if (!destination_raw_rst_n && source_rst_n
        && ($realtime - destination_reset_since > 4.0 * source_period / 1000.0
                                                  + 4.0 * destination_period / 1000.0)
        && (source_ready || source_pending)) begin
      error("source ready or pending while the destination is in reset");
    end
  end

  realtime source_reset_since;

  always @(negedge source_raw_rst_n) source_reset_since = $realtime;

  always @(posedge destination_clk) begin
    if (!source_raw_rst_n && ($realtime - source_reset_since > 4.0 * destination_period / 1000.0)
        && destination_rst_n && !source_in_reset) begin
      error("source reset not flagged in the destination domain");
    end
  end

endmodule
