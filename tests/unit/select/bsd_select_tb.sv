// ----------------------------------------------------------------------------
// bsd_select_tb.sv -- unit testbench of the ingress and selector
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bsd_select_tb #(
  parameter int BEAM_WIDTH = 8
);

  localparam int MAX_CYCLES = 2_000_000;
  localparam int HELD_DELAY = 4;

  typedef enum int {
    MODE_RANDOM,
    MODE_TIES,
    MODE_EQUAL,
    MODE_SATURATE,
    MODE_FULL_SCALE,
    MODE_SKEWED
  } mode_t;

  typedef struct {
    int          score;
    logic [3:0]  parent;
    logic [9:0]  label;
  } entry_t;

  typedef struct {
    longint                      cycle;
    bit                          filled;
    bit                          step_end;
    logic [BEAM_WIDTH-1:0][23:0] score;
    logic [BEAM_WIDTH-1:0][3:0]  parent;
    logic [BEAM_WIDTH-1:0][9:0]  label;
  } held_event_t;

  typedef struct {
    bit            label_beat;
    bit            blank_beat;
    logic [5:0]    beat;
    logic [3:0]    index;
    logic [23:0]   score;
    logic [255:0]  data;
  } transfer_t;

  // --------------------------------------------------------------------------
  // Clock, reset and units under test
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  logic                        jnt_lp_valid;
  logic [255:0]                jnt_lp_data;
  logic                        jnt_lp_ready;
  logic                        expect_valid;
  logic [23:0]                 expect_score;
  logic [3:0]                  expect_index;
  logic                        expect_full;
  logic                        hold;
  logic                        clear;
  logic                        cand_valid;
  logic [15:0][23:0]           cand_score;
  logic [5:0]                  cand_beat;
  logic [3:0]                  cand_parent;
  logic                        blank_valid;
  logic [23:0]                 blank_score;
  logic [3:0]                  blank_index;
  logic                        hypothesis_done;
  logic [3:0]                  done_index;
  logic [BEAM_WIDTH-1:0]       held_valid;
  logic [BEAM_WIDTH-1:0][23:0] held_score;
  logic [BEAM_WIDTH-1:0][3:0]  held_parent;
  logic [BEAM_WIDTH-1:0][9:0]  held_label;
  logic                        busy;

  bsd_ingress #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_ingress (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .jnt_lp_valid    (jnt_lp_valid),
    .jnt_lp_data     (jnt_lp_data),
    .jnt_lp_ready    (jnt_lp_ready),
    .expect_valid    (expect_valid),
    .expect_score    (expect_score),
    .expect_index    (expect_index),
    .expect_full     (expect_full),
    .hold            (hold),
    .cand_valid      (cand_valid),
    .cand_score      (cand_score),
    .cand_beat       (cand_beat),
    .cand_parent     (cand_parent),
    .blank_valid     (blank_valid),
    .blank_score     (blank_score),
    .blank_index     (blank_index),
    .hypothesis_done (hypothesis_done),
    .done_index      (done_index)
  );

  bsd_select #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_select (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .clear       (clear),
    .cand_valid  (cand_valid),
    .cand_score  (cand_score),
    .cand_beat   (cand_beat),
    .cand_parent (cand_parent),
    .held_valid  (held_valid),
    .held_score  (held_score),
    .held_parent (held_parent),
    .held_label  (held_label),
    .busy        (busy)
  );

  // --------------------------------------------------------------------------
  // Stimulus state
  // --------------------------------------------------------------------------

  longint      cycle = 0;
  mode_t       mode;
  int          steps;
  int          step;
  int          step_hypotheses;
  int          pushed;
  int          completed;
  int          valid_percent;
  int          hold_percent;
  bit          early_clear;
  int          steps_checked = 0;
  int          beats_total   = 0;
  int          blanks_total  = 0;

  // model of the two-entry queue in the ingress
  int          queue_count;
  logic [23:0] queue_score[2];
  logic [3:0]  queue_index[2];
  int          beat_count;

  // joint engine: scores of hypotheses sent and not yet streamed
  logic [23:0] engine_score[$];
  logic [3:0]  engine_index[$];

  held_event_t held_events[$];
  held_event_t held_now;
  transfer_t   transfer_now;
  transfer_t   transfer_before;
  bit          transfer_next;
  bit          push_next;
  bit [3:0]    select_history;

  // --------------------------------------------------------------------------
  // Reference arithmetic and selection
  // --------------------------------------------------------------------------

  int errors       = 0;
  int checks       = 0;
  int saturations  = 0;
  int tie_inserts  = 0;

  function automatic int sat24(input int score, input int log_prob);
    int sum;
    sum = score + log_prob;
    if (sum > 8388607) begin
      return 8388607;
    end
    if (sum < -8388608) begin
      return -8388608;
    end
    return sum;
  endfunction

  function automatic int signed24(input logic [23:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'(signed'(value));
  endfunction

  // Best BEAM_WIDTH entries, kept as a stable descending insertion list
  entry_t best[$];
  entry_t step_all[$];
  entry_t rank_pool[$];

  function automatic void select_insert(input entry_t candidate);
    int place;
    place = best.size();
    for (int position = 0; position < best.size(); position++) begin
      if (best[position].score < candidate.score) begin
        place = position;
        break;
      end
    end
    if (place > 0 && place < BEAM_WIDTH && best[place-1].score == candidate.score) begin
      tie_inserts++;
    end
    if (place < BEAM_WIDTH) begin
      best.insert(place, candidate);
      if (best.size() > BEAM_WIDTH) begin
        void'(best.pop_back());
      end
    end
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic logic [15:0] draw_log_prob(input mode_t draw_mode);
    case (draw_mode)
      MODE_TIES:       return 16'(-$urandom_range(3, 0));
      MODE_EQUAL:      return ($urandom_range(99, 0) == 0) ? 16'hffff : 16'h0000;
      MODE_SATURATE:   return ($urandom_range(1, 0) == 1) ? 16'h7fff : 16'h8000;
      MODE_FULL_SCALE: return 16'($urandom);
      default:         return 16'(-$urandom_range(4095, 0));
    endcase
  endfunction

  function automatic logic [23:0] draw_score(input mode_t draw_mode);
    case (draw_mode)
      MODE_TIES:       return 24'(-$urandom_range(2, 0));
      MODE_EQUAL:      return 24'd0;
      MODE_SATURATE:   return ($urandom_range(1, 0) == 1) ? 24'(8388607 - $urandom_range(40000, 0))
                                                          : 24'(-8388608 + $urandom_range(40000, 0));
      MODE_FULL_SCALE: return 24'($urandom);
      default:         return 24'(-$urandom_range(20000, 0));
    endcase
  endfunction

  // A skewed beat puts one half wholly above the other, so that up to eight
  // entries of one half go ahead of an entry of the other.
  function automatic logic [255:0] draw_beat(input mode_t draw_mode);
    logic [255:0] data;
    int           high_half;
    high_half = $urandom_range(1, 0);
    for (int lane = 0; lane < 16; lane++) begin
      if (draw_mode == MODE_SKEWED) begin
        data[16*lane +: 16] = (lane / 8 == high_half) ? 16'(-$urandom_range(99, 0))
                                                      : 16'(-$urandom_range(4095, 100));
      end else begin
        data[16*lane +: 16] = draw_log_prob(draw_mode);
      end
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Checks of one cycle
  // --------------------------------------------------------------------------

  task automatic check_ingress();
    checks++;
    if (hypothesis_done !== transfer_now.blank_beat) begin
      fail($sformatf("hypothesis_done %b, expected %b", hypothesis_done, transfer_now.blank_beat));
    end else if (hypothesis_done && done_index !== transfer_now.index) begin
      fail($sformatf("done_index %0d, expected %0d", done_index, transfer_now.index));
    end

    if (cand_valid !== transfer_before.label_beat) begin
      fail($sformatf("cand_valid %b, expected %b", cand_valid, transfer_before.label_beat));
    end else if (cand_valid) begin
      if (cand_beat !== transfer_before.beat || cand_parent !== transfer_before.index) begin
        fail($sformatf("cand beat %0d parent %0d, expected %0d %0d", cand_beat, cand_parent,
                       transfer_before.beat, transfer_before.index));
      end
      for (int lane = 0; lane < 16; lane++) begin
        int expected;
        entry_t candidate;
        expected = sat24(signed24(transfer_before.score),
                         signed16(transfer_before.data[16*lane +: 16]));
        if (expected == 8388607 || expected == -8388608) begin
          saturations++;
        end
        if (signed24(cand_score[lane]) != expected) begin
          fail($sformatf("cand_score lane %0d = %0d, expected %0d", lane,
                         signed24(cand_score[lane]), expected));
        end
        candidate.score  = expected;
        candidate.parent = transfer_before.index;
        candidate.label  = {transfer_before.beat, 4'(lane)};
        select_insert(candidate);
        step_all.push_back(candidate);
      end
      push_held_event(cycle + HELD_DELAY);
      if (transfer_before.beat == 6'd63 && int'(transfer_before.index) == step_hypotheses - 1) begin
        held_events[$].step_end = 1'b1;
        rank_pool = step_all;
        step_all.delete();
      end
    end

    if (blank_valid !== transfer_before.blank_beat) begin
      fail($sformatf("blank_valid %b, expected %b", blank_valid, transfer_before.blank_beat));
    end else if (blank_valid) begin
      int expected;
      expected = sat24(signed24(transfer_before.score), signed16(transfer_before.data[15:0]));
      if (signed24(blank_score) != expected || blank_index !== transfer_before.index) begin
        fail($sformatf("blank %0d index %0d, expected %0d %0d", signed24(blank_score),
                       blank_index, expected, transfer_before.index));
      end
    end
  endtask

  task automatic push_held_event(input longint due);
    held_event_t event_entry;
    event_entry.cycle    = due;
    event_entry.filled   = (best.size() == BEAM_WIDTH);
    event_entry.step_end = 1'b0;
    event_entry.score    = '0;
    event_entry.parent   = '0;
    event_entry.label    = '0;
    for (int slot = 0; slot < best.size(); slot++) begin
      event_entry.score[slot]  = 24'(best[slot].score);
      event_entry.parent[slot] = best[slot].parent;
      event_entry.label[slot]  = best[slot].label;
    end
    held_events.push_back(event_entry);
  endtask

  task automatic check_select();
    checks++;
    while (held_events.size() > 0 && held_events[0].cycle <= cycle) begin
      if (held_events[0].cycle < cycle) begin
        fail("held list update overdue");
      end
      held_now = held_events.pop_front();
    end

    if (held_valid !== {BEAM_WIDTH{held_now.filled}}) begin
      fail($sformatf("held_valid %b, expected %b", held_valid, held_now.filled));
    end else if (held_now.filled) begin
      for (int slot = 0; slot < BEAM_WIDTH; slot++) begin
        if (held_score[slot] !== held_now.score[slot]
            || held_parent[slot] !== held_now.parent[slot]
            || held_label[slot] !== held_now.label[slot]) begin
          fail($sformatf("slot %0d holds score %0d parent %0d label %0d, expected %0d %0d %0d",
                         slot, signed24(held_score[slot]), held_parent[slot], held_label[slot],
                         signed24(held_now.score[slot]), held_now.parent[slot],
                         held_now.label[slot]));
        end
      end
    end

    if (held_now.step_end) begin
      check_step_rank();
      held_now.step_end = 1'b0;
      steps_checked++;
    end

    if (busy !== (|select_history[3:1])) begin
      fail($sformatf("busy %b, expected %b", busy, |select_history[3:1]));
    end
  endtask

  // Each held slot r must have exactly r candidates of the step ahead of it,
  // counting a higher score, or an equal score with an earlier arrival.
  task automatic check_step_rank();
    for (int slot = 0; slot < BEAM_WIDTH; slot++) begin
      int score;
      int arrival;
      int ahead;
      score   = signed24(held_score[slot]);
      arrival = 1024 * int'(held_parent[slot]) + int'(held_label[slot]);
      ahead   = 0;
      foreach (rank_pool[position]) begin
        int other_arrival;
        other_arrival = 1024 * int'(rank_pool[position].parent) + int'(rank_pool[position].label);
        if (rank_pool[position].score > score
            || (rank_pool[position].score == score && other_arrival < arrival)) begin
          ahead++;
        end
      end
      checks++;
      if (ahead != slot) begin
        fail($sformatf("step %0d slot %0d has %0d candidates ahead", step, slot, ahead));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus of one cycle
  // --------------------------------------------------------------------------

  task automatic start_step();
    step_hypotheses = $urandom_range(BEAM_WIDTH, 1);
    pushed          = 0;
    completed       = 0;
    mode            = mode_t'($urandom_range(5, 0));
    valid_percent   = ($urandom_range(2, 0) == 0) ? 100 : $urandom_range(95, 40);
    hold_percent    = $urandom_range(6, 0);
    early_clear     = ($urandom_range(1, 0) == 1);
  endtask

  // apply the transfer and push of the edge that just passed
  task automatic apply_edge();
    transfer_before = transfer_now;
    transfer_now    = '{default: '0};
    if (transfer_next) begin
      transfer_now.label_beat = (beat_count < 64);
      transfer_now.blank_beat = (beat_count == 64);
      transfer_now.beat       = 6'(beat_count);
      transfer_now.index      = queue_index[0];
      transfer_now.score      = queue_score[0];
      transfer_now.data       = jnt_lp_data;
      if (beat_count == 64) begin
        beat_count = 0;
        queue_count--;
        queue_score[0] = queue_score[1];
        queue_index[0] = queue_index[1];
        void'(engine_score.pop_front());
        void'(engine_index.pop_front());
        completed++;
        blanks_total++;
      end else begin
        beat_count++;
        beats_total++;
      end
    end
    if (push_next) begin
      queue_score[queue_count] = expect_score;
      queue_index[queue_count] = expect_index;
      queue_count++;
      engine_score.push_back(expect_score);
      engine_index.push_back(expect_index);
    end
  endtask

  task automatic drive();
    bit clear_allowed;

    // frame controller: clear, then push the hypotheses of the step in order
    clear        = 1'b0;
    expect_valid = 1'b0;
    clear_allowed = !transfer_before.label_beat && engine_score.size() == 0;
    if (completed == step_hypotheses && pushed == step_hypotheses && step < steps) begin
      if (clear_allowed && (early_clear || (!busy && $urandom_range(3, 0) == 0))) begin
        clear = 1'b1;
        step++;
        start_step();
      end
    end else if (pushed < step_hypotheses && !expect_full && $urandom_range(3, 0) != 0) begin
      expect_valid = 1'b1;
      expect_index = 4'(pushed);
      expect_score = draw_score(mode);
      pushed++;
    end else begin
      expect_score = 24'($urandom);
      expect_index = 4'($urandom);
    end
    push_next = expect_valid;

    // quiesce
    hold = ($urandom_range(99, 0) < hold_percent);

    // joint engine holds a beat until it is taken
    if (!jnt_lp_valid || transfer_next) begin
      if (engine_score.size() > 0 && $urandom_range(99, 0) < valid_percent) begin
        jnt_lp_valid = 1'b1;
        jnt_lp_data  = draw_beat(mode);
      end else begin
        jnt_lp_valid = 1'b0;
        jnt_lp_data  = draw_beat(MODE_FULL_SCALE);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 40;
    end
    void'($urandom(seed));

    rst            = 1'b1;
    jnt_lp_valid   = 1'b0;
    jnt_lp_data    = '0;
    expect_valid   = 1'b0;
    expect_score   = '0;
    expect_index   = '0;
    hold           = 1'b0;
    clear          = 1'b0;
    queue_count    = 0;
    beat_count     = 0;
    transfer_now   = '{default: '0};
    transfer_next  = 1'b0;
    push_next      = 1'b0;
    select_history = '0;
    held_now       = '{default: '0};
    step           = 1;
    start_step();

    repeat (4) @(negedge clk);
    rst = 1'b0;

    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      apply_edge();
      select_history = {select_history[2:0], transfer_before.label_beat};
      check_ingress();
      check_select();

      if (steps_checked == steps) begin
        break;
      end

      drive();
      if (clear) begin
        select_history[0] = 1'b1;
        best.delete();
        push_held_event(cycle + HELD_DELAY);
      end
      #0.1;
      checks++;
      if (jnt_lp_ready !== (queue_count > 0 && !hold)) begin
        fail($sformatf("jnt_lp_ready %b with %0d queued, hold %b", jnt_lp_ready, queue_count, hold));
      end
      if (expect_full !== (queue_count == 2)) begin
        fail($sformatf("expect_full %b with %0d queued", expect_full, queue_count));
      end
      transfer_next = jnt_lp_valid && jnt_lp_ready;

      if (cycle > MAX_CYCLES) begin
        fail("watchdog");
        break;
      end
    end

    $display("select unit: BEAM_WIDTH %0d seed %0d steps %0d beats %0d blanks %0d cycles %0d",
             BEAM_WIDTH, seed, steps, beats_total, blanks_total, cycle);
    $display("select unit: checks %0d candidates at a limit %0d tied inserts %0d errors %0d",
             checks, saturations, tie_inserts, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
