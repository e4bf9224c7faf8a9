// ----------------------------------------------------------------------------
// bsd_ingress.sv -- log-probability beat register and score adders
// ----------------------------------------------------------------------------

module bsd_ingress #(
  parameter int BEAM_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // joint engine
  input  logic                   jnt_lp_valid,
  input  logic [255:0]           jnt_lp_data,
  output logic                   jnt_lp_ready,

  // frame controller
  input  logic                   expect_valid,
  input  logic [23:0]            expect_score,
  input  logic [3:0]             expect_index,
  output logic                   expect_full,
  input  logic                   hold,

  // label candidates
  output logic                   cand_valid,
  output logic [15:0][23:0]      cand_score,
  output logic [5:0]             cand_beat,
  output logic [3:0]             cand_parent,

  // blank
  output logic                   blank_valid,
  output logic [23:0]            blank_score,
  output logic [3:0]             blank_index,

  // hypothesis end
  output logic                   hypothesis_done,
  output logic [3:0]             done_index
);

  localparam logic [6:0] BLANK_BEAT = 7'd64;

  function automatic logic [23:0] saturating_sum(input logic [23:0] score,
                                                 input logic [15:0] log_prob);
    logic [24:0] sum;
    sum = {score[23], score} + {{9{log_prob[15]}}, log_prob};
    if (sum[24] != sum[23]) begin
      return sum[24] ? 24'h800000 : 24'h7fffff;
    end
    return sum[23:0];
  endfunction

  // --------------------------------------------------------------------------
  // Expected hypotheses, head first
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [23:0] head_score;
  logic [3:0]  head_index;
  logic        tail_valid;
  logic [23:0] tail_score;
  logic [3:0]  tail_index;
  logic [6:0]  beat_count;
  logic        accept;
  logic        last_beat;
  logic        pop;

  assign jnt_lp_ready = head_valid & ~hold;
  assign expect_full  = tail_valid;

  assign accept    = jnt_lp_valid & jnt_lp_ready;
  assign last_beat = (beat_count == BLANK_BEAT);
  assign pop       = accept & last_beat;

  // The frame controller never pushes while the queue is full.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid | expect_valid;
      tail_valid <= tail_valid & expect_valid;
    end else if (expect_valid) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_score <= tail_valid ? tail_score : expect_score;
      head_index <= tail_valid ? tail_index : expect_index;
      tail_score <= expect_score;
      tail_index <= expect_index;
    end else if (expect_valid) begin
      if (head_valid) begin
        tail_score <= expect_score;
        tail_index <= expect_index;
      end else begin
        head_score <= expect_score;
        head_index <= expect_index;
      end
    end
  end

  // beat counter
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= last_beat ? 7'd0 : beat_count + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic         beat_clk;
  logic         beat_label;
  logic [255:0] beat_data;
  logic [23:0]  beat_score;
  logic [3:0]   beat_index;
  logic [5:0]   beat_number;

  bsd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_label      <= 1'b0;
      hypothesis_done <= 1'b0;
    end else begin
      beat_label      <= accept & ~last_beat;
      hypothesis_done <= pop;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data   <= jnt_lp_data;
    beat_score  <= head_score;
    beat_index  <= head_index;
    beat_number <= beat_count[5:0];
  end

  assign done_index = beat_index;

  // --------------------------------------------------------------------------
  // Score adders
  // --------------------------------------------------------------------------

  logic sum_clk;

  bsd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (beat_label | hypothesis_done),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid  <= 1'b0;
      blank_valid <= 1'b0;
    end else begin
      cand_valid  <= beat_label;
      blank_valid <= hypothesis_done;
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      cand_score[lane] <= saturating_sum(beat_score, beat_data[16*lane +: 16]);
    end
    cand_beat   <= beat_number;
    cand_parent <= beat_index;
  end

  // Blank is lane 0 of beat 64, so it shares the lane 0 adder and register.
  assign blank_score = cand_score[0];
  assign blank_index = cand_parent;

endmodule
