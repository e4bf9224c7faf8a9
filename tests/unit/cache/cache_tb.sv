// ----------------------------------------------------------------------------
// cache_tb.sv -- directed unit bench of bsd_cache
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cache_tb;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #0.533333 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Design and memories
  // --------------------------------------------------------------------------

  logic         lookup_valid = 1'b0;
  logic         lookup_ready;
  logic [25:0]  lookup_hash = '0;
  logic [9:0]   lookup_label1 = '0;
  logic [9:0]   lookup_label2 = '0;
  logic [1:0]   lookup_context_length = '0;
  logic [15:0]  lookup_header = '0;
  logic         lookup_done;
  logic         jnt_st_valid;
  logic         jnt_st_ready = 1'b1;
  logic [511:0] jnt_st_data;
  logic [15:0]  jnt_st_hdr;
  logic         prd_req_valid;
  logic         prd_req_ready = 1'b1;
  logic [47:0]  prd_req_data;
  logic         prd_fill_valid = 1'b0;
  logic [511:0] prd_fill_data = '0;
  logic         prd_fill_credit;
  logic         quiesce_request = 1'b0;
  logic         quiesce_idle;
  logic         state_open;
  logic [31:0]  miss_count;
  logic [15:0]  fill_drop_count;
  logic         tag_ce;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [20:0]  tag_wdata;
  logic [20:0]  tag_rdata;
  logic         data_ce;
  logic         data_we;
  logic [7:0]   data_addr;
  logic [511:0] data_wdata;
  logic [511:0] data_rdata;

  bsd_cache dut (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_hash           (lookup_hash),
    .lookup_label1         (lookup_label1),
    .lookup_label2         (lookup_label2),
    .lookup_context_length (lookup_context_length),
    .lookup_header         (lookup_header),
    .lookup_done           (lookup_done),
    .jnt_st_valid          (jnt_st_valid),
    .jnt_st_ready          (jnt_st_ready),
    .jnt_st_data           (jnt_st_data),
    .jnt_st_hdr            (jnt_st_hdr),
    .prd_req_valid         (prd_req_valid),
    .prd_req_ready         (prd_req_ready),
    .prd_req_data          (prd_req_data),
    .prd_fill_valid        (prd_fill_valid),
    .prd_fill_data         (prd_fill_data),
    .prd_fill_credit       (prd_fill_credit),
    .quiesce_request       (quiesce_request),
    .quiesce_idle          (quiesce_idle),
    .state_open            (state_open),
    .miss_count            (miss_count),
    .fill_drop_count       (fill_drop_count),
    .tag_ce                (tag_ce),
    .tag_we                (tag_we),
    .tag_addr              (tag_addr),
    .tag_wdata             (tag_wdata),
    .tag_rdata             (tag_rdata),
    .data_ce               (data_ce),
    .data_we               (data_we),
    .data_addr             (data_addr),
    .data_wdata            (data_wdata),
    .data_rdata            (data_rdata)
  );

  bsd_mem_tag u_tag_mem (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_data_mem
    bsd_mem_data u_data_mem (
      .clk   (clk),
      .ce    (data_ce),
      .we    (data_we),
      .addr  (data_addr),
      .wdata (data_wdata[128*macro +: 128]),
      .rdata (data_rdata[128*macro +: 128])
    );
  end

  // --------------------------------------------------------------------------
  // Reference contents
  // --------------------------------------------------------------------------

  // Every lane of a beat differs, so a swapped macro or beat shows.
  function automatic logic [511:0] state_beat(input logic [25:0] hash, input logic [1:0] beat);
    logic [511:0] value;
    for (int lane = 0; lane < 16; lane++) begin
      value[32*lane +: 32] = {hash, beat, 4'(lane)};
    end
    return value;
  endfunction

  function automatic logic [15:0] header_of(input logic [25:0] hash);
    return {hash[15:0]} ^ 16'ha55a;
  endfunction

  bit          reference_valid [64];
  logic [19:0] reference_tag [64];

  task automatic clear_reference();
    for (int slot = 0; slot < 64; slot++) begin
      reference_valid[slot] = 1'b0;
    end
  endtask

  function automatic bit reference_hit(input logic [25:0] hash);
    return reference_valid[hash[5:0]] && (reference_tag[hash[5:0]] == hash[25:6]);
  endfunction

  // --------------------------------------------------------------------------
  // Prediction engine
  // --------------------------------------------------------------------------

  int          engine_credits = 0;
  logic [25:0] engine_queue [$];
  bit          engine_busy = 1'b0;
  logic [25:0] engine_hash;
  int          engine_beat = 0;
  int          engine_gap_percent = 0;
  bit          engine_hold = 1'b0;
  int          engine_extra_beats = 0;
  int          engine_extra_gap = 0;
  int          engine_extra_wait = 0;
  bit          engine_on_reset = 1'b1;
  int          rogue_beats = 0;
  bit          rogue_without_credit = 1'b0;
  int          fill_beats_sent = 0;
  int          requests_seen = 0;
  logic [47:0] expected_request;

  always @(posedge clk) begin
    if (rst && engine_on_reset) begin
      engine_credits = 0;
      engine_queue.delete();
      engine_busy    = 1'b0;
      engine_beat    = 0;
      prd_fill_valid <= 1'b0;
    end else begin
      if (prd_fill_credit) begin
        engine_credits++;
        if (engine_credits > 4) begin
          $display("ERROR %0d: engine holds %0d credits", cycle, engine_credits);
          errors++;
        end
      end

      if (prd_req_valid && prd_req_ready) begin
        if (prd_req_data !== expected_request) begin
          $display("ERROR %0d: request %h, expected %h", cycle, prd_req_data, expected_request);
          errors++;
        end
        engine_queue.push_back(prd_req_data[25:0]);
        requests_seen++;
      end

      if (!engine_busy && (engine_queue.size() != 0)) begin
        engine_busy = 1'b1;
        engine_hash = engine_queue.pop_front();
        engine_beat = 0;
      end

      prd_fill_valid <= 1'b0;
      if (!engine_hold) begin
        if ((rogue_beats != 0) && (rogue_without_credit || (engine_credits != 0))) begin
          prd_fill_valid <= 1'b1;
          prd_fill_data  <= {16{32'hdeadbeef}};
          if (!rogue_without_credit) begin
            engine_credits--;
          end
          rogue_beats--;
        end else if (engine_busy && (engine_beat >= 4) && (engine_extra_wait != 0)) begin
          engine_extra_wait--;
        end else if (engine_busy && (engine_credits != 0)
                     && (int'($urandom_range(99)) >= engine_gap_percent)) begin
          prd_fill_valid <= 1'b1;
          // Beats beyond the fourth carry the inverted pattern, so a write
          // of one into the data macros shows.
          if (engine_beat < 4) begin
            prd_fill_data <= state_beat(engine_hash, 2'(engine_beat));
          end else begin
            prd_fill_data <= ~state_beat(engine_hash, 2'(engine_beat));
          end
          engine_credits--;
          engine_beat++;
          fill_beats_sent++;
          if (engine_beat == 4) begin
            engine_extra_wait = engine_extra_gap;
          end
          if (engine_beat == 4 + engine_extra_beats) begin
            engine_busy = 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Joint engine and port checks
  // --------------------------------------------------------------------------

  int          ready_percent = 100;
  bit          ready_forced_low = 1'b0;
  bit          request_forced_low = 1'b0;
  logic [25:0] expected_hash;
  int          beats_accepted = 0;
  int          accept_edges [$];
  int          last_accept_edge = -10;
  int          first_valid_edge = -1;
  int          first_request_edge = -1;
  int          lookups_done = 0;
  int          valid_edges = 0;
  int          credit_pulses = 0;
  int          credit_edges [$];
  bit          stall_seen = 1'b0;
  logic [511:0] held_data;
  logic [15:0]  held_hdr;
  bit           request_stalled = 1'b0;
  logic [47:0]  held_request;
  bit           rst_seen = 1'b0;
  logic [15:0]  expected_header;

  assign expected_header = header_of(expected_hash);

  // A stall armed on a beat position holds jnt_st_ready low for
  // stall_cycles edges while that beat waits at the west edge.
  int stall_position = 0;
  int stall_cycles = 0;
  bit stall_active = 1'b0;
  int release_edge = -1;

  always @(negedge clk) begin
    if ((stall_cycles != 0) && jnt_st_valid && (int'(jnt_st_hdr[9:8]) == stall_position)) begin
      jnt_st_ready <= 1'b0;
      stall_cycles--;
      stall_active = 1'b1;
    end else begin
      if (stall_active) begin
        release_edge = cycle;
        stall_active = 1'b0;
      end
      jnt_st_ready <= !ready_forced_low && (int'($urandom_range(99)) < ready_percent);
    end
    prd_req_ready <= !request_forced_low;
  end

  always @(posedge clk) begin
    // outputs while in reset
    if (rst && rst_seen && (jnt_st_valid || prd_req_valid || prd_fill_credit || lookup_ready)) begin
      $display("ERROR %0d: valid, credit or ready high in reset", cycle);
      errors++;
    end
    rst_seen <= rst;

    // state beats
    if (stall_seen && !rst) begin
      if (!jnt_st_valid || (jnt_st_data !== held_data) || (jnt_st_hdr !== held_hdr)) begin
        $display("ERROR %0d: stalled beat changed", cycle);
        errors++;
      end
    end
    stall_seen <= jnt_st_valid && !jnt_st_ready && !rst;
    held_data  <= jnt_st_data;
    held_hdr   <= jnt_st_hdr;

    if (jnt_st_valid) begin
      valid_edges++;
    end
    if (jnt_st_valid && (first_valid_edge < 0)) begin
      first_valid_edge = cycle;
    end
    if (!rst && jnt_st_valid && jnt_st_ready) begin
      if (beats_accepted > 3) begin
        $display("ERROR %0d: fifth beat for one lookup", cycle);
        errors++;
      end else if (jnt_st_data !== state_beat(expected_hash, 2'(beats_accepted))) begin
        $display("ERROR %0d: beat %0d of hash %h wrong", cycle, beats_accepted, expected_hash);
        errors++;
      end else if (jnt_st_hdr !== {expected_header[15:10], 2'(beats_accepted),
                                   expected_header[7:0]}) begin
        $display("ERROR %0d: header %h of beat %0d wrong", cycle, jnt_st_hdr, beats_accepted);
        errors++;
      end
      beats_accepted++;
      accept_edges.push_back(cycle);
      if (beats_accepted == 4) begin
        last_accept_edge = cycle;
      end
    end

    if (lookup_done) begin
      lookups_done++;
      if (cycle != last_accept_edge + 1) begin
        $display("ERROR %0d: lookup_done not in the cycle after the fourth beat", cycle);
        errors++;
      end
    end

    // miss requests
    if (prd_req_valid && (first_request_edge < 0)) begin
      first_request_edge = cycle;
    end
    if (request_stalled && !rst && (!prd_req_valid || (prd_req_data !== held_request))) begin
      $display("ERROR %0d: stalled request changed", cycle);
      errors++;
    end
    request_stalled <= prd_req_valid && !prd_req_ready && !rst;
    held_request    <= prd_req_data;

    // credits
    if (prd_fill_credit) begin
      credit_pulses++;
      credit_edges.push_back(cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Fill write checks
  // --------------------------------------------------------------------------

  bit           fill_valid_before = 1'b0;
  logic [511:0] fill_data_before;
  bit           fill_recording = 1'b0;
  int           fill_edges [$];
  int           data_write_edges [$];
  int           tag_write_edges [$];

  // Every data write must carry the fill beat sampled at the edge before, so
  // a beat that waited in the fill buffer or was overwritten there shows.
  always @(posedge clk) begin
    if (data_ce && data_we && (cycle > 1)) begin
      if (!fill_valid_before || (data_wdata !== fill_data_before)) begin
        $display("ERROR %0d: data write is not the fill beat of the previous cycle", cycle);
        errors++;
      end
    end
    fill_valid_before <= prd_fill_valid;
    fill_data_before  <= prd_fill_data;

    if (fill_recording) begin
      if (prd_fill_valid) begin
        fill_edges.push_back(cycle);
      end
      if (data_ce && data_we) begin
        data_write_edges.push_back(cycle);
      end
      if (tag_ce && tag_we) begin
        tag_write_edges.push_back(cycle);
      end
    end
  end

  task automatic start_fill_record();
    fill_edges.delete();
    data_write_edges.delete();
    tag_write_edges.delete();
    fill_recording = 1'b1;
  endtask

  function automatic logic [511:0] stored_beat(input logic [25:0] hash, input logic [1:0] beat);
    logic [7:0] address;
    address = {hash[5:0], beat};
    return {g_data_mem[3].u_data_mem.memory[address], g_data_mem[2].u_data_mem.memory[address],
            g_data_mem[1].u_data_mem.memory[address], g_data_mem[0].u_data_mem.memory[address]};
  endfunction

  task automatic check_stored_state(input logic [25:0] hash);
    for (int beat = 0; beat < 4; beat++) begin
      check(stored_beat(hash, 2'(beat)) === state_beat(hash, 2'(beat)),
            $sformatf("data macros hold a wrong beat %0d of hash %h", beat, hash));
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // The last beats of a lookup, one for each offset, must be accepted at
  // edge first plus that offset.
  task automatic check_accept_edges(input int first, input int offsets [], input string name);
    string edges = "";
    for (int beat = 0; beat < accept_edges.size(); beat++) begin
      edges = {edges, $sformatf(" %0d", accept_edges[beat] - first)};
    end
    $display("%s: beats accepted at edges%s after edge %0d", name, edges, first);
    check(accept_edges.size() == 4, $sformatf("%s: %0d beats accepted", name, accept_edges.size()));
    if (accept_edges.size() == 4) begin
      for (int beat = 4 - offsets.size(); beat < 4; beat++) begin
        check(accept_edges[beat] == first + offsets[beat - 4 + offsets.size()],
              $sformatf("%s: beat %0d accepted %0d edges after edge %0d", name, beat,
                        accept_edges[beat] - first, first));
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // rst is driven at the falling edge, as a synchronizer output would be
  // seen by logic on the rising edge.
  int resets_applied = 0;

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst = 1'b1;
    resets_applied++;
    wait_cycles(length);
    rst = 1'b0;
    clear_reference();
    credit_edges.delete();
    credit_pulses = 0;
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (!lookup_ready && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(lookup_ready, "lookup_ready did not rise");
  endtask

  // Offers one lookup and returns at the falling edge after the handshake
  // edge, which it returns.
  task automatic offer(input logic [25:0] hash, output int handshake_edge);
    @(negedge clk);
    expected_hash         = hash;
    beats_accepted        = 0;
    accept_edges.delete();
    first_valid_edge      = -1;
    first_request_edge    = -1;
    expected_request      = {2'(hash[1:0] % 3), hash[9:0], hash[19:10], hash};
    lookup_valid          = 1'b1;
    lookup_hash           = hash;
    lookup_label1         = hash[19:10];
    lookup_label2         = hash[9:0];
    lookup_context_length = 2'(hash[1:0] % 3);
    lookup_header         = header_of(hash);
    while (!lookup_ready) begin
      @(negedge clk);
    end
    handshake_edge = cycle;
    @(negedge clk);
    lookup_valid = 1'b0;
    lookup_hash  = 26'h3ffffff;
  endtask

  // Offers one lookup and waits for its last beat. Returns the handshake
  // edge.
  task automatic lookup(input logic [25:0] hash, output int handshake_edge);
    bit expect_hit;
    int misses;
    int requests;
    int done_before;
    int resets_before;

    expect_hit    = reference_hit(hash);
    resets_before = resets_applied;
    misses      = miss_count;
    requests    = requests_seen;
    done_before = lookups_done;

    offer(hash, handshake_edge);

    fork
      begin
        while (lookups_done == done_before) begin
          @(negedge clk);
        end
      end
      begin
        wait_cycles(2000);
      end
    join_any
    disable fork;

    // A reset that meets the last beat clears the counters under the check.
    if (resets_applied != resets_before) begin
      return;
    end

    check(lookups_done == done_before + 1, "lookup did not complete");
    check(beats_accepted == 4, "lookup did not send four beats");
    if (expect_hit) begin
      check(miss_count == misses, "hit counted as a miss");
      check(requests_seen == requests, "hit sent a request");
    end else begin
      check(miss_count == misses + 1, "miss not counted");
      check(requests_seen == requests + 1, "miss sent no request");
      check(first_request_edge == handshake_edge + 2, "miss request not raised after the compare");
    end
    reference_valid[hash[5:0]] = 1'b1;
    reference_tag[hash[5:0]]   = hash[25:6];
  endtask

  task automatic settle();
    wait_cycles(12);
    check(engine_credits == 4, $sformatf("engine holds %0d credits when idle", engine_credits));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Power-up tags are valid for the hash looked up first, so a cache
  // without the sweep would send the random data words.
  task automatic case_power_up_and_credits();
    int handshake_edge;
    int release_edge;
    logic [25:0] hash = 26'h2a5c3d7;

    $display("case: power-up tags and credit grant");
    wait_cycles(1);
    for (int slot = 0; slot < 64; slot++) begin
      u_tag_mem.memory[slot] = {1'b1, hash[25:6]};
    end
    rst = 1'b1;
    wait_cycles(4);
    credit_edges.delete();
    credit_pulses = 0;
    rst = 1'b0;
    clear_reference();
    release_edge = cycle;

    while (!lookup_ready) begin
      @(negedge clk);
    end
    check(cycle == release_edge + 64, $sformatf("lookup_ready after %0d cycles", cycle - release_edge));
    wait_cycles(8);
    check(credit_pulses == 4, $sformatf("%0d credit pulses after reset", credit_pulses));
    for (int pulse = 0; pulse < credit_edges.size(); pulse++) begin
      check(credit_edges[pulse] == release_edge + 65 + pulse,
            $sformatf("credit pulse %0d at %0d cycles", pulse, credit_edges[pulse] - release_edge));
    end
    if (credit_edges.size() != 0) begin
      $display("credit pulses sampled from edge %0d after the first edge with rst low",
               credit_edges[0] - release_edge);
    end
    for (int slot = 0; slot < 64; slot++) begin
      check(u_tag_mem.memory[slot][20] == 1'b0, "tag word valid after the sweep");
    end

    lookup(hash, handshake_edge);
    settle();
  endtask

  task automatic case_miss_then_hit();
    int handshake_edge;
    logic [25:0] hash = 26'h1234567;

    $display("case: miss with fill, then hit");
    lookup(hash, handshake_edge);
    settle();
    lookup(hash, handshake_edge);
    $display("hit: jnt_st_valid sampled high %0d edges after the handshake edge",
             first_valid_edge - handshake_edge);
    check(first_valid_edge == handshake_edge + 5,
          $sformatf("hit: jnt_st_valid sampled %0d edges after the handshake",
                    first_valid_edge - handshake_edge));
    check_accept_edges(handshake_edge + 5, '{0, 1, 2, 4}, "hit");
    settle();
  endtask

  // Two hashes on one slot evict each other.
  task automatic case_conflict();
    int handshake_edge;
    logic [25:0] first  = {20'h0abcd, 6'd17};
    logic [25:0] second = {20'h0dcba, 6'd17};

    $display("case: two tags on one slot");
    lookup(first, handshake_edge);
    lookup(first, handshake_edge);
    lookup(second, handshake_edge);
    check(!reference_hit(first), "reference model keeps the evicted tag");
    lookup(first, handshake_edge);
    lookup(first, handshake_edge);
    settle();
  endtask

  // jnt_st_ready held low over a whole miss and a whole hit, so the side,
  // skid and output registers fill and the read of beat 3 waits.
  task automatic case_stalls();
    int handshake_edge;

    $display("case: jnt_st_ready back-pressure");
    ready_forced_low = 1'b1;
    fork
      lookup(26'h0f0f0f1, handshake_edge);
      begin
        wait_cycles(40);
        ready_forced_low = 1'b0;
      end
    join
    settle();

    ready_forced_low = 1'b1;
    fork
      lookup(26'h0f0f0f1, handshake_edge);
      begin
        wait_cycles(30);
        ready_forced_low = 1'b0;
      end
    join

    for (int start = 0; start < 6; start++) begin
      for (int length = 1; length < 5; length++) begin
        fork
          lookup(26'h0f0f0f1, handshake_edge);
          begin
            wait_cycles(5 + start);
            ready_forced_low = 1'b1;
            wait_cycles(length);
            ready_forced_low = 1'b0;
          end
        join
      end
    end

    ready_percent = 50;
    for (int round = 0; round < 40; round++) begin
      lookup({20'($urandom), 6'($urandom_range(7))}, handshake_edge);
    end
    ready_percent = 100;
    settle();
  endtask

  // jnt_st_ready low for 1, 3 and 8 edges while each beat in turn waits at
  // the west edge, on a miss and on the hit that follows. The expected
  // edges after the release follow from the read issue rule: a read waits
  // until at most two beats are in the pipe, so a stall on beat 0 leaves a
  // one-cycle gap before beat 3.
  task automatic case_stall_at_each_beat();
    int handshake_edge;
    int lengths [3] = '{1, 3, 8};
    int offsets [4][$] = '{'{0, 1, 2, 4}, '{0, 1, 2}, '{0, 1}, '{0}};
    logic [25:0] hash;

    $display("case: jnt_st_ready stall at each beat position");
    for (int position = 0; position < 4; position++) begin
      for (int index = 0; index < 3; index++) begin
        hash = {20'h17000 + 20'(4 * position + index), 6'(9 + 4 * position + index)};
        for (int pass = 0; pass < 2; pass++) begin
          release_edge   = -1;
          stall_position = position;
          stall_cycles   = lengths[index];
          lookup(hash, handshake_edge);
          check(stall_cycles == 0, $sformatf("stall on beat %0d not applied", position));
          check(release_edge > handshake_edge, $sformatf("stall on beat %0d not released", position));
          check_accept_edges(release_edge, offsets[position],
                             $sformatf("%0s, beat %0d held for %0d edges",
                                       (pass == 0) ? "miss" : "hit", position, lengths[index]));
          settle();
        end
      end
    end
  endtask

  task automatic case_request_stall();
    int handshake_edge;

    $display("case: prd_req_ready back-pressure and fill gaps");
    request_forced_low = 1'b1;
    fork
      lookup(26'h3001002, handshake_edge);
      begin
        wait_cycles(25);
        check(prd_req_valid, "request dropped while prd_req_ready is low");
        request_forced_low = 1'b0;
      end
    join
    settle();

    engine_gap_percent = 70;
    ready_percent      = 60;
    for (int round = 0; round < 20; round++) begin
      lookup({20'($urandom), 6'($urandom_range(3))}, handshake_edge);
    end
    engine_gap_percent = 0;
    ready_percent      = 100;
    settle();
  endtask

  task automatic case_dropped_beats();
    int handshake_edge;
    int drops;

    $display("case: dropped fill beats");

    // no miss outstanding
    drops = fill_drop_count;
    rogue_beats = 3;
    wait_cycles(10);
    check(fill_drop_count == drops + 3, "beats with no miss outstanding not counted");
    settle();

    // request not yet taken by the engine
    drops = fill_drop_count;
    request_forced_low = 1'b1;
    fork
      lookup(26'h2220011, handshake_edge);
      begin
        wait_cycles(6);
        rogue_beats = 1;
        wait_cycles(6);
        request_forced_low = 1'b0;
      end
    join
    check(fill_drop_count == drops + 1, "beat before the request was taken not counted");
    settle();

    // fifth beat of a fill
    drops = fill_drop_count;
    engine_extra_beats = 1;
    lookup(26'h2220051, handshake_edge);
    wait_cycles(4);
    engine_extra_beats = 0;
    check(fill_drop_count == drops + 1, "fifth beat not counted");
    settle();
    lookup(26'h2220051, handshake_edge);
    settle();
  endtask

  // The engine holds four credits and leaves no gap, so the four beats of a
  // miss arrive on consecutive edges. Each must reach the data macros at the
  // next edge, because the fill buffer holds one beat.
  task automatic case_back_to_back_fill();
    int handshake_edge;
    int drops;
    logic [25:0] hash = 26'h2b0c0d3;

    $display("case: four fill beats on consecutive cycles");
    check(engine_credits == 4, "engine does not hold four credits before the fill");
    drops = fill_drop_count;
    start_fill_record();
    lookup(hash, handshake_edge);
    fill_recording = 1'b0;

    check(fill_edges.size() == 4, $sformatf("%0d fill beats sent", fill_edges.size()));
    check(data_write_edges.size() == 4, $sformatf("%0d data writes", data_write_edges.size()));
    if ((fill_edges.size() == 4) && (data_write_edges.size() == 4)) begin
      for (int beat = 0; beat < 4; beat++) begin
        check(fill_edges[beat] == fill_edges[0] + beat, "fill beats not on consecutive cycles");
        check(data_write_edges[beat] == fill_edges[beat] + 1,
              $sformatf("beat %0d written %0d cycles after it arrived", beat,
                        data_write_edges[beat] - fill_edges[beat]));
      end
    end
    check(fill_drop_count == drops, "beat dropped in a back-to-back fill");
    check_stored_state(hash);
    settle();

    lookup(hash, handshake_edge);
    settle();
  endtask

  // A fifth beat is dropped in the cycle in which the fourth drains, so the
  // drop and the drain both return a credit at one edge. With one idle
  // cycle before it, the fifth beat meets the tag write instead.
  task automatic case_drop_meets_drain();
    int handshake_edge;
    int drops;
    int pulses;
    logic [25:0] hash;

    for (int gap = 0; gap < 2; gap++) begin
      $display("case: dropped beat in the cycle of a %0s", (gap == 0) ? "drain" : "tag write");
      hash               = 26'h1d0e0c4 + 26'(gap);
      drops              = fill_drop_count;
      pulses             = credit_pulses;
      engine_extra_beats = 1;
      engine_extra_gap   = gap;
      start_fill_record();
      lookup(hash, handshake_edge);
      wait_cycles(4);
      fill_recording     = 1'b0;
      engine_extra_beats = 0;
      engine_extra_gap   = 0;

      check(fill_edges.size() == 5, $sformatf("%0d fill beats sent", fill_edges.size()));
      check(data_write_edges.size() == 4, $sformatf("%0d data writes", data_write_edges.size()));
      check(tag_write_edges.size() == 1, $sformatf("%0d tag writes", tag_write_edges.size()));
      if ((fill_edges.size() == 5) && (data_write_edges.size() == 4) && (tag_write_edges.size() == 1)) begin
        if (gap == 0) begin
          check(fill_edges[4] == data_write_edges[3], "fifth beat did not meet the last drain");
        end else begin
          check(fill_edges[4] == tag_write_edges[0], "fifth beat did not meet the tag write");
        end
      end
      check(fill_drop_count == drops + 1, "fifth beat not counted");
      check_stored_state(hash);
      settle();
      check(credit_pulses == pulses + 5, $sformatf("%0d credits returned for five beats",
                                                   credit_pulses - pulses));

      lookup(hash, handshake_edge);
      settle();
    end
  endtask

  // A beat with no credit outstanding earns no credit. The engine here
  // sends one during the sweep, before the grant.
  task automatic case_beat_without_credit();
    int handshake_edge;

    $display("case: beat with no credit outstanding");
    apply_reset(3);
    wait_cycles(10);
    rogue_without_credit = 1'b1;
    rogue_beats = 2;
    wait_cycles(4);
    rogue_without_credit = 1'b0;
    check(fill_drop_count == 2, "beats without credit not counted");
    wait_ready(100);
    settle();
    check(credit_pulses == 4, "credit returned for a beat that had none");
    lookup(26'h0000abc, handshake_edge);
    settle();
  endtask

  task automatic case_drop_count_saturates();
    $display("case: fill_drop_count saturation");
    rogue_beats = 65600;
    while (rogue_beats != 0) begin
      wait_cycles(100);
    end
    wait_cycles(10);
    check(fill_drop_count == 16'hffff, "fill_drop_count does not saturate");
    settle();
    apply_reset(2);
    check(fill_drop_count == 16'd0, "fill_drop_count not cleared by reset");
    wait_ready(100);
    settle();
  endtask

  // rst in every cycle of a miss, fill, tag write and send. The engine
  // end is reset with it.
  task automatic case_reset_in_mid_fill();
    int handshake_edge;
    logic [25:0] hash = 26'h15a5a33;

    $display("case: reset in mid-fill");
    for (int offset = 0; offset < 24; offset++) begin
      engine_gap_percent = (offset % 2 == 0) ? 0 : 40;
      ready_percent      = (offset % 3 == 0) ? 100 : 50;
      fork
        lookup(hash, handshake_edge);
      join_none
      wait_cycles(1 + offset);
      apply_reset(1 + offset % 3);
      disable fork;
      clear_reference();
      lookup_valid = 1'b0;
      wait_ready(100);
      wait_cycles(6);
      check(engine_credits == 4, "credits not granted again after reset");
      check(fill_drop_count == 0, "beat dropped although the engine was reset");
      check(credit_pulses == 4, "grant after reset is not four pulses");
      lookup(hash, handshake_edge);
      check(miss_count == 1, "lookup after reset did not miss");
      settle();
    end
    engine_gap_percent = 0;
    ready_percent      = 100;
  endtask

  // rst during the sweep and during the credit grant.
  task automatic case_reset_in_sweep_and_grant();
    int handshake_edge;

    $display("case: reset during sweep and grant");
    for (int offset = 60; offset < 70; offset++) begin
      apply_reset(1);
      wait_cycles(offset);
      apply_reset(2);
      wait_ready(100);
      wait_cycles(6);
      check(credit_pulses == 4, "grant after a second reset is not four pulses");
      check(engine_credits == 4, "engine credits wrong after a second reset");
    end
    lookup(26'h0101010, handshake_edge);
    settle();
  endtask

  // The engine end misses rst and sends the rest of an old fill after
  // release. Those beats arrive before the grant, so they are dropped,
  // counted, earn no credit, and never reach the data macros.
  task automatic case_engine_outlives_reset();
    int handshake_edge;
    logic [25:0] hash = 26'h0777001;

    $display("case: stale beats from an engine that missed reset");
    engine_on_reset = 1'b0;
    fork
      lookup(hash, handshake_edge);
      begin
        while (fill_beats_sent == 0 || !prd_fill_valid) begin
          @(negedge clk);
        end
        engine_hold = 1'b1;
        apply_reset(3);
      end
    join_any
    disable fork;
    lookup_valid = 1'b0;
    wait_cycles(2);
    engine_hold = 1'b0;
    wait_cycles(8);
    engine_on_reset = 1'b1;
    check(fill_drop_count == 3, $sformatf("%0d stale beats counted", fill_drop_count));
    wait_ready(100);
    wait_cycles(6);
    check(engine_credits == 4, "credits unbalanced after stale beats");
    lookup(hash, handshake_edge);
    check(miss_count == 1, "stale fill made a hit");
    settle();
  endtask

  // Under quiesce a lookup is dropped until its first beat is offered. A
  // miss still finishes its fill and tag write, and a state that has begun
  // is sent to its fourth beat however long the engine refuses it.
  task automatic quiet_lookup_check(input string name, input int valid_before, input int done_before);
    wait_cycles(20);
    check(quiesce_idle, $sformatf("%s: quiesce_idle did not rise", name));
    check(!state_open, $sformatf("%s: state_open high with nothing sent", name));
    check(valid_edges == valid_before, $sformatf("%s: jnt_st_valid raised under quiesce", name));
    check(lookups_done == done_before, $sformatf("%s: lookup_done under quiesce", name));
  endtask

  task automatic case_quiesce();
    int handshake_edge;
    int valid_before;
    int done_before;
    int misses;
    logic [25:0] hash = 26'h3c3c3c5;
    logic [25:0] other;

    $display("case: quiesce and MBIST");

    // miss: the fill ends under quiesce and the state is not sent
    request_forced_low = 1'b1;
    valid_before = valid_edges;
    done_before  = lookups_done;
    misses       = miss_count;
    expected_request = {2'(hash[1:0] % 3), hash[9:0], hash[19:10], hash};
    offer(hash, handshake_edge);
    wait_cycles(4);
    quiesce_request = 1'b1;
    wait_cycles(3);
    check(!quiesce_idle, "quiesce_idle with a miss outstanding");
    request_forced_low = 1'b0;
    quiet_lookup_check("fill under quiesce", valid_before, done_before);
    check(miss_count == misses + 1, "miss under quiesce not counted");
    check_stored_state(hash);
    check(u_tag_mem.memory[hash[5:0]] == {1'b1, hash[25:6]}, "tag not written after a fill under quiesce");
    check(engine_credits == 4, $sformatf("engine holds %0d credits after the quiesce", engine_credits));
    check(!lookup_ready, "lookup_ready while quiesced");

    // MBIST stand-in
    for (int slot = 0; slot < 64; slot++) begin
      u_tag_mem.memory[slot] = {1'b1, hash[25:6]};
    end
    quiesce_request = 1'b0;
    lookup_valid    = 1'b1;
    lookup_hash     = hash;
    wait_cycles(50);
    check(!lookup_ready, "lookup accepted after MBIST without reset");
    check(!jnt_st_valid && !prd_req_valid, "transfer started after MBIST");
    lookup_valid = 1'b0;

    apply_reset(2);
    check(!quiesce_idle, "quiesce held through reset");
    wait_ready(100);
    lookup(hash, handshake_edge);
    check(miss_count == 1, "lookup after MBIST and reset did not miss");
    settle();

    // hit dropped in the compare and at each read cycle before beat 0 is offered
    for (int delay = 0; delay < 4; delay++) begin
      valid_before = valid_edges;
      done_before  = lookups_done;
      offer(hash, handshake_edge);
      wait_cycles(delay);
      check((delay == 0) ? (dut.phase == 3'd1) : (dut.phase == 3'd5 && !jnt_st_valid),
            $sformatf("hit, quiesce %0d cycles after the handshake: not before beat 0", delay));
      quiesce_request = 1'b1;
      quiet_lookup_check($sformatf("hit, quiesce %0d cycles after the handshake", delay),
                         valid_before, done_before);
      quiesce_request = 1'b0;
      apply_reset(2);
      wait_ready(100);
      lookup(hash, handshake_edge);
      settle();
    end

    // a started state held at each beat position, beat 0 with the pipe full
    for (int position = 0; position < 4; position++) begin
      other = {20'h2e000 + 20'(position), 6'(40 + position)};
      lookup(other, handshake_edge);
      settle();
      release_edge   = -1;
      stall_position = position;
      stall_cycles   = 60;
      fork
        lookup(other, handshake_edge);
        begin
          while (!stall_active) begin
            @(negedge clk);
          end
          wait_cycles(4);
          if (position == 0) begin
            check(dut.read_issued == 3'd3 && dut.side_valid && dut.skid_valid,
                  "stall on beat 0 did not fill the pipe");
          end
          quiesce_request = 1'b1;
          wait_cycles(40);
          check(stall_active, $sformatf("beat %0d: stall ended early", position));
          check(state_open, $sformatf("beat %0d: state_open low while the state is owed", position));
          check(!quiesce_idle, $sformatf("beat %0d: quiesce_idle before the state was sent", position));
        end
      join
      check(release_edge > handshake_edge, $sformatf("beat %0d: stall not released", position));
      wait_cycles(2);
      check(!state_open, $sformatf("beat %0d: state_open high after the fourth beat", position));
      check(quiesce_idle, $sformatf("beat %0d: quiesce_idle did not rise after the fourth beat", position));
      quiesce_request = 1'b0;
      apply_reset(2);
      wait_ready(100);
      settle();
    end

    // quiesce with nothing outstanding
    @(negedge clk);
    quiesce_request = 1'b1;
    wait_cycles(2);
    check(quiesce_idle, "quiesce_idle late with nothing outstanding");
    quiesce_request = 1'b0;
    apply_reset(2);
    wait_ready(100);
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    case_power_up_and_credits();
    case_miss_then_hit();
    case_conflict();
    case_stalls();
    case_stall_at_each_beat();
    case_request_stall();
    case_dropped_beats();
    case_back_to_back_fill();
    case_drop_meets_drain();
    case_beat_without_credit();
    case_drop_count_saturates();
    case_reset_in_mid_fill();
    case_reset_in_sweep_and_grant();
    case_engine_outlives_reset();
    case_quiesce();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    wait_cycles(400000);
    $display("BENCH FAIL (watchdog expired)");
    $finish;
  end

endmodule
