// ----------------------------------------------------------------------------
// bsd_predict_engine.sv -- prediction engine of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bsd_predict_engine (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [47:0]   req_data,

  output logic          fill_valid,
  output logic [511:0]  fill_data,
  input  logic          fill_credit,

  input  logic [7:0]    pressure,
  input  int            delay_min,
  input  int            delay_max,
  input  logic [31:0]   random_seed,
  input  logic          stray_request,
  input  logic          request_hold,
  output logic          stray_done,
  output int            credits,
  output logic          fill_pending
);

  import bsd_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Pending fills
  // --------------------------------------------------------------------------

  localparam int QUEUE = 4;

  logic [47:0]     queue_request [QUEUE];
  longint unsigned queue_due     [QUEUE];
  int              queue_count;
  int              fill_beat_index;

  logic [63:0]     random_state;
  int              resets = 0;

  // Credits after reset come back as one run of four pulses
  int              opening_credits;

  // Edges since the release of rst_n, the first edge with rst_n high is 1
  longint          edges;

  logic            req_hold;
  logic [47:0]     req_data_last;
  logic            last_beat_sent;

  assign fill_pending = queue_count != 0;

  function automatic logic draw(input logic [7:0] level, inout logic [63:0] state);
    logic [31:0] value;
    value = next_random(state);
    return value[7:0] < level;
  endfunction

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    logic [63:0] state;
    int          count;
    int          beat;
    int          credit_count;
    int          delay;
    int          span;
    longint      edge_number;

    if (!rst_n) begin
      queue_count     <= 0;
      fill_beat_index <= 0;
      fill_valid      <= 1'b0;
      fill_data       <= '0;
      req_ready       <= 1'b0;
      req_hold        <= 1'b0;
      last_beat_sent  <= 1'b0;
      credits         <= 0;
      opening_credits <= 0;
      edges           <= 0;
      stray_done      <= 1'b0;
      random_state    <= random_start(random_seed, 32'h7c02 + resets);
      resets          <= resets + 1;
    end else begin
      state        = random_state;
      count        = queue_count;
      beat         = fill_beat_index;
      credit_count = credits;
      edge_number  = edges + 1;

      // Hold rule on the request link
      if (req_hold) begin
        if (!req_valid) begin
          bench_fail("prd_req_valid dropped before prd_req_ready");
        end else if (req_data != req_data_last) begin
          bench_fail($sformatf("prd_req_data changed while held: %h after %h",
                               req_data, req_data_last));
        end
      end

      // Credits returned
      if (fill_credit) begin
        credit_count = credit_count + 1;
        if (credit_count > 4) begin
          bench_fail("prd_fill_credit pulse beyond four outstanding credits");
        end
      end
      if (opening_credits > 0 && opening_credits < 4 && !fill_credit) begin
        bench_fail($sformatf("opening credits broke off after %0d pulses", opening_credits));
      end
      if (fill_credit && opening_credits < 4) begin
        opening_credits <= opening_credits + 1;
      end

      // The opening pulses are driven in cycles 67 to 70, which begin at
      // edges 67 to 70, so they are sampled at edges 68 to 71.
      if (edge_number <= 71 && fill_credit != (edge_number >= 68)) begin
        bench_fail($sformatf("prd_fill_credit is %b at edge %0d after the release of rst_n, the opening credits are sampled at edges 68 to 71",
                             fill_credit, edge_number));
      end
      edges <= edge_number;

      // Request accepted, which the slice may raise only once its fill is in
      if (req_valid && req_ready) begin
        if (count > 0 || last_beat_sent) begin
          bench_fail($sformatf("miss request %h while the fill of %h is outstanding",
                               req_data, queue_request[0]));
        end
        span  = delay_max - delay_min + 1;
        delay = delay_min + ((span > 1) ? int'(next_random(state) % span) : 0);
        queue_request[count] = req_data;
        queue_due[count]     = cycle + longint'(delay);
        count                = count + 1;
      end

      // Fill beats, one credit each
      fill_valid     <= 1'b0;
      last_beat_sent <= 1'b0;
      if (!stray_request) begin
        stray_done <= 1'b0;
      end
      if (count > 0 && cycle >= queue_due[0] && credit_count > 0 && !draw(pressure, state)) begin
        fill_valid   <= 1'b1;
        fill_data    <= fill_beat(queue_request[0], beat);
        credit_count = credit_count - 1;
        beat         = beat + 1;
        if (beat == 4) begin
          beat           = 0;
          last_beat_sent <= 1'b1;
          for (int index = 0; index < QUEUE - 1; index++) begin
            queue_request[index] = queue_request[index+1];
            queue_due[index]     = queue_due[index+1];
          end
          count = count - 1;
        end
      end else if (stray_request && !stray_done && count == 0 && credit_count > 0 && !req_valid) begin
        // A beat with no miss outstanding, which the slice must drop
        fill_valid   <= 1'b1;
        fill_data    <= fill_beat({16'hdead, next_random(state)}, 1);
        credit_count = credit_count - 1;
        stray_done   <= 1'b1;
      end

      req_ready       <= (count < QUEUE) && !draw(pressure, state) && !request_hold;
      req_hold        <= req_valid && !req_ready;
      req_data_last   <= req_data;

      queue_count     <= count;
      fill_beat_index <= beat;
      credits         <= credit_count;
      random_state    <= state;
    end
  end

endmodule
