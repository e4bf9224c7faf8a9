// ----------------------------------------------------------------------------
// tb_frame.sv -- frame controller and trie testbench with stand-ins
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_frame;

  localparam int B = 8;

  typedef struct packed {
    logic [1:0] context_length;
    logic [9:0] label2;
    logic [9:0] label1;
  } context_t;

  typedef struct packed {
    logic [23:0] score;
    logic [3:0]  index;
  } expect_t;

  // --------------------------------------------------------------------------
  // Clock, reset and checks
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic halt = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Hash and scores
  // --------------------------------------------------------------------------

  function automatic logic [25:0] child_hash(input logic [25:0] parent, input logic [9:0] label);
    return {parent[18:0], parent[25:19]} ^ {label[5:0], label, label};
  endfunction

  function automatic logic [23:0] add_saturated(input logic [23:0] score, input int log_prob);
    int sum;
    sum = $signed(score) + log_prob;
    if (sum > 8388607) begin
      return 24'h7fffff;
    end
    if (sum < -8388608) begin
      return 24'h800000;
    end
    return 24'(sum);
  endfunction

  // --------------------------------------------------------------------------
  // Log-probability tables of the test cases (label 1024 is blank)
  // --------------------------------------------------------------------------

  int test_case = 0;

  function automatic int chain_label(input int chain, input int depth);
    return 16 * depth + (((5 + 2 * depth) * chain + depth * depth) % 16);
  endfunction

  function automatic int log_prob(input context_t state, input int label);
    int          blank;
    int          other;
    int          special_label;
    int          special_value;
    logic [21:0] key;
    blank         = -3000;
    other         = -1000;
    special_label = -1;
    special_value = 0;
    key           = state;

    if (test_case == 1) begin
      case (key)
        {2'd0, 10'd0, 10'd0}: begin blank = -30000; special_label = 7; special_value = 0; end
        {2'd1, 10'd0, 10'd7}: begin blank = -2; other = -10; special_label = 3; special_value = 0; end
        {2'd2, 10'd7, 10'd3}: begin blank = 0; end
        default: begin end
      endcase
    end else if (test_case == 2) begin
      case (key)
        {2'd0, 10'd0, 10'd0}: begin
          blank = -30000;
          if (label == 7)   return -1;
          if (label == 67)  return -2;
          if (label == 520) return -3;
          if (label == 68)  return -4;
        end
        {2'd1, 10'd0, 10'd7}:   begin blank = -50; special_label = 3;   special_value = 0; end
        {2'd1, 10'd0, 10'd67}:  begin blank = -50; special_label = 523; special_value = 0; end
        {2'd1, 10'd0, 10'd520}: begin blank = 0; end
        {2'd1, 10'd0, 10'd68}:  begin blank = -50; special_label = 0;   special_value = 0; end
        {2'd2, 10'd7, 10'd3}:   begin blank = 0; end
        {2'd2, 10'd68, 10'd0}:  begin blank = 2; end
        default: begin end
      endcase
    end

    // Eight chains whose labels carry their depth (16 x depth + offset), with
    // a blank that improves with depth, so the chain tips always form the next
    // live list and the trie fills by 24 nodes a frame. The offset changes
    // with depth so that no two chains reach equal hashes.
    if (test_case == 3) begin
      other = -30000;
      if (state.context_length == 2'd0) begin
        blank = -30000;
        for (int chain = 0; chain < 8; chain++) begin
          if (label == chain_label(chain, 1)) begin
            return 0;
          end
        end
      end else begin
        blank = -(1000 - 10 * int'(state.label1 / 16));
        for (int chain = 0; chain < 8; chain++) begin
          if (int'(state.label1) == chain_label(chain, int'(state.label1 / 16))) begin
            special_label = chain_label(chain, int'(state.label1 / 16) + 1);
          end
        end
      end
    end

    // The eight chains of case 3 below a common first label 5, so their
    // branches are found by walks once label 5 is emitted and its node
    // becomes the root.
    if (test_case == 4) begin
      other = -30000;
      blank = -30000;
      if (state.context_length == 2'd0) begin
        special_label = 5;
      end else if ((state.context_length == 2'd1) && (state.label1 == 10'd5)) begin
        for (int chain = 0; chain < 8; chain++) begin
          if (label == chain_label(chain, 1)) begin
            return 0;
          end
        end
      end else begin
        blank = -(1000 - 10 * int'(state.label1 / 16));
        for (int chain = 0; chain < 8; chain++) begin
          if (int'(state.label1) == chain_label(chain, int'(state.label1 / 16))) begin
            special_label = chain_label(chain, int'(state.label1 / 16) + 1);
          end
        end
      end
    end

    if (label == 1024) begin
      return blank;
    end
    if (label == special_label) begin
      return special_value;
    end
    return other;
  endfunction

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                        start;
  logic [15:0]                 start_frames;
  logic                        start_accepted;
  logic                        busy;
  logic                        done;
  logic [15:0]                 frame_index;
  logic                        frame_idle;
  logic                        trie_idle;

  logic                        lookup_valid;
  logic                        lookup_ready;
  logic [25:0]                 lookup_hash;
  logic [9:0]                  lookup_label1;
  logic [9:0]                  lookup_label2;
  logic [1:0]                  lookup_context_length;
  logic [15:0]                 lookup_header;
  logic                        lookup_done;

  logic                        expect_valid;
  logic [23:0]                 expect_score;
  logic [3:0]                  expect_index;
  logic                        expect_full;
  logic                        hold;
  logic                        blank_valid;
  logic [23:0]                 blank_score;
  logic [3:0]                  blank_index;
  logic                        hypothesis_done;

  logic                        select_clear;
  logic [B-1:0]                held_valid;
  logic [B-1:0][23:0]          held_score;
  logic [B-1:0][3:0]           held_parent;
  logic [B-1:0][9:0]           held_label;

  logic                        command_valid;
  logic                        command_ready;
  logic [2:0]                  command_op;
  logic [8:0]                  command_node;
  logic [8:0]                  command_parent;
  logic [9:0]                  command_label;
  logic                        pool_valid;
  logic [8:0]                  pool_node;
  logic                        pool_take;
  logic [B-1:0]                live_valid;
  logic [B-1:0][8:0]           live_node;
  logic                        commit_done;
  logic [8:0]                  root_node;
  logic                        root_moved;
  logic                        walk_valid;
  logic [8:0]                  walk_node;
  logic                        walk_grant;
  logic                        walk_result_valid;
  logic [8:0]                  walk_parent;
  logic                        trie_quiet;
  logic                        closing_accepted;

  logic [1:0]                  heap_read_enable;
  logic [5:0]                  heap_read_address;
  logic [1:0][63:0]            heap_read_data;
  logic [1:0]                  heap_write_enable;
  logic [5:0]                  heap_write_address;
  logic [63:0]                 heap_write_data;

  logic                        finished_ce;
  logic                        finished_we;
  logic [4:0]                  finished_addr;
  logic [45:0]                 finished_wdata;
  logic [45:0]                 finished_rdata;

  logic [1:0]                  trie_ce;
  logic                        trie_we;
  logic [7:0]                  trie_addr;
  logic [33:0]                 trie_wdata;
  logic [1:0][33:0]            trie_rdata;

  logic                        lbl_valid;
  logic                        lbl_ready;
  logic [31:0]                 lbl_data;
  logic [31:0]                 labels_sent;
  logic [15:0]                 forced_commits;
  logic [9:0]                  free_nodes;

  bsd_frame #(
    .BEAM_WIDTH (B)
  ) u_frame (
    .clk                   (clk),
    .rst                   (rst),
    .start                 (start),
    .start_frames          (start_frames),
    .start_accepted        (start_accepted),
    .busy                  (busy),
    .done                  (done),
    .frame_index           (frame_index),
    .halt                  (halt),
    .idle                  (frame_idle),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_hash           (lookup_hash),
    .lookup_label1         (lookup_label1),
    .lookup_label2         (lookup_label2),
    .lookup_context_length (lookup_context_length),
    .lookup_header         (lookup_header),
    .lookup_done           (lookup_done),
    .expect_valid          (expect_valid),
    .expect_score          (expect_score),
    .expect_index          (expect_index),
    .expect_full           (expect_full),
    .hold                  (hold),
    .blank_valid           (blank_valid),
    .blank_score           (blank_score),
    .blank_index           (blank_index),
    .hypothesis_done       (hypothesis_done),
    .select_clear          (select_clear),
    .held_valid            (held_valid),
    .held_score            (held_score),
    .held_parent           (held_parent),
    .held_label            (held_label),
    .select_busy           (1'b0),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_op            (command_op),
    .command_node          (command_node),
    .command_parent        (command_parent),
    .command_label         (command_label),
    .pool_valid            (pool_valid),
    .pool_node             (pool_node),
    .pool_take             (pool_take),
    .live_valid            (live_valid),
    .live_node             (live_node),
    .commit_done           (commit_done),
    .closing_accepted      (closing_accepted),
    .root_node             (root_node),
    .root_moved            (root_moved),
    .walk_valid            (walk_valid),
    .walk_node             (walk_node),
    .walk_grant            (walk_grant),
    .walk_result_valid     (walk_result_valid),
    .walk_parent           (walk_parent),
    .trie_quiet            (trie_quiet),
    .free_nodes            (free_nodes),
    .heap_read_enable      (heap_read_enable),
    .heap_read_address     (heap_read_address),
    .heap_read_data        (heap_read_data),
    .heap_write_enable     (heap_write_enable),
    .heap_write_address    (heap_write_address),
    .heap_write_data       (heap_write_data),
    .finished_ce           (finished_ce),
    .finished_we           (finished_we),
    .finished_addr         (finished_addr),
    .finished_wdata        (finished_wdata),
    .finished_rdata        (finished_rdata)
  );

  bsd_trie #(
    .BEAM_WIDTH (B)
  ) u_trie (
    .clk              (clk),
    .rst              (rst),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_op       (command_op),
    .command_node     (command_node),
    .command_parent   (command_parent),
    .command_label    (command_label),
    .pool_valid       (pool_valid),
    .pool_node        (pool_node),
    .pool_take        (pool_take),
    .live_valid       (live_valid),
    .live_node        (live_node),
    .frame_count      (frame_index[11:0]),
    .commit_done      (commit_done),
    .root_node        (root_node),
    .root_moved       (root_moved),
    .walk_valid       (walk_valid),
    .walk_node        (walk_node),
    .walk_grant       (walk_grant),
    .walk_result_valid (walk_result_valid),
    .walk_parent      (walk_parent),
    .quiet            (trie_quiet),
    .start            (start_accepted),
    .closing_accepted (closing_accepted),
    .halt             (halt),
    .idle             (trie_idle),
    .lbl_valid        (lbl_valid),
    .lbl_ready        (lbl_ready),
    .lbl_data         (lbl_data),
    .labels_sent      (labels_sent),
    .forced_commits   (forced_commits),
    .free_nodes       (free_nodes),
    .mem_ce           (trie_ce),
    .mem_we           (trie_we),
    .mem_addr         (trie_addr),
    .mem_wdata        (trie_wdata),
    .mem_rdata        (trie_rdata)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_memory
    bsd_mem_trie u_trie_mem (
      .clk              (clk),
      .ce               (trie_ce[bank]),
      .we               (trie_we),
      .addr             (trie_addr),
      .wdata            (trie_wdata),
      .rdata            (trie_rdata[bank]),
      .mbist_select     (1'b0),
      .mbist_enable     (1'b0),
      .mbist_write      (1'b0),
      .mbist_address    (8'd0),
      .mbist_background (1'b0),
      .mbist_compare    (1'b0),
      .mbist_expected   (1'b0),
      .mbist_mismatch   ()
    );

    bsd_mem_heap u_heap_mem (
      .clk              (clk),
      .read_enable      (heap_read_enable[bank]),
      .read_address     (heap_read_address),
      .read_data        (heap_read_data[bank]),
      .write_enable     (heap_write_enable[bank]),
      .write_address    (heap_write_address),
      .write_data       (heap_write_data),
      .mbist_select     (1'b0),
      .mbist_enable     (1'b0),
      .mbist_write      (1'b0),
      .mbist_address    (6'd0),
      .mbist_background (1'b0),
      .mbist_compare    (1'b0),
      .mbist_expected   (1'b0),
      .mbist_mismatch   ()
    );
  end

  bsd_mem_finished u_finished_mem (
    .clk              (clk),
    .ce               (finished_ce),
    .we               (finished_we),
    .addr             (finished_addr),
    .wdata            (finished_wdata),
    .rdata            (finished_rdata),
    .mbist_select     (1'b0),
    .mbist_enable     (1'b0),
    .mbist_write      (1'b0),
    .mbist_address    (5'd0),
    .mbist_background (1'b0),
    .mbist_compare    (1'b0),
    .mbist_expected   (1'b0),
    .mbist_mismatch   ()
  );

  // --------------------------------------------------------------------------
  // Cache stand-in: a fixed delay from handshake to the fourth state beat
  // --------------------------------------------------------------------------

  logic [25:0] seen_hash [$];
  context_t    seen_context [$];
  logic [15:0] seen_header [$];
  int          seen_cycle [$];
  context_t    stream_context [$];
  logic        cache_busy = 1'b0;
  int          cache_delay = 0;
  context_t    cache_context;

  assign lookup_ready = !cache_busy && !rst;

  always @(posedge clk) begin
    lookup_done <= 1'b0;
    if (rst) begin
      cache_busy <= 1'b0;
    end else if (lookup_valid && lookup_ready) begin
      cache_busy    <= 1'b1;
      cache_delay   = 8 + ($urandom % 4);
      cache_context = {lookup_context_length, lookup_label2, lookup_label1};
      seen_hash.push_back(lookup_hash);
      seen_context.push_back(cache_context);
      seen_header.push_back(lookup_header);
      seen_cycle.push_back(cycle);
    end else if (cache_busy) begin
      cache_delay--;
      if (cache_delay == 0) begin
        cache_busy  <= 1'b0;
        lookup_done <= 1'b1;
        stream_context.push_back(cache_context);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ingress and selector stand-ins
  // --------------------------------------------------------------------------

  expect_t expect_queue [$];
  int      beat = 0;
  int      held_count = 0;
  int      held_score_list [B];
  int      held_parent_list [B];
  int      held_label_list [B];
  int      blank_delay = 0;
  logic [23:0] pending_blank_score;
  logic [3:0]  pending_blank_index;

  assign expect_full = (expect_queue.size() >= 2);

  // Stable insertion: a candidate goes behind every held entry of equal score.
  task automatic hold_candidate(input int score, input int parent, input int label);
    int position;
    position = held_count;
    for (int entry = held_count - 1; entry >= 0; entry--) begin
      if (held_score_list[entry] < score) begin
        position = entry;
      end
    end
    if (position < B) begin
      for (int entry = B - 1; entry > position; entry--) begin
        held_score_list[entry]  = held_score_list[entry - 1];
        held_parent_list[entry] = held_parent_list[entry - 1];
        held_label_list[entry]  = held_label_list[entry - 1];
      end
      held_score_list[position]  = score;
      held_parent_list[position] = parent;
      held_label_list[position]  = label;
      if (held_count < B) begin
        held_count++;
      end
    end
  endtask

  always_comb begin
    for (int entry = 0; entry < B; entry++) begin
      held_valid[entry]  = (entry < held_count);
      held_score[entry]  = 24'(held_score_list[entry]);
      held_parent[entry] = 4'(held_parent_list[entry]);
      held_label[entry]  = 10'(held_label_list[entry]);
    end
  end

  always @(posedge clk) begin
    hypothesis_done <= 1'b0;
    blank_valid     <= 1'b0;
    if (rst) begin
      expect_queue.delete();
      stream_context.delete();
      beat        = 0;
      held_count  = 0;
      blank_delay = 0;
    end else begin
      if (expect_valid) begin
        expect_queue.push_back({expect_score, expect_index});
      end
      if (select_clear) begin
        held_count = 0;
      end

      if (blank_delay == 2) begin
        hypothesis_done <= 1'b1;
        blank_delay     = 1;
      end else if (blank_delay == 1) begin
        blank_valid <= 1'b1;
        blank_score <= pending_blank_score;
        blank_index <= pending_blank_index;
        blank_delay = 0;
      end

      // One beat a cycle with random gaps, as the joint engine may leave them.
      if ((expect_queue.size() != 0) && (stream_context.size() != 0) && !hold
          && (($urandom % 8) != 0)) begin
        if (beat < 64) begin
          for (int lane = 0; lane < 16; lane++) begin
            hold_candidate($signed(add_saturated(expect_queue[0].score,
                                                 log_prob(stream_context[0], 16 * beat + lane))),
                           int'(expect_queue[0].index), 16 * beat + lane);
          end
          beat++;
        end else begin
          pending_blank_score = add_saturated(expect_queue[0].score,
                                              log_prob(stream_context[0], 1024));
          pending_blank_index = expect_queue[0].index;
          blank_delay         = 2;
          beat                = 0;
          void'(expect_queue.pop_front());
          void'(stream_context.pop_front());
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Label receiver
  // --------------------------------------------------------------------------

  logic [31:0] words [$];
  int          walk_reads = 0;
  int          cuts = 0;
  int          cuts_unknown = 0;
  int          best_only_passes = 0;

  // White-box counts of the branch walks and of the cuts.
  always @(posedge clk) begin
    if (!rst && walk_grant) begin
      walk_reads++;
    end
    if (!rst && u_frame.decide_now && u_frame.decide_best_only) begin
      best_only_passes++;
    end
    if (!rst && u_frame.decide_now && u_frame.decide_cut) begin
      cuts++;
      if ((u_frame.live_valid & ~u_frame.live_known) != '0) begin
        cuts_unknown++;
      end
    end
  end

  always @(posedge clk) begin
    lbl_ready <= !rst && (($urandom % 4) != 0);
    if (!rst && lbl_valid && lbl_ready) begin
      words.push_back(lbl_data);
    end
  end

  function automatic logic [31:0] word(input logic last, input logic present, input logic forced,
                                       input logic final_label, input int frame, input int label);
    return {last, present, forced, final_label, 12'(frame), 6'd0, 10'(label)};
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic run_utterance(input int frames, input int limit);
    int waited;
    @(negedge clk);
    start        = 1'b1;
    start_frames = 16'(frames);
    @(negedge clk);
    start = 1'b0;
    waited = 0;
    while (!done && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(done && !busy, $sformatf("utterance of %0d frames did not finish", frames));
  endtask

  task automatic expect_words(input logic [31:0] expected [$]);
    for (int index = 0; (index < words.size()) && (index < 4); index++) begin
      $display("  word %0d: %h", index, words[index]);
    end
    $display("  lookups %0d, cycle %0d", seen_hash.size(), cycle);
    check(words.size() == expected.size(),
          $sformatf("%0d label words, expected %0d", words.size(), expected.size()));
    for (int index = 0; index < expected.size() && index < words.size(); index++) begin
      check(words[index] == expected[index],
            $sformatf("word %0d is %h, expected %h", index, words[index], expected[index]));
    end
  endtask

  // Every prefix in these cases has at most two labels, so a lookup's hash
  // follows from its context.
  task automatic check_hashes();
    logic [25:0] expected;
    for (int index = 0; index < seen_hash.size(); index++) begin
      case (seen_context[index].context_length)
        2'd0:    expected = 26'd0;
        2'd1:    expected = child_hash(26'd0, seen_context[index].label1);
        default: expected = child_hash(child_hash(26'd0, seen_context[index].label2),
                                       seen_context[index].label1);
      endcase
      check(seen_hash[index] == expected, $sformatf("lookup %0d hash %h, expected %h",
                                                    index, seen_hash[index], expected));
    end
  endtask

  task automatic check_lookups(input int first, input context_t expected [$], input int step,
                               input int frame);
    for (int index = 0; index < expected.size(); index++) begin
      check(seen_context[first + index] == expected[index],
            $sformatf("lookup %0d context %h, expected %h", first + index,
                      seen_context[first + index], expected[index]));
      check(seen_header[first + index] == {4'(index), 2'(step), 2'd0, 8'(frame)},
            $sformatf("lookup %0d header %h", first + index, seen_header[first + index]));
    end
  endtask

  task automatic clear_records();
    words.delete();
    seen_hash.delete();
    seen_context.delete();
    seen_header.delete();
    seen_cycle.delete();
  endtask

  // Cycles from the lookup of a frame's first hypothesis to the lookup of
  // the next hypothesis of that frame, in whichever step it comes.
  function automatic int second_delay(input int frame);
    int first;
    first = -1;
    for (int index = 0; index < seen_header.size(); index++) begin
      if (seen_header[index][7:0] == 8'(frame)) begin
        if (first < 0) begin
          first = index;
        end else begin
          return seen_cycle[index] - seen_cycle[first];
        end
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] expected [$];
    context_t    contexts [$];

    start        = 1'b0;
    start_frames = 16'd0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (40) @(negedge clk);
    check(free_nodes == 10'd512, "free nodes after reset");

    // Empty utterance: the closing beat alone
    test_case = 0;
    clear_records();
    run_utterance(0, 2000);
    expected = '{word(1'b1, 1'b0, 1'b0, 1'b0, 0, 0)};
    expect_words(expected);
    check(seen_hash.size() == 0, "lookup in an empty utterance");
    check(labels_sent == 32'd1, "LABELS_SENT after the empty utterance");
    check(frame_index == 16'd0, "FRAME_INDEX after the empty utterance");
    check(free_nodes == 10'd512, "free nodes after the empty utterance");

    // One path: label 7 is committed at the first frame change, label 3 is
    // emitted at the end. A start during decoding is ignored.
    test_case = 1;
    clear_records();
    fork
      run_utterance(2, 20000);
      begin
        repeat (300) @(negedge clk);
        start        = 1'b1;
        start_frames = 16'd5;
        @(negedge clk);
        start = 1'b0;
      end
    join
    expected = '{word(1'b0, 1'b1, 1'b0, 1'b0, 1, 7),
                 word(1'b0, 1'b1, 1'b0, 1'b1, 2, 3),
                 word(1'b1, 1'b0, 1'b0, 1'b0, 2, 0)};
    expect_words(expected);
    check(seen_hash.size() == 25, $sformatf("%0d lookups, expected 25", seen_hash.size()));
    check_hashes();
    check(labels_sent == 32'd3, "LABELS_SENT after one path");
    check(forced_commits == 16'd0, "FORCED_COMMITS after one path");
    check(frame_index == 16'd2, "FRAME_INDEX after one path");
    check(free_nodes == 10'd512, "free nodes after one path");

    // Candidate merge on equal child hashes (7,3 and 67,523), and a finished
    // entry (68,0) that replaces the entry of equal hash (520).
    test_case = 2;
    clear_records();
    run_utterance(2, 20000);
    expected = '{word(1'b0, 1'b1, 1'b0, 1'b1, 2, 68),
                 word(1'b0, 1'b1, 1'b0, 1'b1, 2, 0),
                 word(1'b1, 1'b0, 1'b0, 1'b0, 2, 0)};
    expect_words(expected);
    check(seen_hash.size() == 24, $sformatf("%0d lookups, expected 24", seen_hash.size()));
    check_hashes();
    contexts = '{{2'd2, 10'd7, 10'd3}, {2'd2, 10'd68, 10'd0}, {2'd2, 10'd7, 10'd0},
                 {2'd2, 10'd7, 10'd1}, {2'd2, 10'd7, 10'd2}, {2'd2, 10'd7, 10'd4},
                 {2'd2, 10'd7, 10'd5}};
    check_lookups(9, contexts, 2, 0);
    contexts = '{{2'd2, 10'd7, 10'd3}, {2'd2, 10'd68, 10'd0}, {2'd1, 10'd0, 10'd7},
                 {2'd1, 10'd0, 10'd67}, {2'd1, 10'd0, 10'd68}, {2'd1, 10'd0, 10'd0},
                 {2'd1, 10'd0, 10'd1}, {2'd1, 10'd0, 10'd2}};
    check_lookups(16, contexts, 0, 1);
    check(labels_sent == 32'd3, "LABELS_SENT after the merge case");
    check(free_nodes == 10'd512, "free nodes after the merge case");

    // Forced commit after frame 19: 481 nodes are in use, so chain 0's first
    // node is committed by force and the seven other chains are dropped. The
    // same pass emits the next 16 labels of chain 0, and so does the next.
    // Hypothesis 0 of frame 20 streams its 65 beats at seven in eight cycles
    // and then waits out a turnaround, so its successor's lookup must follow
    // within 65 x 8 / 7 + 10 cycles plus the 40 cycles of step overhead; the
    // releases of the dropped chains, 420 nodes, must not hold it back.
    test_case = 3;
    clear_records();
    run_utterance(21, 200000);
    expected = '{word(1'b0, 1'b1, 1'b1, 1'b0, 20, chain_label(0, 1))};
    for (int depth = 2; depth <= 17; depth++) begin
      expected.push_back(word(1'b0, 1'b1, 1'b0, 1'b0, 20, chain_label(0, depth)));
    end
    for (int depth = 18; depth <= 33; depth++) begin
      expected.push_back(word(1'b0, 1'b1, 1'b0, 1'b0, 21, chain_label(0, depth)));
    end
    for (int depth = 34; depth <= 63; depth++) begin
      expected.push_back(word(1'b0, 1'b1, 1'b0, 1'b1, 21, chain_label(0, depth)));
    end
    expected.push_back(word(1'b1, 1'b0, 1'b0, 1'b0, 21, 0));
    expect_words(expected);
    check(seen_hash.size() == 658, $sformatf("%0d lookups, expected 658", seen_hash.size()));
    if (seen_header.size() > 634) begin
      check(seen_header[633] == {4'd0, 2'd0, 2'd0, 8'd20}, "first lookup of frame 20");
      check(seen_header[634] == {4'd0, 2'd1, 2'd0, 8'd20}, "frame 20 expands one hypothesis");
    end
    begin
      int ahead;
      int behind;
      ahead  = second_delay(19);
      behind = second_delay(20);
      $display("  second lookup of frame 19 after %0d cycles, of frame 20 after %0d", ahead, behind);
      check((behind > 0) && (behind <= 65 * 8 / 7 + 10 + 40),
            $sformatf("second lookup %0d cycles after the first in frame 20, after the forced commit",
                      behind));
      check((ahead > 0) && (ahead <= 65 * 8 / 7 + 10 + 40),
            $sformatf("second lookup %0d cycles after the first in frame 19, at 481 nodes in use",
                      ahead));
    end
    check(forced_commits == 16'd1, "FORCED_COMMITS after the forced case");
    check(labels_sent == 32'd64, "LABELS_SENT after the forced case");
    check(free_nodes == 10'd512, "free nodes after the forced case");

    // The chains of case 3 behind label 5. Label 5 is emitted after frame 0,
    // which moves the root to a node with eight children, so every branch is
    // walked before the cut after frame 20 can keep chain 0.
    test_case = 4;
    clear_records();
    walk_reads = 0;
    cuts       = 0;
    run_utterance(22, 200000);
    expected = '{word(1'b0, 1'b1, 1'b0, 1'b0, 1, 5),
                 word(1'b0, 1'b1, 1'b1, 1'b0, 21, chain_label(0, 1))};
    for (int depth = 2; depth <= 17; depth++) begin
      expected.push_back(word(1'b0, 1'b1, 1'b0, 1'b0, 21, chain_label(0, depth)));
    end
    for (int depth = 18; depth <= 33; depth++) begin
      expected.push_back(word(1'b0, 1'b1, 1'b0, 1'b0, 22, chain_label(0, depth)));
    end
    for (int depth = 34; depth <= 63; depth++) begin
      expected.push_back(word(1'b0, 1'b1, 1'b0, 1'b1, 22, chain_label(0, depth)));
    end
    expected.push_back(word(1'b1, 1'b0, 1'b0, 1'b0, 22, 0));
    expect_words(expected);
    check(seen_hash.size() == 674, $sformatf("%0d lookups, expected 674", seen_hash.size()));
    $display("  %0d walk reads, %0d cuts, second lookup of frame 21 after %0d cycles",
             walk_reads, cuts, second_delay(21));
    check(walk_reads >= 8, $sformatf("%0d walk reads, expected at least one a chain", walk_reads));
    check((cuts == 1) && (cuts_unknown == 0), "one cut, with every branch known");
    check((second_delay(21) > 0) && (second_delay(21) <= 65 * 8 / 7 + 10 + 40),
          $sformatf("second lookup %0d cycles after the first in frame 21, after the forced commit",
                    second_delay(21)));
    check(forced_commits == 16'd1, "FORCED_COMMITS after the case behind label 5");
    check(free_nodes == 10'd512, "free nodes after the case behind label 5");

    // Case 3 with the root taken as moved by the pass before, which no
    // natural case has reached. The forced commit after frame 19 then keeps
    // only chain 0 without a label, and the next pass emits chain 0 from its
    // first label once the other chains' 420 nodes are released.
    test_case = 3;
    clear_records();
    cuts             = 0;
    best_only_passes = 0;
    fork
      run_utterance(21, 200000);
      begin
        wait ((u_frame.pass == 3'd3) && (frame_index == 16'd20));
        force u_frame.moved_last_pass = 1'b1;
        wait (u_frame.pass != 3'd3);
        release u_frame.moved_last_pass;
      end
    join
    expected = '{};
    for (int depth = 1; depth <= 16; depth++) begin
      expected.push_back(word(1'b0, 1'b1, 1'b0, 1'b0, 21, chain_label(0, depth)));
    end
    for (int depth = 17; depth <= 63; depth++) begin
      expected.push_back(word(1'b0, 1'b1, 1'b0, 1'b1, 21, chain_label(0, depth)));
    end
    expected.push_back(word(1'b1, 1'b0, 1'b0, 1'b0, 21, 0));
    expect_words(expected);
    $display("  %0d passes kept only L[0], %0d cuts, second lookup of frame 20 after %0d cycles",
             best_only_passes, cuts, second_delay(20));
    check(seen_hash.size() == 658, $sformatf("%0d lookups, expected 658", seen_hash.size()));
    check((best_only_passes == 1) && (cuts == 0), "one pass that keeps only L[0], no cut");
    check((second_delay(20) > 0) && (second_delay(20) <= 65 * 8 / 7 + 10 + 40),
          $sformatf("second lookup %0d cycles after the first in frame 20, after L[0] alone was kept",
                    second_delay(20)));
    check(forced_commits == 16'd0, "FORCED_COMMITS after the pass that kept only L[0]");
    check(labels_sent == 32'd64, "LABELS_SENT after the pass that kept only L[0]");
    check(free_nodes == 10'd512, "free nodes after the pass that kept only L[0]");

    // Quiesce in the middle of an utterance: lookups, label words and the
    // ingress stop, and both units report idle one cycle after the halt.
    test_case = 1;
    clear_records();
    @(negedge clk);
    start        = 1'b1;
    start_frames = 16'd2;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    halt = 1'b1;
    @(negedge clk);
    check(frame_idle && trie_idle && hold, "idle and hold under halt");
    check(!lookup_valid && !command_valid, "requests under halt");
    begin
      int lookups;
      int labels;
      lookups = seen_hash.size();
      labels  = words.size();
      repeat (2000) @(negedge clk);
      check((seen_hash.size() == lookups) && (words.size() == labels), "activity under halt");
      check(!busy && !done, "an abandoned utterance drops BUSY");
    end
    @(negedge clk);
    start = 1'b1;
    #0.1;
    check(!start_accepted, "start taken while halted in an utterance");
    @(negedge clk);
    start = 1'b0;

    if (errors == 0) begin
      $display("UNIT PASS tb_frame");
    end else begin
      $display("UNIT FAIL tb_frame: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL tb_frame: watchdog");
    $finish;
  end

endmodule
