// ----------------------------------------------------------------------------
// tb_trie.sv -- trie testbench: cut, branch walk, emission, final path
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_trie;

  localparam int B = 8;

  localparam logic [2:0] OP_INIT    = 3'd0;
  localparam logic [2:0] OP_ALLOC   = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd3;
  localparam logic [2:0] OP_COMMIT  = 3'd4;
  localparam logic [2:0] OP_FINISH  = 3'd5;

  logic clk = 1'b0;
  logic rst = 1'b1;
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
  // Device under test
  // --------------------------------------------------------------------------

  logic               command_valid = 1'b0;
  logic               command_ready;
  logic [2:0]         command_op = '0;
  logic [8:0]         command_node = '0;
  logic [8:0]         command_parent = '0;
  logic [9:0]         command_label = '0;
  logic               pool_valid;
  logic [8:0]         pool_node;
  logic               pool_take = 1'b0;
  logic [B-1:0]       live_valid = '0;
  logic [B-1:0][8:0]  live_node = '0;
  logic [11:0]        frame_count = '0;
  logic               commit_done;
  logic [8:0]         root_node;
  logic               root_moved;
  logic               walk_valid = 1'b0;
  logic [8:0]         walk_node = '0;
  logic               walk_grant;
  logic               walk_result_valid;
  logic [8:0]         walk_parent;
  logic               quiet;
  logic               closing_accepted;
  logic               idle;
  logic               lbl_valid;
  logic               lbl_ready;
  logic [31:0]        lbl_data;
  logic [31:0]        labels_sent;
  logic [15:0]        forced_commits;
  logic [9:0]         free_nodes;
  logic [1:0]         trie_ce;
  logic               trie_we;
  logic [7:0]         trie_addr;
  logic [33:0]        trie_wdata;
  logic [1:0][33:0]   trie_rdata;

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
    .frame_count      (frame_count),
    .commit_done      (commit_done),
    .root_node        (root_node),
    .root_moved       (root_moved),
    .walk_valid       (walk_valid),
    .walk_node        (walk_node),
    .walk_grant       (walk_grant),
    .walk_result_valid (walk_result_valid),
    .walk_parent      (walk_parent),
    .quiet            (quiet),
    .start            (1'b0),
    .closing_accepted (closing_accepted),
    .halt             (1'b0),
    .idle             (idle),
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
  end

  // --------------------------------------------------------------------------
  // Label receiver
  // --------------------------------------------------------------------------

  logic [31:0] words [$];

  always @(posedge clk) begin
    lbl_ready <= !rst && (($urandom % 3) != 0);
    if (!rst && lbl_valid && lbl_ready) begin
      words.push_back(lbl_data);
    end
  end

  function automatic logic [31:0] word(input logic last, input logic forced, input logic final_label,
                                       input int frame, input int label);
    return {last, !last, forced, final_label, 12'(frame), 6'd0, 10'(label)};
  endfunction

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  task automatic send(input logic [2:0] op, input logic [8:0] node, input logic [8:0] parent,
                      input logic [9:0] label);
    @(negedge clk);
    while (!command_ready) begin
      @(negedge clk);
    end
    command_valid  = 1'b1;
    command_op     = op;
    command_node   = node;
    command_parent = parent;
    command_label  = label;
    @(negedge clk);
    command_valid = 1'b0;
  endtask

  // The node comes from the pool in the cycle the command is accepted, as
  // the frame controller takes it.
  task automatic allocate(input logic [2:0] op, input logic [8:0] parent, input logic [9:0] label,
                          output logic [8:0] node);
    @(negedge clk);
    while (!(command_ready && pool_valid)) begin
      @(negedge clk);
    end
    node           = pool_node;
    command_valid  = 1'b1;
    command_op     = op;
    command_node   = node;
    command_parent = parent;
    command_label  = label;
    pool_take      = 1'b1;
    @(negedge clk);
    command_valid = 1'b0;
    pool_take     = 1'b0;
  endtask

  task automatic wait_commit();
    int waited;
    waited = 0;
    while (!commit_done && (waited < 100000)) begin
      @(posedge clk);
      waited++;
    end
    check(commit_done, "commit pass did not finish");
    @(negedge clk);
  endtask

  task automatic wait_quiet(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // One read of a node's parent through the walk port.
  task automatic walk(input logic [8:0] node, output logic [8:0] parent);
    @(negedge clk);
    walk_valid = 1'b1;
    walk_node  = node;
    while (!walk_grant) begin
      @(negedge clk);
    end
    @(negedge clk);
    walk_valid = 1'b0;
    check(walk_result_valid, "walk result one cycle after the grant");
    parent = walk_parent;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [8:0] root;
  logic [8:0] chain_a [451];
  logic [8:0] chain_b [241];
  logic [8:0] side;

  initial begin
    logic [31:0] expected [$];
    int          first;

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (40) @(negedge clk);
    check(free_nodes == 10'd512, "free nodes after reset");

    // Two chains from the root, A of 250 nodes and B of 240, and a side node
    // C below A1. Only the three tips keep their own reference.
    allocate(OP_INIT, 9'd0, 10'd0, root);
    chain_a[0] = root;
    chain_b[0] = root;
    for (int index = 1; index <= 250; index++) begin
      allocate(OP_ALLOC, chain_a[index - 1], 10'(index), chain_a[index]);
    end
    for (int index = 1; index <= 240; index++) begin
      allocate(OP_ALLOC, chain_b[index - 1], 10'(600 + index), chain_b[index]);
    end
    allocate(OP_ALLOC, chain_a[1], 10'd999, side);
    send(OP_RELEASE, root, 9'd0, 10'd0);
    for (int index = 1; index < 250; index++) begin
      send(OP_RELEASE, chain_a[index], 9'd0, 10'd0);
    end
    for (int index = 1; index < 240; index++) begin
      send(OP_RELEASE, chain_b[index], 9'd0, 10'd0);
    end
    wait_quiet(200);
    check(free_nodes == 10'd20, $sformatf("free nodes %0d, expected 20", free_nodes));

    // The walk port climbs from B's tip one node a read.
    begin
      logic [8:0] parent;
      walk(chain_b[240], parent);
      check(parent == chain_b[239], $sformatf("walk from B240 gives %0d", parent));
      walk(chain_b[1], parent);
      check(parent == root, $sformatf("walk from B1 gives %0d", parent));
    end

    // Free nodes are below 4 x B and the best branch is A1, so the frame
    // controller cuts at A1 and drops B's tip. A1 has two children, so the
    // emission stops at once. The 240 nodes of B are released behind the
    // commands that follow, which are served first.
    frame_count   = 12'd5;
    live_valid    = B'(3'b101);
    live_node[0]  = chain_a[250];
    live_node[1]  = chain_b[240];
    live_node[2]  = side;
    send(OP_RELEASE, chain_b[240], 9'd0, 10'd1);
    send(OP_COMMIT, chain_a[1], 9'd0, 10'd1);
    wait_commit();
    check(root_node == chain_a[1], "A1 is the root after the cut");
    check(forced_commits == 16'd1, "FORCED_COMMITS after the forced commit");
    check(!quiet, "the dropped branch is still being released");
    begin
      int waited;
      logic [8:0] spare;
      allocate(OP_ALLOC, side, 10'd998, spare);
      send(OP_RELEASE, spare, 9'd0, 10'd0);
      waited = 0;
      while (!quiet && (waited < 1000)) begin
        @(negedge clk);
        waited++;
      end
      check(quiet && (waited > 150), $sformatf("dropped branch released in %0d cycles", waited));
    end
    check(free_nodes == 10'd261, $sformatf("free nodes %0d, expected 261", free_nodes));

    // Extend A by 200 nodes, past the high-water mark into reused nodes, and
    // release the side node, which leaves one path below A1.
    for (int index = 251; index <= 450; index++) begin
      allocate(OP_ALLOC, chain_a[index - 1], 10'(index), chain_a[index]);
    end
    for (int index = 250; index < 450; index++) begin
      send(OP_RELEASE, chain_a[index], 9'd0, 10'd0);
    end
    send(OP_RELEASE, side, 9'd0, 10'd0);
    wait_quiet(200);
    check(free_nodes == 10'd62, $sformatf("free nodes %0d, expected 62", free_nodes));

    // A single hypothesis 449 labels below the root: one pass emits 16.
    frame_count  = 12'd6;
    live_valid   = B'(1);
    live_node    = '0;
    live_node[0] = chain_a[450];
    send(OP_COMMIT, 9'd0, 9'd0, 10'd0);
    wait_commit();
    check(free_nodes == 10'd78, $sformatf("free nodes %0d, expected 78", free_nodes));

    // The rest of the path with the final flag, then the closing beat.
    frame_count = 12'd7;
    send(OP_FINISH, 9'd0, 9'd0, 10'd0);
    while (!closing_accepted) begin
      @(posedge clk);
    end
    wait_quiet(4);

    expected.push_back(word(1'b0, 1'b1, 1'b0, 5, 1));
    for (int label = 2; label <= 17; label++) begin
      expected.push_back(word(1'b0, 1'b0, 1'b0, 6, label));
    end
    for (int label = 18; label <= 450; label++) begin
      expected.push_back(word(1'b0, 1'b0, 1'b1, 7, label));
    end
    expected.push_back(word(1'b1, 1'b0, 1'b0, 7, 0));
    check(words.size() == expected.size(),
          $sformatf("%0d label words, expected %0d", words.size(), expected.size()));
    first = -1;
    for (int index = 0; index < expected.size() && index < words.size(); index++) begin
      if ((words[index] != expected[index]) && (first < 0)) begin
        first = index;
      end
    end
    check(first < 0, $sformatf("word %0d differs", first));
    check(labels_sent == 32'(expected.size()), "LABELS_SENT");
    check(free_nodes == 10'd512, $sformatf("free nodes %0d after the end", free_nodes));
    $display("  words %0d, cycle %0d", words.size(), cycle);

    if (errors == 0) begin
      $display("UNIT PASS tb_trie");
    end else begin
      $display("UNIT FAIL tb_trie: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL tb_trie: watchdog");
    $finish;
  end

endmodule
