// ----------------------------------------------------------------------------
// bsd_select.sv -- candidate sorter and held-list rank merge
// ----------------------------------------------------------------------------

module bsd_select #(
  parameter int BEAM_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        clear,

  // candidates from the ingress
  input  logic                        cand_valid,
  input  logic [15:0][23:0]           cand_score,
  input  logic [5:0]                  cand_beat,
  input  logic [3:0]                  cand_parent,

  // held list, best first
  output logic [BEAM_WIDTH-1:0]       held_valid,
  output logic [BEAM_WIDTH-1:0][23:0] held_score,
  output logic [BEAM_WIDTH-1:0][3:0]  held_parent,
  output logic [BEAM_WIDTH-1:0][9:0]  held_label,
  output logic                        busy
);

  // Entries of each sorted half that can still reach the held list
  localparam int KEEP = (BEAM_WIDTH < 8) ? BEAM_WIDTH : 8;

  // Signed compare written as a tree of (greater, equal) pairs, which maps to
  // fewer cells than the subtractor that synthesis builds for ">".
  function automatic logic above(input logic [23:0] left, input logic [23:0] right);
    logic [23:0] greater;
    logic [23:0] equal;
    greater     = left & ~right;
    greater[23] = right[23] & ~left[23];
    equal       = ~(left ^ right);
    for (int span = 1; span < 24; span *= 2) begin
      for (int low = 0; low + span < 24; low += 2*span) begin
        greater[low] = greater[low + span] | (equal[low + span] & greater[low]);
        equal[low]   = equal[low + span] & equal[low];
      end
    end
    return greater[0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  logic rank_valid;
  logic place_valid;
  logic merge_valid;
  logic rank_clear;
  logic place_clear;
  logic merge_clear;
  logic held_filled;

  // A clear travels with the beats, so it empties the held list after every
  // beat that came before it and before every beat that follows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid  <= 1'b0;
      place_valid <= 1'b0;
      merge_valid <= 1'b0;
      rank_clear  <= 1'b0;
      place_clear <= 1'b0;
      merge_clear <= 1'b0;
      held_filled <= 1'b0;
      busy        <= 1'b0;
    end else begin
      rank_valid  <= cand_valid;
      place_valid <= rank_valid;
      merge_valid <= place_valid;
      rank_clear  <= clear;
      place_clear <= rank_clear;
      merge_clear <= place_clear;
      if (merge_valid) begin
        held_filled <= 1'b1;
      end else if (merge_clear) begin
        held_filled <= 1'b0;
      end
      busy        <= cand_valid | rank_valid | place_valid | clear | rank_clear | place_clear;
    end
  end

  // Every beat holds 16 candidates, so the held list is either empty or full.
  assign held_valid = {BEAM_WIDTH{held_filled}};

  // clock gates
  logic rank_clk;
  logic place_clk;
  logic merge_clk;
  logic held_clk;

  bsd_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (cand_valid),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  bsd_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (rank_valid),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  bsd_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (place_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  bsd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: compares within and across the halves
  // --------------------------------------------------------------------------

  // later_above[h][a][b], a < b: lane b of half h has a strictly higher score
  // than lane a. cross_above[i][j]: upper lane j has a strictly higher score
  // than lower lane i. The cross compares are made here on unsorted lanes and
  // follow the lanes through the sort, so that stage 3 holds no comparator.
  logic [1:0][7:0][7:0] later_above;
  logic [7:0][7:0]      cross_above;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar first = 0; first < 8; first++) begin : g_first
      for (genvar second = 0; second < 8; second++) begin : g_second
        if (second > first) begin : g_pair
          assign later_above[half][first][second] = above(cand_score[8*half + second],
                                                          cand_score[8*half + first]);
        end else begin : g_none
          assign later_above[half][first][second] = 1'b0;
        end
      end
    end
  end

  for (genvar lower = 0; lower < 8; lower++) begin : g_cross_lower
    for (genvar upper = 0; upper < 8; upper++) begin : g_cross_upper
      assign cross_above[lower][upper] = above(cand_score[8 + upper], cand_score[lower]);
    end
  end

  logic [15:0][23:0]    rank_score;
  logic [1:0][7:0][7:0] rank_later;
  logic [7:0][7:0]      rank_cross;
  logic [5:0]           rank_beat;
  logic [3:0]           rank_parent;

  always_ff @(posedge rank_clk) begin
    rank_score  <= cand_score;
    rank_later  <= later_above;
    rank_cross  <= cross_above;
    rank_beat   <= cand_beat;
    rank_parent <= cand_parent;
  end

  // --------------------------------------------------------------------------
  // Stage 2: sorted halves
  // --------------------------------------------------------------------------

  // lane_rank counts the lanes of the same half that go ahead: a lower lane
  // with an equal or higher score, or a higher lane with a strictly higher one.
  logic [15:0][2:0] lane_rank;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_rank[8*half + lane] = '0;
        for (int other = 0; other < 8; other++) begin
          if (other < lane) begin
            lane_rank[8*half + lane] += 3'(!rank_later[half][other][lane]);
          end else if (other > lane) begin
            lane_rank[8*half + lane] += 3'(rank_later[half][lane][other]);
          end
        end
      end
    end
  end

  logic [1:0][KEEP-1:0][7:0]  lane_at;
  logic [1:0][KEEP-1:0][23:0] sorted_score;
  logic [1:0][KEEP-1:0][2:0]  sorted_lane;

  always_comb begin
    sorted_score = '0;
    sorted_lane  = '0;
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < KEEP; slot++) begin
        for (int lane = 0; lane < 8; lane++) begin
          lane_at[half][slot][lane] = (lane_rank[8*half + lane] == 3'(slot));
          sorted_score[half][slot] |= {24{lane_at[half][slot][lane]}} & rank_score[8*half + lane];
          sorted_lane[half][slot]  |= {3{lane_at[half][slot][lane]}} & 3'(lane);
        end
      end
    end
  end

  // cross compare rows in sorted lower order, columns still by upper lane
  logic [KEEP-1:0][7:0] cross_rows;

  always_comb begin
    cross_rows = '0;
    for (int lower = 0; lower < KEEP; lower++) begin
      for (int lane = 0; lane < 8; lane++) begin
        cross_rows[lower] |= {8{lane_at[0][lower][lane]}} & rank_cross[lane];
      end
    end
  end

  logic [1:0][KEEP-1:0][23:0] place_score;
  logic [1:0][KEEP-1:0][2:0]  place_lane;
  logic [KEEP-1:0][7:0]       place_rows;
  logic [5:0]                 place_beat;
  logic [3:0]                 place_parent;

  always_ff @(posedge place_clk) begin
    place_score  <= sorted_score;
    place_lane   <= sorted_lane;
    place_rows   <= cross_rows;
    place_beat   <= rank_beat;
    place_parent <= rank_parent;
  end

  // --------------------------------------------------------------------------
  // Stage 3: best BEAM_WIDTH of the two halves
  // --------------------------------------------------------------------------

  // cross compare columns in sorted upper order
  logic [KEEP-1:0][KEEP-1:0] place_above;

  always_comb begin
    for (int lower = 0; lower < KEEP; lower++) begin
      for (int upper = 0; upper < KEEP; upper++) begin
        place_above[lower][upper] = place_rows[lower][place_lane[1][upper]];
      end
    end
  end

  // lower_behind[i][k]: at least k upper entries go ahead of lower entry i.
  // upper_behind[j][k]: at least k lower entries go ahead of upper entry j.
  // Both halves are sorted, so each row is a thermometer code and an entry
  // lands in slot (own position + k) where its row steps from 1 to 0.
  logic [KEEP-1:0][KEEP+1:0] lower_behind;
  logic [KEEP-1:0][KEEP+1:0] upper_behind;

  always_comb begin
    for (int entry = 0; entry < KEEP; entry++) begin
      lower_behind[entry][0]      = 1'b1;
      upper_behind[entry][0]      = 1'b1;
      lower_behind[entry][KEEP+1] = 1'b0;
      upper_behind[entry][KEEP+1] = 1'b0;
      for (int count = 1; count <= KEEP; count++) begin
        lower_behind[entry][count] = place_above[entry][count-1];
        upper_behind[entry][count] = !place_above[count-1][entry];
      end
    end
  end

  logic [BEAM_WIDTH-1:0][23:0] best_score;
  logic [BEAM_WIDTH-1:0][3:0]  best_lane;

  always_comb begin
    best_score = '0;
    best_lane  = '0;
    for (int entry = 0; entry < KEEP; entry++) begin
      for (int count = 0; count <= KEEP; count++) begin
        if (entry + count < BEAM_WIDTH) begin
          if (lower_behind[entry][count] && !lower_behind[entry][count+1]) begin
            best_score[entry + count] |= place_score[0][entry];
            best_lane[entry + count]  |= {1'b0, place_lane[0][entry]};
          end
          if (upper_behind[entry][count] && !upper_behind[entry][count+1]) begin
            best_score[entry + count] |= place_score[1][entry];
            best_lane[entry + count]  |= {1'b1, place_lane[1][entry]};
          end
        end
      end
    end
  end

  logic [BEAM_WIDTH-1:0][23:0] merge_score;
  logic [BEAM_WIDTH-1:0][3:0]  merge_lane;
  logic [5:0]                  merge_beat;
  logic [3:0]                  merge_parent;

  always_ff @(posedge merge_clk) begin
    merge_score  <= best_score;
    merge_lane   <= best_lane;
    merge_beat   <= place_beat;
    merge_parent <= place_parent;
  end

  // --------------------------------------------------------------------------
  // Stage 4: rank merge into the held list
  // --------------------------------------------------------------------------

  // new_above[i][j]: new entry j goes ahead of held entry i, which needs a
  // strictly higher score. An empty held list loses to every new entry.
  logic [BEAM_WIDTH-1:0][BEAM_WIDTH-1:0] new_above;
  logic [BEAM_WIDTH-1:0][BEAM_WIDTH:0]   held_behind;
  logic [BEAM_WIDTH-1:0][BEAM_WIDTH:0]   new_behind;

  for (genvar held = 0; held < BEAM_WIDTH; held++) begin : g_held
    for (genvar fresh = 0; fresh < BEAM_WIDTH; fresh++) begin : g_fresh
      assign new_above[held][fresh] = !held_filled
                                    || above(merge_score[fresh], held_score[held]);
    end
  end

  always_comb begin
    for (int entry = 0; entry < BEAM_WIDTH; entry++) begin
      held_behind[entry][0] = 1'b1;
      new_behind[entry][0]  = 1'b1;
      for (int count = 1; count <= BEAM_WIDTH; count++) begin
        held_behind[entry][count] = new_above[entry][count-1];
        new_behind[entry][count]  = !new_above[count-1][entry];
      end
    end
  end

  logic [BEAM_WIDTH-1:0][23:0] next_score;
  logic [BEAM_WIDTH-1:0][3:0]  next_parent;
  logic [BEAM_WIDTH-1:0][9:0]  next_label;

  always_comb begin
    next_score  = '0;
    next_parent = '0;
    next_label  = '0;
    for (int entry = 0; entry < BEAM_WIDTH; entry++) begin
      for (int count = 0; entry + count < BEAM_WIDTH; count++) begin
        if (held_behind[entry][count] && !held_behind[entry][count+1]) begin
          next_score[entry + count]  |= held_score[entry];
          next_parent[entry + count] |= held_parent[entry];
          next_label[entry + count]  |= held_label[entry];
        end
        if (new_behind[entry][count] && !new_behind[entry][count+1]) begin
          next_score[entry + count]  |= merge_score[entry];
          next_parent[entry + count] |= merge_parent;
          next_label[entry + count]  |= {merge_beat, merge_lane[entry]};
        end
      end
    end
  end

  always_ff @(posedge held_clk) begin
    held_score  <= next_score;
    held_parent <= next_parent;
    held_label  <= next_label;
  end

endmodule
