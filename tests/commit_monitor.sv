// ----------------------------------------------------------------------------
// commit_monitor.sv -- commit pass timing and node bookkeeping probes
// ----------------------------------------------------------------------------

module commit_trie_monitor (
  input logic       clk,
  input logic       rst,
  input logic       halt,
  input logic       close_reset,
  input logic       pool_take,
  input logic [8:0] pool_node,
  input logic       free_request,
  input logic [8:0] free_target,
  input logic       release_data,
  input logic       cut_root_data,
  input logic [8:0] op_node,
  input logic [8:0] cut_root,
  input logic [5:0] read_count,
  input logic       engine_idle,
  input logic       drop_pop,
  input logic       resume_take,
  input logic       resume_save,
  input logic [8:0] root,
  input logic [2:0] head_op,
  input logic       start_command,
  input logic       queue_wait,
  input logic       cut_active
);

  // ==========================================================================
  // Node bookkeeping
  // ==========================================================================

  logic [511:0] in_use;
  longint       cycle;
  int           faults;
  int           drops;
  int           resumes;
  logic         selftest;

  // The self test forgets one allocation, which every later access to that
  // node must report.
  initial selftest = $test$plusargs("monitor_selftest");

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst || close_reset) begin
      in_use <= '0;
    end else if (!halt) begin
      if (release_data && !in_use[op_node]) begin
        $display("MON %0d: release reads node %0d, which is free (count %0d, root %0d)",
                 cycle, op_node, read_count, root);
        faults <= faults + 1;
      end
      if (cut_root_data && !in_use[cut_root]) begin
        $display("MON %0d: cut reads old root %0d, which is free", cycle, cut_root);
        faults <= faults + 1;
      end
      if (free_request && !in_use[free_target]) begin
        $display("MON %0d: node %0d freed twice", cycle, free_target);
        faults <= faults + 1;
      end
      if (pool_take && in_use[pool_node] && !(free_request && free_target == pool_node)) begin
        $display("MON %0d: node %0d allocated while in use", cycle, pool_node);
        faults <= faults + 1;
      end
      if (free_request) begin
        in_use[free_target] <= 1'b0;
      end
      if (pool_take && !(selftest && cycle > 20000)) begin
        in_use[pool_node] <= 1'b1;
      end
      if (pool_take && selftest && cycle > 20000) begin
        selftest <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Busy stretches of the engine
  // ==========================================================================

  logic       trace;
  longint     busy_start;
  logic       busy;
  logic [2:0] busy_op;
  int         release_worst;

  initial trace = $test$plusargs("commit_trace");

  // Commit pass held by a full label queue
  int queue_waits;
  int cut_queue_waits;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_waits     <= 0;
      cut_queue_waits <= 0;
    end else if (queue_wait) begin
      queue_waits <= queue_waits + 1;
      if (cut_active) begin
        cut_queue_waits <= cut_queue_waits + 1;
      end
    end
  end

  // A stretch runs from a command's start to the next idle cycle or start.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      release_worst <= 0;
      drops         <= 0;
      resumes       <= 0;
    end else begin
      if (drop_pop) begin
        drops <= drops + 1;
      end
      if (resume_save) begin
        resumes <= resumes + 1;
      end
      if (busy && (start_command || engine_idle)) begin
        if (busy_op == 3'd3 && int'(cycle - busy_start) > release_worst) begin
          release_worst <= int'(cycle - busy_start);
        end
        if (trace && cycle - busy_start >= 20) begin
          $display("MON %0d: trie busy %0d cycles from command %0d", cycle, cycle - busy_start, busy_op);
        end
      end
      if (start_command) begin
        busy       <= 1'b1;
        busy_start <= cycle;
        busy_op    <= head_op;
      end else if (engine_idle) begin
        busy <= 1'b0;
      end
    end
  end

  final begin
    if (faults != 0) begin
      $display("%%Error: commit monitor found %0d bookkeeping faults", faults);
    end
    $display("MON trie: %0d bookkeeping faults, longest release command %0d cycles, %0d deferred releases, %0d yields",
             faults, release_worst, drops, resumes);
    $display("MON trie: commit pass held %0d cycles by a full label queue, %0d of them with the forced label",
             queue_waits, cut_queue_waits);
  end

endmodule

