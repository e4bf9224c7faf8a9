// ----------------------------------------------------------------------------
// bsd_slice_tb.sv -- self-checking top-level testbench of bsd_slice
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bsd_slice_tb;

  import bsd_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_FRAMES         = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_FRAME_INDEX    = 12'h010;
  localparam logic [11:0] REG_FORCED_COMMITS = 12'h014;
  localparam logic [11:0] REG_FILL_DROPS     = 12'h018;
  localparam logic [11:0] REG_CACHE_MISSES   = 12'h01C;
  localparam logic [11:0] REG_LABELS_SENT    = 12'h020;
  localparam logic [11:0] REG_FREE_NODES     = 12'h024;
  localparam logic [11:0] REG_MBIST          = 12'h028;
  localparam logic [11:0] REG_SCRATCH        = 12'h02C;

  localparam logic [31:0] STATUS_BUSY          = 32'h01;
  localparam logic [31:0] STATUS_DONE          = 32'h02;
  localparam logic [31:0] STATUS_LOCKED        = 32'h04;
  localparam logic [31:0] STATUS_START_PENDING = 32'h08;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h10;
  localparam logic [31:0] STATUS_FIELDS        = 32'h1F;

  localparam logic [31:0] MBIST_FIELDS         = 32'h303FF;
  localparam logic [31:0] MBIST_DONE           = 32'h10000;
  localparam logic [11:0] MBIST_STATUS_DONE    = 12'h400;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE          = 32'h0B5D5001;

  localparam real APB_PERIOD    = 5.0;
  localparam real TCK_PERIOD    = 20.0;
  localparam int  COPY_AGE      = 66;     // apb_pclk cycles, a held status word is at most 64 old
  localparam int  OVERHEAD_MAX  = 40;
  localparam int  TURNAROUND_MAX = 10;

  localparam int MAX_STATES = 65536;
  localparam int MAX_MISSES = 65536;
  localparam int MAX_LABELS = 65536;
  localparam int MAX_UTTERANCES = 4;

  localparam logic [31:0] EMPTY_CLOSING = 32'h8000_0000;

  // Abort triggers
  localparam int ON_FILL  = 0;
  localparam int ON_STATE = 1;
  localparam int ON_LP    = 2;
  localparam int ON_LABEL = 3;

  // TAP controller states
  typedef enum logic [3:0] {
    TLR, RTI,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real            period_ns;
  logic           clk         = 1'b0;
  logic           apb_pclk    = 1'b0;
  logic           tap_tck     = 1'b0;
  logic           rst_n       = 1'b0;
  logic           apb_presetn = 1'b0;

  logic           jnt_lp_valid;
  logic           jnt_lp_ready;
  logic [255:0]   jnt_lp_data;
  logic           jnt_st_valid;
  logic           jnt_st_ready;
  logic [511:0]   jnt_st_data;
  logic [15:0]    jnt_st_hdr;
  logic           prd_req_valid;
  logic           prd_req_ready;
  logic [47:0]    prd_req_data;
  logic           prd_fill_valid;
  logic [511:0]   prd_fill_data;
  logic           prd_fill_credit;
  logic           lbl_valid;
  logic           lbl_ready;
  logic [31:0]    lbl_data;
  logic [11:0]    apb_paddr   = '0;
  logic           apb_psel    = 1'b0;
  logic           apb_penable = 1'b0;
  logic           apb_pwrite  = 1'b0;
  logic [31:0]    apb_pwdata  = '0;
  logic [3:0]     apb_pstrb   = '0;
  logic [2:0]     apb_pprot   = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           tap_tms     = 1'b1;
  logic           tap_tdi     = 1'b0;
  logic           tap_tdo;
  logic           tap_tdo_en;
  logic [31:0]    scan_out;

  bsd_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .jnt_lp_valid    (jnt_lp_valid),
    .jnt_lp_ready    (jnt_lp_ready),
    .jnt_lp_data     (jnt_lp_data),
    .jnt_st_valid    (jnt_st_valid),
    .jnt_st_ready    (jnt_st_ready),
    .jnt_st_data     (jnt_st_data),
    .jnt_st_hdr      (jnt_st_hdr),
    .prd_req_valid   (prd_req_valid),
    .prd_req_ready   (prd_req_ready),
    .prd_req_data    (prd_req_data),
    .prd_fill_valid  (prd_fill_valid),
    .prd_fill_data   (prd_fill_data),
    .prd_fill_credit (prd_fill_credit),
    .lbl_valid       (lbl_valid),
    .lbl_ready       (lbl_ready),
    .lbl_data        (lbl_data),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tap_tck         (tap_tck),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .scan_in         (32'h0),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .scan_mode       (1'b0)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic [31:0] engine_seed          = '0;
  logic [21:0] engine_context_mask  = '0;
  logic [7:0]  engine_shift         = 8'd15;
  logic [7:0]  engine_blank_bias    = '0;
  logic [15:0] engine_floor         = '0;
  logic [1:0]  engine_rule          = '0;
  logic [7:0]  engine_pressure      = '0;
  logic [31:0] engine_random_seed   = 32'd1;
  logic        ready_rule_on        = 1'b0;
  int          fill_delay_min       = 4;
  int          fill_delay_max       = 12;
  logic        stray_request        = 1'b0;
  logic        request_hold         = 1'b0;
  logic        label_stall          = 1'b0;
  logic        joint_hold_one       = 1'b0;
  logic        joint_lp_hold        = 1'b0;
  logic        stray_done;
  int          engine_credits;
  logic        state_partial;
  logic        fill_pending;

  bsd_joint_engine u_joint (
    .clk           (clk),
    .rst_n         (rst_n),
    .st_valid      (jnt_st_valid),
    .st_ready      (jnt_st_ready),
    .st_data       (jnt_st_data),
    .st_hdr        (jnt_st_hdr),
    .lp_valid      (jnt_lp_valid),
    .lp_ready      (jnt_lp_ready),
    .lp_data       (jnt_lp_data),
    .seed          (engine_seed),
    .context_mask  (engine_context_mask),
    .shift         (engine_shift),
    .blank_bias    (engine_blank_bias),
    .floor         (engine_floor),
    .lp_rule       (engine_rule),
    .pressure      (engine_pressure),
    .random_seed   (engine_random_seed),
    .ready_rule_on (ready_rule_on),
    .hold_one      (joint_hold_one),
    .lp_hold       (joint_lp_hold),
    .state_partial (state_partial)
  );

  bsd_predict_engine u_predict (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (prd_req_valid),
    .req_ready     (prd_req_ready),
    .req_data      (prd_req_data),
    .fill_valid    (prd_fill_valid),
    .fill_data     (prd_fill_data),
    .fill_credit   (prd_fill_credit),
    .pressure      (engine_pressure),
    .delay_min     (fill_delay_min),
    .delay_max     (fill_delay_max),
    .random_seed   (engine_random_seed),
    .stray_request (stray_request),
    .request_hold  (request_hold),
    .stray_done    (stray_done),
    .credits       (engine_credits),
    .fill_pending  (fill_pending)
  );

  bsd_label_receiver u_labels (
    .clk         (clk),
    .rst_n       (rst_n),
    .lbl_valid   (lbl_valid),
    .lbl_ready   (lbl_ready),
    .lbl_data    (lbl_data),
    .pressure    (engine_pressure),
    .random_seed (engine_random_seed),
    .stall       (label_stall)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        test_name;
  string        case_name;
  string        case_dir;
  int           seed;

  logic [31:0]  params          [64];
  logic [63:0]  expected_states [MAX_STATES];
  logic [63:0]  expected_misses [MAX_MISSES];
  logic [31:0]  expected_labels [MAX_LABELS];
  logic [31:0]  expected_counts [3 + 3*MAX_UTTERANCES + 1];

  int           utterances;
  int           beam_width;
  int           state_total;
  int           miss_total;
  int           label_total;

  task automatic load_file(input string name, output string path);
    int handle;
    path   = {case_dir, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_fail($sformatf("case file %s cannot be read", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string path;
    load_file("params.hex", path);
    $readmemh(path, params);
    load_file("states.hex", path);
    $readmemh(path, expected_states);
    load_file("misses.hex", path);
    $readmemh(path, expected_misses);
    load_file("labels.hex", path);
    $readmemh(path, expected_labels);
    load_file("expect.hex", path);
    $readmemh(path, expected_counts);

    utterances  = int'(params[0]);
    beam_width  = int'(params[1]);
    state_total = int'(expected_counts[0]);
    miss_total  = int'(expected_counts[1]);
    label_total = int'(expected_counts[2]);
    if (utterances < 1 || utterances > MAX_UTTERANCES) begin
      bench_fail($sformatf("params.hex gives %0d utterances", utterances));
    end
    if (state_total > MAX_STATES || miss_total > MAX_MISSES || label_total > MAX_LABELS) begin
      bench_fail("case larger than the testbench arrays");
    end
    for (int u = 0; u < utterances; u++) begin
      int shift_value;
      int bias_value;
      shift_value = int'(params[5 + 4*u][15:8]);
      bias_value  = int'(params[5 + 4*u][7:0]);
      if (shift_value < 1 || shift_value > 15 || bias_value > shift_value) begin
        bench_fail($sformatf("utterance %0d has SHIFT %0d and BLANK_BIAS %0d", u, shift_value, bias_value));
      end
    end
    $display("case %s: %0d utterances, beam width %0d, %0d states, %0d misses, %0d labels",
             case_name, utterances, beam_width, state_total, miss_total, label_total);
  endtask

  function automatic int frames_of(input int u);
    return int'(params[2 + 4*u]);
  endfunction

  function automatic logic [15:0] flags_of(input int u);
    return params[5 + 4*u][31:16];
  endfunction

  // ==========================================================================
  // Expected ranges and cache model
  // ==========================================================================

  // The cache is direct-mapped on hash bits 5:0 with hash bits 25:6 as tag.
  // This copy of it only finds where the misses of an aborted utterance end.
  logic         cache_valid [64];
  logic [19:0]  cache_tag   [64];

  function automatic void cache_clear();
    for (int slot = 0; slot < 64; slot++) begin
      cache_valid[slot] = 1'b0;
    end
  endfunction

  function automatic int cache_walk(input int from, input int to, input logic update);
    logic        valid [64];
    logic [19:0] tag   [64];
    int          misses;
    valid  = cache_valid;
    tag    = cache_tag;
    misses = 0;
    for (int index = from; index < to; index++) begin
      logic [5:0]  slot;
      logic [19:0] key;
      slot = expected_states[index][5:0];
      key  = expected_states[index][25:6];
      if (!(valid[slot] && tag[slot] == key)) begin
        misses      = misses + 1;
        valid[slot] = 1'b1;
        tag[slot]   = key;
      end
    end
    if (update) begin
      cache_valid = valid;
      cache_tag   = tag;
    end
    return misses;
  endfunction

  // Every frame begins with hypothesis 0 of step 0.
  function automatic int state_walk(input int from, input int frames);
    int index;
    int starts;
    index  = from;
    starts = 0;
    while (index < state_total) begin
      if (expected_states[index][63:58] == 6'h0) begin
        starts = starts + 1;
        if (starts > frames) begin
          break;
        end
      end
      index = index + 1;
    end
    return index;
  endfunction

  function automatic int label_walk(input int from);
    for (int index = from; index < label_total; index++) begin
      if (expected_labels[index][31]) begin
        return index + 1;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Monitors and trace checks
  // ==========================================================================

  int          state_pointer;
  int          miss_pointer;
  int          label_pointer;
  int          state_limit;
  int          label_limit;

  int          states_seen;
  int          labels_seen;
  int          closings_seen;
  int          state_beats_seen;
  int          lp_beats_seen;
  int          fill_beats_seen;
  realtime     closing_time;
  realtime     first_state_time;
  logic        first_state_seen;

  logic        empty_mode       = 1'b0;
  logic        free_decode      = 1'b0;
  int          free_frames;
  logic        traffic_refused  = 1'b0;
  logic        reset_seen       = 1'b0;
  int          reset_edges;

  logic        st_held;
  logic [15:0] lp_headers [4];
  int          lp_header_count;
  int          lp_beat;

  // Throughput
  logic        measure_on   = 1'b0;
  logic        step_open;
  logic [9:0]  step_key;
  int          step_hypotheses;
  longint      step_end_cycle;
  logic        previous_end_valid;
  longint      previous_end_cycle;
  logic        beat64_valid;
  longint      beat64_cycle;
  int          worst_overhead;
  int          first_overhead;
  int          later_overhead;
  int          worst_turnaround;
  int          steps_measured;
  int          steps_missed;
  int          turnarounds_measured;
  int          measured_misses;
  int          step_end_misses;
  int          previous_end_misses;

  // Frame numbers in full, since the header holds only bits 7:0
  int          step_frame;
  int          frame_number;

  // Worst step and the steps that follow a forced commit
  int          worst_utterance;
  int          worst_frame;
  int          worst_step;
  int          worst_hypotheses;
  logic        forced_after [int];
  int          forced_steps_measured;
  int          forced_steps_missed;
  int          forced_worst_overhead;
  int          other_worst_overhead;

  // A step in which a lookup missed also waits for its fill, which the
  // overhead limit does not cover, so such a step is counted but not measured.
  function automatic void close_step();
    int length;
    int overhead;
    logic forced;
    if (!step_open) begin
      return;
    end
    forced = step_key[9:8] == 2'd0 && forced_after.exists(step_frame % 4096);
    if (previous_end_valid && step_end_misses != previous_end_misses) begin
      steps_missed = steps_missed + 1;
      if (forced) begin
        forced_steps_missed = forced_steps_missed + 1;
      end
    end else if (previous_end_valid) begin
      length   = int'(step_end_cycle - previous_end_cycle);
      overhead = length - 65 * step_hypotheses;
      if (steps_measured == 0) begin
        first_overhead = overhead;
      end else if (overhead > later_overhead) begin
        later_overhead = overhead;
      end
      steps_measured = steps_measured + 1;
      if (overhead > worst_overhead) begin
        worst_overhead   = overhead;
        worst_utterance  = current;
        worst_frame      = step_frame;
        worst_step       = int'(step_key[9:8]);
        worst_hypotheses = step_hypotheses;
      end
      if (forced) begin
        forced_steps_measured = forced_steps_measured + 1;
        if (overhead > forced_worst_overhead) begin
          forced_worst_overhead = overhead;
        end
        $display("utterance %0d frame %0d step 0 after a forced commit: %0d hypotheses, overhead %0d cycles",
                 current, step_frame, step_hypotheses, overhead);
      end else if (overhead > other_worst_overhead) begin
        other_worst_overhead = overhead;
      end
    end
    previous_end_valid  = 1'b1;
    previous_end_cycle  = step_end_cycle;
    previous_end_misses = step_end_misses;
    step_open           = 1'b0;
  endfunction

  function automatic void measure_clear();
    step_open             = 1'b0;
    previous_end_valid    = 1'b0;
    beat64_valid          = 1'b0;
    worst_overhead        = -1000;
    first_overhead        = -1000;
    later_overhead        = -1000;
    worst_turnaround      = -1000;
    steps_measured        = 0;
    steps_missed          = 0;
    turnarounds_measured  = 0;
    measured_misses       = 0;
    step_end_misses       = 0;
    previous_end_misses   = 0;
    frame_number          = 0;
    worst_utterance       = -1;
    worst_frame           = -1;
    worst_step            = -1;
    worst_hypotheses      = 0;
    forced_steps_measured = 0;
    forced_steps_missed   = 0;
    forced_worst_overhead = -1000;
    other_worst_overhead  = -1000;
    forced_after.delete();
  endfunction

  function automatic void check_state(input logic [15:0] header, input logic [47:0] request);
    logic [63:0] actual;
    actual = {header & 16'hFCFF, request};
    if (empty_mode) begin
      bench_fail($sformatf("state hdr %h R %h sent in an empty utterance", header, request));
    end

    // States of an utterance with no case file are counted, not compared.
    if (free_decode) begin
      if (int'(header[7:0]) >= free_frames) begin
        bench_fail($sformatf("state hdr %h in frame %0d of an utterance of %0d frames",
                             header, header[7:0], free_frames));
      end
      if (!first_state_seen) begin
        first_state_seen = 1'b1;
        first_state_time = $realtime;
      end
      return;
    end
    if (state_pointer >= state_limit) begin
      bench_fail($sformatf("state hdr %h R %h beyond the %0d expected states of the utterance",
                           header, request, state_limit));
    end
    if (actual != expected_states[state_pointer]) begin
      bench_fail($sformatf("state %0d is {hdr %h, R %h}, expected {hdr %h, R %h}",
                           state_pointer, actual[63:48], actual[47:0],
                           expected_states[state_pointer][63:48], expected_states[state_pointer][47:0]));
    end
    state_pointer = state_pointer + 1;
    if (!first_state_seen) begin
      first_state_seen = 1'b1;
      first_state_time = $realtime;
    end
  endfunction

  function automatic void check_miss(input logic [47:0] request);
    if (empty_mode) begin
      bench_fail($sformatf("miss request %h in an empty utterance", request));
    end
    if (free_decode) begin
      return;
    end
    if (miss_pointer >= miss_total) begin
      bench_fail($sformatf("miss request %h beyond the %0d expected misses", request, miss_total));
    end
    if ({16'h0, request} != expected_misses[miss_pointer]) begin
      bench_fail($sformatf("miss %0d is %h, expected %h", miss_pointer, request,
                           expected_misses[miss_pointer][47:0]));
    end
    miss_pointer = miss_pointer + 1;
  endfunction

  function automatic void check_label(input logic [31:0] word);
    if (empty_mode) begin
      if (word != EMPTY_CLOSING) begin
        bench_fail($sformatf("label word %h in an empty utterance, expected %h", word, EMPTY_CLOSING));
      end
    end else if (!free_decode) begin
      if (label_pointer >= label_limit) begin
        bench_fail($sformatf("label word %h beyond the expected words of the utterance", word));
      end
      if (word != expected_labels[label_pointer]) begin
        bench_fail($sformatf("label %0d is %h, expected %h", label_pointer, word,
                             expected_labels[label_pointer]));
      end
      label_pointer = label_pointer + 1;
    end
    if (word[31]) begin
      closings_seen = closings_seen + 1;
      closing_time  = $realtime;
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      reset_edges     = reset_edges + 1;
      lp_header_count = 0;
      lp_beat         = 0;
      st_held         = 1'b0;
      if (reset_edges >= 2 && jnt_lp_ready) begin
        bench_fail("jnt_lp_ready high during rst_n");
      end
      if (reset_edges >= 3 && (jnt_st_valid || prd_req_valid || prd_fill_credit || lbl_valid)) begin
        bench_fail($sformatf("output active during rst_n (st_valid %b req_valid %b credit %b lbl_valid %b)",
                             jnt_st_valid, prd_req_valid, prd_fill_credit, lbl_valid));
      end
    end else begin
      reset_edges = 0;

      if (traffic_refused && (jnt_st_valid || prd_req_valid || lbl_valid || jnt_lp_ready)) begin
        bench_fail($sformatf("traffic while refused (st_valid %b req_valid %b lbl_valid %b lp_ready %b)",
                             jnt_st_valid, prd_req_valid, lbl_valid, jnt_lp_ready));
      end

      // Turnaround: first cycle with jnt_st_valid for hypothesis 0 of a step
      if (jnt_st_valid && !st_held && jnt_st_hdr[9:8] == 2'd0 && jnt_st_hdr[15:12] == 4'd0) begin
        if (measure_on && beat64_valid) begin
          int turnaround;
          turnaround = int'(cycle - beat64_cycle);
          turnarounds_measured = turnarounds_measured + 1;
          if (turnaround > worst_turnaround) begin
            worst_turnaround = turnaround;
          end
        end
      end
      st_held = jnt_st_valid && !jnt_st_ready;

      // Log-probability beats and step lengths
      if (jnt_lp_valid && jnt_lp_ready) begin
        lp_beats_seen = lp_beats_seen + 1;
        if (lp_header_count == 0) begin
          bench_fail("log-probability beat accepted with no state sent");
        end
        if (lp_beat == 64) begin
          logic [9:0] key;
          key = {lp_headers[0][11:10], lp_headers[0][7:0]};
          if (measure_on) begin
            if (step_open && key != step_key) begin
              close_step();
            end
            if (!step_open) begin
              step_open       = 1'b1;
              step_key        = key;
              step_hypotheses = 0;
              frame_number    = frame_number + int'(8'(key[7:0] - 8'(frame_number)));
              step_frame      = frame_number;
            end
            step_hypotheses = step_hypotheses + 1;
            step_end_cycle  = longint'(cycle);
            step_end_misses = measured_misses;
            beat64_valid    = 1'b1;
            beat64_cycle    = longint'(cycle);
          end
          for (int index = 0; index < 3; index++) begin
            lp_headers[index] = lp_headers[index+1];
          end
          lp_header_count = lp_header_count - 1;
          lp_beat         = 0;
        end else begin
          lp_beat = lp_beat + 1;
        end
      end

      // State beats
      if (jnt_st_valid && jnt_st_ready) begin
        state_beats_seen = state_beats_seen + 1;
        if (jnt_st_hdr[9:8] == 2'd0) begin
          states_seen = states_seen + 1;
          check_state(jnt_st_hdr, jnt_st_data[47:0]);
          if (lp_header_count == 4) begin
            bench_fail("more than four states owed");
          end
          lp_headers[lp_header_count] = jnt_st_hdr;
          lp_header_count = lp_header_count + 1;
        end
      end

      // Miss requests and fills
      if (prd_req_valid && prd_req_ready) begin
        if (measure_on) begin
          measured_misses = measured_misses + 1;
        end
        check_miss(prd_req_data);
      end
      if (prd_fill_valid) begin
        fill_beats_seen = fill_beats_seen + 1;
      end

      // Label words
      if (lbl_valid && lbl_ready) begin
        labels_seen = labels_seen + 1;
        check_label(lbl_data);
      end
    end
  end

  // jnt_lp_ready falls with the asynchronous assertion of rst_n.
  always @(negedge rst_n) begin
    if (reset_seen) begin
      #0.01;
      if (jnt_lp_ready && !rst_n) begin
        bench_fail("jnt_lp_ready still high after rst_n was asserted");
      end
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] bench_random;

  function automatic logic [31:0] random_word();
    return next_random(bench_random);
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // APB4 master
  // ==========================================================================

  realtime apb_sample_time;
  realtime apb_setup_time;
  int      apb_sample_closings;
  int      apb_waits;
  logic    apb_sample_rst_n;
  realtime apb_reset_ended  = 0;
  realtime core_reset_ended = 0;

  // The inputs change one nanosecond after the rising edge, like those of a
  // clocked master. Changed at the edge itself, they race the slave's flops
  // in some Verilator builds (line coverage), and every read returns zero.
  localparam real APB_HOLD       = 1.0;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  ARMING_WINDOW  = 40;     // apb_pclk cycles after a release

  // Wait states are allowed while the APB logic leaves its reset, which ends
  // two edges after apb_presetn rises, and for a start write while the start
  // crossing arms after a reset of either domain.
  function automatic logic apb_wait_allowed(input logic start_write, input realtime setup);
    if (!apb_presetn || setup <= apb_reset_ended + 2.0 * APB_PERIOD) begin
      return 1'b1;
    end
    return start_write && (!rst_n || setup <= core_reset_ended + ARMING_WINDOW * APB_PERIOD ||
                           setup <= apb_reset_ended + ARMING_WINDOW * APB_PERIOD);
  endfunction

  // One access. With at_once the setup is driven at once, so that it is
  // sampled at the next edge, otherwise one nanosecond after that edge.
  task automatic apb_transfer(input  logic        write,
                              input  logic [11:0] address,
                              input  logic [31:0] data,
                              input  logic [3:0]  strobe,
                              input  logic        at_once,
                              output logic [31:0] read_data,
                              output logic        error);
    logic [31:0] noise;
    logic        start_write;
    logic        allowed;
    if (!at_once) begin
      @(posedge apb_pclk);
      #(APB_HOLD);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : random_word();
    apb_pstrb   = write ? strobe : 4'h0;
    noise       = random_word();
    apb_pprot   = noise[2:0];
    start_write = write && address == REG_CTRL && strobe[0] && data[0];
    @(posedge apb_pclk);
    apb_setup_time = $realtime;
    allowed        = apb_wait_allowed(start_write, apb_setup_time);
    #(APB_HOLD);
    apb_penable = 1'b1;

    // Access phase, with wait states
    apb_waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      allowed = allowed || !apb_presetn || (start_write && !rst_n);
      if (!allowed) begin
        bench_fail($sformatf("apb_pready low in the access phase at %h", address));
      end
      apb_waits = apb_waits + 1;
      if (apb_waits > APB_WAIT_LIMIT) begin
        bench_fail($sformatf("access at %h held for more than %0d wait states", address, APB_WAIT_LIMIT));
      end
      @(posedge apb_pclk);
    end
    read_data           = apb_prdata;
    error               = apb_pslverr;
    apb_sample_time     = $realtime;
    apb_sample_closings = closings_seen;
    apb_sample_rst_n    = rst_n;

    // The task returns at the edge that completes the access, which is
    // where a start write is timed from.
    @(posedge apb_pclk);
    fork
      begin
        #(APB_HOLD);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    join_none
  endtask

  task automatic apb_access(input  logic        write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            input  logic [3:0]  strobe,
                            output logic [31:0] read_data,
                            output logic        error);
    apb_transfer(write, address, data, strobe, 1'b0, read_data, error);
  endtask

  task automatic apb_write(input logic [11:0] address,
                           input logic [31:0] data,
                           input logic [3:0]  strobe = 4'hF,
                           input logic        error_expected = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, strobe, unused, error);
    if (error !== error_expected) begin
      bench_fail($sformatf("APB write to %h: pslverr %b, expected %b", address, error, error_expected));
    end
  endtask

  task automatic apb_read(input  logic [11:0] address,
                          output logic [31:0] data,
                          input  logic        error_expected = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
    if (error !== error_expected) begin
      bench_fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, error_expected));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address,
                            input logic [31:0] mask,
                            input logic [31:0] value,
                            input string       name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      bench_fail($sformatf("%s reads %h, expected %h (mask %h)", name, data & mask, value & mask, mask));
    end
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // Waits until a status copy made after the given time can be read.
  task automatic wait_copy_after(input realtime moment);
    while ($realtime < moment + COPY_AGE * APB_PERIOD ||
           $realtime < apb_reset_ended + COPY_AGE * APB_PERIOD) begin
      @(posedge apb_pclk);
    end
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  tap_state_t tap_state = TLR;
  logic       tap_known = 1'b0;
  real        tck_period = TCK_PERIOD;

  // Falling TCK edge in Update-DR, with what the engines held at that time
  realtime    update_dr_time = 0;
  logic       update_dr_fill_pending;
  int         update_dr_held_states;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TLR:        return tms ? TLR       : RTI;
      RTI:        return tms ? SELECT_DR : RTI;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : RTI;
      SELECT_IR:  return tms ? TLR       : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  // One TCK cycle: inputs change while TCK is low, TDO is read just before
  // the rising edge, since the TAP updates it on the falling edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    logic shifting;
    tap_tms = tms;
    tap_tdi = tdi;
    #(tck_period / 2.0);
    tdo      = tap_tdo;
    shifting = (tap_state == SHIFT_DR || tap_state == SHIFT_IR);
    if (tap_known && tap_tdo_en !== shifting) begin
      bench_fail($sformatf("tap_tdo_en is %b in TAP state %s", tap_tdo_en, tap_state.name()));
    end
    tap_tck   = 1'b1;
    tap_state = tap_next(tap_state, tms);
    #(tck_period / 2.0);
    tap_tck   = 1'b0;
    if (tap_state == UPDATE_DR) begin
      update_dr_time         = $realtime;
      update_dr_fill_pending = fill_pending;
      update_dr_held_states  = u_joint.held_count;
    end
  endtask

  task automatic tap_move(input logic tms);
    logic unused;
    tap_step(tms, 1'b0, unused);
  endtask

  task automatic tap_reset();
    repeat (5) tap_move(1'b1);
    tap_state = TLR;
    tap_known = 1'b1;
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, capturing the IR
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured != IR_CAPTURE) begin
      bench_fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // As tap_instruction, with the shift broken by Pause-IR after two bits and
  // again after the last
  task automatic tap_instruction_paused(input logic [3:0] code);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured != IR_CAPTURE) begin
      bench_fail($sformatf("IR captured %b through Pause-IR, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // Capture-IR straight to Exit1-IR and Update-IR
  task automatic tap_instruction_unshifted();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR
  task automatic tap_data_unshifted();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_mbist_status(output logic [11:0] status);
    logic [63:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(12, 64'h0, data);
    status = data[11:0];
  endtask

  // Loads MBIST_RUN and stops in Shift-DR with a 1 shifted in.
  task automatic tap_arm_mbist_run();
    logic unused;
    tap_instruction(IR_MBIST_RUN);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b1, unused);
  endtask

  // From a state where the instruction is MBIST_RUN, reaches Update-DR with
  // the data bit at 1 and returns to Run-Test/Idle, never passing
  // Test-Logic-Reset.
  task automatic tap_mbist_update();
    logic unused;
    int   guard;
    guard = 0;
    while (tap_state != SHIFT_DR) begin
      case (tap_state)
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR: begin
          while (tap_state != SHIFT_IR) begin
            case (tap_state)
              SELECT_IR, CAPTURE_IR, EXIT2_IR: tap_move(1'b0);
              EXIT1_IR:                       tap_move(1'b0);
              default:                        tap_move(1'b1);
            endcase
          end
          for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tap_step(bit_index == 3, IR_MBIST_RUN[bit_index], unused);
          end
          tap_move(1'b1);
          tap_move(1'b1);
        end
        RTI, UPDATE_DR, UPDATE_IR: tap_move(1'b1);
        SELECT_DR, CAPTURE_DR, EXIT2_DR: tap_move(1'b0);
        EXIT1_DR:                  tap_move(1'b0);
        PAUSE_DR:                  tap_move(1'b1);
        default:                   bench_fail($sformatf("no route from TAP state %s", tap_state.name()));
      endcase
      guard = guard + 1;
      if (guard > 20) begin
        bench_fail("TAP route to Shift-DR did not converge");
      end
    end
    tap_step(1'b1, 1'b1, unused);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic int core_reset_cycles();
    int cycles;
    cycles = 32;
    while (real'(cycles) * period_ns < 4.0 * APB_PERIOD) begin
      cycles = cycles + 1;
    end
    return cycles;
  endfunction

  function automatic int apb_reset_cycles();
    int cycles;
    cycles = 4;
    while (real'(cycles) * APB_PERIOD < 8.0 * period_ns) begin
      cycles = cycles + 1;
    end
    return cycles;
  endfunction

  // rst_n is asserted at once and held for the given clk cycles.
  task automatic core_reset_now(input int cycles);
    rst_n      = 1'b0;
    reset_seen = 1'b1;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.5);
    rst_n            = 1'b1;
    core_reset_ended = $realtime;
    cache_clear();
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * (real'(random_range(10, 90)) / 100.0));
    core_reset_now(cycles);
  endtask

  task automatic apb_reset_now(input int cycles);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(APB_PERIOD * 0.5);
    apb_presetn     = 1'b1;
    apb_reset_ended = $realtime;
  endtask

  task automatic both_resets_now();
    int core_cycles;
    core_cycles = core_reset_cycles();
    while (real'(core_cycles) * period_ns < real'(apb_reset_cycles()) * APB_PERIOD) begin
      core_cycles = core_cycles + 1;
    end
    apb_presetn = 1'b0;
    core_reset_now(core_cycles);
    apb_presetn     = 1'b1;
    apb_reset_ended = $realtime;
  endtask

  // ==========================================================================
  // Utterances
  // ==========================================================================

  int       current;
  int       utterance_state_start [MAX_UTTERANCES];
  int       utterance_state_end   [MAX_UTTERANCES];
  int       utterance_miss_start  [MAX_UTTERANCES];
  int       utterance_misses      [MAX_UTTERANCES];
  int       utterance_label_start [MAX_UTTERANCES];
  int       utterance_label_end   [MAX_UTTERANCES];
  int       closings_before;
  int       states_before;
  int       labels_before;
  int       state_beats_before;
  int       lp_beats_before;
  int       fill_beats_before;
  realtime  start_time;
  longint   start_cycle;
  longint   utterance_budget;

  task automatic configure(input int u);
    logic [31:0] word;
    word                = params[5 + 4*u];
    engine_seed         = params[3 + 4*u];
    engine_context_mask = params[4 + 4*u][21:0];
    engine_floor        = 16'(32 * int'(params[4 + 4*u][31:22]));
    engine_shift        = word[15:8];
    engine_blank_bias   = word[7:0];
    engine_pressure     = word[31:24];
    engine_rule         = word[19:18];
  endtask

  // Sets the expected ranges of utterance u from the current pointers.
  task automatic prepare(input int u);
    current     = u;
    configure(u);
    state_limit = state_walk(state_pointer, frames_of(u));
    label_limit = label_walk(label_pointer);
    if (label_limit < 0) begin
      bench_fail($sformatf("labels.hex has no closing beat for utterance %0d", u));
    end
    utterance_state_start[u] = state_pointer;
    utterance_state_end[u]   = state_limit;
    utterance_miss_start[u]  = miss_pointer;
    utterance_misses[u]      = cache_walk(state_pointer, state_limit, 1'b0);
    utterance_label_start[u] = label_pointer;
    utterance_label_end[u]   = label_limit;
    set_budget(state_limit - state_pointer);
    empty_mode               = 1'b0;
  endtask

  function automatic void set_budget(input int states);
    utterance_budget = 20000 + longint'(states) * longint'(200 + 2 * fill_delay_max) *
                       longint'(1 + 4 * int'(engine_pressure) / (256 - int'(engine_pressure)));
  endfunction

  // Rewinds to the expected ranges of an utterance, after rst_n.
  task automatic rewind(input int u);
    current       = u;
    configure(u);
    state_pointer = utterance_state_start[u];
    miss_pointer  = utterance_miss_start[u];
    label_pointer = utterance_label_start[u];
    state_limit   = utterance_state_end[u];
    label_limit   = utterance_label_end[u];
    empty_mode    = 1'b0;
    set_budget(state_limit - state_pointer);
  endtask

  task automatic mark_start();
    closings_before    = closings_seen;
    states_before      = states_seen;
    labels_before      = labels_seen;
    state_beats_before = state_beats_seen;
    lp_beats_before    = lp_beats_seen;
    fill_beats_before  = fill_beats_seen;
    first_state_seen   = 1'b0;
  endtask

  task automatic send_start();
    logic [31:0] unused;
    logic        error;
    mark_start();
    apb_access(1'b1, REG_CTRL, 32'h1, 4'h1, unused, error);

    // A start set up within two apb_pclk edges of the release of rst_n may
    // still meet the core in reset, and is then refused and written again.
    if (error === 1'b1 && apb_setup_time <= core_reset_ended + 2.0 * APB_PERIOD) begin
      $display("start at %0t refused, %0t after the release of rst_n, written again",
               $realtime, apb_setup_time - core_reset_ended);
      apb_write(REG_CTRL, 32'h1, 4'h1);
    end else if (error !== 1'b0) begin
      bench_fail($sformatf("start write: pslverr %b, expected 0", error));
    end
    start_time  = $realtime;
    start_cycle = longint'(cycle);
  endtask

  function automatic logic utterance_active();
    return states_seen != states_before || labels_seen != labels_before || first_state_seen;
  endfunction

  // A start written close to a reset may be cancelled. It is sent again once
  // the status shows that nothing is pending and nothing has started.
  task automatic confirm_start();
    logic [31:0] status;
    for (int wait_cycle = 0; wait_cycle < 100; wait_cycle++) begin
      apb_idle(1);
      if (utterance_active()) begin
        return;
      end
    end
    apb_read(REG_STATUS, status);
    if (utterance_active()) begin
      return;
    end
    if ((status & (STATUS_BUSY | STATUS_START_PENDING)) != 0) begin
      apb_idle(200);
      if (utterance_active()) begin
        return;
      end
      bench_fail($sformatf("start neither taken nor cancelled, STATUS %h", status));
    end
    $display("start at %0t was cancelled, sent again", start_time);
    send_start();
  endtask

  // Waits for the closing beat, reading STATUS while the utterance runs.
  task automatic await_closing(input int u);
    logic [31:0] status;
    longint      deadline;
    deadline = longint'(cycle) + utterance_budget;
    while (closings_seen == closings_before) begin
      apb_idle(24);
      if (closings_seen != closings_before) begin
        break;
      end
      apb_read(REG_STATUS, status);
      if (first_state_seen && apb_sample_closings == closings_before &&
          apb_sample_time - first_state_time > COPY_AGE * APB_PERIOD &&
          apb_sample_time - apb_reset_ended > COPY_AGE * APB_PERIOD) begin
        if ((status & ~STATUS_START_PENDING & STATUS_FIELDS) != STATUS_BUSY) begin
          bench_fail($sformatf("STATUS %h while utterance %0d runs, expected BUSY only", status, u));
        end
      end
      if (longint'(cycle) > deadline) begin
        bench_fail($sformatf("utterance %0d: no closing beat after %0d cycles (%0d of %0d states, %0d of %0d labels)",
                             u, utterance_budget, state_pointer, state_limit, label_pointer, label_limit));
      end
    end
  endtask

  // Checks the pointers, status and counters after a closing beat.
  task automatic check_closed(input int u);
    logic [31:0] status;
    if (closings_seen != closings_before + 1) begin
      bench_fail($sformatf("utterance %0d gave %0d closing beats", u, closings_seen - closings_before));
    end
    if (state_pointer != state_limit) begin
      bench_fail($sformatf("utterance %0d closed after %0d states, expected %0d",
                           u, state_pointer - utterance_state_start[u],
                           state_limit - utterance_state_start[u]));
    end
    if (label_pointer != label_limit) begin
      bench_fail($sformatf("utterance %0d closed after label %0d, expected %0d", u, label_pointer, label_limit));
    end

    wait_copy_after(closing_time);
    apb_read(REG_STATUS, status);
    if ((status & STATUS_FIELDS) != STATUS_DONE) begin
      bench_fail($sformatf("STATUS %h after utterance %0d, expected DONE only", status, u));
    end
    apb_expect(REG_FRAME_INDEX, 32'hFFFF, expected_counts[3 + 3*u], "FRAME_INDEX");
    apb_expect(REG_FORCED_COMMITS, 32'hFFFF, expected_counts[4 + 3*u], "FORCED_COMMITS");
    apb_expect(REG_LABELS_SENT, 32'hFFFFFFFF, expected_counts[5 + 3*u], "LABELS_SENT");
    apb_expect(REG_FREE_NODES, 32'h3FF, 32'd512, "FREE_NODES");
    $display("utterance %0d closed at %0t: %0d states, %0d misses, %0d labels",
             u, closing_time, state_pointer - utterance_state_start[u],
             miss_pointer - utterance_miss_start[u], label_pointer - utterance_label_start[u]);
  endtask

  task automatic commit_cache_model(input int u);
    int predicted;
    predicted = cache_walk(utterance_state_start[u], utterance_state_end[u], 1'b1);
    if (predicted != miss_pointer - utterance_miss_start[u]) begin
      $display("note: utterance %0d has %0d misses in misses.hex, the direct-mapped cache gives %0d",
               u, miss_pointer - utterance_miss_start[u], predicted);
    end
  endtask

  // A whole utterance from its start event to its counters
  task automatic run_utterance(input int u);
    if (flags_of(u)[0]) begin
      core_reset(core_reset_cycles());
      apb_idle(4);
    end
    prepare(u);
    apb_write(REG_FRAMES, frames_of(u));
    send_start();
    confirm_start();
    await_closing(u);
    check_closed(u);
    commit_cache_model(u);
  endtask

  // --------------------------------------------------------------------------
  // Aborted utterances
  // --------------------------------------------------------------------------

  // Waits, at a random point inside a clk cycle, until the chosen transfer
  // is on its port.
  task automatic wait_trigger(input int kind, input int position);
    longint deadline;
    deadline = longint'(cycle) + utterance_budget;
    forever begin
      @(posedge clk);
      #(period_ns * (real'(random_range(10, 90)) / 100.0));
      case (kind)
        ON_FILL:  if (prd_fill_valid && fill_beats_seen - fill_beats_before >= position) break;
        ON_STATE: if (jnt_st_valid && state_beats_seen - state_beats_before >= position) break;
        ON_LP:    if (jnt_lp_valid && lp_beats_seen - lp_beats_before >= position) break;
        default:  if (lbl_valid && labels_seen - labels_before >= position) break;
      endcase
      if (closings_seen != closings_before) begin
        bench_fail($sformatf("utterance %0d closed before its abort point (kind %0d at %0d)",
                             current, kind, position));
      end
      if (longint'(cycle) > deadline) begin
        bench_fail($sformatf("utterance %0d never reached its abort point (kind %0d at %0d)",
                             current, kind, position));
      end
    end
  endtask

  // Picks an abort point. Fills fall back to state beats when the utterance
  // has no miss.
  task automatic choose_trigger(inout int kind, output int position);
    int states;
    int labels;
    states = state_limit - utterance_state_start[current];
    labels = label_limit - utterance_label_start[current];
    if (kind == ON_FILL && utterance_misses[current] == 0) begin
      kind = ON_STATE;
    end
    if (kind == ON_LABEL && labels < 2) begin
      kind = ON_STATE;
    end
    if (states < 2) begin
      bench_fail($sformatf("utterance %0d is too short to abort", current));
    end
    case (kind)
      ON_FILL:  position = 4 * random_range(0, utterance_misses[current] - 1) + random_range(0, 3);
      ON_STATE: position = random_range(1, 4 * states - 1);
      ON_LP:    position = random_range(1, 65 * (states - 1));
      default:  position = random_range(0, labels - 2);
    endcase
  endtask

  // Moves the pointers past an aborted utterance after checking that what
  // was sent is a prefix of its expected sequences.
  task automatic skip_aborted(input int u);
    int miss_end;
    miss_end = utterance_miss_start[u] + utterance_misses[u];
    if (miss_pointer > miss_end) begin
      bench_fail($sformatf("aborted utterance %0d sent %0d misses, more than its %0d",
                           u, miss_pointer - utterance_miss_start[u], utterance_misses[u]));
    end
    $display("utterance %0d aborted after %0d of %0d states, %0d of %0d misses, %0d of %0d labels",
             u, state_pointer - utterance_state_start[u], state_limit - utterance_state_start[u],
             miss_pointer - utterance_miss_start[u], utterance_misses[u],
             label_pointer - utterance_label_start[u], label_limit - utterance_label_start[u]);
    state_pointer = state_limit;
    label_pointer = label_limit;
    miss_pointer  = miss_end;
    cache_clear();
    if (u + 1 < utterances) begin
      if (!flags_of(u + 1)[0]) begin
        bench_fail($sformatf("utterance %0d follows an aborted one without flag bit 0", u + 1));
      end
      if (state_pointer < state_total && miss_pointer < miss_total &&
          expected_misses[miss_pointer][47:0] != expected_states[state_pointer][47:0]) begin
        bench_fail($sformatf("misses.hex does not resume at utterance %0d (miss %0d)", u + 1, miss_pointer));
      end
    end
  endtask

  // ==========================================================================
  // Empty utterances
  // ==========================================================================

  // An utterance with F = 0 sends only its closing beat and changes no
  // state that later utterances see, so it may be repeated at will.
  task automatic empty_start();
    empty_mode = 1'b1;
    apb_write(REG_FRAMES, 32'h0);
    send_start();
  endtask

  task automatic empty_finish();
    longint deadline;
    deadline = longint'(cycle) + 20000;
    while (closings_seen == closings_before) begin
      @(posedge clk);
      if (longint'(cycle) > deadline) begin
        bench_fail("empty utterance gave no closing beat");
      end
    end
    apb_idle(40);
    if (closings_seen != closings_before + 1) begin
      bench_fail($sformatf("empty utterance gave %0d closing beats", closings_seen - closings_before));
    end
    wait_copy_after(closing_time);
    apb_expect(REG_STATUS, STATUS_FIELDS, STATUS_DONE, "STATUS after an empty utterance");
    apb_expect(REG_FRAME_INDEX, 32'hFFFF, 32'h0, "FRAME_INDEX after an empty utterance");
    apb_expect(REG_LABELS_SENT, 32'hFFFFFFFF, 32'h1, "LABELS_SENT after an empty utterance");
    empty_mode = 1'b0;
  endtask

  // Checks that nothing starts by itself.
  task automatic expect_quiet(input int cycles, input string context_name);
    int closings;
    int states;
    closings = closings_seen;
    states   = states_seen;
    apb_idle(cycles);
    if (closings_seen != closings || states_seen != states) begin
      bench_fail($sformatf("%s: an utterance started by itself", context_name));
    end
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic check_totals();
    if (state_pointer != state_total || miss_pointer != miss_total || label_pointer != label_total) begin
      bench_fail($sformatf("case ended at state %0d of %0d, miss %0d of %0d, label %0d of %0d",
                           state_pointer, state_total, miss_pointer, miss_total,
                           label_pointer, label_total));
    end
    apb_expect(REG_CACHE_MISSES, 32'hFFFFFFFF, expected_counts[3 + 3*utterances], "CACHE_MISSES");
  endtask

  task automatic run_all();
    for (int u = 0; u < utterances; u++) begin
      if (flags_of(u)[1]) begin
        bench_fail($sformatf("case %s does not abort utterances, utterance %0d has flag bit 1", case_name, u));
      end
      run_utterance(u);
    end
    check_totals();
  endtask

  // ==========================================================================
  // Case: workload
  // ==========================================================================

  task automatic case_workload();
    if (utterances < 2) begin
      bench_fail("workload needs a second utterance to measure");
    end
    for (int u = 0; u < utterances; u++) begin
      if (u == 1) begin
        if (engine_pressure != 0 || flags_of(u)[15:8] != 0 || flags_of(u)[1:0] != 0) begin
          bench_fail("the measured workload utterance must run without back-pressure or resets");
        end
        measure_clear();
        prepare(u);
        apb_write(REG_FRAMES, frames_of(u));
        measure_on = 1'b1;
        send_start();

        // The first step is counted from the clk edge at or before the APB
        // edge that completes the start write.
        previous_end_valid = 1'b1;
        previous_end_cycle = start_cycle;
        $display("FIGURE workload_start_ns %0d", longint'(start_time));
        await_closing(u);
        $display("FIGURE workload_end_ns %0d", longint'(closing_time));
        close_step();
        measure_on = 1'b0;
        check_closed(u);
        commit_cache_model(u);
        $display("steps measured %0d, turnarounds measured %0d", steps_measured, turnarounds_measured);
        $display("step overhead %0d cycles on the first step, from the start write, and at most %0d on the others",
                 first_overhead, later_overhead);
        $display("FIGURE step_overhead_cycles %0d", worst_overhead);
        $display("FIGURE turnaround_cycles %0d", worst_turnaround);
        if (measured_misses != 0) begin
          bench_fail($sformatf("the measured utterance had %0d misses, the figures need all hits",
                               measured_misses));
        end
        if (steps_measured == 0 || turnarounds_measured == 0) begin
          bench_fail("the measured utterance has no step to measure");
        end
        if (worst_turnaround > TURNAROUND_MAX) begin
          bench_fail($sformatf("turnaround %0d cycles, the limit is %0d", worst_turnaround, TURNAROUND_MAX));
        end
        if (worst_overhead > OVERHEAD_MAX) begin
          bench_fail($sformatf("step overhead %0d cycles, the limit is %0d", worst_overhead, OVERHEAD_MAX));
        end
      end else begin
        run_utterance(u);
      end
    end
    check_totals();
  endtask

  // ==========================================================================
  // Cases: node_pressure, forced_commit
  // ==========================================================================

  // Each step is measured as in the workload run, those after a forced commit
  // included, and the worst is held to the overhead limit.
  task automatic case_step_overhead();
    measure_clear();
    for (int u = 0; u < utterances; u++) begin
      if (flags_of(u)[1]) begin
        bench_fail($sformatf("case %s does not abort utterances, utterance %0d has flag bit 1", test_name, u));
      end
      if (flags_of(u)[0]) begin
        core_reset(core_reset_cycles());
        apb_idle(4);
      end
      prepare(u);
      if (engine_pressure != 0) begin
        bench_fail($sformatf("utterance %0d is measured and must run without back-pressure", u));
      end

      // Steps that follow a forced commit, by the frame field of its label word
      forced_after.delete();
      for (int index = utterance_label_start[u]; index < utterance_label_end[u]; index++) begin
        if (expected_labels[index][29] && int'(expected_labels[index][27:16]) < frames_of(u)) begin
          forced_after[int'(expected_labels[index][27:16])] = 1'b1;
        end
      end

      apb_write(REG_FRAMES, frames_of(u));
      step_open           = 1'b0;
      frame_number        = 0;
      previous_end_misses = measured_misses;
      step_end_misses     = measured_misses;
      measure_on          = 1'b1;
      send_start();
      confirm_start();
      previous_end_valid = 1'b1;
      previous_end_cycle = start_cycle;
      await_closing(u);
      close_step();
      measure_on = 1'b0;
      check_closed(u);
      commit_cache_model(u);
    end
    check_totals();

    $display("steps measured %0d, with a miss and not measured %0d", steps_measured, steps_missed);
    $display("steps after a forced commit: %0d measured, %0d with a miss, worst overhead %0d cycles",
             forced_steps_measured, forced_steps_missed, forced_worst_overhead);
    $display("worst overhead of the other steps %0d cycles", other_worst_overhead);
    if (steps_measured == 0) begin
      bench_fail($sformatf("case %s has no step without a miss to measure", test_name));
    end
    $display("worst step overhead %0d cycles in utterance %0d, frame %0d, step %0d (%0d hypotheses)",
             worst_overhead, worst_utterance, worst_frame, worst_step, worst_hypotheses);
    $display("FIGURE step_overhead_cycles %0d", worst_overhead);
    if (test_name == "forced_commit" && forced_steps_measured == 0) begin
      bench_fail("forced_commit measured no step that follows a forced commit");
    end
    if (worst_overhead > OVERHEAD_MAX) begin
      bench_fail($sformatf("step overhead %0d cycles in utterance %0d, frame %0d, step %0d, the limit is %0d",
                           worst_overhead, worst_utterance, worst_frame, worst_step, OVERHEAD_MAX));
    end
  endtask

  // ==========================================================================
  // Case: misses
  // ==========================================================================

  task automatic case_misses();
    logic [31:0] drops;
    run_all();

    // A fill beat with no miss outstanding is dropped and its credit returned.
    apb_expect(REG_FILL_DROPS, 32'hFFFF, 32'h0, "FILL_DROPS before a stray beat");
    if (engine_credits != 4) begin
      bench_fail($sformatf("prediction engine holds %0d credits when idle", engine_credits));
    end
    stray_request = 1'b1;
    wait (stray_done);
    @(posedge clk);
    stray_request = 1'b0;
    repeat (200) @(posedge clk);
    if (engine_credits != 4) begin
      bench_fail($sformatf("credit of the stray beat not returned (%0d credits)", engine_credits));
    end
    wait_copy_after($realtime);
    apb_read(REG_FILL_DROPS, drops);
    if (drops[15:0] != 16'd1) begin
      bench_fail($sformatf("FILL_DROPS reads %0d after one stray beat", drops[15:0]));
    end
    apb_expect(REG_CACHE_MISSES, 32'hFFFFFFFF, expected_counts[3 + 3*utterances],
               "CACHE_MISSES after a stray beat");
    expect_quiet(100, "after a stray fill beat");
  endtask

  // ==========================================================================
  // Case: apb_tap
  // ==========================================================================

  task automatic check_strobes(input logic [11:0] address, input logic [31:0] field, input string name);
    logic [31:0] model;
    logic [31:0] data;
    logic [31:0] mask;
    model = '0;
    apb_write(address, 32'h0);
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = random_word();
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          model[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      apb_write(address, data, 4'(strobe));
      apb_expect(address, field, model, $sformatf("%s after a write with pstrb %b", name, 4'(strobe)));
    end
    mask = 32'hFFFFFFFF;
    apb_write(address, mask);
    apb_expect(address, field, mask, name);
  endtask

  task automatic case_apb_tap();
    logic [31:0] scratch;
    logic [31:0] frames;
    logic [31:0] previous;
    logic [63:0] data;
    logic [63:0] pattern;
    logic [11:0] status;
    logic [11:0] unmapped [4];
    logic [11:0] read_only [9];
    logic [3:0]  codes [4];

    // Reset values
    wait_copy_after($realtime);
    apb_expect(REG_ID, 32'hFFFFFFFF, {16'hB5D5, 8'h01, 8'(beam_width)}, "ID");
    apb_expect(REG_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL");
    apb_expect(REG_FRAMES, 32'hFFFF, 32'h0, "FRAMES at reset");
    apb_expect(REG_SCRATCH, 32'hFFFFFFFF, 32'h0, "SCRATCH at reset");
    apb_expect(REG_STATUS, STATUS_FIELDS, 32'h0, "STATUS at reset");
    apb_expect(REG_FRAME_INDEX, 32'hFFFF, 32'h0, "FRAME_INDEX at reset");
    apb_expect(REG_FORCED_COMMITS, 32'hFFFF, 32'h0, "FORCED_COMMITS at reset");
    apb_expect(REG_FILL_DROPS, 32'hFFFF, 32'h0, "FILL_DROPS at reset");
    apb_expect(REG_CACHE_MISSES, 32'hFFFFFFFF, 32'h0, "CACHE_MISSES at reset");
    apb_expect(REG_LABELS_SENT, 32'hFFFFFFFF, 32'h0, "LABELS_SENT at reset");
    apb_expect(REG_FREE_NODES, 32'h3FF, 32'd512, "FREE_NODES at reset");
    apb_expect(REG_MBIST, MBIST_FIELDS, 32'h0, "MBIST at reset");

    // Byte strobes
    check_strobes(REG_SCRATCH, 32'hFFFFFFFF, "SCRATCH");
    check_strobes(REG_FRAMES, 32'h0000FFFF, "FRAMES");

    // Error responses change nothing
    scratch = random_word();
    frames  = random_word() & 32'hFFFF;
    apb_write(REG_SCRATCH, scratch);
    apb_write(REG_FRAMES, frames);
    unmapped = '{12'h030, 12'h100, 12'h7FC, 12'hFFC};
    for (int index = 0; index < 4; index++) begin
      apb_read(unmapped[index], previous, 1'b1);
      apb_write(unmapped[index], random_word(), 4'hF, 1'b1);
    end
    read_only = '{REG_ID, REG_STATUS, REG_FRAME_INDEX, REG_FORCED_COMMITS, REG_FILL_DROPS,
                  REG_CACHE_MISSES, REG_LABELS_SENT, REG_FREE_NODES, REG_MBIST};
    for (int index = 0; index < 9; index++) begin
      logic [11:0] address;
      address = read_only[index];
      apb_read(address, previous);
      apb_write(address, ~previous, 4'hF, 1'b1);
      apb_expect(address, 32'hFFFFFFFF, previous, $sformatf("register %h after a refused write", address));
    end
    apb_expect(REG_SCRATCH, 32'hFFFFFFFF, scratch, "SCRATCH after refused writes");
    apb_expect(REG_FRAMES, 32'hFFFF, frames, "FRAMES after refused writes");
    apb_expect(REG_STATUS, STATUS_FIELDS, 32'h0, "STATUS after refused writes");
    expect_quiet(50, "after refused writes");

    // TAP: IDCODE from Test-Logic-Reset, then by instruction
    tap_reset();
    tap_data(32, 64'h0, data);
    if (data[31:0] != IDCODE) begin
      bench_fail($sformatf("IDCODE after Test-Logic-Reset is %h", data[31:0]));
    end
    tap_instruction(IR_BYPASS);
    tap_instruction(IR_IDCODE);
    tap_data(32, 64'hFFFFFFFF, data);
    if (data[31:0] != IDCODE) begin
      bench_fail($sformatf("IDCODE is %h", data[31:0]));
    end

    // TAP: BYPASS and the codes that fall back to it
    codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b1010};
    for (int index = 0; index < 4; index++) begin
      logic [3:0] code;
      code    = codes[index];
      pattern = {random_word(), random_word()};
      tap_instruction(code);
      tap_data(24, pattern, data);
      if (data[23:0] != {pattern[22:0], 1'b0}) begin
        bench_fail($sformatf("instruction %b: shifted out %h for %h, expected a one-bit bypass",
                             code, data[23:0], pattern[23:0]));
      end
    end

    // TAP: IDCODE loaded through Pause-IR, after BYPASS
    tap_instruction(IR_BYPASS);
    tap_instruction_paused(IR_IDCODE);
    tap_data(32, 64'h0, data);
    if (data[31:0] != IDCODE) begin
      bench_fail($sformatf("IDCODE loaded through Pause-IR reads %h", data[31:0]));
    end

    // TAP: a DR scan with no Shift-DR leaves IDCODE selected
    tap_data_unshifted();
    tap_data(32, 64'h0, data);
    if (data[31:0] != IDCODE) begin
      bench_fail($sformatf("IDCODE after a DR scan with no shift reads %h", data[31:0]));
    end

    // TAP: an IR scan with no Shift-IR updates the captured 0101, which selects BYPASS
    tap_instruction_unshifted();
    pattern = {random_word(), random_word()};
    tap_data(24, pattern, data);
    if (data[23:0] != {pattern[22:0], 1'b0}) begin
      bench_fail($sformatf("IR scan with no shift: shifted out %h for %h, expected a one-bit bypass",
                           data[23:0], pattern[23:0]));
    end

    // TAP: MBIST status before any run
    tap_mbist_status(status);
    if (status != 12'h0) begin
      bench_fail($sformatf("MBIST_STATUS %h before any run", status));
    end
    tap_reset();

    // A second start while busy is ignored
    for (int u = 0; u < utterances; u++) begin
      if (u == 0 && frames_of(0) > 0) begin
        if (flags_of(u)[1]) begin
          bench_fail("utterance 0 of apb_tap is aborted");
        end
        prepare(u);
        apb_write(REG_FRAMES, frames_of(u));
        send_start();
        while (!first_state_seen) begin
          @(posedge clk);
        end
        apb_write(REG_CTRL, 32'h1, 4'h1);
        await_closing(u);
        check_closed(u);
        commit_cache_model(u);
        expect_quiet(300, "after a start written while busy");
      end else begin
        if (flags_of(u)[1]) begin
          bench_fail($sformatf("utterance %0d of apb_tap is aborted", u));
        end
        run_utterance(u);
      end
    end
    check_totals();
    apb_expect(REG_SCRATCH, 32'hFFFFFFFF, scratch, "SCRATCH after decoding");

    // TAP update edge
    rules_time(200us);
    run_rules("apb_tap");
    rules_end();
  endtask

  // ==========================================================================
  // Case: ties
  // ==========================================================================

  // With lbl_ready held low the label queue fills and the commit pass waits,
  // so the decoding stops at a frame change before its last state.
  task automatic await_label_stall(input int u);
    longint deadline;
    int     quiet;
    int     beats;
    deadline = longint'(cycle) + utterance_budget;
    quiet    = 0;
    beats    = state_beats_seen;
    while (quiet < 2000) begin
      @(posedge clk);
      quiet = (state_beats_seen == beats) ? quiet + 1 : 0;
      beats = state_beats_seen;
      if (longint'(cycle) > deadline) begin
        bench_fail($sformatf("utterance %0d: decoding never stopped with lbl_ready held low", u));
      end
    end
    if (state_pointer >= state_limit) begin
      bench_fail($sformatf("utterance %0d sent every state with lbl_ready held low", u));
    end
    if (!lbl_valid) begin
      bench_fail($sformatf("utterance %0d stopped with no label word offered", u));
    end
    wait_copy_after($realtime);
    apb_expect(REG_STATUS, STATUS_FIELDS, STATUS_BUSY, "STATUS while the label queue is full");
    apb_expect(REG_LABELS_SENT, 32'hFFFFFFFF, 32'h0, "LABELS_SENT while the label queue is full");
    $display("utterance %0d stopped after %0d of %0d states with lbl_ready held low",
             u, state_pointer - utterance_state_start[u], state_limit - utterance_state_start[u]);
  endtask

  task automatic case_ties();
    for (int u = 0; u < utterances; u++) begin
      if (flags_of(u)[1]) begin
        bench_fail($sformatf("utterance %0d of ties is aborted", u));
      end
      if (u != 0) begin
        run_utterance(u);
        continue;
      end
      if (flags_of(u)[0]) begin
        core_reset(core_reset_cycles());
        apb_idle(4);
      end
      prepare(u);
      if (label_limit - label_pointer < 18) begin
        bench_fail("utterance 0 of ties has too few label words to fill the label queue");
      end
      apb_write(REG_FRAMES, frames_of(u));
      label_stall = 1'b1;
      send_start();
      confirm_start();
      await_label_stall(u);
      label_stall = 1'b0;
      await_closing(u);
      check_closed(u);
      commit_cache_model(u);
    end
    check_totals();
  endtask

  // ==========================================================================
  // Case: mbist
  // ==========================================================================

  task automatic check_mbist_idle(input string context_name);
    logic [11:0] status;
    apb_idle(COPY_AGE);
    apb_expect(REG_MBIST, MBIST_FIELDS, 32'h0, {"MBIST register ", context_name});
    apb_expect(REG_STATUS, STATUS_LOCKED, 32'h0, {"LOCKED ", context_name});
    tap_mbist_status(status);
    if (status != 12'h0) begin
      bench_fail($sformatf("MBIST_STATUS %h %s", status, context_name));
    end
  endtask

  // Polls MBIST_STATUS until the run has ended, so the time returned is at
  // most one poll late.
  task automatic await_mbist_done(output realtime done_time);
    logic [11:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_idle(40);
      tap_mbist_status(status);
      polls = polls + 1;
      if (polls > 400) begin
        bench_fail($sformatf("MBIST not done, MBIST_STATUS %h", status));
      end
    end while (!status[10] || status[11]);
    done_time = $realtime;
    if (status != MBIST_STATUS_DONE) begin
      bench_fail($sformatf("MBIST_STATUS %h after the run, expected done with no fail", status));
    end
  endtask

  // Checks the result of a finished run on the APB side.
  task automatic check_mbist_result(input logic [31:0] status_expected, input string context_name);
    logic [31:0] register;
    apb_idle(COPY_AGE);
    apb_read(REG_MBIST, register);
    if ((register & MBIST_FIELDS) != MBIST_DONE) begin
      bench_fail($sformatf("MBIST register %h %s, expected done with no fail", register, context_name));
    end
    apb_expect(REG_STATUS, STATUS_FIELDS, status_expected, {"STATUS ", context_name});
  endtask

  // Sends MBIST_RUN and returns when Update-DR has passed.
  task automatic tap_mbist_run(output realtime update_time);
    logic [63:0] unused;
    tap_instruction(IR_MBIST_RUN);
    tap_data(1, 64'h1, unused);
    update_time = $realtime;
  endtask

  // Waits until MBIST_STATUS shows a run in progress.
  task automatic await_mbist_running(input string context_name);
    logic [11:0] status;
    for (int poll = 0; poll < 4; poll++) begin
      tap_mbist_status(status);
      if (status[11]) begin
        return;
      end
    end
    bench_fail($sformatf("MBIST_STATUS %h, no run started %s", status, context_name));
  endtask

  // MBIST_RUN while LOCKED starts a new run, which locks the slice again and
  // returns the run's length.
  task automatic mbist_rerun(input logic [31:0] status_locked, output realtime length);
    realtime update_time;
    realtime done_time;
    tap_mbist_run(update_time);
    await_mbist_running("after MBIST_RUN while LOCKED");
    await_mbist_done(done_time);
    length = done_time - update_time;
    check_mbist_result(status_locked, "after a run started while LOCKED");
    $display("MBIST run started while LOCKED took %0t", length);
  endtask

  // MBIST_RUN while running is ignored: a run with a second request in its
  // middle ends as if there were none, not one run length after the request.
  task automatic mbist_run_twice(input logic [31:0] status_locked, input realtime length);
    realtime first_time;
    realtime second_time;
    realtime done_time;
    tap_mbist_run(first_time);
    await_mbist_running("before a second MBIST_RUN");
    while ($realtime < first_time + length / 2.0) begin
      @(posedge apb_pclk);
    end
    tap_mbist_run(second_time);
    await_mbist_done(done_time);
    if (done_time - first_time > length * 1.25 || done_time - first_time < length * 0.75) begin
      bench_fail($sformatf("MBIST_RUN while running: done %0t after the first request and %0t after the second, a run takes %0t",
                           done_time - first_time, done_time - second_time, length));
    end
    check_mbist_result(status_locked, "after MBIST_RUN while running");
  endtask

  // After MBIST nothing moves until rst_n, even when asked, and a new MBIST
  // run may start.
  task automatic check_locked(input logic [31:0] status_locked, input logic run_twice);
    realtime length;
    traffic_refused = 1'b1;
    if (jnt_lp_ready) begin
      bench_fail("jnt_lp_ready high after MBIST");
    end
    mark_start();
    apb_write(REG_FRAMES, frames_of(0));
    apb_write(REG_CTRL, 32'h1, 4'h1);
    apb_idle(300);
    apb_expect(REG_STATUS, STATUS_FIELDS, status_locked, "STATUS after a start while LOCKED");
    mbist_rerun(status_locked, length);
    if (run_twice) begin
      mbist_run_twice(status_locked, length);
    end
    if (states_seen != states_before || labels_seen != labels_before) begin
      bench_fail("traffic after MBIST");
    end
    traffic_refused = 1'b0;
  endtask

  // MBIST_RUN while a miss request waits for prd_req_ready. The request is
  // outstanding, so the run must not begin before the engine takes it,
  // however long that is held off.
  task automatic mbist_during_request();
    logic [11:0] status;
    realtime     done_time;
    int          guard;

    tap_reset();
    tap_arm_mbist_run();
    rewind(0);
    apb_write(REG_FRAMES, frames_of(0));
    send_start();
    confirm_start();

    // Next miss after the first state
    request_hold = 1'b1;
    @(posedge clk);
    guard = 0;
    while (!(prd_req_valid && !prd_req_ready)) begin
      @(posedge clk);
      guard = guard + 1;
      if (guard > 20000) begin
        bench_fail("no miss request after a reset cleared the cache");
      end
    end
    ready_rule_on = 1'b0;
    tap_mbist_update();

    // Held for longer than a whole run
    apb_idle(8000);
    if (!prd_req_valid) begin
      bench_fail("prd_req_valid dropped before prd_req_ready");
    end
    tap_mbist_status(status);
    if (status[10]) begin
      bench_fail($sformatf("MBIST_STATUS %h, MBIST ran while a miss request waited for prd_req_ready", status));
    end

    request_hold = 1'b0;
    await_mbist_done(done_time);
    if (state_partial) begin
      bench_fail("a state was cut off by MBIST");
    end
    if (fill_pending) begin
      bench_fail("a fill was left outstanding by MBIST");
    end
    if (engine_credits != 4) begin
      bench_fail($sformatf("prediction engine holds %0d credits after MBIST, expected 4", engine_credits));
    end
    check_mbist_result(STATUS_LOCKED, "after MBIST with a miss request held");
    check_locked(STATUS_LOCKED, 1'b0);
  endtask

  task automatic replay_first();
    rewind(0);
    cache_clear();
    apb_write(REG_FRAMES, frames_of(0));
    send_start();
    confirm_start();
    await_closing(0);
    check_closed(0);
    commit_cache_model(0);
  endtask

  task automatic case_mbist();
    int          kind;
    int          position;
    tap_state_t  parking [4];
    logic [63:0] unused;
    realtime     update_time;
    realtime     done_time;

    if (flags_of(0)[1]) begin
      bench_fail("utterance 0 of mbist is aborted");
    end
    run_all();

    // No start without Test-Logic-Reset since rst_n
    core_reset(core_reset_cycles());
    tap_instruction(IR_MBIST_RUN);
    tap_data(1, 64'h1, unused);
    check_mbist_idle("after MBIST_RUN with no Test-Logic-Reset since rst_n");

    // A TAP left ready to start, then rst_n: still no start
    tap_reset();
    tap_arm_mbist_run();
    parking = '{SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR};
    case (parking[random_range(0, 3)])
      EXIT1_DR: tap_move(1'b1);
      PAUSE_DR: begin tap_move(1'b1); tap_move(1'b0); end
      EXIT2_DR: begin tap_move(1'b1); tap_move(1'b0); tap_move(1'b1); end
      default:  ;
    endcase
    $display("TAP parked in %s across rst_n", tap_state.name());
    core_reset(core_reset_cycles());
    tap_mbist_update();
    check_mbist_idle("after rst_n with MBIST_RUN pending");
    replay_first();

    // MBIST from idle
    ready_rule_on = 1'b0;
    tap_reset();
    tap_mbist_run(update_time);
    await_mbist_done(done_time);
    check_mbist_result(STATUS_LOCKED | STATUS_DONE, "after MBIST from idle");
    check_locked(STATUS_LOCKED | STATUS_DONE, 1'b1);
    core_reset(core_reset_cycles());
    ready_rule_on = 1'b1;
    check_mbist_idle("after rst_n following MBIST");
    apb_expect(REG_FREE_NODES, 32'h3FF, 32'd512, "FREE_NODES after MBIST and rst_n");
    replay_first();

    // MBIST in the middle of an utterance
    core_reset(core_reset_cycles());
    tap_reset();
    tap_arm_mbist_run();
    rewind(0);
    apb_write(REG_FRAMES, frames_of(0));
    send_start();
    confirm_start();
    kind = ON_STATE;
    choose_trigger(kind, position);
    wait_trigger(kind, position);
    ready_rule_on = 1'b0;
    tap_mbist_update();
    $display("MBIST requested after %0d of %0d states", state_pointer - utterance_state_start[0],
             state_limit - utterance_state_start[0]);
    await_mbist_done(done_time);
    if (state_partial) begin
      bench_fail("a state was cut off by MBIST");
    end
    if (fill_pending) begin
      bench_fail("a fill was left outstanding by MBIST");
    end

    // The abandoned utterance is neither busy nor done.
    check_mbist_result(STATUS_LOCKED, "after MBIST in the middle of an utterance");
    check_locked(STATUS_LOCKED, 1'b0);
    core_reset(core_reset_cycles());
    mbist_during_request();
    core_reset(core_reset_cycles());
    ready_rule_on = 1'b1;
    replay_first();
    apb_expect(REG_CACHE_MISSES, 32'hFFFFFFFF, utterance_misses[0], "CACHE_MISSES after the replay");

    // MBIST during decoding with a one-state joint engine
    rules_time(500us);
    run_rules("mbist");
    rules_end();
  endtask

  // ==========================================================================
  // Case: reset_core
  // ==========================================================================

  // rst_n inside a start crossing: the start is taken before the reset or
  // never, and the utterance is expected again from its beginning.
  task automatic reset_in_start_crossing(input int u);
    send_start();
    repeat (random_range(0, 6)) @(posedge clk);
    #(period_ns * 0.3);
    core_reset_now(core_reset_cycles());
    if (state_pointer != utterance_state_start[u]) begin
      $display("start was taken before rst_n, %0d states sent", state_pointer - utterance_state_start[u]);
    end
    rewind(u);
    mark_start();
    expect_quiet(300, "after rst_n in a start crossing");
    apb_expect(REG_STATUS, STATUS_FIELDS, 32'h0, "STATUS after rst_n in a start crossing");
  endtask

  task automatic case_reset_core();
    int          kind;
    int          position;
    int          aborts;
    logic        started;
    logic [31:0] scratch;
    logic [31:0] scratch_read;
    logic        error;

    aborts  = 0;
    started = 1'b0;
    for (int u = 0; u < utterances; u++) begin
      if (!started && u > 0 && flags_of(u)[0]) begin
        cache_clear();
        prepare(u);
        apb_write(REG_FRAMES, frames_of(u));
        reset_in_start_crossing(u);
        send_start();
      end else if (!started) begin
        prepare(u);
        apb_write(REG_FRAMES, frames_of(u));
        send_start();
      end
      started = 1'b0;

      if (flags_of(u)[1]) begin
        // FRAMES written during decoding takes effect at the next start.
        if (u + 1 < utterances) begin
          apb_write(REG_FRAMES, frames_of(u + 1));
        end
        kind = aborts % 4;
        choose_trigger(kind, position);
        $display("utterance %0d: rst_n at transfer %0d of kind %0d", u, position, kind);
        wait_trigger(kind, position);
        core_reset_now(core_reset_cycles());
        skip_aborted(u);
        aborts = aborts + 1;

        // The next start is the first access after the release.
        if (u + 1 < utterances) begin
          prepare(u + 1);
          send_start();
          confirm_start();
          started = 1'b1;
        end
      end else begin
        await_closing(u);
        check_closed(u);
        commit_cache_model(u);
      end
    end
    if (aborts == 0) begin
      bench_fail("reset_core has no aborted utterance");
    end
    check_totals();

    // Replays of the first utterance: rst_n in the start crossing, then
    // aborts restarted by the first access after the release
    apb_write(REG_FRAMES, frames_of(0));
    core_reset(core_reset_cycles());
    rewind(0);
    reset_in_start_crossing(0);
    for (int trigger = ON_STATE; trigger <= ON_LABEL + 1; trigger++) begin
      rewind(0);
      send_start();
      confirm_start();
      if (trigger > ON_LABEL) begin
        break;
      end
      kind = trigger;
      choose_trigger(kind, position);
      $display("replay of utterance 0: rst_n at transfer %0d of kind %0d", position, kind);
      wait_trigger(kind, position);
      core_reset_now(core_reset_cycles());
      if (miss_pointer > utterance_miss_start[0] + utterance_misses[0]) begin
        bench_fail("aborted replay sent more misses than the utterance has");
      end
    end
    await_closing(0);
    check_closed(0);
    apb_expect(REG_CACHE_MISSES, 32'hFFFFFFFF, utterance_misses[0], "CACHE_MISSES after the replay");

    // A long core reset, read from the APB side
    scratch = random_word();
    apb_write(REG_SCRATCH, scratch);
    apb_write(REG_FRAMES, 32'h1234);
    fork
      core_reset_now(200 * int'(APB_PERIOD / period_ns));
    join_none
    apb_idle(COPY_AGE + 8);
    apb_expect(REG_STATUS, STATUS_FIELDS, STATUS_CORE_IN_RESET, "STATUS during rst_n");
    apb_expect(REG_FRAME_INDEX, 32'hFFFF, 32'h0, "FRAME_INDEX during rst_n");
    apb_expect(REG_FORCED_COMMITS, 32'hFFFF, 32'h0, "FORCED_COMMITS during rst_n");
    apb_expect(REG_CACHE_MISSES, 32'hFFFFFFFF, 32'h0, "CACHE_MISSES during rst_n");
    apb_expect(REG_LABELS_SENT, 32'hFFFFFFFF, 32'h0, "LABELS_SENT during rst_n");
    apb_expect(REG_FREE_NODES, 32'h3FF, 32'h0, "FREE_NODES during rst_n");
    apb_expect(REG_FILL_DROPS, 32'hFFFF, 32'h0, "FILL_DROPS during rst_n");
    apb_expect(REG_MBIST, MBIST_FIELDS, 32'h0, "MBIST during rst_n");
    apb_expect(REG_SCRATCH, 32'hFFFFFFFF, scratch, "SCRATCH during rst_n");
    apb_expect(REG_FRAMES, 32'hFFFF, 32'h1234, "FRAMES during rst_n");
    mark_start();
    apb_access(1'b1, REG_CTRL, 32'h1, 4'h1, scratch_read, error);
    if (error !== 1'b1) begin
      bench_fail($sformatf("START written during rst_n completed with pslverr %b, expected 1", error));
    end
    wait (rst_n);
    expect_quiet(300, "after a start written during rst_n");
    apb_expect(REG_STATUS, STATUS_FIELDS, 32'h0, "STATUS after a start written during rst_n");
    apb_expect(REG_SCRATCH, 32'hFFFFFFFF, scratch, "SCRATCH after rst_n");

    // Core reset rules
    rules_time(300us);
    run_rules("reset_core");
    rules_end();
  endtask

  // ==========================================================================
  // Case: reset_apb
  // ==========================================================================

  task automatic case_reset_apb();
    int          position;
    int          kind;
    logic [31:0] scratch;

    // APB reset in each cycle of a start crossing
    for (int offset = 0; offset < 10; offset++) begin
      empty_start();
      repeat (offset) @(posedge apb_pclk);
      #(APB_PERIOD * real'(random_range(5, 95)) / 100.0);
      apb_reset_now(apb_reset_cycles());
      apb_idle(4);
      if (closings_seen == closings_before) begin
        apb_idle(100);
      end
      if (closings_seen == closings_before) begin
        apb_expect(REG_STATUS, STATUS_BUSY | STATUS_START_PENDING, 32'h0, "STATUS after an APB reset in a start crossing");
        expect_quiet(200, "after an APB reset in a start crossing");
        $display("start crossing, APB reset at offset %0d: start not taken", offset);
        send_start();
      end else begin
        $display("start crossing, APB reset at offset %0d: start taken", offset);
      end
      empty_finish();
      expect_quiet(60, "after an empty utterance");
    end

    // APB reset in each cycle of a status copy
    for (int offset = 0; offset < 24; offset++) begin
      empty_start();
      while (closings_seen == closings_before) begin
        @(posedge apb_pclk);
      end
      repeat (offset) @(posedge apb_pclk);
      #(APB_PERIOD * real'(random_range(5, 95)) / 100.0);
      apb_reset_now(apb_reset_cycles());
      apb_idle(COPY_AGE + 12);
      apb_expect(REG_STATUS, STATUS_FIELDS, STATUS_DONE, $sformatf("STATUS after an APB reset %0d cycles into a copy", offset));
      apb_expect(REG_LABELS_SENT, 32'hFFFFFFFF, 32'h1, "LABELS_SENT after an APB reset");
      apb_expect(REG_FRAMES, 32'hFFFF, 32'h0, "FRAMES after an APB reset");
      expect_quiet(20, "after an APB reset in a status copy");
      empty_mode = 1'b0;
    end

    // Utterances, with an APB reset in the middle of the first
    scratch = random_word() | 32'h1;
    apb_write(REG_SCRATCH, scratch);
    for (int u = 0; u < utterances; u++) begin
      if (flags_of(u)[1]) begin
        bench_fail($sformatf("utterance %0d of reset_apb is aborted", u));
      end
      if (flags_of(u)[0]) begin
        core_reset(core_reset_cycles());
        apb_idle(4);
      end
      prepare(u);
      apb_write(REG_FRAMES, frames_of(u));
      send_start();
      confirm_start();
      if (u == 0 && frames_of(u) > 0) begin
        while (!first_state_seen) begin
          @(posedge clk);
        end
        repeat (random_range(50, 400)) @(posedge clk);
        apb_reset_now(apb_reset_cycles());
        apb_expect(REG_SCRATCH, 32'hFFFFFFFF, 32'h0, "SCRATCH after an APB reset");
      end
      await_closing(u);
      check_closed(u);
      commit_cache_model(u);
    end
    check_totals();

    // Both resets together at a random point of a replay of the first
    // utterance, then the replay again in full
    apb_write(REG_FRAMES, frames_of(0));
    core_reset(core_reset_cycles());
    rewind(0);
    send_start();
    confirm_start();
    kind = random_range(ON_FILL, ON_LABEL);
    choose_trigger(kind, position);
    $display("replay of utterance 0: both resets at transfer %0d of kind %0d", position, kind);
    wait_trigger(kind, position);
    both_resets_now();
    if (miss_pointer > utterance_miss_start[0] + utterance_misses[0]) begin
      bench_fail("aborted replay sent more misses than the utterance has");
    end
    apb_idle(4);
    mark_start();
    expect_quiet(300, "after both resets");
    apb_expect(REG_STATUS, STATUS_FIELDS, 32'h0, "STATUS after both resets");
    apb_expect(REG_FRAMES, 32'hFFFF, 32'h0, "FRAMES after both resets");
    rewind(0);
    apb_write(REG_FRAMES, frames_of(0));
    send_start();
    confirm_start();
    await_closing(0);
    check_closed(0);
    apb_expect(REG_CACHE_MISSES, 32'hFFFFFFFF, utterance_misses[0], "CACHE_MISSES after the replay");

    // APB reset rules
    rules_time(300us);
    run_rules("reset_apb");
    rules_end();
  endtask

  // ==========================================================================
  // Reset and MBIST rules
  // ==========================================================================

  // These hold at any BEAM_WIDTH, so their utterances come from fixed engine
  // settings, and states and labels are counted but not compared. They follow
  // the utterances of reset_apb, reset_core, apb_tap and mbist, and run alone
  // as the procedures apb_ready, start_arming, status_copy, tap_update and
  // mbist_drain, where +part=NAME keeps a single part.
  string part_name = "";

  function automatic logic part_on(input string name);
    return part_name == "" || part_name == name;
  endfunction

  function automatic logic case_free(input string name);
    return name == "apb_ready" || name == "start_arming" || name == "status_copy" ||
           name == "tap_update" || name == "mbist_drain";
  endfunction

  // Back to an idle slice after rst_n, as the case found it
  task automatic rules_end();
    tck_period     = TCK_PERIOD;
    joint_hold_one = 1'b0;
    joint_lp_hold  = 1'b0;
    core_reset(core_reset_cycles());
    apb_idle(4);
    ready_rule_on  = 1'b1;
    free_decode    = 1'b0;
    empty_mode     = 1'b0;
  endtask

  task automatic free_configure();
    engine_seed         = 32'h9500;
    engine_context_mask = 22'h3FFFFF;
    engine_floor        = 16'h0;
    engine_shift        = 8'd15;
    engine_blank_bias   = 8'd8;
    engine_pressure     = 8'd0;
    engine_rule         = 2'(RULE_FORMULA);
    free_decode         = 1'b1;
    empty_mode          = 1'b0;
  endtask

  task automatic free_closing(input longint limit, input string context_name);
    longint deadline;
    deadline = longint'(cycle) + limit;
    while (closings_seen == closings_before) begin
      @(posedge clk);
      if (longint'(cycle) > deadline) begin
        bench_fail($sformatf("%s: no closing beat within %0d clk cycles (%0d states sent)",
                             context_name, limit, states_seen - states_before));
      end
    end
  endtask

  // A whole utterance of the given frames from FRAMES to its closing beat
  task automatic free_utterance(input int frames);
    free_configure();
    free_frames = frames;
    apb_write(REG_FRAMES, frames);
    send_start();
    free_closing(40000 + 20000 * frames, $sformatf("utterance of %0d frames", frames));
    wait_copy_after(closing_time);
    apb_expect(REG_FRAME_INDEX, 32'hFFFF, frames, "FRAME_INDEX after an utterance");
  endtask

  function automatic logic [11:0] core_register(input int index);
    case (index)
      0:       return REG_STATUS;
      1:       return REG_CACHE_MISSES;
      2:       return REG_LABELS_SENT;
      3:       return REG_FRAME_INDEX;
      4:       return REG_FORCED_COMMITS;
      5:       return REG_FILL_DROPS;
      6:       return REG_FREE_NODES;
      default: return REG_MBIST;
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_STATUS:         return "STATUS";
      REG_CACHE_MISSES:   return "CACHE_MISSES";
      REG_LABELS_SENT:    return "LABELS_SENT";
      REG_FRAME_INDEX:    return "FRAME_INDEX";
      REG_FORCED_COMMITS: return "FORCED_COMMITS";
      REG_FILL_DROPS:     return "FILL_DROPS";
      REG_FREE_NODES:     return "FREE_NODES";
      REG_MBIST:          return "MBIST";
      default:            return $sformatf("register %h", address);
    endcase
  endfunction

  // apb_presetn is asserted after an edge, held for the minimum length and
  // released half a cycle after edge e0. One access is made with its setup
  // sampled at edge e<setup_edge>, e0 being the last edge of the reset.
  task automatic apb_reset_access(input  int          setup_edge,
                                  input  logic        write,
                                  input  logic [11:0] address,
                                  input  logic [31:0] data,
                                  output logic [31:0] read_data,
                                  output logic        error,
                                  output int          waits);
    int cycles;
    cycles = apb_reset_cycles();
    @(posedge apb_pclk);
    #(APB_HOLD);
    apb_presetn = 1'b0;
    fork
      begin
        repeat (cycles) @(posedge apb_pclk);
        #(APB_PERIOD * 0.5);
        apb_presetn     = 1'b1;
        apb_reset_ended = $realtime;
      end
      begin
        repeat (cycles + setup_edge - 1) @(posedge apb_pclk);
        #(APB_HOLD);
        apb_transfer(write, address, data, 4'hF, 1'b1, read_data, error);
        waits = apb_waits;
      end
    join
  endtask

  // apb_pready is low while apb_presetn is low, checked from the first
  // apb_pclk edge of the reset, so a registered apb_pready may take that edge.
  logic ready_watch = 1'b0;
  int   reset_apb_edges = 0;

  always @(posedge apb_pclk) begin
    reset_apb_edges = apb_presetn ? 0 : reset_apb_edges + 1;
  end

  always @(negedge apb_pclk) begin
    if (ready_watch && !apb_presetn && reset_apb_edges > 0 && apb_pready !== 1'b0) begin
      bench_fail($sformatf("apb_pready is %b while apb_presetn is low (%0d apb_pclk edges into the reset)",
                           apb_pready, reset_apb_edges));
    end
  end

  realtime ready_fall_time = 0;

  always @(negedge jnt_lp_ready) begin
    ready_fall_time = $realtime;
  end

  // A state is open from the offer of its first beat to the handshake of its
  // last. While one is open, a quiesce keeps jnt_lp_ready high.
  logic    state_open   = 1'b0;
  logic    timing_watch = 1'b0;
  string   timing_upset = "";

  always @(posedge clk) begin
    if (!rst_n || (jnt_st_valid && jnt_st_ready && jnt_st_hdr[9:8] == 2'd3)) begin
      state_open <= 1'b0;
    end else if (jnt_st_valid) begin
      state_open <= 1'b1;
    end
    if (timing_watch && timing_upset == "" && (jnt_st_valid || state_open || prd_req_valid || fill_pending)) begin
      timing_upset = $sformatf("at %0t st_valid %b, state open %b, req_valid %b, fill outstanding %b",
                               $realtime, jnt_st_valid, state_open, prd_req_valid, fill_pending);
    end
  end

  // Polls the MBIST register until done, from the given time on.
  task automatic await_mbist_register(input realtime moment, input longint limit, input string context_name,
                                      output logic [31:0] register, output longint cycles);
    longint deadline;
    deadline = longint'(cycle) + limit;
    forever begin
      apb_read(REG_MBIST, register);
      cycles = longint'(($realtime - moment) / period_ns);
      if (register & MBIST_DONE) begin
        break;
      end
      if (longint'(cycle) > deadline) begin
        bench_fail($sformatf("%s: MBIST register %h %0d clk cycles after the falling TCK edge in Update-DR, MBIST not done",
                             context_name, register, cycles));
      end
      apb_idle(20);
    end
  endtask

  // ==========================================================================
  // APB ready
  // ==========================================================================

  task automatic rule_apb_ready();
    logic [31:0] id_value;
    logic [31:0] data;
    logic [31:0] written;
    logic        error;
    int          waits;

    id_value    = {16'hB5D5, 8'h01, 8'(beam_width)};
    ready_watch = part_on("ready");
    apb_expect(REG_ID, 32'hFFFFFFFF, id_value, "ID");
    if (ready_watch) begin
      apb_reset_now(apb_reset_cycles());
      apb_idle(4);
    end

    // ID read with its setup at each edge around the release
    for (int setup_edge = 0; setup_edge <= 3 && part_on("read"); setup_edge++) begin
      apb_reset_access(setup_edge, 1'b0, REG_ID, 32'h0, data, error, waits);
      $display("ID read with setup at e%0d of an APB reset: %h, pslverr %b, %0d wait states",
               setup_edge, data, error, waits);
      if (data !== id_value || error !== 1'b0) begin
        bench_fail($sformatf("ID read with setup at e%0d of an APB reset returned %h with pslverr %b, expected %h with 0",
                             setup_edge, data, error, id_value));
      end
      if (setup_edge <= 1 && waits == 0) begin
        bench_fail($sformatf("ID read with setup at e%0d of an APB reset completed with apb_pready high while the APB logic was in reset",
                             setup_edge));
      end
    end

    // SCRATCH written with its setup at each edge around the release
    for (int setup_edge = 0; setup_edge <= 3 && part_on("write"); setup_edge++) begin
      written = 32'h5A5A0001 + (setup_edge << 8);
      apb_write(REG_SCRATCH, ~written);
      apb_reset_access(setup_edge, 1'b1, REG_SCRATCH, written, data, error, waits);
      $display("SCRATCH write with setup at e%0d of an APB reset: pslverr %b, %0d wait states",
               setup_edge, error, waits);
      if (error !== 1'b0) begin
        bench_fail($sformatf("SCRATCH write with setup at e%0d of an APB reset: pslverr %b", setup_edge, error));
      end
      apb_read(REG_SCRATCH, data);
      if (data !== written) begin
        bench_fail($sformatf("SCRATCH reads %h after a write of %h with setup at e%0d of an APB reset",
                             data, written, setup_edge));
      end
    end
    ready_watch = 1'b0;
  endtask

  // ==========================================================================
  // START around resets
  // ==========================================================================

  // START while the core is in reset is refused.
  task automatic rule_start_refused();
    logic [31:0] unused;
    logic        error;
    empty_mode = 1'b1;
    apb_write(REG_FRAMES, 32'h0);
    fork
      core_reset_now(100 * int'(APB_PERIOD / period_ns));
    join_none
    apb_idle(8);
    mark_start();
    apb_access(1'b1, REG_CTRL, 32'h1, 4'hF, unused, error);
    if (error !== 1'b1) begin
      bench_fail($sformatf("START written during rst_n completed with pslverr %b, expected 1", error));
    end
    wait (rst_n);
    expect_quiet(300, "after a START refused during rst_n");
    apb_expect(REG_STATUS, STATUS_FIELDS, 32'h0, "STATUS after a START refused during rst_n");
    empty_mode = 1'b0;
  endtask

  // START after an APB reset alone, the core idle
  task automatic rule_start_after_apb_reset();
    logic [31:0] unused;
    logic [31:0] status;
    logic        error;
    int          waits;
    longint      deadline;
    for (int setup_edge = 1; setup_edge <= 8; setup_edge++) begin
      empty_mode = 1'b1;
      mark_start();
      apb_reset_access(setup_edge, 1'b1, REG_CTRL, 32'h1, unused, error, waits);
      $display("START with setup at e%0d after an APB reset: pslverr %b, %0d wait states",
               setup_edge, error, waits);
      if (error !== 1'b0) begin
        bench_fail($sformatf("START with setup at e%0d after an APB reset: pslverr %b with the core running",
                             setup_edge, error));
      end
      deadline = longint'(cycle) + 2000;
      while (closings_seen == closings_before) begin
        @(posedge clk);
        if (longint'(cycle) > deadline) begin
          apb_read(REG_STATUS, status);
          bench_fail($sformatf("START with setup at e%0d after an APB reset completed with pslverr 0 and was lost: no closing beat within 2,000 clk cycles (STATUS %h)",
                               setup_edge, status));
        end
      end
      empty_finish();
    end
  endtask

  // START around the release of rst_n alone, FRAMES 1
  task automatic rule_start_after_core_reset();
    logic [31:0] unused;
    logic [31:0] status;
    logic        error;
    realtime     release_time;
    realtime     done_time;
    longint      deadline;

    free_configure();
    free_frames = 1;
    apb_write(REG_FRAMES, 32'h1);
    for (int trial = 0; trial < 16; trial++) begin
      @(posedge clk);
      #(period_ns * 0.4);
      core_reset_now(32);
      release_time = $realtime;
      #(APB_PERIOD * 0.37 * real'(trial));
      mark_start();
      apb_access(1'b1, REG_CTRL, 32'h1, 4'hF, unused, error);
      done_time = $realtime;
      $display("START set up %.2f and completed %.2f apb_pclk cycles after the release of rst_n: pslverr %b, %0d wait states",
               (apb_setup_time - release_time) / APB_PERIOD, ($realtime - release_time) / APB_PERIOD,
               error, apb_waits);
      if (error === 1'b1) begin
        if (apb_setup_time > release_time + 2.0 * APB_PERIOD) begin
          bench_fail($sformatf("START set up %.2f apb_pclk cycles after the release of rst_n was refused",
                               (apb_setup_time - release_time) / APB_PERIOD));
        end
        repeat (3000) @(posedge clk);
        if (state_beats_seen != state_beats_before || closings_seen != closings_before) begin
          bench_fail("a START refused with pslverr 1 started an utterance");
        end
        wait_copy_after($realtime);
        apb_expect(REG_STATUS, STATUS_FIELDS, 32'h0, "STATUS after a refused START");
        continue;
      end
      if (error !== 1'b0) begin
        bench_fail($sformatf("START after the release of rst_n: pslverr %b", error));
      end
      deadline = longint'(cycle) + 3000;
      while (state_beats_seen == state_beats_before) begin
        @(posedge clk);
        if (longint'(cycle) > deadline) begin
          apb_read(REG_STATUS, status);
          bench_fail($sformatf("START completed with pslverr 0 %.2f apb_pclk cycles after the release of rst_n was lost: no state beat within 3,000 clk cycles (STATUS %h)",
                               (done_time - release_time) / APB_PERIOD, status));
        end
      end
      free_closing(40000, "START after the release of rst_n");
      wait_copy_after(closing_time);
      apb_expect(REG_STATUS, STATUS_FIELDS, STATUS_DONE, "STATUS after the utterance started after rst_n");
      apb_expect(REG_FRAME_INDEX, 32'hFFFF, 32'h1, "FRAME_INDEX after the utterance started after rst_n");
    end
    free_decode = 1'b0;
  endtask

  // ==========================================================================
  // Status copy
  // ==========================================================================

  // Registers read back to back from setup edge e<setup_edge> of an APB
  // reset, each of which must hold the value read before the reset.
  task automatic status_after_apb_reset(input int setup_edge, input logic [31:0] values [8],
                                        input string context_name);
    logic [31:0] data;
    logic        error;
    int          waits;
    int          index;
    int          reads;
    reads = 2 * COPY_AGE / 3;
    for (int read = 0; read < reads; read++) begin
      index = (read < 6) ? read % 3 : read % 8;
      if (read == 0) begin
        apb_reset_access(setup_edge, 1'b0, core_register(index), 32'h0, data, error, waits);
      end else begin
        #(APB_HOLD + 0.1);
        apb_transfer(1'b0, core_register(index), 32'h0, 4'h0, 1'b1, data, error);
      end
      if (error !== 1'b0 || data !== values[index]) begin
        bench_fail($sformatf("%s, read %0d from setup at e%0d of an APB reset: %s reads %h (pslverr %b), expected %h as before the reset",
                             context_name, read, setup_edge, register_name(core_register(index)),
                             data, error, values[index]));
      end
    end
  endtask

  task automatic snapshot_core(output logic [31:0] values [8]);
    wait_copy_after($realtime);
    for (int index = 0; index < 8; index++) begin
      apb_read(core_register(index), values[index]);
    end
  endtask

  // Registers read back to back from the assertion of rst_n for 32 clk
  // cycles. From the third apb_pclk edge after the assertion no core field
  // may show its old value, and CORE_IN_RESET, once read 0, stays 0.
  task automatic status_after_core_reset(input string context_name);
    realtime     assert_time;
    logic [31:0] data;
    logic        error;
    logic        out_of_reset;
    int          index;

    @(posedge clk);
    #(period_ns * 0.4);
    assert_time  = $realtime;
    out_of_reset = 1'b0;
    fork
      core_reset_now(32);
    join_none
    for (int read = 0; read < 3 * COPY_AGE; read++) begin
      index = (read < 30) ? read % 3 : read % 8;
      apb_transfer(1'b0, core_register(index), 32'h0, 4'h0, read != 0, data, error);
      if (apb_setup_time > assert_time + 2.0 * APB_PERIOD) begin
        if (index == 0) begin
          if (data[4] && out_of_reset) begin
            bench_fail($sformatf("%s, read %0d: STATUS %h shows CORE_IN_RESET again after it had read 0",
                                 context_name, read, data));
          end
          if (!data[4] && !apb_sample_rst_n) begin
            bench_fail($sformatf("%s, read %0d: STATUS %h shows CORE_IN_RESET 0 while rst_n is low",
                                 context_name, read, data));
          end
          out_of_reset = out_of_reset || !data[4];
          if ((data & (STATUS_BUSY | STATUS_DONE | STATUS_LOCKED | STATUS_START_PENDING)) != 0) begin
            bench_fail($sformatf("%s, read %0d, %.1f apb_pclk cycles after the assertion of rst_n: STATUS %h, expected BUSY, DONE, LOCKED and START_PENDING 0",
                                 context_name, read, (apb_setup_time - assert_time) / APB_PERIOD, data));
          end
        end else if (index != 6 && data != 32'h0) begin
          bench_fail($sformatf("%s, read %0d, %.1f apb_pclk cycles after the assertion of rst_n (CORE_IN_RESET read 0: %b): %s reads %h, expected 0",
                               context_name, read, (apb_setup_time - assert_time) / APB_PERIOD, out_of_reset,
                               register_name(core_register(index)), data));
        end
      end
      #(APB_HOLD + 0.1);
    end
    if (!out_of_reset) begin
      bench_fail($sformatf("%s: CORE_IN_RESET still 1 %.1f apb_pclk cycles after the release of rst_n",
                           context_name, ($realtime - core_reset_ended) / APB_PERIOD));
    end
  endtask

  // MBIST from idle after rst_n and Test-Logic-Reset, up to LOCKED
  task automatic mbist_from_idle();
    realtime     update_time;
    realtime     done_time;
    core_reset(core_reset_cycles());
    apb_idle(4);
    ready_rule_on = 1'b0;
    tap_reset();
    tap_mbist_run(update_time);
    await_mbist_done(done_time);
    check_mbist_result(STATUS_LOCKED, "after MBIST from idle");
  endtask

  // APB reset alone after an utterance, then after MBIST
  task automatic rule_status_apb_reset();
    logic [31:0] values [8];
    free_utterance(3);
    snapshot_core(values);
    if (values[0][4:0] != STATUS_DONE || values[1] == 0 || values[2] == 0) begin
      bench_fail($sformatf("after the utterance STATUS %h, CACHE_MISSES %0d, LABELS_SENT %0d: the check needs DONE and counts",
                           values[0], values[1], values[2]));
    end
    status_after_apb_reset(3, values, "APB reset after an utterance");
    status_after_apb_reset(1, values, "APB reset after an utterance");
    mbist_from_idle();
    snapshot_core(values);
    if (values[0][4:0] != STATUS_LOCKED || (values[7] & MBIST_FIELDS) != MBIST_DONE) begin
      bench_fail($sformatf("after MBIST STATUS %h and MBIST %h, expected LOCKED and done", values[0], values[7]));
    end
    status_after_apb_reset(3, values, "APB reset after MBIST");
    status_after_apb_reset(1, values, "APB reset after MBIST");
  endtask

  // rst_n alone after an utterance, then after MBIST
  task automatic rule_status_core_reset();
    logic [31:0] values [8];
    core_reset(core_reset_cycles());
    apb_idle(4);
    ready_rule_on = 1'b1;
    free_utterance(3);
    snapshot_core(values);
    if (values[0][4:0] != STATUS_DONE || values[1] == 0 || values[2] == 0) begin
      bench_fail($sformatf("after the utterance STATUS %h, CACHE_MISSES %0d, LABELS_SENT %0d: the check needs DONE and counts",
                           values[0], values[1], values[2]));
    end
    status_after_core_reset("rst_n after an utterance");
    mbist_from_idle();
    status_after_core_reset("rst_n after MBIST");
  endtask

  // MBIST_STATUS on the TAP, first captured at the fourth TCK edge after the
  // assertion of rst_n and then again, must never show the old run.
  task automatic rule_status_tap();
    logic [63:0] data;
    mbist_from_idle();
    tap_instruction(IR_MBIST_STATUS);
    fork
      core_reset_now(32);
    join_none
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    data = '0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      logic tdo;
      tap_step(bit_index == 11, 1'b0, tdo);
      data[bit_index] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (data[11:0] != 12'h0) begin
      bench_fail($sformatf("MBIST_STATUS captured at the fourth TCK edge after the assertion of rst_n reads %h, expected 0",
                           data[11:0]));
    end
    for (int scan = 0; scan < 12; scan++) begin
      tap_data(12, 64'h0, data);
      if (data[11:0] != 12'h0) begin
        bench_fail($sformatf("MBIST_STATUS scan %0d after rst_n reads %h, expected 0", scan + 1, data[11:0]));
      end
    end
  endtask

  // ==========================================================================
  // TAP update edge
  // ==========================================================================

  // MBIST_RUN while the single state of the first step waits for its
  // log-probability beats, which the joint engine holds back. No state is
  // open and no miss outstanding, so the quiesce drops jnt_lp_ready one or two
  // cycles after MBIST starts, and the fall times the start.
  task automatic rule_tap_update();
    real         periods [3];
    real         delays  [3];
    real         low;
    real         high;
    realtime     watch_time;
    logic [63:0] unused;
    int          guard;

    periods = '{20.0, 40.0, 100.0};
    for (int index = 0; index < 3; index++) begin
      tck_period = periods[index];
      core_reset(core_reset_cycles());
      apb_idle(4);
      ready_rule_on = 1'b1;
      tap_reset();
      free_configure();
      free_frames   = 4;
      joint_lp_hold = 1'b1;
      apb_write(REG_FRAMES, 32'd4);
      send_start();
      guard = 0;
      while (!jnt_lp_ready) begin
        @(posedge clk);
        guard = guard + 1;
        if (guard > 5000) begin
          bench_fail("jnt_lp_ready never rose with a state sent");
        end
      end
      repeat (20) @(posedge clk);
      ready_rule_on = 1'b0;
      watch_time    = $realtime;
      timing_upset  = "";
      timing_watch  = 1'b1;
      tap_instruction(IR_MBIST_RUN);
      tap_data(1, 64'h1, unused);
      if (ready_fall_time > watch_time && ready_fall_time < update_dr_time) begin
        bench_fail($sformatf("TCK %.0f ns: jnt_lp_ready fell %0t before the falling TCK edge in Update-DR",
                             tck_period, update_dr_time - ready_fall_time));
      end
      guard = 0;
      while (!(ready_fall_time > update_dr_time)) begin
        @(posedge clk);
        guard = guard + 1;
        if (guard > 2000) begin
          bench_fail($sformatf("TCK %.0f ns: jnt_lp_ready still high 2,000 clk cycles after Update-DR of MBIST_RUN with no state open, so MBIST did not start (%s)",
                               tck_period, timing_upset == "" ? "no state offered, no miss outstanding" : timing_upset));
        end
      end
      timing_watch = 1'b0;
      if (timing_upset != "") begin
        bench_fail($sformatf("TCK %.0f ns: the link was not idle between the rise of jnt_lp_ready and its fall after Update-DR (%s), so the fall does not time the MBIST start",
                             tck_period, timing_upset));
      end
      delays[index] = (ready_fall_time - update_dr_time) / period_ns;
      $display("TCK %.0f ns: jnt_lp_ready fell %.1f clk cycles after the falling TCK edge in Update-DR",
               tck_period, delays[index]);
      joint_lp_hold = 1'b0;
    end
    low  = delays[0];
    high = delays[0];
    for (int index = 1; index < 3; index++) begin
      low  = (delays[index] < low) ? delays[index] : low;
      high = (delays[index] > high) ? delays[index] : high;
    end
    if (high - low > 2.0) begin
      bench_fail($sformatf("jnt_lp_ready falls %.1f, %.1f and %.1f clk cycles after the falling TCK edge in Update-DR at TCK periods of 20, 40 and 100 ns, so MBIST does not start from that edge",
                           delays[0], delays[1], delays[2]));
    end
    tck_period = TCK_PERIOD;
  endtask

  // TCK stopped low after the falling edge in Update-DR
  task automatic rule_tap_stopped();
    logic [31:0] register;
    longint      cycles;
    logic        unused;
    tck_period = TCK_PERIOD;
    core_reset(core_reset_cycles());
    apb_idle(4);
    ready_rule_on = 1'b0;
    tap_reset();
    tap_instruction(IR_MBIST_RUN);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, unused);
    tap_move(1'b1);
    if (tap_state != UPDATE_DR) begin
      bench_fail($sformatf("TAP in %s, expected Update-DR", tap_state.name()));
    end
    await_mbist_register(update_dr_time, 17610 + 3000, "TCK stopped low in Update-DR", register, cycles);
    $display("TCK stopped low in Update-DR: MBIST done %0d clk cycles after the falling edge", cycles);
    if ((register & MBIST_FIELDS) != MBIST_DONE) begin
      bench_fail($sformatf("MBIST register %h after the run with TCK stopped, expected done with no fail", register));
    end
    tap_move(1'b0);
  endtask

  // ==========================================================================
  // MBIST during decoding
  // ==========================================================================

  // MBIST_RUN while a fill is outstanding and a joint engine that holds a
  // single state streams it
  task automatic rule_mbist_drain();
    logic        found;
    logic [31:0] register;
    longint      cycles;
    longint      deadline;
    int          delay_min;
    int          delay_max;

    delay_min      = fill_delay_min;
    delay_max      = fill_delay_max;
    free_configure();
    joint_hold_one = 1'b1;
    fill_delay_min = 60;
    fill_delay_max = 250;
    found          = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      core_reset(core_reset_cycles());
      apb_idle(4);
      ready_rule_on = 1'b1;
      tap_reset();
      tap_arm_mbist_run();
      free_frames = 20;
      apb_write(REG_FRAMES, 32'd20);
      send_start();
      deadline = longint'(cycle) + 400000;
      while (closings_seen == closings_before && longint'(cycle) < deadline) begin
        @(posedge clk);
        if (prd_req_valid && prd_req_ready && u_joint.held_count == 1 &&
            u_joint.held_beats[0] == 4 && u_joint.lp_beat < 20) begin
          found = 1'b1;
          break;
        end
      end
    end
    if (!found) begin
      bench_fail("no miss request taken while the joint engine streamed a state, so MBIST_RUN could not meet a fill");
    end

    ready_rule_on = 1'b0;
    tap_mbist_update();
    $display("MBIST_RUN updated after %0d states, fill outstanding %b, joint engine holding %0d states",
             states_seen - states_before, update_dr_fill_pending, update_dr_held_states);
    if (!update_dr_fill_pending || update_dr_held_states == 0) begin
      bench_fail("MBIST_RUN did not meet an outstanding fill and a streaming state");
    end
    await_mbist_register(update_dr_time, 17610 + 250 + 2000, "MBIST_RUN during a fill", register, cycles);
    $display("MBIST_RUN during a fill: MBIST done %0d clk cycles after the falling TCK edge in Update-DR", cycles);
    if ((register & MBIST_FIELDS) != MBIST_DONE) begin
      bench_fail($sformatf("MBIST register %h after MBIST_RUN during a fill, expected done with no fail", register));
    end
    if (cycles < 17400) begin
      bench_fail($sformatf("MBIST done %0d clk cycles after Update-DR, a run takes about 17,610", cycles));
    end
    if (state_partial) begin
      bench_fail("a state was cut off by MBIST");
    end
    if (fill_pending) begin
      bench_fail("a fill was left outstanding by MBIST");
    end
    if (engine_credits != 4) begin
      bench_fail($sformatf("prediction engine holds %0d credits after MBIST, expected 4", engine_credits));
    end
    wait_copy_after($realtime);
    apb_expect(REG_STATUS, STATUS_FIELDS, STATUS_LOCKED, "STATUS after MBIST_RUN during a fill");
    traffic_refused = 1'b1;
    expect_quiet(300, "after MBIST_RUN during a fill");
    traffic_refused = 1'b0;

    joint_hold_one = 1'b0;
    fill_delay_min = delay_min;
    fill_delay_max = delay_max;
  endtask

  // MBIST_RUN while beat 0 of a state waits for a one-state joint engine that
  // still streams the state it holds. The TAP is parked in Exit1-DR, so
  // Update-DR falls one TCK period (about 19 clk) after the offer is seen,
  // and the offer is taken only with at least 34 log-probability beats owed.
  task automatic rule_mbist_state_offered();
    logic        found;
    logic        offered;
    logic [15:0] offered_header;
    int          held_states;
    int          held_beats;
    int          beats_owed;
    logic [31:0] register;
    longint      cycles;
    longint      deadline;
    logic        unused;

    rules_time(400us);
    free_configure();
    joint_hold_one = 1'b1;
    found          = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      core_reset(core_reset_cycles());
      apb_idle(4);
      ready_rule_on = 1'b1;
      tap_reset();
      tap_arm_mbist_run();
      tap_step(1'b1, 1'b1, unused);
      free_frames = 20;
      apb_write(REG_FRAMES, 32'd20);
      send_start();
      deadline = longint'(cycle) + 400000;
      while (closings_seen == closings_before && longint'(cycle) < deadline) begin
        @(posedge clk);
        if (jnt_st_valid && !jnt_st_ready && jnt_st_hdr[9:8] == 2'd0 &&
            u_joint.held_count == 1 && u_joint.held_beats[0] == 4 && u_joint.lp_beat < 32) begin
          found = 1'b1;
          break;
        end
      end
    end
    if (!found) begin
      bench_fail("no state offered while the one-state joint engine streamed another, so MBIST_RUN could not meet one");
    end

    // Update-DR, with the link as it stands at the falling TCK edge
    ready_rule_on = 1'b0;
    tap_move(1'b1);
    if (tap_state != UPDATE_DR || update_dr_time != $realtime) begin
      bench_fail($sformatf("TAP in %s after Exit1-DR, expected Update-DR", tap_state.name()));
    end
    offered        = jnt_st_valid && !jnt_st_ready && jnt_st_hdr[9:8] == 2'd0;
    offered_header = jnt_st_hdr;
    held_states    = u_joint.held_count;
    held_beats     = u_joint.held_beats[0];
    beats_owed     = 65 - u_joint.lp_beat;
    tap_move(1'b0);
    $display("MBIST_RUN updated with state hdr %h offered (st_valid %b, st_ready %b), joint engine holding %0d states and owing %0d log-probability beats",
             offered_header, jnt_st_valid, jnt_st_ready, held_states, beats_owed);
    if (!offered || held_states != 1 || held_beats != 4) begin
      bench_fail("MBIST_RUN did not meet beat 0 of a state offered to a joint engine that owed log-probability beats of the state it held");
    end

    await_mbist_register(update_dr_time, 17610 + 2000, "MBIST_RUN with a state offered", register, cycles);
    $display("MBIST_RUN with a state offered: MBIST done %0d clk cycles after the falling TCK edge in Update-DR", cycles);
    if ((register & MBIST_FIELDS) != MBIST_DONE) begin
      bench_fail($sformatf("MBIST register %h after MBIST_RUN with a state offered, expected done with no fail", register));
    end
    if (cycles < 17400) begin
      bench_fail($sformatf("MBIST done %0d clk cycles after Update-DR, a run takes about 17,610", cycles));
    end

    // The offered state was sent whole and the held one streamed first.
    if (state_partial) begin
      bench_fail("a state was cut off by MBIST");
    end
    if (u_joint.held_count != 1 || u_joint.held_beats[0] != 4 || u_joint.held_header[0] != offered_header) begin
      bench_fail($sformatf("joint engine holds %0d states (first hdr %h, %0d beats) after MBIST, expected the offered state hdr %h whole",
                           u_joint.held_count, u_joint.held_header[0], u_joint.held_beats[0], offered_header));
    end
    if (fill_pending) begin
      bench_fail("a fill was left outstanding by MBIST");
    end
    if (engine_credits != 4) begin
      bench_fail($sformatf("prediction engine holds %0d credits after MBIST, expected 4", engine_credits));
    end
    wait_copy_after($realtime);
    apb_expect(REG_STATUS, STATUS_FIELDS, STATUS_LOCKED, "STATUS after MBIST_RUN with a state offered");
    traffic_refused = 1'b1;
    expect_quiet(300, "after MBIST_RUN with a state offered");
    traffic_refused = 1'b0;

    joint_hold_one = 1'b0;
  endtask

  // ==========================================================================
  // Rules alone
  // ==========================================================================

  task automatic case_rules();
    run_rules(test_name);
    rules_end();
  endtask

  // ==========================================================================
  // Procedure blocks
  // ==========================================================================

  // Each group of procedures runs in an initial block of its own, started by
  // an event. Verilator inlines every task into the block that calls it, and
  // with all of them in the main block its coroutine held more lambdas than
  // GCC 12 names apart under line coverage ("symbol already defined").
  event  cases_start;
  event  cases_finish;
  event  resets_start;
  event  resets_finish;
  event  steps_start;
  event  steps_finish;
  event  rules_start;
  event  rules_finish;
  string procedure_name;
  logic  follow_on = 1'b0;
  string rules_group;

  task automatic run_rules(input string group);
    rules_group = group;
    -> rules_start;
    @(rules_finish);
  endtask

  initial begin
    forever begin
      @(cases_start);
      case (procedure_name)
        "workload": case_workload();
        "misses":   case_misses();
        "apb_tap":  case_apb_tap();
        "mbist":    case_mbist();
        default:    case_ties();
      endcase
      -> cases_finish;
    end
  end

  initial begin
    forever begin
      @(resets_start);
      if (procedure_name == "reset_core") begin
        case_reset_core();
      end else begin
        case_reset_apb();
      end
      -> resets_finish;
    end
  end

  initial begin
    forever begin
      @(steps_start);
      if (follow_on) begin
        run_follow_on(procedure_name);
      end else begin
        case (procedure_name)
          "node_pressure", "forced_commit": case_step_overhead();
          "rules":                          case_rules();
          default:                          run_all();
        endcase
      end
      -> steps_finish;
    end
  end

  initial begin
    forever begin
      @(rules_start);
      case (rules_group)
        "apb_tap": begin
          rule_tap_update();
          rule_tap_stopped();
        end
        "mbist": begin
          rule_mbist_drain();
          rule_mbist_state_offered();
        end
        "reset_core": begin
          rule_start_after_core_reset();
          rule_status_core_reset();
          rule_status_tap();
        end
        "reset_apb": begin
          rule_apb_ready();
          rule_start_after_apb_reset();
          rule_status_apb_reset();
        end
        "apb_ready":
          rule_apb_ready();
        "start_arming": begin
          if (part_on("refused")) rule_start_refused();
          if (part_on("apb"))     rule_start_after_apb_reset();
          if (part_on("core"))    rule_start_after_core_reset();
        end
        "status_copy": begin
          if (part_on("apb"))  rule_status_apb_reset();
          if (part_on("core")) rule_status_core_reset();
          if (part_on("tap"))  rule_status_tap();
        end
        "tap_update": begin
          if (part_on("period"))  rule_tap_update();
          if (part_on("stopped")) rule_tap_stopped();
        end
        default: begin
          if (part_on("fill"))  rule_mbist_drain();
          if (part_on("state")) rule_mbist_state_offered();
        end
      endcase
      -> rules_finish;
    end
  end

  task automatic run_procedure(input string name);
    procedure_name = name;
    case (name)
      "workload", "misses", "apb_tap", "mbist", "ties": begin
        -> cases_start;
        @(cases_finish);
      end
      "reset_core", "reset_apb": begin
        -> resets_start;
        @(resets_finish);
      end
      default: begin
        -> steps_start;
        @(steps_finish);
      end
    endcase
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // The limit follows the size of the case, so a hang ends the run early. A
  // case that follows in the same run moves the deadline by its own limit.
  realtime watchdog_deadline;

  function automatic realtime case_limit();
    realtime limit;
    limit = 0;
    for (int u = 0; u < utterances; u++) begin
      if (int'(flags_of(u)[15:8]) > limit) begin
        limit = int'(flags_of(u)[15:8]);
      end
    end
    limit = 300us + real'(state_total) * 400.0 * period_ns * (256.0 / (256.0 - limit));
    if (test_name == "mbist") begin
      limit = limit + 400us;
    end
    return limit;
  endfunction

  // Rules that follow a case add their own time to it.
  task automatic rules_time(input realtime limit);
    if (watchdog_deadline < $realtime + limit) begin
      watchdog_deadline = $realtime + limit;
    end
  endtask

  task automatic watchdog();
    while ($realtime < watchdog_deadline) begin
      #(watchdog_deadline - $realtime);
    end
    bench_fail($sformatf("watchdog: no verdict by %0t", watchdog_deadline));
  endtask

  // ==========================================================================
  // Case that follows
  // ==========================================================================

  // +then=NAME runs the case NAME after the procedure, from its own reset, so
  // a directed case needs no run of its own.
  task automatic run_follow_on(input string name);
    case_name     = name;
    case_dir      = {"tests/cases/", name};
    state_pointer = 0;
    miss_pointer  = 0;
    label_pointer = 0;
    state_limit   = 0;
    label_limit   = 0;
    cache_clear();
    load_case();
    if (!flags_of(0)[0]) begin
      bench_fail($sformatf("case %s follows another without flag bit 0", name));
    end
    watchdog_deadline = $realtime + case_limit();
    run_all();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    string follow_name;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.066667;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test=<case> given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $timeformat(-9, 1, " ns", 0);
    bench_random       = random_start(seed, 32'h2d04);
    engine_random_seed = mix32(seed);
    case_name          = test_name;
    case_dir           = {"tests/cases/", test_name};

    state_pointer    = 0;
    miss_pointer     = 0;
    label_pointer    = 0;
    state_limit      = 0;
    label_limit      = 0;
    states_seen      = 0;
    labels_seen      = 0;
    closings_seen    = 0;
    state_beats_seen = 0;
    lp_beats_seen    = 0;
    fill_beats_seen  = 0;
    reset_edges      = 0;
    lp_header_count  = 0;
    lp_beat          = 0;
    st_held          = 1'b0;
    first_state_seen = 1'b0;
    closing_time     = 0;
    measure_clear();
    cache_clear();

    if (test_name == "misses") begin
      fill_delay_min = 0;
      fill_delay_max = 60;
    end
    void'($value$plusargs("fill_delay_min=%d", fill_delay_min));
    void'($value$plusargs("fill_delay_max=%d", fill_delay_max));

    void'($value$plusargs("part=%s", part_name));
    if (case_free(test_name)) begin
      utterances        = 0;
      if (!$value$plusargs("beam_width=%d", beam_width)) begin
        beam_width = 6;
      end
      state_total       = 0;
      miss_total        = 0;
      label_total       = 0;
      watchdog_deadline = 400us;
    end else begin
      load_case();
      watchdog_deadline = case_limit();
    end
    fork
      watchdog();
    join_none

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #0.37;
        forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none

    // Power-on reset of both domains, TAP reset while rst_n is low
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    tap_reset();
    repeat (8) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.5);
    rst_n      = 1'b1;
    reset_seen = 1'b1;
    ready_rule_on = 1'b1;
    apb_idle(4);

    case (test_name)
      "workload", "misses", "apb_tap", "mbist", "reset_core", "reset_apb", "ties",
      "node_pressure", "forced_commit":
        run_procedure(test_name);
      "apb_ready", "start_arming", "status_copy", "tap_update", "mbist_drain":
        run_procedure("rules");
      "backpressure", "long_utterance", "stop_rule":
        run_procedure("run_all");
      default:
        bench_fail($sformatf("unknown case %s", test_name));
    endcase
    if ($value$plusargs("then=%s", follow_name)) begin
      follow_on      = 1'b1;
      procedure_name = follow_name;
      -> steps_start;
      @(steps_finish);
    end

    apb_expect(REG_FILL_DROPS, 32'hFFFF, test_name == "misses" ? 32'h1 : 32'h0, "FILL_DROPS at the end");
    expect_quiet(50, "at the end");
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
