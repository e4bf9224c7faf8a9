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
