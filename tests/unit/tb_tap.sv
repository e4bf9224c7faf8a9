// ----------------------------------------------------------------------------
// tb_tap.sv -- TAP controller and MBIST start bench
// ----------------------------------------------------------------------------

module tb_tap;

  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic       tdo_en;
  logic       tap_in_reset;
  logic       mbist_run_toggle;

  logic       clk = 1'b0;
  logic       raw_rst_n = 1'b1;
  logic       rst_n;
  logic       mbist_running = 1'b0;
  logic       mbist_done = 1'b0;
  logic [9:0] mbist_fail = '0;
  int         errors = 0;

  always #0.533 clk = !clk;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR %0t: %s", $time, message);
    end
  endtask

  `include "tap_tasks.svh"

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

  bsd_tap dut (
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
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // MBIST engine on the TAP's start signals
  // --------------------------------------------------------------------------

  // The Test-Logic-Reset flag reaches the engine 1 ns after the toggle, so
  // that its synchronizer mostly resolves one clk cycle later than the
  // toggle's, which is the worst order that two synchronizers can give.
  logic       tap_in_reset_late;
  logic       engine_running;
  logic       engine_done;
  logic       engine_locked;
  logic [9:0] engine_fail;
  int         engine_starts = 0;

  assign #1.0 tap_in_reset_late = tap_in_reset;

  /* verilator lint_off PINCONNECTEMPTY */
  bsd_mbist u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .tap_run_toggle   (mbist_run_toggle),
    .tap_in_reset     (tap_in_reset_late),
    .quiesce_request  (),
    .quiesce_done     (1'b1),
    .locked           (engine_locked),
    .running          (engine_running),
    .done             (engine_done),
    .fail             (engine_fail),
    .mbist_select     (),
    .mbist_enable     (),
    .mbist_write      (),
    .mbist_address    (),
    .mbist_background (),
    .mbist_compare    (),
    .mbist_expected   (),
    .mbist_mismatch   (10'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always @(posedge engine_running) engine_starts++;

  // The instruction and the MBIST start toggle move only on the falling edge.
  always @(mbist_run_toggle or dut.instruction) begin
    if ($realtime > 0.0) begin
      check($realtime == last_tck_fall, "instruction or MBIST toggle changed away from a falling edge of TCK");
    end
  end

  // Start latency in clk cycles, from the next change of the toggle to the
  // engine start that follows
  real start_latency;

  task automatic measure_start_latency();
    realtime changed_at;
    @(mbist_run_toggle);
    changed_at = $realtime;
    @(posedge engine_running);
    start_latency = ($realtime - changed_at) / 1.066;
  endtask

  // One MBIST_RUN scan with a one, from Run-Test/Idle, that stops TCK low
  // right after the falling edge in Update-DR
  task automatic run_to_update_dr();
    logic ignored;
    tap_clock(1'b1, 1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, 1'b0, ignored);
    tap_clock(1'b1, 1'b1, 1'b1, ignored);
    tap_clock(1'b1, 1'b0, 1'b0, ignored);
  endtask

  task automatic await_engine_done(input string message);
    int cycles = 0;
    while (!(engine_done && !engine_running) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(engine_done && !engine_running, message);
  endtask

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [3:0]  ir_out;
    logic [31:0] dr_out;
    logic        toggle_before;

    #30 raw_rst_n = 1'b1;

    // ------------------------------------------------------------------------
    // Test-Logic-Reset from any state, then IDCODE without an IR scan
    // ------------------------------------------------------------------------
    for (int trial = 0; trial < 20; trial++) begin
      // a random walk leaves the controller in any state
      for (int i = 0; i < $urandom_range(0, 12); i++) begin
        tms = $urandom_range(0, 1);
        tdi = $urandom_range(0, 1);
        #(tck_half) tck = 1'b1;
        #(tck_half) tck = 1'b0;
      end
      for (int i = 0; i < 5; i++) begin
        tms = 1'b1;
        #(tck_half) tck = 1'b1;
        #(tck_half) tck = 1'b0;
      end
      check(tap_in_reset === 1'b1, "not in Test-Logic-Reset after five TMS-high edges");
      check(mbist_run_toggle === 1'b0, "MBIST_RUN toggle not cleared in Test-Logic-Reset");
      tap_clock(1'b0, 1'b0, 1'b0, dr_out[0]);
      check(tap_in_reset === 1'b0, "tap_in_reset held in Run-Test/Idle");
      shift_dr(32'h0, 32, 0, dr_out);
      check(dr_out === 32'h0B5D_5001, $sformatf("IDCODE %h after reset", dr_out));
    end

    // ------------------------------------------------------------------------
    // Instruction capture, IDCODE, BYPASS and unknown codes
    // ------------------------------------------------------------------------
    shift_ir(4'b0001, ir_out);
    check(ir_out === 4'b0101, $sformatf("IR capture %b", ir_out));
    shift_dr(32'hFFFF_FFFF, 32, 11, dr_out);
    check(dr_out === 32'h0B5D_5001, "IDCODE with a pause");
    shift_dr(32'h0, 32, 0, dr_out);
    check(dr_out === 32'h0B5D_5001, "IDCODE captured again");

    for (int code = 0; code < 16; code++) begin
      if (code inside {4'b0001, 4'b1000, 4'b1001}) continue;
      shift_ir(4'(code), ir_out);
      shift_dr(32'h0000_00B3, 9, 0, dr_out);
      check(dr_out[8:0] === 9'h166, $sformatf("code %b is not a one-bit bypass: %h", code[3:0], dr_out));
    end

    // ------------------------------------------------------------------------
    // MBIST_STATUS, crossed from the core clock
    // ------------------------------------------------------------------------
    mbist_running = 1'b1;
    mbist_done    = 1'b0;
    mbist_fail    = 10'h2A5;
    repeat (6) tap_clock(1'b0, 1'b0, 1'b0, dr_out[0]);
    shift_ir(4'b1001, ir_out);
    shift_dr(32'h0, 12, 0, dr_out);
    check(dr_out[11:0] === {1'b1, 1'b0, 10'h2A5}, $sformatf("status %h", dr_out[11:0]));
    mbist_running = 1'b0;
    mbist_done    = 1'b1;
    mbist_fail    = 10'h05A;
    repeat (6) tap_clock(1'b0, 1'b0, 1'b0, dr_out[0]);
    shift_dr(32'h0, 12, 5, dr_out);
    check(dr_out[11:0] === {1'b0, 1'b1, 10'h05A}, $sformatf("status %h", dr_out[11:0]));

    // A core reset with TCK stopped, while the status inputs keep their old
    // word, and a new word from the release. Captures after the reset must
    // read zero until the new word arrives and never the old word.
    for (int trial = 0; trial < 4; trial++) begin
      logic [11:0] old_word;
      logic [11:0] new_word;
      logic        seen_new;
      old_word = {2'b01, 10'($urandom) | 10'h001};
      new_word = {2'b10, 10'($urandom) ^ old_word[9:0]};
      if (new_word[9:0] == old_word[9:0]) new_word[9:0] = ~old_word[9:0];
      {mbist_running, mbist_done, mbist_fail} = old_word;
      repeat (6) tap_clock(1'b0, 1'b0, 1'b0, dr_out[0]);
      shift_dr(32'h0, 12, 0, dr_out);
      check(dr_out[11:0] === old_word, $sformatf("status %h before the core reset", dr_out[11:0]));
      @(negedge clk);
      raw_rst_n = 1'b0;
      // TCK runs during the reset in odd trials only
      if (trial % 2 == 1) begin
        repeat (2) tap_clock(1'b0, 1'b0, 1'b0, dr_out[0]);
      end else begin
        repeat (40) @(negedge clk);
      end
      {mbist_running, mbist_done, mbist_fail} = new_word;
      raw_rst_n = 1'b1;
      seen_new  = 1'b0;
      for (int scan = 0; scan < 6; scan++) begin
        shift_dr(32'h0, 12, 0, dr_out);
        if (dr_out[11:0] === new_word) begin
          seen_new = 1'b1;
        end else begin
          check(dr_out[11:0] === 12'h000, $sformatf("trial %0d scan %0d: status %h after the core reset",
                                                    trial, scan, dr_out[11:0]));
          check(!seen_new, "status went back to zero after the new word");
        end
      end
      check(seen_new, $sformatf("trial %0d: new status never arrived", trial));
    end
    mbist_running = 1'b0;
    mbist_done    = 1'b1;
    mbist_fail    = 10'h05A;

    // a core reset clears the engine's status at its source
    raw_rst_n     = 1'b0;
    mbist_done    = 1'b0;
    mbist_fail    = '0;
    repeat (4) tap_clock(1'b0, 1'b0, 1'b0, dr_out[0]);
    raw_rst_n     = 1'b1;
    repeat (12) tap_clock(1'b0, 1'b0, 1'b0, dr_out[0]);
    shift_dr(32'h0, 12, 0, dr_out);
    check(dr_out[11:0] === 12'h000, $sformatf("status after core reset %h", dr_out[11:0]));

    // ------------------------------------------------------------------------
    // MBIST_RUN toggles only on Update-DR with a one
    // ------------------------------------------------------------------------
    shift_ir(4'b1000, ir_out);
    toggle_before = mbist_run_toggle;
    shift_dr(32'h0, 1, 0, dr_out);
    check(mbist_run_toggle === toggle_before, "toggle moved on a zero");
    shift_dr(32'h1, 1, 0, dr_out);
    check(dr_out[0] === 1'b0, "MBIST_RUN captures zero");
    check(mbist_run_toggle === !toggle_before, "toggle did not move on a one");
    shift_dr(32'h1, 1, 0, dr_out);
    check(mbist_run_toggle === toggle_before, "toggle did not move back");
    shift_ir(4'b1111, ir_out);
    shift_dr(32'h1, 1, 0, dr_out);
    check(mbist_run_toggle === toggle_before, "toggle moved under BYPASS");

    // ------------------------------------------------------------------------
    // Test-Logic-Reset clears a raised toggle
    // ------------------------------------------------------------------------
    shift_ir(4'b1000, ir_out);
    if (mbist_run_toggle !== 1'b1) shift_dr(32'h1, 1, 0, dr_out);
    check(mbist_run_toggle === 1'b1, "toggle not raised before Test-Logic-Reset");
    tap_reset();
    check(mbist_run_toggle === 1'b0, "raised toggle not cleared by Test-Logic-Reset");

    // ------------------------------------------------------------------------
    // Engine: one run per MBIST_RUN, none from Test-Logic-Reset
    // ------------------------------------------------------------------------
    // The toggles above may have started runs. A core reset ends them and
    // disarms the engine, and Test-Logic-Reset arms it again.
    raw_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    raw_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    engine_starts = 0;
    tap_reset();
    repeat (40) @(posedge clk);
    check(!engine_running && !engine_locked, "engine busy after rst_n and Test-Logic-Reset");
    check(engine_starts == 0, $sformatf("%0d engine starts before any MBIST_RUN", engine_starts));
    shift_ir(4'b1000, ir_out);
    shift_dr(32'h1, 1, 0, dr_out);
    await_engine_done("first run did not finish");
    check(engine_starts == 1, $sformatf("%0d engine starts after one MBIST_RUN", engine_starts));
    check(engine_locked && (engine_fail == '0), "engine state after the first run");

    // the raised toggle is cleared while the engine waits in FINISH
    for (int trial = 0; trial < 8; trial++) begin
      if (mbist_run_toggle !== 1'b1) begin
        shift_ir(4'b1000, ir_out);
        shift_dr(32'h1, 1, 0, dr_out);
        await_engine_done("run before a Test-Logic-Reset did not finish");
      end
      // vary the TCK phase against clk
      #(0.13 * trial);
      tap_reset();
      repeat (40) @(posedge clk);
      check(!engine_running, $sformatf("Test-Logic-Reset %0d started a run", trial));
    end
    check(engine_starts == 8, $sformatf("%0d engine starts after eight MBIST_RUN", engine_starts));

    // a run is still started after a Test-Logic-Reset, and one in progress
    // is not stopped by one
    shift_ir(4'b1000, ir_out);
    shift_dr(32'h1, 1, 0, dr_out);
    repeat (100) @(posedge clk);
    check(engine_running === 1'b1, "no run after MBIST_RUN that follows Test-Logic-Reset");
    tap_reset();
    await_engine_done("run across a Test-Logic-Reset did not finish");
    repeat (40) @(posedge clk);
    check(engine_starts == 9, $sformatf("%0d engine starts after nine MBIST_RUN", engine_starts));

    // ------------------------------------------------------------------------
    // Start latency from the falling edge in Update-DR
    // ------------------------------------------------------------------------
    // The engine is in FINISH here. Every start must come a fixed number of
    // clk cycles after the toggle moves, at any TCK period and phase, also
    // when TCK stops low right after that edge.
    begin
      real   tck_periods [3] = '{20.0, 40.0, 100.0};
      real   shortest = 100.0;
      real   longest  = 0.0;
      string line;
      shift_ir(4'b1000, ir_out);
      foreach (tck_periods[p]) begin
        tck_half = tck_periods[p] / 2.0;
        line = "";
        for (int phase = 0; phase < 4; phase++) begin
          #(0.29 * phase);
          start_latency = -1.0;
          fork
            measure_start_latency();
          join_none
          if (phase == 3) begin
            run_to_update_dr();
            repeat (60) @(posedge clk);
            check(engine_running === 1'b1, "no start with TCK stopped after Update-DR");
            tap_clock(1'b0, 1'b0, 1'b0, dr_out[0]);
          end else begin
            shift_dr(32'h1, 1, 0, dr_out);
          end
          await_engine_done("run for the latency did not finish");
          check(start_latency > 0.0, "no start for the latency");
          if (start_latency < shortest) shortest = start_latency;
          if (start_latency > longest)  longest  = start_latency;
          line = {line, $sformatf(" %.2f", start_latency)};
        end
        $display("TCK %.0f ns: start %s clk cycles after the falling edge in Update-DR", tck_periods[p], line);
      end
      tck_half = 10.0;
      check(shortest > 3.0 && longest <= 4.01, $sformatf("start latency %.2f to %.2f clk cycles", shortest, longest));
    end
    check(engine_starts == 21, $sformatf("%0d engine starts after the latency runs", engine_starts));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
