// ----------------------------------------------------------------------------
// bsd_joint_engine.sv -- joint-network engine of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bsd_joint_engine (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          st_valid,
  output logic          st_ready,
  input  logic [511:0]  st_data,
  input  logic [15:0]   st_hdr,

  output logic          lp_valid,
  input  logic          lp_ready,
  output logic [255:0]  lp_data,

  input  logic [31:0]   seed,
  input  logic [21:0]   context_mask,
  input  logic [7:0]    shift,
  input  logic [7:0]    blank_bias,
  input  logic [15:0]   floor,
  input  logic [1:0]    lp_rule,
  input  logic [7:0]    pressure,
  input  logic [31:0]   random_seed,
  input  logic          ready_rule_on,
  input  logic          hold_one,
  input  logic          lp_hold,
  output logic          state_partial
);

  import bsd_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Held states
  // --------------------------------------------------------------------------

  // Entry 0 is the state whose log-probabilities stream, entry 1 the state
  // held ahead of it.
  logic [47:0]  held_request  [2];
  logic [15:0]  held_header   [2];
  int           held_beats    [2];
  longint       held_complete [2];
  int           held_count;
  int           lp_beat;

  // Edges since the release of rst_n, the first edge with rst_n high is 1
  longint       edges;

  logic [63:0]  random_state;
  int           resets = 0;

  logic         st_hold;
  logic [511:0] st_data_last;
  logic [15:0]  st_hdr_last;

  function automatic logic [255:0] lp_beat_data(input logic [47:0] request,
                                                input logic [15:0] header,
                                                input int          beat,
                                                inout logic [63:0] state);
    logic [255:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      if ((beat < 64 || lane == 0) && lp_rule != 2'(RULE_FORMULA)) begin
        data[16*lane +: 16] = directed_log_prob(int'(lp_rule), seed, header[7:0], request,
                                                beat < 64 ? 16 * beat + lane : 1024);
      end else if (beat < 64) begin
        data[16*lane +: 16] = log_prob(seed, header[7:0], request, context_mask,
                                       16 * beat + lane, int'(shift), int'(blank_bias),
                                       int'(floor));
      end else if (lane == 0) begin
        data[15:0] = log_prob(seed, header[7:0], request, context_mask,
                              1024, int'(shift), int'(blank_bias), int'(floor));
      end else begin
        // Lanes 1 to 15 of beat 64 carry noise, since the slice ignores them.
        logic [31:0] noise;
        noise = next_random(state);
        data[16*lane +: 16] = noise[15:0];
      end
    end
    return data;
  endfunction

  assign state_partial = (held_count == 1 && held_beats[0] != 4) || (held_count == 2 && held_beats[1] != 4);

  function automatic logic draw(input logic [7:0] level, inout logic [63:0] state);
    logic [31:0] value;
    value = next_random(state);
    return value[7:0] < level;
  endfunction

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    logic [63:0]  state;
    logic [47:0]  request;
    int           beat;
    logic         complete;

    if (!rst_n) begin
      held_count   <= 0;
      lp_beat      <= 0;
      lp_valid     <= 1'b0;
      lp_data      <= '0;
      st_ready     <= 1'b0;
      st_hold      <= 1'b0;
      held_beats   <= '{0, 0};
      edges        <= 0;
      random_state <= random_start(random_seed, 32'h4a01 + resets);
      resets       <= resets + 1;
    end else begin
      int           count;
      int           next_beat;
      logic         held_full;
      logic [47:0]  entry_request  [2];
      logic [15:0]  entry_header   [2];
      int           entry_beats    [2];
      longint       entry_complete [2];
      longint       edge_number;

      state          = random_state;
      count          = held_count;
      next_beat      = lp_beat;
      entry_request  = held_request;
      entry_header   = held_header;
      entry_beats    = held_beats;
      entry_complete = held_complete;
      edge_number    = edges + 1;

      // Hold rule on the state link
      if (st_hold) begin
        if (!st_valid) begin
          bench_fail("jnt_st_valid dropped before jnt_st_ready");
        end else if (st_data != st_data_last || st_hdr != st_hdr_last) begin
          bench_fail($sformatf("jnt_st data or header changed while held (hdr %h to %h)",
                               st_hdr_last, st_hdr));
        end
      end

      // Log-probability readiness, from the second edge after the edge that
      // accepted the fourth state beat until the last beat owed is accepted
      if (ready_rule_on && count > 0 && entry_beats[0] == 4 &&
          edge_number - entry_complete[0] >= 2 && !lp_ready) begin
        bench_fail($sformatf("jnt_lp_ready low while beat %0d of state hdr %h is owed, %0d edges after its fourth state beat",
                             next_beat, entry_header[0], edge_number - entry_complete[0]));
      end

      // State beat accepted
      if (st_valid && st_ready) begin
        beat = int'(st_hdr[9:8]);
        if (count == 0 || entry_beats[count-1] == 4) begin
          if (count == 2) begin
            bench_fail("state beat accepted with two states held");
          end
          if (beat != 0) begin
            bench_fail($sformatf("state begins with beat %0d (hdr %h)", beat, st_hdr));
          end
          entry_request[count] = st_data[47:0];
          entry_header[count]  = st_hdr;
          entry_beats[count]   = 0;
          count                = count + 1;
        end else if (beat != entry_beats[count-1]) begin
          bench_fail($sformatf("state beat %0d arrived where beat %0d was due (hdr %h)",
                               beat, entry_beats[count-1], st_hdr));
        end else if ({st_hdr[15:10], st_hdr[7:0]} !=
                     {entry_header[count-1][15:10], entry_header[count-1][7:0]}) begin
          bench_fail($sformatf("state header changed within a state: %h after %h",
                               st_hdr, entry_header[count-1]));
        end
        request = entry_request[count-1];
        for (int word = 0; word < 16; word++) begin
          if (st_data[32*word +: 32] != fill_word(request, beat, word)) begin
            bench_fail($sformatf("state R %h hdr %h beat %0d word %0d is %h, expected %h",
                                 request, st_hdr, beat, word, st_data[32*word +: 32],
                                 fill_word(request, beat, word)));
          end
        end
        entry_beats[count-1] = entry_beats[count-1] + 1;
        if (entry_beats[count-1] == 4) begin
          entry_complete[count-1] = edge_number;
        end
      end

      // Log-probability beat accepted
      if (lp_valid && lp_ready) begin
        next_beat = next_beat + 1;
        if (next_beat == 65) begin
          next_beat         = 0;
          entry_request[0]  = entry_request[1];
          entry_header[0]   = entry_header[1];
          entry_beats[0]    = entry_beats[1];
          entry_complete[0] = entry_complete[1];
          entry_beats[1]    = 0;
          count             = count - 1;
        end
      end

      // Next log-probability beat
      if (!(lp_valid && !lp_ready)) begin
        complete = count > 0 && entry_beats[0] == 4;
        if (complete && !lp_hold && !draw(pressure, state)) begin
          lp_valid <= 1'b1;
          lp_data  <= lp_beat_data(entry_request[0], entry_header[0], next_beat, state);
        end else begin
          lp_valid <= 1'b0;
        end
      end

      // State link readiness, one state held ahead, or with hold_one none:
      // a new state is taken only once the last one has streamed.
      held_full = hold_one ? (count == 1 && entry_beats[0] == 4) : (count == 2 && entry_beats[1] == 4);
      st_ready <= !held_full && !draw(pressure, state);
      st_hold      <= st_valid && !st_ready;
      st_data_last <= st_data;
      st_hdr_last  <= st_hdr;

      held_count    <= count;
      lp_beat       <= next_beat;
      held_request  <= entry_request;
      held_header   <= entry_header;
      held_beats    <= entry_beats;
      held_complete <= entry_complete;
      edges         <= edge_number;
      random_state  <= state;
    end
  end

endmodule
