// ----------------------------------------------------------------------------
// bsd_tb_pkg.sv -- test-engine functions and failure reporting
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package bsd_tb_pkg;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  longint unsigned cycle  = 0;
  bit              failed = 1'b0;

  // The first failure ends the run, so the report names the first mismatch.
  function automatic void bench_fail(input string message);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("BENCH FAIL cycle %0d time %0t: %s", cycle, $realtime, message);
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Test-engine functions
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] fill_word(input logic [47:0] request,
                                            input int          beat,
                                            input int          word);
    logic [31:0] position;
    if (beat == 0 && word == 0) begin
      return request[31:0];
    end
    if (beat == 0 && word == 1) begin
      return {16'h0, request[47:32]};
    end
    position = 32'((16 * beat + word) << 16);
    return mix32(request[31:0] ^ mix32({16'h0, request[47:32]} ^ position));
  endfunction

  function automatic logic [511:0] fill_beat(input logic [47:0] request,
                                             input int          beat);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = fill_word(request, beat, word);
    end
    return data;
  endfunction

  // Log-probability of one label (1024 is blank) for a state's request word
  function automatic logic [15:0] log_prob(input logic [31:0] seed,
                                           input logic [7:0]  frame,
                                           input logic [47:0] request,
                                           input logic [21:0] context_mask,
                                           input int          label,
                                           input int          shift,
                                           input int          blank_bias,
                                           input int          floor);
    logic [31:0] key;
    logic [31:0] value;
    logic [31:0] magnitude;
    int          amount;
    key       = {10'h0, request[47:26] & context_mask};
    value     = mix32(mix32(seed ^ {24'h0, frame}) ^ mix32(key) ^ mix32(label | 32'h80000000));
    amount    = (label == 1024) ? 32 - shift + blank_bias : 32 - shift;
    magnitude = (amount >= 32) ? 32'h0 : value >> amount;
    magnitude = magnitude + 32'(floor);
    if (magnitude > 32'd32767) begin
      magnitude = 32'd32767;
    end
    return 16'(-magnitude);
  endfunction

  // --------------------------------------------------------------------------
  // Directed log-probability rules
  // --------------------------------------------------------------------------

  localparam int RULE_FORMULA = 0;
  localparam int RULE_DEEP    = 1;
  localparam int RULE_RESERVE = 2;

  localparam logic [15:0] LP_MIN = 16'h8000;

  // Chain label of node reserve. The multiplier changes with every step, so
  // the hashes of parallel chains never cancel out.
  function automatic int chain_label(input int frame, input int step, input int chain);
    int position;
    int multiplier;
    position   = 4 * (frame & 255) + step;
    multiplier = 2 * ((37 * position) & 31) + 1;
    return 32'h200 | ((frame & 1) << 8) | ((step & 3) << 6) | (((chain + 1) * multiplier) & 63);
  endfunction

  function automatic logic [15:0] deep_log_prob(input logic [31:0] argument,
                                                input logic [7:0]  frame,
                                                input logic [47:0] request,
                                                input int          label);
    logic deep;
    int   beat;
    int   lane;
    deep = frame == argument[7:0];

    // Empty prefix
    if (request[47:46] == 2'd0) begin
      return (label >= 1 && label <= 12) ? 16'h0 : LP_MIN;
    end
    if (request[47:46] == 2'd2) begin
      return LP_MIN;
    end

    // Leading prefix
    if (request[35:26] == 10'd1) begin
      if (label == 1024) begin
        return deep ? -16'sd2000 : -16'sd16384;
      end
      return (deep && label >= 16 && label <= 27) ? -16'sd1000 : LP_MIN;
    end

    // Trailing prefixes, with lanes on both sides of -2^20 in one frame
    if (label == 1024) begin
      return -16'sd32767;
    end
    if (!deep) begin
      return LP_MIN;
    end
    beat = label >> 4;
    lane = label & 15;
    if (lane < 8) begin
      return 16'(-((lane - beat) & 7));
    end
    return 16'(-(65 + ((lane - 8 - (beat >> 3) + 1) & 7)));
  endfunction

  function automatic logic [15:0] reserve_log_prob(input logic [31:0] argument,
                                                   input logic [7:0]  frame,
                                                   input logic [47:0] request,
                                                   input int          label);
    int   current_frame;
    int   fork_frame;
    int   fork_step;
    int   chains;
    int   label1;
    logic current;
    int   step;
    int   made;
    int   chain;
    int   next_step;
    logic forks;

    current_frame = int'(frame);
    fork_frame    = int'(argument[23:16]);
    fork_step     = int'(argument[15:8]);
    chains        = int'(argument[7:0]);
    label1        = int'(request[35:26]);

    // Empty prefix
    if (request[47:46] == 2'd0) begin
      if (label == 1024) begin
        return -16'sd1;
      end
      return (current_frame == 0 && label == chain_label(0, 0, 7)) ? 16'h0 : LP_MIN;
    end

    // Chain node
    if (!request[35]) begin
      return LP_MIN;
    end
    current = request[34] == frame[0];
    step    = int'(request[33:32]);
    made    = current ? current_frame : current_frame - 1;
    chain   = -1;
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (chain < 0 && chain_label(made, step, candidate) == label1) begin
        chain = candidate;
      end
    end
    if (chain < 0) begin
      return LP_MIN;
    end
    if (label == 1024) begin
      return (current && step == 2) ? 16'h0 : LP_MIN;
    end
    next_step = current ? step + 1 : 0;
    forks     = current_frame > fork_frame || (current_frame == fork_frame && next_step >= fork_step);
    if (chain == 7 && forks) begin
      for (int other = 0; other < chains - 1; other++) begin
        if (label == chain_label(current_frame, next_step, other)) begin
          return 16'h0;
        end
      end
    end else if (next_step < 3) begin
      if (label == chain_label(current_frame, next_step, chain)) begin
        return 16'h0;
      end
      if (chain == 0 && made == fork_frame && step == fork_step &&
          label == chain_label(current_frame, next_step, chains - 1)) begin
        return 16'h0;
      end
    end
    return LP_MIN;
  endfunction

  function automatic logic [15:0] directed_log_prob(input int          rule,
                                                    input logic [31:0] argument,
                                                    input logic [7:0]  frame,
                                                    input logic [47:0] request,
                                                    input int          label);
    if (rule == RULE_DEEP) begin
      return deep_log_prob(argument, frame, request, label);
    end
    return reserve_log_prob(argument, frame, request, label);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // xorshift64*, so that every engine has its own stream for a given seed
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    logic [63:0] product;
    if (state == 64'h0) begin
      state = 64'h9e3779b97f4a7c15;
    end
    state   = state ^ (state >> 12);
    state   = state ^ (state << 25);
    state   = state ^ (state >> 27);
    product = state * 64'h2545f4914f6cdd1d;
    return product[63:32];
  endfunction

  function automatic logic [63:0] random_start(input logic [31:0] seed,
                                               input logic [31:0] stream);
    return {mix32(seed ^ 32'h5bd1e995), mix32(stream ^ mix32(seed))};
  endfunction

endpackage
