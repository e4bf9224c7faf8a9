// ----------------------------------------------------------------------------
// mutant101.sv -- blank-stage hash of the mutant against the original rule
// ----------------------------------------------------------------------------

module mutant101 #(
  parameter int B = 6
) (
  input  logic                 rst,
  input  logic                 start,
  input  logic [15:0]          start_frames,
  input  logic                 lookup_ready,
  input  logic                 lookup_done,
  input  logic                 jnt_lp_valid,
  input  logic [255:0]         jnt_lp_data,
  input  logic [B-1:0]         held_valid,
  input  logic [B*24-1:0]      held_score,
  input  logic [B*4-1:0]       held_parent,
  input  logic [B*10-1:0]      held_label,
  input  logic                 select_busy,
  input  logic                 command_ready,
  input  logic                 pool_valid,
  input  logic [8:0]           pool_node,
  input  logic                 commit_done,
  input  logic                 closing_accepted,
  input  logic [8:0]           root_node,
  input  logic                 root_moved,
  input  logic                 walk_grant,
  input  logic                 walk_result_valid,
  input  logic [8:0]           walk_parent,
  input  logic                 trie_quiet,
  input  logic [9:0]           free_nodes,
  input  logic [127:0]         heap_read_data,
  input  logic [45:0]          finished_rdata
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume(rst);

  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume($stable(rst) && $stable(start) && $stable(start_frames) && $stable(lookup_ready)
             && $stable(lookup_done) && $stable(jnt_lp_valid) && $stable(jnt_lp_data)
             && $stable(held_valid) && $stable(held_score) && $stable(held_parent)
             && $stable(held_label) && $stable(select_busy) && $stable(command_ready)
             && $stable(pool_valid) && $stable(pool_node) && $stable(commit_done)
             && $stable(closing_accepted) && $stable(root_node) && $stable(root_moved)
             && $stable(walk_grant) && $stable(walk_result_valid) && $stable(walk_parent)
             && $stable(trie_quiet) && $stable(free_nodes) && $stable(heap_read_data)
             && $stable(finished_rdata));
    end
  end

  // --------------------------------------------------------------------------
  // Ingress and mutated frame controller
  // --------------------------------------------------------------------------

  // halt is tied low. It is quiesce_request or locked, which only rst
  // clears, and no blank is accepted under it, so stage_hash is read at most
  // in the cycle in which it rises, with a value loaded while it was low.
  wire         expect_valid, expect_full, hold;
  wire [23:0]  expect_score;
  wire [3:0]   expect_index;
  wire         blank_valid, hypothesis_done;
  wire [23:0]  blank_score;
  wire [3:0]   blank_index;

  bsd_ingress ingress (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .jnt_lp_valid(jnt_lp_valid), .jnt_lp_data(jnt_lp_data), .jnt_lp_ready(),
    .expect_valid(expect_valid), .expect_score(expect_score), .expect_index(expect_index),
    .expect_full(expect_full), .hold(hold),
    .cand_valid(), .cand_score(), .cand_beat(), .cand_parent(),
    .blank_valid(blank_valid), .blank_score(blank_score), .blank_index(blank_index),
    .hypothesis_done(hypothesis_done), .done_index());

  bsd_frame_mutant frame (
    .clk(clk), .rst(rst),
    .start(start), .start_frames(start_frames), .start_accepted(), .busy(), .done(), .frame_index(),
    .halt(1'b0), .idle(),
    .lookup_valid(), .lookup_ready(lookup_ready), .lookup_hash(), .lookup_label1(), .lookup_label2(),
    .lookup_context_length(), .lookup_header(), .lookup_done(lookup_done),
    .expect_valid(expect_valid), .expect_score(expect_score), .expect_index(expect_index),
    .expect_full(expect_full), .hold(hold),
    .blank_valid(blank_valid), .blank_score(blank_score), .blank_index(blank_index),
    .hypothesis_done(hypothesis_done),
    .select_clear(), .held_valid(held_valid), .held_score(held_score), .held_parent(held_parent),
    .held_label(held_label), .select_busy(select_busy),
    .command_valid(), .command_ready(command_ready), .command_op(), .command_node(), .command_parent(),
    .command_label(), .pool_valid(pool_valid), .pool_node(pool_node), .pool_take(),
    .live_valid(), .live_node(), .commit_done(commit_done), .closing_accepted(closing_accepted),
    .root_node(root_node), .root_moved(root_moved), .walk_valid(), .walk_node(), .walk_grant(walk_grant),
    .walk_result_valid(walk_result_valid), .walk_parent(walk_parent), .trie_quiet(trie_quiet),
    .free_nodes(free_nodes),
    .heap_read_enable(), .heap_read_address(), .heap_read_data(heap_read_data),
    .heap_write_enable(), .heap_write_address(), .heap_write_data(),
    .finished_ce(), .finished_we(), .finished_addr(), .finished_wdata(), .finished_rdata(finished_rdata));

  // --------------------------------------------------------------------------
  // Signals inside the copies
  // --------------------------------------------------------------------------

  // Driven from inside ingress and frame by the script of mutant101.sby
  wire          head_valid, tail_valid, beat_label;
  wire [3:0]    head_index, tail_index, beat_index, cand_parent;
  wire [6:0]    beat_count;

  wire          blank_accept, stage_valid;
  wire [25:0]   stage_hash;
  wire [B*26-1:0] live_hash;
  wire [B-1:0]  live_valid, record_pending;
  wire [1:0]    main_state;
  wire [2:0]    issued_count, done_count, issue_pointer, top_count, load_index, load_data_slot;
  wire          request_pending, lookup_in_flight, load_active, load_data_valid;
  wire [3:0]    request_slot, flight_slot;

  // --------------------------------------------------------------------------
  // Original stage_hash
  // --------------------------------------------------------------------------

  reg [25:0] original_stage_hash;
  always @(posedge clk) if (blank_accept) original_stage_hash <= live_hash[26*blank_index +: 26];

  // --------------------------------------------------------------------------
  // Goal and invariants
  // --------------------------------------------------------------------------

  // The record copy into the live list has already passed the slot of every
  // hypothesis in flight, so it never writes that slot's live_hash.
  wire [15:0] settled;
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    assign settled[slot] = (slot == 0)
                        || ((slot < B) && (!load_active || (slot < load_index))
                            && !(load_data_valid && (load_data_slot == slot)));
    if (slot > 0 && slot < B) begin : g_live
      always @(*) begin
        if (started && load_active && live_valid[slot] && !record_pending[slot])
          assert(settled[slot]);
      end
    end
  end

  wire [3:0] in_flight = request_pending + lookup_in_flight + head_valid + tail_valid + hypothesis_done;

  always @(*) begin
    if (started) begin
      // Goal and the blank's lemma
      if (stage_valid) assert(stage_hash == original_stage_hash);
      if (blank_valid) assert((blank_index < B) && (stage_hash == live_hash[26*blank_index +: 26]));

      // Ingress
      if (beat_count != 7'd0) assert(head_valid && (beat_index == head_index));
      assert(beat_count <= 7'd64);
      if (tail_valid) assert(head_valid);
      if (beat_label) assert(beat_count != 7'd0);
      if (hypothesis_done) assert((beat_count == 7'd0) && !beat_label && (cand_parent == beat_index));
      if ((beat_count >= 7'd2) || ((beat_count == 7'd1) && !beat_label))
        assert(cand_parent == head_index);

      // Hypotheses in flight
      assert(!(request_pending && lookup_in_flight));
      assert((issued_count <= issue_pointer) && (issue_pointer <= B));
      assert({1'b0, issued_count} >= {1'b0, done_count} + in_flight);
      if (main_state != 2'd2) assert(in_flight == 4'd0);   // M_RUN
      if (request_pending)  assert(settled[request_slot]);
      if (lookup_in_flight) assert(settled[flight_slot]);
      if (head_valid)       assert(settled[head_index]);
      if (tail_valid)       assert(settled[tail_index]);
      if (hypothesis_done)  assert(settled[beat_index]);

      // Record copy
      assert((top_count <= B) && (load_index <= B));
      if (load_data_valid)
        assert(load_active && (load_data_slot != 3'd0) && (load_index == load_data_slot + 3'd1));
    end
  end

endmodule
