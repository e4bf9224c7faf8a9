// ----------------------------------------------------------------------------
// tb_apb.sv -- APB register block bench
// ----------------------------------------------------------------------------

module tb_apb;

  localparam int BEAM_WIDTH = 12;

  logic apb_pclk = 1'b0;
  logic clk      = 1'b0;
  logic apb_raw_rst_n = 1'b1;
  logic raw_rst_n     = 1'b1;
  logic apb_rst_n;
  logic rst_n;
  int   errors = 0;
  int   seed   = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always #2.5 apb_pclk = !apb_pclk;

  initial begin
    #0.37;
    forever #0.533 clk = !clk;
  end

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
    apb_raw_rst_n = 1'b0;
    raw_rst_n = 1'b0;
  end

  bsd_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .raw_rst_n (apb_raw_rst_n),
    .rst_n     (apb_rst_n)
  );

  bsd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .rst_n     (rst_n)
  );

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        start;
  logic [15:0] frames;
  logic        core_busy      = 1'b0;
  logic        core_done      = 1'b0;
  logic        core_locked    = 1'b0;
  logic [15:0] frame_index    = '0;
  logic [15:0] forced_commits = '0;
  logic [15:0] fill_drops     = '0;
  logic [31:0] cache_misses   = '0;
  logic [31:0] labels_sent    = '0;
  logic [9:0]  free_nodes     = '0;
  logic [9:0]  mbist_fail     = '0;
  logic        mbist_done     = 1'b0;
  logic        mbist_running  = 1'b0;

  bsd_apb #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) dut (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_n),
    .raw_rst_n      (raw_rst_n),
    .start          (start),
    .frames         (frames),
    .core_busy      (core_busy),
    .core_done      (core_done),
    .core_locked    (core_locked),
    .frame_index    (frame_index),
    .forced_commits (forced_commits),
    .fill_drops     (fill_drops),
    .cache_misses   (cache_misses),
    .labels_sent    (labels_sent),
    .free_nodes     (free_nodes),
    .mbist_fail     (mbist_fail),
    .mbist_done     (mbist_done),
    .mbist_running  (mbist_running)
  );

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // With back_to_back set, psel stays high and the next call's setup phase
  // follows the access phase directly. Wait states are an error unless
  // allowed_waits permits them, and each call leaves its count in last_waits.
  logic    back_to_back  = 1'b0;
  int      allowed_waits = 0;
  int      last_waits    = 0;
  realtime last_setup_time;

  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, input logic [3:0] strobe,
                              output logic [31:0] read_data, output logic error);
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom;
    apb_pstrb   = write ? strobe : 4'b0000;
    apb_pprot   = 3'($urandom);
    @(posedge apb_pclk);
    last_setup_time = $realtime;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    last_waits  = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1 && last_waits < 200) begin
      check(apb_pready === 1'b0, "pready unknown");
      last_waits++;
      @(posedge apb_pclk);
    end
    check(apb_pready === 1'b1, "access never completed");
    check(last_waits <= allowed_waits, $sformatf("%0d wait states at %h", last_waits, address));
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (!back_to_back) begin
      @(negedge apb_pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      check(apb_pslverr === 1'b0 && apb_prdata === 32'h0, "response held after the access");
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic expected_error);
    logic [31:0] ignored;
    logic        error;
    apb_transfer(1'b1, address, data, strobe, ignored, error);
    check(error === expected_error, $sformatf("write %h: pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input logic expected_error);
    logic error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    check(error === expected_error, $sformatf("read %h: pslverr %b", address, error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    check(data === expected, $sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Core side: start pulses and the held frames value
  // --------------------------------------------------------------------------

  int          starts = 0;
  logic [15:0] started_frames;
  logic [15:0] frames_seen = '0;

  always @(posedge clk) begin
    if (start) begin
      starts++;
      started_frames = frames;
    end else if (rst_n && frames != frames_seen) begin
      check(1'b0, "frames changed without a start");
    end
    frames_seen <= frames;
  end

  // START writes seen on the bus, split by the pending flag at that edge
  int accepted_starts = 0;
  int dropped_pending = 0;

  always @(posedge apb_pclk) begin
    if (apb_rst_n && apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == 12'h004
        && apb_pstrb[0] && apb_pwdata[0]) begin
      if (dut.start_pending) dropped_pending++;
      else if (dut.u_start_cdc.source_ready) accepted_starts++;
    end
  end

  // the start output is one cycle wide
  logic start_previous = 1'b0;

  always @(posedge clk) begin
    check(!(start && start_previous), "start wider than one cycle");
    start_previous <= start;
  end

  // pready is low whenever apb_presetn is low. It is sampled just after each
  // clock edge, because the bench changes apb_presetn on the edges.
  always @(posedge apb_pclk or negedge apb_pclk) begin
    #0.05;
    if ($realtime > 1.0 && !apb_raw_rst_n) check(apb_pready === 1'b0, "pready high while apb_presetn is low");
  end

  // SCRATCH changes only on an edge that completes a write to it
  logic [31:0] scratch_before;
  logic        scratch_write_edge;
  logic        scratch_reset_edge;

  always @(posedge apb_pclk) begin
    scratch_before     <= dut.scratch_register;
    scratch_write_edge <= apb_psel && apb_penable && apb_pready && apb_pwrite && (apb_paddr == 12'h02C);
    scratch_reset_edge <= !apb_rst_n;
  end

  always @(negedge apb_pclk) begin
    if ($realtime > 50.0 && !scratch_reset_edge && !scratch_write_edge) begin
      check(dut.scratch_register === scratch_before, "SCRATCH written on an edge that completes no write");
    end
  end

  task automatic set_status(input logic [136:0] value);
    @(negedge clk);
    {core_busy, core_done, core_locked, frame_index, forced_commits, fill_drops,
     cache_misses, labels_sent, free_nodes, mbist_fail, mbist_done, mbist_running} = value;
  endtask

  task automatic check_status_registers(input logic start_pending, input logic in_reset);
    logic [136:0] value;
    value = {core_busy, core_done, core_locked, frame_index, forced_commits, fill_drops,
             cache_misses, labels_sent, free_nodes, mbist_fail, mbist_done, mbist_running};
    if (in_reset) value = '0;
    back_to_back = 1'b1;
    expect_read(12'h00C, {27'd0, in_reset, start_pending, value[134], value[135], value[136]});
    expect_read(12'h010, {16'd0, value[133:118]});
    expect_read(12'h014, {16'd0, value[117:102]});
    expect_read(12'h018, {16'd0, value[101:86]});
    expect_read(12'h01C, value[85:54]);
    expect_read(12'h020, value[53:22]);
    expect_read(12'h024, {22'd0, value[21:12]});
    back_to_back = 1'b0;
    expect_read(12'h028, {14'd0, value[0], value[1], 6'd0, value[11:2]});
  endtask

  function automatic logic [136:0] random_status();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int          starts_before;

    #40;
    apb_raw_rst_n = 1'b1;
    raw_rst_n     = 1'b1;
    repeat (10) @(posedge apb_pclk);

    // ------------------------------------------------------------------------
    // Identification, reset values, strobes
    // ------------------------------------------------------------------------
    expect_read(12'h000, {16'hB5D5, 8'h01, 8'(BEAM_WIDTH)});
    expect_read(12'h004, 32'h0);
    expect_read(12'h008, 32'h0);
    expect_read(12'h02C, 32'h0);

    apb_write(12'h008, 32'hFFFF_5678, 4'b1111, 1'b0);
    expect_read(12'h008, 32'h0000_5678);
    apb_write(12'h008, 32'h0000_AB00, 4'b0010, 1'b0);
    expect_read(12'h008, 32'h0000_AB78);
    apb_write(12'h008, 32'h0000_00CD, 4'b0001, 1'b0);
    expect_read(12'h008, 32'h0000_ABCD);
    apb_write(12'h008, 32'hFFFF_FFFF, 4'b1100, 1'b0);
    expect_read(12'h008, 32'h0000_ABCD);

    apb_write(12'h02C, 32'h1122_3344, 4'b1111, 1'b0);
    expect_read(12'h02C, 32'h1122_3344);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      apb_write(12'h02C, 32'hFFFF_FFFF, 4'(1 << byte_index), 1'b0);
    end
    expect_read(12'h02C, 32'hFFFF_FFFF);
    apb_write(12'h02C, 32'h0000_0000, 4'b0101, 1'b0);
    expect_read(12'h02C, 32'hFF00_FF00);

    // ------------------------------------------------------------------------
    // Errors: read-only writes are ignored, unmapped offsets fail
    // ------------------------------------------------------------------------
    begin
      logic [11:0] read_only [9] = '{12'h000, 12'h00C, 12'h010, 12'h014, 12'h018,
                                     12'h01C, 12'h020, 12'h024, 12'h028};
      logic [11:0] unmapped  [6] = '{12'h030, 12'h034, 12'h100, 12'hFFC, 12'h001, 12'h00A};
      foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 4'b1111, 1'b1);
      expect_read(12'h000, {16'hB5D5, 8'h01, 8'(BEAM_WIDTH)});
      foreach (unmapped[i]) begin
        apb_write(unmapped[i], 32'hFFFF_FFFF, 4'b1111, 1'b1);
        apb_read(unmapped[i], data, 1'b1);
        check(data === 32'h0, "unmapped read data");
      end
      expect_read(12'h008, 32'h0000_ABCD);
      expect_read(12'h02C, 32'hFF00_FF00);
    end

    // ------------------------------------------------------------------------
    // Status crossing: every field, and a bounded age
    // ------------------------------------------------------------------------
    for (int round = 0; round < 8; round++) begin
      set_status(random_status());
      repeat (12) @(posedge apb_pclk);
      check_status_registers(1'b0, 1'b0);
    end
    begin
      int waited;
      set_status(random_status());
      cache_misses = 32'hC0FF_EE00;
      waited = 0;
      do begin
        apb_read(12'h01C, data, 1'b0);
        waited += 3;
      end while (data !== 32'hC0FF_EE00 && waited < 100);
      $display("status copy caught up within %0d APB cycles", waited);
      check(waited <= 15, "status copy too old");
    end

    // ------------------------------------------------------------------------
    // Start events
    // ------------------------------------------------------------------------
    apb_write(12'h008, 32'd100, 4'b0011, 1'b0);
    starts_before = starts;
    apb_write(12'h004, 32'h1, 4'b0001, 1'b0);
    expect_read(12'h00C, {27'd0, 1'b0, 1'b1, core_locked, core_done, core_busy});
    repeat (10) @(posedge apb_pclk);
    check(starts == starts_before + 1, "one start expected");
    check(started_frames === 16'd100 && frames === 16'd100, "frames sent with the start");
    check_status_registers(1'b0, 1'b0);

    // no start without bit 0 or its strobe; CTRL reads zero
    apb_write(12'h004, 32'hFFFF_FFFE, 4'b1111, 1'b0);
    apb_write(12'h004, 32'h0000_0001, 4'b1110, 1'b0);
    expect_read(12'h004, 32'h0);
    repeat (10) @(posedge apb_pclk);
    check(starts == starts_before + 1, "start without bit 0 and its strobe");

    // a start while one is pending is dropped
    starts_before   = starts;
    accepted_starts = 0;
    dropped_pending = 0;
    apb_write(12'h008, 32'd7, 4'b0011, 1'b0);
    back_to_back = 1'b1;
    repeat (5) apb_write(12'h004, 32'h1, 4'b0001, 1'b0);
    back_to_back = 1'b0;
    apb_write(12'h004, 32'h1, 4'b0001, 1'b0);
    repeat (10) @(posedge apb_pclk);
    $display("back-to-back starts: %0d taken, %0d dropped as pending", accepted_starts, dropped_pending);
    check(dropped_pending > 0 && accepted_starts > 0, "no start dropped while pending");
    check(starts == starts_before + accepted_starts, "starts taken and delivered differ");
    check(frames === 16'd7, "frames of the back-to-back starts");

    // ------------------------------------------------------------------------
    // Core reset: fields read zero, starts are dropped
    // ------------------------------------------------------------------------
    set_status(random_status());
    repeat (12) @(posedge apb_pclk);
    starts_before = starts;
    @(negedge clk);
    raw_rst_n = 1'b0;
    // a start written as the reset begins, or during it, is refused
    apb_write(12'h004, 32'h1, 4'b0001, 1'b1);
    repeat (6) @(posedge apb_pclk);
    check_status_registers(1'b0, 1'b1);
    apb_write(12'h004, 32'h1, 4'b0001, 1'b1);
    repeat (4) @(posedge apb_pclk);
    check_status_registers(1'b0, 1'b1);
    check(frames === 16'd0, "frames not cleared by the core reset");
    @(negedge clk);
    raw_rst_n = 1'b1;
    repeat (20) @(posedge apb_pclk);
    check(starts == starts_before, "start delivered across a core reset");
    check_status_registers(1'b0, 1'b0);

    // ------------------------------------------------------------------------
    // APB reset alone leaves the core running
    // ------------------------------------------------------------------------
    apb_write(12'h008, 32'd55, 4'b0011, 1'b0);
    apb_write(12'h004, 32'h1, 4'b0001, 1'b0);
    repeat (10) @(posedge apb_pclk);
    starts_before = starts;
    check(frames === 16'd55, "frames before the APB reset");
    set_status(random_status());
    @(negedge apb_pclk);
    apb_raw_rst_n = 1'b0;
    repeat (4) @(posedge apb_pclk);
    apb_raw_rst_n = 1'b1;
    repeat (16) @(posedge apb_pclk);
    check(starts == starts_before, "start invented by the APB reset");
    check(frames === 16'd55, "frames changed by the APB reset");
    expect_read(12'h008, 32'h0);
    expect_read(12'h02C, 32'h0);
    check_status_registers(1'b0, 1'b0);
    apb_write(12'h008, 32'd56, 4'b0011, 1'b0);
    apb_write(12'h004, 32'h1, 4'b0001, 1'b0);
    repeat (10) @(posedge apb_pclk);
    check(starts == starts_before + 1 && frames === 16'd56, "start after the APB reset");

    // ------------------------------------------------------------------------
    // Accesses around the release of apb_presetn
    // ------------------------------------------------------------------------
    // The setup edge of the first access is swept from two edges before the
    // first rising edge after the release (edge 1) to edge 6. apb_rst_n
    // rises on edge 2, so from edge 3 on no wait state is allowed. Kinds:
    // 0 read ID, 1 write SCRATCH, 2 read CACHE_MISSES, 3 read STATUS,
    // 4 START, 5 FRAMES then START back to back.
    begin
      logic [136:0] value;
      logic [31:0]  expected;
      logic         error;
      int           first_waits;
      string        line;

      value = random_status();
      value[136:134] = 3'b011;
      set_status(value);
      repeat (12) @(posedge apb_pclk);
      for (int kind = 0; kind < 6; kind++) begin
        line = "";
        for (int setup_edge = -1; setup_edge <= 6; setup_edge++) begin
          starts_before = starts;
          @(negedge apb_pclk);
          apb_raw_rst_n = 1'b0;
          repeat (5) @(negedge apb_pclk);
          fork
            begin
              #(20.2 + $urandom_range(0, 2000) / 1000.0);
              apb_raw_rst_n = 1'b1;
            end
            begin
              repeat (setup_edge + 2) @(negedge apb_pclk);
              allowed_waits = (setup_edge <= 2) ? 20 : 0;
              case (kind)
                0: begin
                  apb_read(12'h000, data, 1'b0);
                  check(data === {16'hB5D5, 8'h01, 8'(BEAM_WIDTH)}, $sformatf("ID %h at edge %0d", data, setup_edge));
                end
                1: begin
                  apb_write(12'h02C, 32'hA5A5_0000 | setup_edge, 4'b1111, 1'b0);
                end
                2: begin
                  apb_read(12'h01C, data, 1'b0);
                  check(data === value[85:54], $sformatf("CACHE_MISSES %h at edge %0d after an APB reset", data, setup_edge));
                end
                3: begin
                  apb_read(12'h00C, data, 1'b0);
                  check(data === {27'd0, 1'b0, 1'b0, value[134], value[135], value[136]},
                        $sformatf("STATUS %h at edge %0d after an APB reset", data, setup_edge));
                end
                4: begin
                  allowed_waits = 20;
                  apb_write(12'h004, 32'h1, 4'b0001, 1'b0);
                end
                default: begin
                  back_to_back = 1'b1;
                  apb_write(12'h008, 32'd300 + setup_edge, 4'b0011, 1'b0);
                  first_waits   = last_waits;
                  back_to_back  = 1'b0;
                  allowed_waits = 20;
                  apb_write(12'h004, 32'h1, 4'b0001, 1'b0);
                end
              endcase
            end
          join
          allowed_waits = 0;
          line = {line, $sformatf(" %0d:%0d", setup_edge, last_waits)};
          if (kind == 5) line = {line, $sformatf("+%0d", first_waits)};
          repeat (12) @(posedge apb_pclk);
          if (kind == 1) expect_read(12'h02C, 32'hA5A5_0000 | setup_edge);
          if (kind >= 4) begin
            check(starts == starts_before + 1, $sformatf("START at edge %0d after an APB reset: %0d starts",
                                                         setup_edge, starts - starts_before));
            expected = (kind == 5) ? 32'd300 + setup_edge : 32'd0;
            check(started_frames === expected[15:0], $sformatf("START at edge %0d carried FRAMES %0d",
                                                               setup_edge, started_frames));
          end else begin
            check(starts == starts_before, "start invented by the APB reset");
          end
        end
        $display("after apb_presetn, kind %0d, setup edge:wait states%s", kind, line);
      end
    end

    // ------------------------------------------------------------------------
    // START around the release of rst_n
    // ------------------------------------------------------------------------
    // The core-reset flag of the APB domain rises on the second rising edge
    // after the release, so a START set up on edge 2 or before is refused
    // and one set up later is held until the crossing takes it.
    begin
      logic  error;
      string line;

      apb_write(12'h008, 32'd777, 4'b0011, 1'b0);
      line = "";
      for (int setup_edge = -2; setup_edge <= 10; setup_edge++) begin
        starts_before = starts;
        @(negedge apb_pclk);
        raw_rst_n = 1'b0;
        repeat (8) @(negedge apb_pclk);
        fork
          begin
            #(20.2 + $urandom_range(0, 2000) / 1000.0);
            raw_rst_n = 1'b1;
          end
          begin
            repeat (setup_edge + 2) @(negedge apb_pclk);
            allowed_waits = 20;
            apb_transfer(1'b1, 12'h004, 32'h1, 4'b0001, data, error);
            allowed_waits = 0;
          end
        join
        line = {line, $sformatf(" %0d:%0d%s", setup_edge, last_waits, error ? "E" : "")};
        repeat (16) @(posedge apb_pclk);
        if (setup_edge <= 2) begin
          check(error === 1'b1, $sformatf("START at edge %0d after rst_n not refused", setup_edge));
          check(starts == starts_before, $sformatf("refused START at edge %0d delivered", setup_edge));
        end else begin
          check(error === 1'b0, $sformatf("START at edge %0d after rst_n refused", setup_edge));
          check(starts == starts_before + 1, $sformatf("START at edge %0d after rst_n: %0d starts",
                                                       setup_edge, starts - starts_before));
          check(started_frames === 16'd777, "START after rst_n carried the wrong FRAMES");
        end
      end
      $display("after rst_n, setup edge:wait states (E refused)%s", line);
    end

    // ------------------------------------------------------------------------
    // Status copy across a core reset
    // ------------------------------------------------------------------------
    // The status inputs keep the old word during the reset and take a new
    // one at the release, so a read of the old word after the reset would be
    // a word that crossed late. Reads alternate between CACHE_MISSES and
    // STATUS, and their order must be old, then zero, then new.
    for (int trial = 0; trial < 12; trial++) begin
      logic [136:0] old_word;
      logic [136:0] new_word;
      realtime      asserted_at;
      realtime      second_edge;
      realtime      released_at;
      realtime      fresh_at;
      int           stage;
      int           read_stage;
      logic         releasing;

      old_word = random_status();
      new_word  = random_status();
      old_word[85:54] = old_word[85:54] | 32'h1;
      new_word[85:54]  = (new_word[85:54] | 32'h1) ^ (old_word[85:54] & 32'hFFFF_0000);
      if (new_word[85:54] == old_word[85:54]) new_word[85:54] = ~old_word[85:54];
      set_status(old_word);
      repeat (12) @(posedge apb_pclk);
      stage       = 0;
      second_edge = 1.0e9;
      released_at = 1.0e9;
      fresh_at    = 0.0;
      releasing   = 1'b0;

      fork
        begin
          #($urandom_range(0, 4999) / 1000.0);
          raw_rst_n   = 1'b0;
          asserted_at = $realtime;
          fork
            begin
              @(posedge apb_pclk);
              @(posedge apb_pclk);
              second_edge = $realtime;
            end
          join_none
          repeat (32 + $urandom_range(0, 8)) @(posedge clk);
          @(negedge clk);
          {core_busy, core_done, core_locked, frame_index, forced_commits, fill_drops,
           cache_misses, labels_sent, free_nodes, mbist_fail, mbist_done, mbist_running} = new_word;
          raw_rst_n   = 1'b1;
          released_at = $realtime;
        end
        begin
          back_to_back = 1'b1;
          for (int read_index = 0; read_index < 40; read_index++) begin
            if (read_index == 39) back_to_back = 1'b0;
            if (read_index % 2 == 0) begin
              apb_read(12'h01C, data, 1'b0);
              if (data === old_word[85:54])     read_stage = 0;
              else if (data === 32'd0)        read_stage = 1;
              else if (data === new_word[85:54]) read_stage = 2;
              else begin
                read_stage = stage;
                check(1'b0, $sformatf("CACHE_MISSES %h neither old, zero nor new", data));
              end
            end else begin
              apb_read(12'h00C, data, 1'b0);
              if ((last_setup_time >= second_edge) && (last_setup_time < released_at)) begin
                check(data[4] === 1'b1, "CORE_IN_RESET not set two edges after rst_n");
              end
              if (data[4]) begin
                read_stage = 1;
                check(data[2:0] === 3'b000, "STATUS fields not zero with CORE_IN_RESET");
              end else if (stage == 0) begin
                read_stage = 0;
              end else begin
                read_stage = 2;
                check(data[2:0] === {new_word[134], new_word[135], new_word[136]}, "STATUS fields after the core reset");
                if (fresh_at == 0.0) fresh_at = last_setup_time;
              end
            end
            check(read_stage >= stage, $sformatf("trial %0d read %0d went back from stage %0d to %0d",
                                                 trial, read_index, stage, read_stage));
            if (read_stage > stage) stage = read_stage;
          end
        end
      join
      check(stage == 2, $sformatf("trial %0d: the new status never arrived", trial));
      if (trial < 3) begin
        $display("core reset: CORE_IN_RESET cleared %.1f APB cycles after the release",
                 (fresh_at - released_at) / 5.0);
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
