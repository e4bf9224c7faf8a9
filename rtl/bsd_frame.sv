// ----------------------------------------------------------------------------
// bsd_frame.sv -- frame controller, live list and finished set
// ----------------------------------------------------------------------------

module bsd_frame #(
  parameter int BEAM_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst,

  // utterance control and status
  input  logic                        start,
  input  logic [15:0]                 start_frames,
  output logic                        start_accepted,
  output logic                        busy,
  output logic                        done,
  output logic [15:0]                 frame_index,

  // quiesce
  input  logic                        halt,
  output logic                        idle,

  // prediction-state cache
  output logic                        lookup_valid,
  input  logic                        lookup_ready,
  output logic [25:0]                 lookup_hash,
  output logic [9:0]                  lookup_label1,
  output logic [9:0]                  lookup_label2,
  output logic [1:0]                  lookup_context_length,
  output logic [15:0]                 lookup_header,
  input  logic                        lookup_done,

  // ingress
  output logic                        expect_valid,
  output logic [23:0]                 expect_score,
  output logic [3:0]                  expect_index,
  input  logic                        expect_full,
  output logic                        hold,
  input  logic                        blank_valid,
  input  logic [23:0]                 blank_score,
  input  logic [3:0]                  blank_index,
  input  logic                        hypothesis_done,

  // selector
  output logic                        select_clear,
  input  logic [BEAM_WIDTH-1:0]       held_valid,
  input  logic [BEAM_WIDTH-1:0][23:0] held_score,
  input  logic [BEAM_WIDTH-1:0][3:0]  held_parent,
  input  logic [BEAM_WIDTH-1:0][9:0]  held_label,
  input  logic                        select_busy,

  // trie
  output logic                        command_valid,
  input  logic                        command_ready,
  output logic [2:0]                  command_op,
  output logic [8:0]                  command_node,
  output logic [8:0]                  command_parent,
  output logic [9:0]                  command_label,
  input  logic                        pool_valid,
  input  logic [8:0]                  pool_node,
  output logic                        pool_take,
  output logic [BEAM_WIDTH-1:0]       live_valid,
  output logic [BEAM_WIDTH-1:0][8:0]  live_node,
  input  logic                        commit_done,
  input  logic                        closing_accepted,
  input  logic [8:0]                  root_node,
  input  logic                        root_moved,
  output logic                        walk_valid,
  output logic [8:0]                  walk_node,
  input  logic                        walk_grant,
  input  logic                        walk_result_valid,
  input  logic [8:0]                  walk_parent,
  input  logic                        trie_quiet,
  input  logic [9:0]                  free_nodes,

  // hypothesis heap, bank = frame index bit 0
  output logic [1:0]                  heap_read_enable,
  output logic [5:0]                  heap_read_address,
  input  logic [1:0][63:0]            heap_read_data,
  output logic [1:0]                  heap_write_enable,
  output logic [5:0]                  heap_write_address,
  output logic [63:0]                 heap_write_data,

  // finished set memory
  output logic                        finished_ce,
  output logic                        finished_we,
  output logic [4:0]                  finished_addr,
  output logic [45:0]                 finished_wdata,
  input  logic [45:0]                 finished_rdata
);

  // --------------------------------------------------------------------------
  // Constants and types
  // --------------------------------------------------------------------------

  localparam int          B          = BEAM_WIDTH;
  localparam int          SLOT_BITS  = $clog2(B + 1);
  localparam int          FINISHED   = 32;
  localparam logic [9:0]  FORCE_FREE = 10'(4 * B);
  localparam int          PASS_AHEAD = 4;

  localparam logic [2:0]  OP_INIT    = 3'd0;
  localparam logic [2:0]  OP_ALLOC   = 3'd1;
  localparam logic [2:0]  OP_INCREF  = 3'd2;
  localparam logic [2:0]  OP_RELEASE = 3'd3;
  localparam logic [2:0]  OP_COMMIT  = 3'd4;
  localparam logic [2:0]  OP_FINISH  = 3'd5;

  localparam logic [23:0] SCORE_MIN  = 24'h800000;
  localparam logic [23:0] SCORE_MAX  = 24'h7fffff;

  typedef struct packed {
    logic [6:0]  reserved;
    logic [1:0]  context_length;
    logic [9:0]  label2;
    logic [9:0]  label1;
    logic [8:0]  node;
    logic [25:0] hash;
  } record_t;

  typedef struct packed {
    logic [15:0] hash;
    logic [5:0]  heap_address;
    logic [23:0] score;
  } entry_t;

  typedef enum logic [1:0] {
    M_IDLE,
    M_INIT,
    M_RUN,
    M_FINISH
  } main_t;

  typedef enum logic [2:0] {
    P_NONE,
    P_ALLOC,
    P_RELEASE,
    P_DECIDE,
    P_DROP,
    P_COMMIT,
    P_FINISH
  } pass_t;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic logic [25:0] child_hash(input logic [25:0] parent, input logic [9:0] label);
    return {parent[18:0], parent[25:19]} ^ {label[5:0], label, label};
  endfunction

  function automatic logic [23:0] subtract_saturated(input logic [23:0] left, input logic [23:0] right);
    logic [24:0] difference;
    difference = {left[23], left} - {right[23], right};
    if (difference[24] != difference[23]) begin
      return difference[24] ? SCORE_MIN : SCORE_MAX;
    end
    return difference[23:0];
  endfunction

  function automatic logic [63:0] pack_record(input logic [1:0]  context_length,
                                              input logic [9:0]  label2,
                                              input logic [9:0]  label1,
                                              input logic [8:0]  node,
                                              input logic [25:0] hash);
    return {7'd0, context_length, label2, label1, node, hash};
  endfunction

  function automatic logic greater(input logic [23:0] left, input logic [23:0] right);
    return $signed(left) > $signed(right);
  endfunction

  function automatic logic [1:0] next_context(input logic [1:0] context_length);
    return (context_length == 2'd0) ? 2'd1 : 2'd2;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  main_t                         main_state;
  logic [15:0]                   frames_total;
  logic [15:0]                   frame;
  logic [1:0]                    step;
  logic                          last_frame;
  logic                          halted;

  // live list
  logic [B-1:0][23:0]            live_score;
  logic [B-1:0][25:0]            live_hash;
  logic [B-1:0][9:0]             live_label1;
  logic [B-1:0][9:0]             live_label2;
  logic [B-1:0][1:0]             live_context;
  logic [B-1:0]                  node_pending;
  logic [B-1:0]                  record_pending;
  logic                          live_final;
  logic                          merge_active;
  logic [SLOT_BITS-1:0]          merge_index;

  // expanded list awaiting release
  logic [B-1:0]                  release_valid;
  logic [B-1:0][8:0]             release_node;

  // lookups of the step
  logic [SLOT_BITS-1:0]          issue_pointer;
  logic [SLOT_BITS-1:0]          issued_count;
  logic [SLOT_BITS-1:0]          done_count;
  logic [3:0]                    hypothesis_number;
  logic [1:0]                    settle;
  logic                          request_pending;
  logic [25:0]                   request_hash;
  logic [9:0]                    request_label1;
  logic [9:0]                    request_label2;
  logic [1:0]                    request_context;
  logic [15:0]                   request_header;
  logic [23:0]                   request_score;
  logic [3:0]                    request_slot;
  logic                          lookup_in_flight;
  logic [23:0]                   flight_score;
  logic [3:0]                    flight_slot;

  // finished set
  logic [5:0]                    finished_count;
  logic [23:0]                   best_score;
  logic [SLOT_BITS-1:0]          top_count;
  logic [B-1:0][23:0]            top_score;
  logic [B-1:0][4:0]             top_slot;
  logic [B-1:0][5:0]             top_heap;
  logic [B-1:0][8:0]             top_node;
  logic [25:0]                   best_hash;
  logic [9:0]                    best_label1;
  logic [9:0]                    best_label2;
  logic [1:0]                    best_context;

  // pass over the live list
  pass_t                         pass;
  logic [SLOT_BITS-1:0]          pass_index;
  logic                          pass_last_frame;
  logic                          pass_is_continue;
  logic                          load_active;
  logic [SLOT_BITS-1:0]          load_index;
  logic                          load_data_valid;
  logic [SLOT_BITS-1:0]          load_data_slot;

  // --------------------------------------------------------------------------
  // Slot helpers
  // --------------------------------------------------------------------------

  function automatic logic [SLOT_BITS-1:0] first_at_or_after(input logic [B-1:0] mask,
                                                             input logic [SLOT_BITS-1:0] from);
    first_at_or_after = SLOT_BITS'(B);
    for (int slot = B - 1; slot >= 0; slot--) begin
      if (mask[slot] && (SLOT_BITS'(slot) >= from)) begin
        first_at_or_after = SLOT_BITS'(slot);
      end
    end
  endfunction

  function automatic logic [B-1:0] slot_bit(input logic [SLOT_BITS-1:0] index);
    for (int slot = 0; slot < B; slot++) begin
      slot_bit[slot] = (index == SLOT_BITS'(slot));
    end
  endfunction

  function automatic logic bit_at(input logic [B-1:0] mask, input logic [SLOT_BITS-1:0] index);
    bit_at = 1'b0;
    for (int slot = 0; slot < B; slot++) begin
      if (index == SLOT_BITS'(slot)) begin
        bit_at = mask[slot];
      end
    end
  endfunction

  logic [B-1:0][8:0] live_node_register;

  assign live_node = live_node_register;

  // The branch register holds the node one label below the root on the
  // hypothesis's path once it is known, and until then a node of that path
  // that is still to be walked.
  logic [B-1:0][8:0] live_branch;
  logic [B-1:0]      live_known;
  logic [B-1:0][8:0] top_branch;
  logic [B-1:0]      top_known;
  logic              walk_in_flight;
  logic              commit_outstanding;
  logic              commit_sent;

  // forced commit decision and branch walks
  logic [B-1:0]         drop_list;
  logic                 cut_made;
  logic                 several_live;
  logic                 releases_done;
  logic                 branches_known;
  logic                 best_at_root;
  logic                 decide_now;
  logic                 decide_cut;
  logic                 decide_best_only;
  logic [B-1:0]         decide_keep;
  logic                 best_only;
  logic                 moved_last_pass;
  logic [SLOT_BITS-1:0] walk_slot;
  logic                 walk_exists;
  logic                 walk_at_root;
  logic [SLOT_BITS-1:0] walk_flight_slot;
  logic                 walk_stale;
  logic                 walk_apply;
  logic                 list_change;
  logic                 alloc_at_root;
  logic [B-1:0]         known_set;

  // --------------------------------------------------------------------------
  // Child hash units
  // --------------------------------------------------------------------------

  logic [B-1:0][25:0] held_hash;
  logic [B-1:0][9:0]  held_label2;
  logic [B-1:0][1:0]  held_context;
  logic [B-1:0][8:0]  held_parent_node;
  logic [B-1:0][8:0]  held_branch;
  logic [B-1:0]       held_known;

  // A candidate of a hypothesis at the root learns its branch when its node
  // is allocated.
  always_comb begin
    for (int entry = 0; entry < B; entry++) begin
      held_hash[entry]        = '0;
      held_label2[entry]      = '0;
      held_context[entry]     = '0;
      held_parent_node[entry] = '0;
      held_branch[entry]      = '0;
      held_known[entry]       = 1'b0;
      for (int parent = 0; parent < B; parent++) begin
        if (held_parent[entry] == 4'(parent)) begin
          held_hash[entry]        = child_hash(live_hash[parent], held_label[entry]);
          held_label2[entry]      = live_label1[parent];
          held_context[entry]     = next_context(live_context[parent]);
          held_parent_node[entry] = live_node_register[parent];
          held_branch[entry]      = live_branch[parent];
          held_known[entry]       = live_known[parent];
        end
      end
      if (held_parent_node[entry] == root_node) begin
        held_known[entry] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step end and stop rule
  // --------------------------------------------------------------------------

  logic                 stage_valid;
  logic                 place_valid;
  logic                 scan_active;
  logic [SLOT_BITS-1:0] next_issue_slot;
  logic                 next_issue_exists;
  logic                 all_issued;
  logic                 step_end;
  logic                 stop_rule;
  logic                 nodes_short;
  logic                 continue_frame;
  logic                 step_lookup;

  assign next_issue_slot   = first_at_or_after(live_valid, issue_pointer);
  assign next_issue_exists = (next_issue_slot != SLOT_BITS'(B));
  assign all_issued        = live_final && !next_issue_exists;

  // Cycle 5 of the turnaround: the held list is final four cycles after the
  // last hypothesis_done, and the last blank has reached the finished set.
  assign step_end = (main_state == M_RUN) && !halt && all_issued && (issued_count != '0)
                 && (done_count == issued_count) && (settle == 2'd3) && !select_busy
                 && !stage_valid && !place_valid && (pass == P_NONE) && !load_active
                 && !request_pending && !lookup_in_flight && !commit_outstanding
                 && (!nodes_short || releases_done);

  // A step that could find the pool empty ends the frame as the stop rule
  // would. Pending releases only raise the free count, so a shortage is
  // final only once none is left. The step end waits for that even when the
  // stop rule fires, which keeps the score comparison out of its path.
  assign stop_rule      = (step == 2'd3) || !greater(held_score[0], best_score);
  assign nodes_short    = (free_nodes < 10'(B));
  assign continue_frame = !stop_rule && !nodes_short;
  assign step_lookup    = step_end && (continue_frame || !last_frame);

  // --------------------------------------------------------------------------
  // Lookup requests
  // --------------------------------------------------------------------------

  logic [25:0] turn_hash;
  logic [9:0]  turn_label1;
  logic [9:0]  turn_label2;
  logic [1:0]  turn_context;
  logic [15:0] turn_header;
  logic [23:0] turn_score;
  logic        lookup_fire;
  logic        issue_request;
  logic [15:0] next_frame;

  assign next_frame = frame + 16'd1;

  always_comb begin
    if (continue_frame) begin
      turn_hash    = held_hash[0];
      turn_label1  = held_label[0];
      turn_label2  = held_label2[0];
      turn_context = held_context[0];
      turn_header  = {4'd0, step + 2'd1, 2'd0, frame[7:0]};
      turn_score   = held_score[0];
    end else begin
      turn_hash    = best_hash;
      turn_label1  = best_label1;
      turn_label2  = best_label2;
      turn_context = best_context;
      turn_header  = {4'd0, 2'd0, 2'd0, next_frame[7:0]};
      turn_score   = 24'd0;
    end
  end

  assign lookup_valid          = !halt && (step_lookup || request_pending);
  assign lookup_hash           = step_lookup ? turn_hash    : request_hash;
  assign lookup_label1         = step_lookup ? turn_label1  : request_label1;
  assign lookup_label2         = step_lookup ? turn_label2  : request_label2;
  assign lookup_context_length = step_lookup ? turn_context : request_context;
  assign lookup_header         = step_lookup ? turn_header  : request_header;
  assign lookup_fire           = lookup_valid && lookup_ready;

  // The next hypothesis is requested once the previous state has gone out and
  // the ingress has room for its entry, so an expect push is never lost.
  // While the commit pass waits for room in the label queue, the trie serves
  // no command, so once the commit is sent at most PASS_AHEAD hypotheses
  // stream and their finished set references fit in the reference and
  // command queues.
  assign issue_request = (main_state == M_RUN) && !halt && !step_end && !request_pending
                      && (!commit_sent || (issued_count < SLOT_BITS'(PASS_AHEAD)))
                      && !lookup_in_flight && !expect_full && next_issue_exists
                      && ((next_issue_slot == '0) || live_final)
                      && !bit_at(node_pending, next_issue_slot)
                      && !bit_at(record_pending, next_issue_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending  <= 1'b0;
      lookup_in_flight <= 1'b0;
    end else begin
      if (lookup_fire) begin
        request_pending  <= 1'b0;
        lookup_in_flight <= 1'b1;
      end else if (step_lookup) begin
        request_pending <= 1'b1;
      end else if (issue_request) begin
        request_pending <= 1'b1;
      end
      if (lookup_done) begin
        lookup_in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_lookup && !lookup_fire) begin
      request_hash    <= turn_hash;
      request_label1  <= turn_label1;
      request_label2  <= turn_label2;
      request_context <= turn_context;
      request_header  <= turn_header;
      request_score   <= turn_score;
      request_slot    <= 4'd0;
    end else if (issue_request) begin
      request_hash    <= live_hash[next_issue_slot];
      request_label1  <= live_label1[next_issue_slot];
      request_label2  <= live_label2[next_issue_slot];
      request_context <= live_context[next_issue_slot];
      request_header  <= {hypothesis_number, step, 2'd0, frame[7:0]};
      request_score   <= live_score[next_issue_slot];
      request_slot    <= 4'(next_issue_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fire) begin
      flight_score <= step_lookup ? turn_score : request_score;
      flight_slot  <= step_lookup ? 4'd0 : request_slot;
    end
  end

  assign expect_valid = lookup_done && lookup_in_flight;
  assign expect_score = flight_score;
  assign expect_index = flight_slot;

  // --------------------------------------------------------------------------
  // Pre-scan of the finished set
  // --------------------------------------------------------------------------

  // The hash of the next blank's hypothesis is known long before the blank,
  // so the set is searched ahead for an entry with that hash and for its
  // weakest entry. The insertion itself then takes one cycle.
  logic [SLOT_BITS-1:0] blank_pointer;
  logic [SLOT_BITS-1:0] scan_target;
  logic                 scan_start;
  logic                 scan_valid;
  logic [3:0]           scan_slot;
  logic [25:0]          scan_hash;
  logic [5:0]           scan_index;
  logic                 scan_read;
  logic                 probe_valid;
  logic [4:0]           probe_index;
  entry_t               probe_entry;
  logic                 probe_heap;
  logic                 confirm_valid;
  logic [4:0]           confirm_index;
  logic [23:0]          confirm_score;
  logic                 confirm_bank;
  logic [25:0]          confirm_hash;
  logic                 match_found;
  logic [4:0]           match_slot;
  logic [23:0]          match_score;
  logic [4:0]           weakest_slot;
  logic [23:0]          weakest_score;

  assign scan_target = first_at_or_after(live_valid, blank_pointer);
  assign scan_start  = (main_state == M_RUN) && !halt && !scan_active && !scan_valid
                    && !stage_valid && !place_valid && !blank_valid && !load_active
                    && (scan_target != SLOT_BITS'(B))
                    && ((scan_target == '0) || live_final) && !bit_at(record_pending, scan_target);
  assign scan_read   = scan_active && !halt && (scan_index < finished_count);

  assign probe_entry    = entry_t'(finished_rdata);
  assign probe_heap     = probe_valid && (probe_entry.hash == scan_hash[15:0]);
  assign confirm_hash   = heap_read_data[confirm_bank][25:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active   <= 1'b0;
      scan_valid    <= 1'b0;
      probe_valid   <= 1'b0;
      confirm_valid <= 1'b0;
    end else begin
      probe_valid   <= scan_read;
      confirm_valid <= probe_heap && !halt;

      if (scan_start) begin
        scan_active   <= 1'b1;
        scan_slot     <= 4'(scan_target);
        scan_hash     <= live_hash[scan_target];
        scan_index    <= 6'd0;
        match_found   <= 1'b0;
        weakest_slot  <= 5'd0;
        weakest_score <= SCORE_MAX;
      end else if (scan_active && !halt) begin
        if (scan_read) begin
          scan_index <= scan_index + 6'd1;
        end else if (!probe_valid && !confirm_valid) begin
          scan_active <= 1'b0;
          scan_valid  <= 1'b1;
        end
      end

      // Equal scores leave the later slot as the weakest.
      if (probe_valid) begin
        if (!greater(probe_entry.score, weakest_score)) begin
          weakest_slot  <= probe_index;
          weakest_score <= probe_entry.score;
        end
      end

      if (confirm_valid && (confirm_hash == scan_hash)) begin
        match_found <= 1'b1;
        match_slot  <= confirm_index;
        match_score <= confirm_score;
      end

      if (step_end || (main_state == M_INIT) || stage_valid || blank_valid) begin
        scan_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      probe_index <= scan_index[4:0];
    end
    if (probe_heap) begin
      confirm_index <= probe_index;
      confirm_score <= probe_entry.score;
      confirm_bank  <= frame[0];
    end
  end

  // --------------------------------------------------------------------------
  // Insertion, first stage: the outcome
  // --------------------------------------------------------------------------

  logic        blank_accept;
  logic        blank_keep;
  logic        blank_insert;
  logic [4:0]  blank_slot;
  logic [3:0]  blank_live;

  assign blank_accept = blank_valid && !halt && (main_state == M_RUN);
  assign blank_live   = blank_index;

  always_comb begin
    blank_insert = 1'b0;
    blank_slot   = finished_count[4:0];
    if (match_found) begin
      blank_keep = greater(blank_score, match_score);
      blank_slot = match_slot;
    end else if (finished_count != 6'(FINISHED)) begin
      blank_keep   = 1'b1;
      blank_insert = 1'b1;
    end else begin
      blank_keep = greater(blank_score, weakest_score);
      blank_slot = weakest_slot;
    end
  end

  logic        stage_insert;
  logic [4:0]  stage_slot;
  logic [23:0] stage_score;
  logic [5:0]  stage_heap;
  logic [25:0] stage_hash;
  logic [8:0]  stage_node;
  logic [8:0]  stage_branch;
  logic        stage_known;
  logic [9:0]  stage_label1;
  logic [9:0]  stage_label2;
  logic [1:0]  stage_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= blank_accept && blank_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (blank_accept) begin
      stage_insert  <= blank_insert;
      stage_slot    <= blank_slot;
      stage_score   <= blank_score;
      stage_heap    <= {step, blank_live};
      stage_hash    <= live_hash[blank_live];
      stage_node    <= live_node_register[blank_live];
      stage_branch  <= root_moved ? live_node_register[blank_live] : live_branch[blank_live];
      stage_label1  <= live_label1[blank_live];
      stage_label2  <= live_label2[blank_live];
      stage_context <= live_context[blank_live];
    end
  end

  // --------------------------------------------------------------------------
  // Insertion, second stage: memory write and comparisons
  // --------------------------------------------------------------------------

  // The best list holds the entries that would form the next live list, in
  // order. An entry that leaves it can never return, because every entry
  // ahead of it can only be replaced by a stronger one, so it releases its
  // node reference at once instead of at the frame end.
  logic [B-1:0] top_present;
  logic [B-1:0] compare_removed;
  logic [B-1:0] compare_ahead;

  always_comb begin
    for (int position = 0; position < B; position++) begin
      top_present[position]     = (SLOT_BITS'(position) < top_count);
      compare_removed[position] = top_present[position] && (top_slot[position] == stage_slot);
      compare_ahead[position]   = top_present[position] && !compare_removed[position]
                               && (greater(top_score[position], stage_score)
                                   || ((top_score[position] == stage_score)
                                       && (top_slot[position] < stage_slot)));
    end
  end

  // --------------------------------------------------------------------------
  // Insertion, third stage: best list update
  // --------------------------------------------------------------------------

  // The comparisons are registered and the list moves one cycle later, in
  // cycle 4 of the turnaround. The list is sorted and a replaced entry has a
  // lower score than its replacement, so the entries ahead of the new one
  // form a prefix and the removed entry, if any, lies behind it.
  logic [B-1:0]        place_removed;
  logic [B-1:0]        place_ahead;
  logic [23:0]         place_score;
  logic [4:0]          place_slot;
  logic [5:0]          place_heap;
  logic [8:0]          place_node;
  logic [8:0]          place_branch;
  logic                place_known;
  logic [25:0]         place_hash;
  logic [9:0]          place_label1;
  logic [9:0]          place_label2;
  logic [1:0]          place_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= stage_valid && !halt;
    end
  end

  // A move of the root makes every branch unknown, and the walk starts again
  // from the entry's own node.
  always_ff @(posedge clk) begin
    if (rst || root_moved) begin
      stage_known <= 1'b0;
      place_known <= 1'b0;
    end else begin
      if (blank_accept) begin
        stage_known <= bit_at(live_known, SLOT_BITS'(blank_live));
      end
      if (stage_valid) begin
        place_known <= stage_known;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      place_removed <= compare_removed;
      place_ahead   <= compare_ahead;
      place_score   <= stage_score;
      place_slot    <= stage_slot;
      place_heap    <= stage_heap;
      place_node    <= stage_node;
      place_branch  <= root_moved ? stage_node : stage_branch;
      place_hash    <= stage_hash;
      place_label1  <= stage_label1;
      place_label2  <= stage_label2;
      place_context <= stage_context;
    end
  end

  logic                 removed_any;
  logic [8:0]           removed_node;
  logic [B-1:0]         removed_before;
  logic [B-1:0]         new_here;
  logic                 new_first;
  logic                 new_kept;
  logic                 new_dropout;
  logic [SLOT_BITS-1:0] remaining;
  logic [SLOT_BITS-1:0] next_top_count;
  logic [B-1:0][23:0]   next_top_score;
  logic [B-1:0][4:0]    next_top_slot;
  logic [B-1:0][5:0]    next_top_heap;
  logic [B-1:0][8:0]    next_top_node;
  logic [B-1:0][8:0]    next_top_branch;
  logic [B-1:0]         next_top_known;

  always_comb begin
    removed_node = '0;
    for (int position = 0; position < B; position++) begin
      if (place_removed[position]) begin
        removed_node = top_node[position];
      end
      removed_before[position] = (place_removed & ((B'(1) << position) - B'(1))) != '0;
      new_here[position]       = !place_ahead[position] && ((position == 0) || place_ahead[position - 1]);
    end
    removed_any    = (place_removed != '0);
    new_first      = !place_ahead[0];
    new_kept       = !place_ahead[B-1];
    new_dropout    = new_kept && !removed_any && (top_count == SLOT_BITS'(B));
    remaining      = top_count - SLOT_BITS'(removed_any);
    next_top_count = (remaining == SLOT_BITS'(B)) ? SLOT_BITS'(B) : remaining + SLOT_BITS'(1);
  end

  // Ahead of the new entry nothing moves. Behind it each entry comes from one
  // place up, until the removed entry has been passed.
  always_comb begin
    for (int position = 0; position < B; position++) begin
      int above;
      above = (position == 0) ? 0 : position - 1;
      if (place_ahead[position] || removed_before[position]) begin
        next_top_score[position] = top_score[position];
        next_top_slot[position]  = top_slot[position];
        next_top_heap[position]  = top_heap[position];
        next_top_node[position]  = top_node[position];
        next_top_branch[position] = top_branch[position];
        next_top_known[position]  = top_known[position];
      end else begin
        next_top_score[position] = top_score[above];
        next_top_slot[position]  = top_slot[above];
        next_top_heap[position]  = top_heap[above];
        next_top_node[position]  = top_node[above];
        next_top_branch[position] = top_branch[above];
        next_top_known[position]  = top_known[above];
      end
      if (new_here[position]) begin
        next_top_score[position] = place_score;
        next_top_slot[position]  = place_slot;
        next_top_heap[position]  = place_heap;
        next_top_node[position]  = place_node;
        next_top_branch[position] = place_branch;
        next_top_known[position]  = place_known;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Node reference queue from the finished set
  // --------------------------------------------------------------------------

  logic [3:0][9:0] reference_entry;
  logic [1:0]      reference_head;
  logic [1:0]      reference_tail;
  logic [2:0]      reference_count;
  logic            reference_valid;
  logic            reference_pop;
  logic            reference_push_take;
  logic            reference_push_release;
  logic [8:0]      reference_release_node;

  assign reference_valid        = (reference_count != 3'd0);
  assign reference_push_take    = place_valid && new_kept;
  assign reference_push_release = place_valid && (removed_any || new_dropout);
  assign reference_release_node = removed_any ? removed_node : top_node[B-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_head  <= 2'd0;
      reference_tail  <= 2'd0;
      reference_count <= 3'd0;
    end else begin
      reference_head  <= reference_head + 2'(reference_pop);
      reference_tail  <= reference_tail + 2'(reference_push_take) + 2'(reference_push_release);
      reference_count <= reference_count + 3'(reference_push_take) + 3'(reference_push_release)
                       - 3'(reference_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reference_push_take) begin
      reference_entry[reference_tail] <= {1'b0, place_node};
    end
    if (reference_push_release) begin
      reference_entry[reference_tail + 2'(reference_push_take)] <= {1'b1, reference_release_node};
    end
  end

  // --------------------------------------------------------------------------
  // Trie commands
  // --------------------------------------------------------------------------

  logic       pass_command;
  logic [2:0] pass_op;
  logic [8:0] pass_node;
  logic [8:0] pass_parent;
  logic [9:0] pass_label;
  logic       pass_fire;
  logic       init_command;
  logic       init_fire;

  // Reference updates of the finished set go first: a blank's reference must
  // reach the trie before the release of its hypothesis at the step end.
  always_comb begin
    command_valid  = 1'b0;
    command_op     = OP_INCREF;
    command_node   = '0;
    command_parent = '0;
    command_label  = '0;
    if (!halt) begin
      if (reference_valid) begin
        command_valid = 1'b1;
        command_op    = reference_entry[reference_head][9] ? OP_RELEASE : OP_INCREF;
        command_node  = reference_entry[reference_head][8:0];
      end else if (init_command) begin
        command_valid = 1'b1;
        command_op    = OP_INIT;
        command_node  = pool_node;
      end else if (pass_command) begin
        command_valid  = 1'b1;
        command_op     = pass_op;
        command_node   = pass_node;
        command_parent = pass_parent;
        command_label  = pass_label;
      end
    end
  end

  assign reference_pop = !halt && reference_valid && command_ready;
  assign pass_fire     = !halt && !reference_valid && !init_command && pass_command && command_ready;

  // --------------------------------------------------------------------------
  // Pass over the live list
  // --------------------------------------------------------------------------

  logic                 alloc_ready;
  logic                 alloc_fire;
  logic                 load_read;
  logic [SLOT_BITS-1:0] pass_slot;
  record_t              load_record;
  logic                 load_bank;

  assign pass_slot   = pass_index;
  assign alloc_ready = (pass == P_ALLOC) && (pass_index != SLOT_BITS'(B))
                    && (live_final || (pass_index < merge_index))
                    && bit_at(live_valid, pass_slot);
  assign load_read   = load_active && !halt && (load_index != '0) && (load_index < top_count);
  assign load_record = record_t'(heap_read_data[load_bank]);

  always_comb begin
    pass_command = 1'b0;
    pass_op      = OP_RELEASE;
    pass_node    = '0;
    pass_parent  = '0;
    pass_label   = '0;
    case (pass)
      P_ALLOC: begin
        if (alloc_ready && pool_valid) begin
          pass_command = 1'b1;
          pass_op      = OP_ALLOC;
          pass_node    = pool_node;
          pass_parent  = live_node_register[pass_slot];
          pass_label   = live_label1[pass_slot];
        end
      end
      // Releases at a frame end and of dropped hypotheses are deferred to
      // the trie's idle cycles.
      P_RELEASE: begin
        if (bit_at(release_valid, pass_slot)) begin
          pass_command = 1'b1;
          pass_op      = OP_RELEASE;
          pass_node    = release_node[pass_slot];
          pass_label   = 10'(!pass_is_continue);
        end
      end
      P_DROP: begin
        if (bit_at(drop_list, pass_slot)) begin
          pass_command = 1'b1;
          pass_op      = OP_RELEASE;
          pass_node    = live_node_register[pass_slot];
          pass_label   = 10'd1;
        end
      end
      // The emission's one-child test holds only once every deferred release
      // has reached the trie, so a commit without a cut waits for them. A
      // cut's own releases hang from the old root and need no wait.
      P_COMMIT: begin
        if (cut_made || trie_quiet) begin
          pass_command = 1'b1;
          pass_op      = OP_COMMIT;
          pass_node    = live_branch[0];
          pass_label   = 10'(cut_made);
        end
      end
      P_FINISH: begin
        pass_command = 1'b1;
        pass_op      = OP_FINISH;
      end
      default: begin
      end
    endcase
  end

  assign alloc_fire = pass_fire && (pass == P_ALLOC);
  assign init_fire  = init_command && command_ready && !halt && !reference_valid;
  assign pool_take  = alloc_fire || init_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass             <= P_NONE;
      pass_index       <= '0;
      pass_is_continue <= 1'b0;
      pass_last_frame  <= 1'b0;
      load_data_valid  <= 1'b0;
    end else if (!halt) begin
      load_data_valid <= load_read;
      if (step_end) begin
        pass_index       <= '0;
        pass_last_frame  <= !continue_frame && last_frame;
        pass_is_continue <= continue_frame;
        pass             <= continue_frame ? P_ALLOC : P_RELEASE;
      end else if (init_fire) begin
        pass_index      <= '0;
        pass_last_frame <= 1'b1;
        pass            <= (frames_total == 16'd0) ? P_FINISH : P_NONE;
      end else begin
        case (pass)
          P_ALLOC: begin
            if (pass_index == SLOT_BITS'(B)) begin
              pass       <= P_RELEASE;
              pass_index <= '0;
            end else if (alloc_fire || (!bit_at(live_valid, pass_slot)
                                        && (live_final || (pass_index < merge_index)))) begin
              pass_index <= pass_index + SLOT_BITS'(1);
            end
          end
          P_RELEASE: begin
            if (pass_index == SLOT_BITS'(B)) begin
              pass       <= pass_is_continue ? P_NONE : P_DECIDE;
              pass_index <= '0;
            end else if (pass_fire || !bit_at(release_valid, pass_slot)) begin
              pass_index <= pass_index + SLOT_BITS'(1);
            end
          end
          P_DECIDE: begin
            if (decide_now) begin
              drop_list  <= live_valid & ~decide_keep;
              cut_made   <= decide_cut;
              best_only  <= decide_best_only;
              pass_index <= '0;
              pass       <= (decide_keep != live_valid) ? P_DROP : P_COMMIT;
            end
          end
          // A pass that keeps only L[0] makes no emission.
          P_DROP: begin
            if (pass_index == SLOT_BITS'(B)) begin
              pass <= !best_only      ? P_COMMIT
                    : pass_last_frame ? P_FINISH
                    :                   P_NONE;
            end else if (pass_fire || !bit_at(drop_list, pass_slot)) begin
              pass_index <= pass_index + SLOT_BITS'(1);
            end
          end
          P_COMMIT: begin
            if (pass_fire) begin
              pass <= pass_last_frame ? P_FINISH : P_NONE;
            end
          end
          P_FINISH: begin
            if (pass_fire) begin
              pass <= P_NONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forced commit decision
  // --------------------------------------------------------------------------

  // Pending releases can only raise the free count, so the test is settled
  // at once when enough nodes are free, and otherwise once the trie has no
  // release left. A cut keeps the hypotheses whose branch is the best one's.
  // Right after a root move the branches are still being walked, so only
  // L[0] is kept.
  assign several_live   = ((live_valid & (live_valid - 1'b1)) != '0);
  assign releases_done  = trie_quiet && !reference_valid;
  assign branches_known = ((live_valid & ~live_known) == '0) && !walk_in_flight;
  assign best_at_root   = (live_node_register[0] == root_node);

  always_comb begin
    decide_now       = 1'b0;
    decide_cut       = 1'b0;
    decide_best_only = 1'b0;
    decide_keep      = live_valid;
    if ((pass == P_DECIDE) && !halt) begin
      if (!several_live || (free_nodes >= FORCE_FREE)) begin
        decide_now = 1'b1;
      end else if (releases_done && (best_at_root || moved_last_pass)) begin
        decide_now       = 1'b1;
        decide_best_only = 1'b1;
        decide_keep      = B'(1);
      end else if (releases_done && branches_known) begin
        decide_now = 1'b1;
        decide_cut = 1'b1;
        for (int slot = 0; slot < B; slot++) begin
          decide_keep[slot] = live_valid[slot] && (live_branch[slot] == live_branch[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_outstanding <= 1'b0;
      commit_sent        <= 1'b0;
    end else begin
      if (decide_now && !decide_best_only) begin
        commit_outstanding <= 1'b1;
      end else if (commit_done) begin
        commit_outstanding <= 1'b0;
      end
      if (pass_fire && (pass == P_COMMIT)) begin
        commit_sent <= 1'b1;
      end else if (commit_done) begin
        commit_sent <= 1'b0;
      end
    end
  end

  // Whether the pass of the previous frame change moved the root
  always_ff @(posedge clk) begin
    if (rst || init_fire) begin
      moved_last_pass <= 1'b0;
    end else if (root_moved) begin
      moved_last_pass <= 1'b1;
    end else if (decide_now) begin
      moved_last_pass <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Branch walks
  // --------------------------------------------------------------------------

  // One live hypothesis at a time climbs a node per granted read. The
  // request is registered, so it keeps the long slot choice off the node
  // memory's address pins. A read whose slot may have changed since the
  // request was formed is discarded, and a known branch is never overwritten.
  logic [8:0] walk_probe;

  assign walk_slot    = first_at_or_after(live_valid & ~live_known & ~node_pending, '0);
  assign walk_exists  = (walk_slot != SLOT_BITS'(B));
  assign walk_probe   = live_branch[walk_slot];
  assign walk_at_root = walk_exists && (walk_probe == root_node);
  assign list_change  = step_end || init_fire || root_moved;
  assign walk_apply   = walk_result_valid && walk_in_flight && !walk_stale && !list_change
                     && !bit_at(live_known, walk_flight_slot);

  assign alloc_at_root = alloc_fire && (live_node_register[pass_slot] == root_node);
  assign known_set     = (alloc_at_root ? slot_bit(pass_slot) : '0)
                       | (walk_at_root ? slot_bit(walk_slot) : '0)
                       | ((walk_apply && (walk_parent == root_node)) ? slot_bit(walk_flight_slot) : '0);

  logic [SLOT_BITS-1:0] walk_request_slot;
  logic                 walk_request_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid     <= 1'b0;
      walk_in_flight <= 1'b0;
    end else begin
      walk_valid     <= walk_exists && !walk_at_root && !walk_valid && !walk_in_flight && !halt
                     && ((main_state == M_RUN) || (main_state == M_FINISH));
      walk_in_flight <= walk_grant;
      if (walk_grant) begin
        walk_flight_slot <= walk_request_slot;
        walk_stale       <= walk_request_stale || list_change;
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_node          <= walk_probe;
    walk_request_slot  <= walk_slot;
    walk_request_stale <= list_change;
  end

  // At a frame change the records of the new live list are copied into the
  // new bank while the releases and the commit pass go to the trie; the
  // finished set is cleared once the copy is done.
  logic load_finish;

  assign load_finish = load_active && !halt && !load_read && !load_data_valid
                    && (load_index != '0)
                    && ((load_index >= top_count) || (load_index == SLOT_BITS'(B)));

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_index  <= '0;
    end else if (!halt) begin
      if (step_end && !continue_frame) begin
        load_active <= 1'b1;
        load_index  <= '0;
      end else if (load_finish) begin
        load_active <= 1'b0;
      end else if (load_active && (load_index != SLOT_BITS'(B))
                   && ((load_index == '0) || (load_index < top_count))) begin
        load_index <= load_index + SLOT_BITS'(1);
      end
    end
  end

  logic [23:0] load_score;

  always_ff @(posedge clk) begin
    if (load_read) begin
      load_bank      <= !frame[0];
      load_data_slot <= load_index;
      load_score     <= top_score[load_index];
    end
  end

  // --------------------------------------------------------------------------
  // Heap ports
  // --------------------------------------------------------------------------

  assign init_command = (main_state == M_INIT) && pool_valid;

  always_comb begin
    heap_read_enable   = 2'b00;
    heap_read_address  = '0;
    heap_write_enable  = 2'b00;
    heap_write_address = '0;
    heap_write_data    = '0;

    if (load_read) begin
      heap_read_enable[!frame[0]] = 1'b1;
      heap_read_address           = top_heap[load_index];
    end else if (probe_heap && !halt) begin
      heap_read_enable[frame[0]] = 1'b1;
      heap_read_address          = probe_entry.heap_address;
    end

    if (!halt) begin
      if (init_fire) begin
        heap_write_enable[0] = 1'b1;
        heap_write_address   = 6'd0;
        heap_write_data      = pack_record(2'd0, 10'd0, 10'd0, pool_node, 26'd0);
      end else if (alloc_fire) begin
        heap_write_enable[frame[0]] = 1'b1;
        heap_write_address          = {step, 4'(pass_slot)};
        heap_write_data             = pack_record(live_context[pass_slot], live_label2[pass_slot],
                                                  live_label1[pass_slot], pool_node,
                                                  live_hash[pass_slot]);
      end else if (load_active && (load_index == '0)) begin
        heap_write_enable[frame[0]] = 1'b1;
        heap_write_address          = 6'd0;
        heap_write_data             = pack_record(live_context[0], live_label2[0], live_label1[0],
                                                  live_node_register[0], live_hash[0]);
      end else if (load_data_valid) begin
        heap_write_enable[frame[0]] = 1'b1;
        heap_write_address          = {2'd0, 4'(load_data_slot)};
        heap_write_data             = load_record;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Finished memory port
  // --------------------------------------------------------------------------

  always_comb begin
    finished_ce    = 1'b0;
    finished_we    = 1'b0;
    finished_addr  = scan_index[4:0];
    finished_wdata = '0;
    if (stage_valid && !halt) begin
      finished_ce    = 1'b1;
      finished_we    = 1'b1;
      finished_addr  = stage_slot;
      finished_wdata = {stage_hash[15:0], stage_heap, stage_score};
    end else if (scan_read) begin
      finished_ce = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Finished set registers
  // --------------------------------------------------------------------------

  logic finished_clear;

  assign finished_clear = (main_state == M_INIT) || load_finish;

  always_ff @(posedge clk) begin
    if (rst || finished_clear) begin
      finished_count <= 6'd0;
      best_score     <= SCORE_MIN;
      top_count      <= '0;
    end else begin
      if (blank_accept && greater(blank_score, best_score)) begin
        best_score <= blank_score;
      end
      if (stage_valid && !halt && stage_insert) begin
        finished_count <= finished_count + 6'd1;
      end
      if (place_valid) begin
        top_count <= next_top_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_known <= '0;
    end else if (root_moved) begin
      top_branch <= place_valid ? next_top_node : top_node;
      top_known  <= '0;
    end else if (place_valid) begin
      top_branch <= next_top_branch;
      top_known  <= next_top_known;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid) begin
      top_score <= next_top_score;
      top_slot  <= next_top_slot;
      top_heap  <= next_top_heap;
      top_node  <= next_top_node;
      if (new_first) begin
        best_hash    <= place_hash;
        best_label1  <= place_label1;
        best_label2  <= place_label2;
        best_context <= place_context;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Live list
  // --------------------------------------------------------------------------

  logic         merge_duplicate;
  logic [25:0]  merge_hash;
  logic [B-1:0] merge_bit;

  always_comb begin
    merge_hash = '0;
    for (int slot = 0; slot < B; slot++) begin
      merge_bit[slot] = (merge_index == SLOT_BITS'(slot));
      if (merge_bit[slot]) begin
        merge_hash = live_hash[slot];
      end
    end
    merge_duplicate = 1'b0;
    for (int slot = 0; slot < B; slot++) begin
      if ((SLOT_BITS'(slot) < merge_index) && live_valid[slot] && (live_hash[slot] == merge_hash)) begin
        merge_duplicate = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_valid     <= '0;
      live_known     <= '0;
      node_pending   <= '0;
      record_pending <= '0;
      live_final     <= 1'b0;
      merge_active   <= 1'b0;
      merge_index    <= '0;
      release_valid  <= '0;
    end else if (!halt) begin
      if (init_fire) begin
        live_branch[0]        <= pool_node;
        live_known            <= B'(1);
        live_valid            <= B'(1);
        node_pending          <= '0;
        record_pending        <= '0;
        live_final            <= 1'b1;
        live_score[0]         <= 24'd0;
        live_hash[0]          <= 26'd0;
        live_label1[0]        <= 10'd0;
        live_label2[0]        <= 10'd0;
        live_context[0]       <= 2'd0;
        live_node_register[0] <= pool_node;
      end else if (step_end) begin
        release_valid <= live_valid;
        release_node  <= live_node_register;
        live_final    <= 1'b0;
        if (continue_frame) begin
          live_valid         <= held_valid;
          node_pending       <= held_valid;
          record_pending     <= '0;
          merge_active       <= 1'b1;
          merge_index        <= SLOT_BITS'(1);
          live_score         <= held_score;
          live_hash          <= held_hash;
          live_label1        <= held_label;
          live_label2        <= held_label2;
          live_context       <= held_context;
          live_node_register <= held_parent_node;
          live_branch        <= held_branch;
          live_known         <= held_known;
        end else begin
          for (int slot = 0; slot < B; slot++) begin
            live_valid[slot]     <= (SLOT_BITS'(slot) < top_count);
            record_pending[slot] <= (slot != 0) && (SLOT_BITS'(slot) < top_count);
          end
          node_pending          <= '0;
          live_node_register    <= top_node;
          live_branch           <= top_branch;
          live_known            <= top_known;
          live_score[0]         <= 24'd0;
          live_hash[0]          <= best_hash;
          live_label1[0]        <= best_label1;
          live_label2[0]        <= best_label2;
          live_context[0]       <= best_context;
        end
      end else begin
        // candidate merge, one candidate a cycle
        if (merge_active) begin
          if (merge_duplicate) begin
            live_valid <= live_valid & ~merge_bit;
          end
          merge_index <= merge_index + SLOT_BITS'(1);
          if (merge_index == SLOT_BITS'(B - 1)) begin
            live_final   <= 1'b1;
            merge_active <= 1'b0;
          end
        end

        if (alloc_fire) begin
          live_node_register[pass_slot] <= pool_node;
          node_pending                  <= node_pending & ~slot_bit(pass_slot);
          if (alloc_at_root) begin
            live_branch[pass_slot] <= pool_node;
          end
        end

        if (root_moved) begin
          live_branch <= live_node_register;
          live_known  <= '0;
        end else begin
          live_known <= live_known | known_set;
          if (walk_apply && (walk_parent != root_node)) begin
            live_branch[walk_flight_slot] <= walk_parent;
          end
        end

        if (load_data_valid) begin
          live_score[load_data_slot]   <= subtract_saturated(load_score, best_score);
          live_hash[load_data_slot]    <= load_record.hash;
          live_label1[load_data_slot]  <= load_record.label1;
          live_label2[load_data_slot]  <= load_record.label2;
          live_context[load_data_slot] <= load_record.context_length;
          record_pending               <= record_pending & ~slot_bit(load_data_slot);
        end

        if (decide_now) begin
          live_valid <= decide_keep;
          live_final <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      main_state        <= M_IDLE;
      busy              <= 1'b0;
      done              <= 1'b0;
      frames_total      <= 16'd0;
      frame             <= 16'd0;
      step              <= 2'd0;
      last_frame        <= 1'b0;
      issue_pointer     <= '0;
      issued_count      <= '0;
      done_count        <= '0;
      hypothesis_number <= 4'd0;
      settle            <= 2'd3;
      blank_pointer     <= '0;
      select_clear      <= 1'b0;
    end else begin
      select_clear <= 1'b0;

      if (hypothesis_done) begin
        settle <= 2'd0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end

      // An MBIST start abandons the utterance, so BUSY drops with it
      if (halt) begin
        busy <= 1'b0;
      end

      if (!halt) begin
        if (hypothesis_done) begin
          done_count <= done_count + SLOT_BITS'(1);
        end

        if (blank_accept) begin
          blank_pointer <= SLOT_BITS'(blank_index) + SLOT_BITS'(1);
        end

        if (issue_request) begin
          issue_pointer     <= next_issue_slot + SLOT_BITS'(1);
          issued_count      <= issued_count + SLOT_BITS'(1);
          hypothesis_number <= hypothesis_number + 4'd1;
        end

        case (main_state)
          M_IDLE: begin
            if (start_accepted) begin
              main_state   <= M_INIT;
              busy         <= 1'b1;
              done         <= 1'b0;
              frames_total <= start_frames;
              frame        <= 16'd0;
              step         <= 2'd0;
              last_frame   <= (start_frames == 16'd1);
            end
          end

          M_INIT: begin
            if (init_fire) begin
              issue_pointer     <= '0;
              issued_count      <= '0;
              done_count        <= '0;
              hypothesis_number <= 4'd0;
              blank_pointer     <= '0;
              select_clear      <= 1'b1;
              main_state        <= (frames_total == 16'd0) ? M_FINISH : M_RUN;
            end
          end

          M_RUN: begin
            if (step_end) begin
              issue_pointer     <= SLOT_BITS'(step_lookup);
              issued_count      <= SLOT_BITS'(step_lookup);
              done_count        <= '0;
              hypothesis_number <= 4'(step_lookup);
              blank_pointer     <= '0;
              select_clear      <= 1'b1;
              if (continue_frame) begin
                step <= step + 2'd1;
              end else begin
                step       <= 2'd0;
                frame      <= next_frame;
                last_frame <= (next_frame + 16'd1 == frames_total);
                if (last_frame) begin
                  main_state <= M_FINISH;
                end
              end
            end
          end

          M_FINISH: begin
            if (closing_accepted) begin
              busy       <= 1'b0;
              done       <= 1'b1;
              main_state <= M_IDLE;
            end
          end

          default: begin
            main_state <= M_IDLE;
          end
        endcase
      end
    end
  end

  assign frame_index    = frame;
  assign start_accepted = (main_state == M_IDLE) && start && !halt;

  // --------------------------------------------------------------------------
  // Quiesce
  // --------------------------------------------------------------------------

  // Under halt nothing new is issued; one cycle later every access issued
  // before the halt has completed.
  always_ff @(posedge clk) begin
    if (rst) begin
      halted <= 1'b0;
    end else begin
      halted <= halt;
    end
  end

  assign hold = halt;
  assign idle = halt && halted;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A blank always finds the pre-scan of its own hypothesis finished, and the
  // node of that hypothesis allocated.
  always_ff @(posedge clk) begin
    if (!rst && blank_accept) begin
      blank_after_scan: assert (scan_valid && (scan_slot == blank_index));
      blank_after_node: assert (!bit_at(node_pending, SLOT_BITS'(blank_live)));
    end
    if (!rst) begin
      reference_room: assert (reference_count + 3'(reference_push_take)
                              + 3'(reference_push_release) <= 3'd4);
    end
  end

endmodule