module commit_frame_monitor (
  input logic        clk,
  input logic        rst,
  input logic        halt,
  input logic        step_end,
  input logic        continue_frame,
  input logic        in_decide,
  input logic        decide_now,
  input logic        decide_cut,
  input logic        several_live,
  input logic        releases_done,
  input logic        branches_known,
  input logic        best_at_root,
  input logic [9:0]  free_nodes,
  input logic        commit_done,
  input logic        issue_request,
  input logic [3:0]  issue_slot,
  input logic        walk_grant,
  input logic        root_moved,
  input logic [15:0] frame,
  input logic [1:0]  step,
  input logic [5:0]  live_count,
  input logic        link_drained,
  input logic        issue_blocked,
  input logic        last_frame_end,
  input logic        closing_accepted
);

  longint cycle;
  longint frame_end;
  longint decide_at;
  longint release_wait;
  longint walk_wait;
  longint moved_at;
  int     walks;
  int     frame_walks;
  logic   open;
  logic   decided;
  int     worst_decide;
  int     worst_commit;
  int     worst_issue;
  int     stall;
  int     worst_stall;
  longint last_end;
  logic   trace;

  initial trace = $test$plusargs("commit_trace");

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      open         <= 1'b0;
      decided      <= 1'b0;
      worst_decide <= 0;
      worst_commit <= 0;
      worst_issue  <= 0;
      walks        <= 0;
      stall        <= 0;
      worst_stall  <= 0;
    end else if (!halt) begin
      // Joint link idle because the next hypothesis waits for the trie
      if (step_end) begin
        if (stall > worst_stall) begin
          worst_stall <= stall;
        end
        if (stall > 10 || trace) begin
          $display("MON %0d: frame %0d step %0d ends, %0d cycles of the link idle on the trie",
                   cycle, frame, step, stall);
        end
        stall <= 0;
      end else if (link_drained && issue_blocked) begin
        stall <= stall + 1;
      end

      if (walk_grant) begin
        walks <= walks + 1;
      end
      if (root_moved) begin
        moved_at <= cycle;
      end

      // End of the utterance
      if (last_frame_end) begin
        last_end <= cycle;
      end
      if (closing_accepted) begin
        $display("MON %0d: closing beat accepted %0d cycles after the last step end", cycle,
                 cycle - last_end);
      end

      // Frame change
      if (step_end && !continue_frame) begin
        open         <= 1'b1;
        decided      <= 1'b0;
        frame_end    <= cycle;
        release_wait <= 0;
        walk_wait    <= 0;
        frame_walks  <= walks;
      end

      // Wait reasons of the free-node test
      if (in_decide && !decide_now) begin
        if (!releases_done) begin
          release_wait <= release_wait + 1;
        end else if (!branches_known) begin
          walk_wait <= walk_wait + 1;
        end
      end

      if (open && decide_now) begin
        decided   <= 1'b1;
        decide_at <= cycle;
        if (int'(cycle - frame_end) > worst_decide) begin
          worst_decide <= int'(cycle - frame_end);
        end
        if (decide_cut || (several_live && free_nodes < 10'd24) || trace) begin
          $display("MON %0d: frame %0d pass: decide +%0d (releases %0d, walks %0d, %0d walk reads since the step end, root moved %0d cycles before), %s, free %0d, live %0d",
                   cycle, frame, cycle - frame_end, release_wait, walk_wait, walks - frame_walks,
                   frame_end - moved_at, decide_cut ? "cut" : (best_at_root ? "best at root" : "no cut"),
                   free_nodes, live_count);
        end
      end

      if (open && decided && issue_request && issue_slot == 4'd1) begin
        if (int'(cycle - frame_end) > worst_issue) begin
          worst_issue <= int'(cycle - frame_end);
        end
        if (cycle - frame_end > 100) begin
          $display("MON %0d: frame %0d hypothesis 1 issued +%0d after the frame end", cycle, frame,
                   cycle - frame_end);
        end
      end

      if (open && commit_done) begin
        open <= 1'b0;
        if (int'(cycle - frame_end) > worst_commit) begin
          worst_commit <= int'(cycle - frame_end);
        end
        if (cycle - frame_end > 100 || trace) begin
          $display("MON %0d: frame %0d commit done +%0d after the frame end (decide +%0d)", cycle, frame,
                   cycle - frame_end, decide_at - frame_end);
        end
      end
    end
  end

  final begin
    $display("MON frame: worst decide +%0d, worst hypothesis 1 issue +%0d, worst commit done +%0d cycles after a frame end, worst link idle on the trie %0d cycles in a step",
             worst_decide, worst_issue, worst_commit, worst_stall);
  end

endmodule

bind bsd_trie commit_trie_monitor u_commit_trie_monitor (
  .clk            (clk),
  .rst            (rst),
  .halt           (halt),
  .close_reset    (close_reset),
  .pool_take      (pool_take),
  .pool_node      (pool_node),
  .free_request   (free_request),
  .free_target    (free_target),
  .release_data   (state == S_RELEASE_DATA),
  .cut_root_data  (state == S_CUT_ROOT_DATA),
  .op_node        (op_node),
  .cut_root       (cut_root),
  .read_count     (read_word.count),
  .engine_idle    (state == S_IDLE),
  .drop_pop       (drop_pop),
  .resume_take    (resume_take),
  .resume_save    (resume_save),
  .root           (root),
  .head_op        (head_op),
  .start_command  (start_command),
  .queue_wait     ((state == S_EMIT_WAIT) && queue_full && !halt),
  .cut_active     (cut_active)
);

bind bsd_frame commit_frame_monitor u_commit_frame_monitor (
  .clk            (clk),
  .rst            (rst),
  .halt           (halt),
  .step_end       (step_end),
  .continue_frame (continue_frame),
  .in_decide      (pass == P_DECIDE),
  .decide_now     (decide_now),
  .decide_cut     (decide_cut),
  .several_live   (several_live),
  .releases_done  (releases_done),
  .branches_known (branches_known),
  .best_at_root   (best_at_root),
  .free_nodes     (free_nodes),
  .commit_done    (commit_done),
  .issue_request  (issue_request),
  .issue_slot     (4'(next_issue_slot)),
  .walk_grant     (walk_grant),
  .root_moved     (root_moved),
  .frame          (frame),
  .step           (step),
  .live_count     (6'($countones(live_valid))),
  .link_drained   ((main_state == M_RUN) && !step_end && !request_pending && !lookup_in_flight
                   && (done_count == issued_count) && next_issue_exists),
  .issue_blocked  (bit_at(node_pending, next_issue_slot)
                   || (commit_sent && (issued_count >= SLOT_BITS'(PASS_AHEAD)))
                   || ((next_issue_slot != '0) && !live_final && (pass != P_NONE))),
  .last_frame_end   (step_end && !continue_frame && last_frame),
  .closing_accepted (closing_accepted)
);
