// ----------------------------------------------------------------------------
// bsd_slice.sv -- beam-search decoder slice, top level
// ----------------------------------------------------------------------------

module bsd_slice #(
  parameter int BEAM_WIDTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // joint link, west
  input  logic         jnt_lp_valid,
  output logic         jnt_lp_ready,
  input  logic [255:0] jnt_lp_data,
  output logic         jnt_st_valid,
  input  logic         jnt_st_ready,
  output logic [511:0] jnt_st_data,
  output logic [15:0]  jnt_st_hdr,

  // prediction link, north
  output logic         prd_req_valid,
  input  logic         prd_req_ready,
  output logic [47:0]  prd_req_data,
  input  logic         prd_fill_valid,
  input  logic [511:0] prd_fill_data,
  output logic         prd_fill_credit,

  // label stream, south
  output logic         lbl_valid,
  input  logic         lbl_ready,
  output logic [31:0]  lbl_data,

  // APB4, south
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP, south
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  // scan, south
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  localparam int B = BEAM_WIDTH;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The flow stitches the chains and rewires scan_out, so the RTL ties it low
  // and leaves scan_in and scan_mode unread.
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_mode};
  assign scan_out    = 32'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_rst;
  logic apb_rst_n;

  bsd_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  bsd_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .raw_rst_n (apb_presetn),
    .rst_n     (apb_rst_n)
  );

  assign core_rst = !core_rst_n;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  // utterance control
  logic               start;
  logic [15:0]        start_frames;
  logic               start_accepted;
  logic               busy;
  logic               done;
  logic [15:0]        frame_index;

  // MBIST
  logic               quiesce_request;
  logic               state_open;
  logic               locked;
  logic               halt;
  logic               frame_idle;
  logic               trie_idle;
  logic               cache_idle;
  logic               mbist_running;
  logic               mbist_done;
  logic [9:0]         mbist_fail;
  logic               mbist_select;
  logic [9:0]         mbist_enable;
  logic               mbist_write;
  logic [7:0]         mbist_address;
  logic               mbist_background;
  logic               mbist_compare;
  logic               mbist_expected;
  logic [9:0]         mbist_mismatch;
  logic               tap_in_reset;
  logic               mbist_run_toggle;

  // cache
  logic               lookup_valid;
  logic               lookup_ready;
  logic [25:0]        lookup_hash;
  logic [9:0]         lookup_label1;
  logic [9:0]         lookup_label2;
  logic [1:0]         lookup_context_length;
  logic [15:0]        lookup_header;
  logic               lookup_done;
  logic [31:0]        miss_count;
  logic [15:0]        fill_drop_count;
  logic               tag_ce;
  logic               tag_we;
  logic [5:0]         tag_addr;
  logic [20:0]        tag_wdata;
  logic [20:0]        tag_rdata;
  logic               data_ce;
  logic               data_we;
  logic [7:0]         data_addr;
  logic [511:0]       data_wdata;
  logic [511:0]       data_rdata;

  // ingress and selector
  logic               ingress_ready;
  logic               expect_valid;
  logic [23:0]        expect_score;
  logic [3:0]         expect_index;
  logic               expect_full;
  logic               hold;
  logic               ingress_hold;
  logic               cand_valid;
  logic [15:0][23:0]  cand_score;
  logic [5:0]         cand_beat;
  logic [3:0]         cand_parent;
  logic               blank_valid;
  logic [23:0]        blank_score;
  logic [3:0]         blank_index;
  logic               hypothesis_done;
  logic               select_clear;
  logic [B-1:0]       held_valid;
  logic [B-1:0][23:0] held_score;
  logic [B-1:0][3:0]  held_parent;
  logic [B-1:0][9:0]  held_label;
  logic               select_busy;

  // trie
  logic               command_valid;
  logic               command_ready;
  logic [2:0]         command_op;
  logic [8:0]         command_node;
  logic [8:0]         command_parent;
  logic [9:0]         command_label;
  logic               pool_valid;
  logic [8:0]         pool_node;
  logic               pool_take;
  logic [B-1:0]       live_valid;
  logic [B-1:0][8:0]  live_node;
  logic               commit_done;
  logic [8:0]         root_node;
  logic               root_moved;
  logic               walk_valid;
  logic [8:0]         walk_node;
  logic               walk_grant;
  logic               walk_result_valid;
  logic [8:0]         walk_parent;
  logic               trie_quiet;
  logic               closing_accepted;
  logic [31:0]        labels_sent;
  logic [15:0]        forced_commits;
  logic [9:0]         free_nodes;
  logic [1:0]         trie_ce;
  logic               trie_we;
  logic [7:0]         trie_addr;
  logic [33:0]        trie_wdata;
  logic [1:0][33:0]   trie_rdata;

  // heap and finished set
  logic [1:0]         heap_read_enable;
  logic [5:0]         heap_read_address;
  logic [1:0][63:0]   heap_read_data;
  logic [1:0]         heap_write_enable;
  logic [5:0]         heap_write_address;
  logic [63:0]        heap_write_data;
  logic               finished_ce;
  logic               finished_we;
  logic [4:0]         finished_addr;
  logic [45:0]        finished_wdata;
  logic [45:0]        finished_rdata;

  // The frame controller and trie stop for MBIST and stay stopped while the
  // slice is locked after it.
  assign halt = quiesce_request || locked;

  // --------------------------------------------------------------------------
  // Joint link: ingress and selector
  // --------------------------------------------------------------------------

  // jnt_lp_ready falls with the asynchronous assertion of rst_n, before the
  // synchronized reset reaches the ingress.
  assign jnt_lp_ready = ingress_ready && rst_n;

  // During the quiesce the hold is lifted while the cache owes the rest of a
  // state it has begun to send, so that an engine holding one state can
  // stream it and then take the new one. The beats go on to the selector,
  // which uses no macro, and the halted frame controller ignores their
  // blanks.
  assign ingress_hold = hold && (locked || !state_open);

  bsd_ingress #(
    .BEAM_WIDTH (B)
  ) u_ingress (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .jnt_lp_valid    (jnt_lp_valid),
    .jnt_lp_data     (jnt_lp_data),
    .jnt_lp_ready    (ingress_ready),
    .expect_valid    (expect_valid),
    .expect_score    (expect_score),
    .expect_index    (expect_index),
    .expect_full     (expect_full),
    .hold            (ingress_hold),
    .cand_valid      (cand_valid),
    .cand_score      (cand_score),
    .cand_beat       (cand_beat),
    .cand_parent     (cand_parent),
    .blank_valid     (blank_valid),
    .blank_score     (blank_score),
    .blank_index     (blank_index),
    .hypothesis_done (hypothesis_done),
    // The blank carries the same index one cycle later.
    /* verilator lint_off PINCONNECTEMPTY */
    .done_index      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  bsd_select #(
    .BEAM_WIDTH (B)
  ) u_select (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .clear       (select_clear),
    .cand_valid  (cand_valid),
    .cand_score  (cand_score),
    .cand_beat   (cand_beat),
    .cand_parent (cand_parent),
    .held_valid  (held_valid),
    .held_score  (held_score),
    .held_parent (held_parent),
    .held_label  (held_label),
    .busy        (select_busy)
  );

  // --------------------------------------------------------------------------
  // Frame controller
  // --------------------------------------------------------------------------

  bsd_frame #(
    .BEAM_WIDTH (B)
  ) u_frame (
    .clk                   (clk),
    .rst                   (core_rst),
    .start                 (start),
    .start_frames          (start_frames),
    .start_accepted        (start_accepted),
    .busy                  (busy),
    .done                  (done),
    .frame_index           (frame_index),
    .halt                  (halt),
    .idle                  (frame_idle),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_hash           (lookup_hash),
    .lookup_label1         (lookup_label1),
    .lookup_label2         (lookup_label2),
    .lookup_context_length (lookup_context_length),
    .lookup_header         (lookup_header),
    .lookup_done           (lookup_done),
    .expect_valid          (expect_valid),
    .expect_score          (expect_score),
    .expect_index          (expect_index),
    .expect_full           (expect_full),
    .hold                  (hold),
    .blank_valid           (blank_valid),
    .blank_score           (blank_score),
    .blank_index           (blank_index),
    .hypothesis_done       (hypothesis_done),
    .select_clear          (select_clear),
    .held_valid            (held_valid),
    .held_score            (held_score),
    .held_parent           (held_parent),
    .held_label            (held_label),
    .select_busy           (select_busy),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_op            (command_op),
    .command_node          (command_node),
    .command_parent        (command_parent),
    .command_label         (command_label),
    .pool_valid            (pool_valid),
    .pool_node             (pool_node),
    .pool_take             (pool_take),
    .live_valid            (live_valid),
    .live_node             (live_node),
    .commit_done           (commit_done),
    .closing_accepted      (closing_accepted),
    .root_node             (root_node),
    .root_moved            (root_moved),
    .walk_valid            (walk_valid),
    .walk_node             (walk_node),
    .walk_grant            (walk_grant),
    .walk_result_valid     (walk_result_valid),
    .walk_parent           (walk_parent),
    .trie_quiet            (trie_quiet),
    .free_nodes            (free_nodes),
    .heap_read_enable      (heap_read_enable),
    .heap_read_address     (heap_read_address),
    .heap_read_data        (heap_read_data),
    .heap_write_enable     (heap_write_enable),
    .heap_write_address    (heap_write_address),
    .heap_write_data       (heap_write_data),
    .finished_ce           (finished_ce),
    .finished_we           (finished_we),
    .finished_addr         (finished_addr),
    .finished_wdata        (finished_wdata),
    .finished_rdata        (finished_rdata)
  );

  // --------------------------------------------------------------------------
  // Prefix trie and label stream
  // --------------------------------------------------------------------------

  bsd_trie #(
    .BEAM_WIDTH (B)
  ) u_trie (
    .clk              (clk),
    .rst              (core_rst),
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
    .frame_count      (frame_index[11:0]),
    .commit_done      (commit_done),
    .root_node        (root_node),
    .root_moved       (root_moved),
    .walk_valid       (walk_valid),
    .walk_node        (walk_node),
    .walk_grant       (walk_grant),
    .walk_result_valid (walk_result_valid),
    .walk_parent      (walk_parent),
    .quiet            (trie_quiet),
    .start            (start_accepted),
    .closing_accepted (closing_accepted),
    .halt             (halt),
    .idle             (trie_idle),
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

  // --------------------------------------------------------------------------
  // Prediction-state cache
  // --------------------------------------------------------------------------

  bsd_cache u_cache (
    .clk                   (clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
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
    .quiesce_idle          (cache_idle),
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

  // --------------------------------------------------------------------------
  // Memories, in MBIST order
  // --------------------------------------------------------------------------

  bsd_mem_trie u_trie_mem0 (
    .clk              (clk),
    .ce               (trie_ce[0]),
    .we               (trie_we),
    .addr             (trie_addr),
    .wdata            (trie_wdata),
    .rdata            (trie_rdata[0]),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[0]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[0])
  );

  bsd_mem_trie u_trie_mem1 (
    .clk              (clk),
    .ce               (trie_ce[1]),
    .we               (trie_we),
    .addr             (trie_addr),
    .wdata            (trie_wdata),
    .rdata            (trie_rdata[1]),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[1]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[1])
  );

  bsd_mem_tag u_tag_mem (
    .clk              (clk),
    .ce               (tag_ce),
    .we               (tag_we),
    .addr             (tag_addr),
    .wdata            (tag_wdata),
    .rdata            (tag_rdata),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[2]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address[5:0]),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[2])
  );

  bsd_mem_data u_data_mem0 (
    .clk              (clk),
    .ce               (data_ce),
    .we               (data_we),
    .addr             (data_addr),
    .wdata            (data_wdata[127:0]),
    .rdata            (data_rdata[127:0]),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[3]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[3])
  );

  bsd_mem_data u_data_mem1 (
    .clk              (clk),
    .ce               (data_ce),
    .we               (data_we),
    .addr             (data_addr),
    .wdata            (data_wdata[255:128]),
    .rdata            (data_rdata[255:128]),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[4]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[4])
  );

  bsd_mem_data u_data_mem2 (
    .clk              (clk),
    .ce               (data_ce),
    .we               (data_we),
    .addr             (data_addr),
    .wdata            (data_wdata[383:256]),
    .rdata            (data_rdata[383:256]),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[5]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[5])
  );

  bsd_mem_data u_data_mem3 (
    .clk              (clk),
    .ce               (data_ce),
    .we               (data_we),
    .addr             (data_addr),
    .wdata            (data_wdata[511:384]),
    .rdata            (data_rdata[511:384]),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[6]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[6])
  );

  bsd_mem_heap u_heap_mem0 (
    .clk              (clk),
    .read_enable      (heap_read_enable[0]),
    .read_address     (heap_read_address),
    .read_data        (heap_read_data[0]),
    .write_enable     (heap_write_enable[0]),
    .write_address    (heap_write_address),
    .write_data       (heap_write_data),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[7]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address[5:0]),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[7])
  );

  bsd_mem_heap u_heap_mem1 (
    .clk              (clk),
    .read_enable      (heap_read_enable[1]),
    .read_address     (heap_read_address),
    .read_data        (heap_read_data[1]),
    .write_enable     (heap_write_enable[1]),
    .write_address    (heap_write_address),
    .write_data       (heap_write_data),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[8]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address[5:0]),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[8])
  );

  bsd_mem_finished u_finished_mem (
    .clk              (clk),
    .ce               (finished_ce),
    .we               (finished_we),
    .addr             (finished_addr),
    .wdata            (finished_wdata),
    .rdata            (finished_rdata),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable[9]),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address[4:0]),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch[9])
  );

  // --------------------------------------------------------------------------
  // MBIST and TAP
  // --------------------------------------------------------------------------

  bsd_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tap_run_toggle   (mbist_run_toggle),
    .tap_in_reset     (tap_in_reset),
    .quiesce_request  (quiesce_request),
    .quiesce_done     (cache_idle && frame_idle && trie_idle),
    .locked           (locked),
    .running          (mbist_running),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .mbist_select     (mbist_select),
    .mbist_enable     (mbist_enable),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_compare    (mbist_compare),
    .mbist_expected   (mbist_expected),
    .mbist_mismatch   (mbist_mismatch)
  );

  bsd_tap u_tap (
    .tck              (tap_tck),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .tdo_en           (tap_tdo_en),
    .tap_in_reset     (tap_in_reset),
    .mbist_run_toggle (mbist_run_toggle),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_rst_n        (rst_n),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  bsd_apb #(
    .BEAM_WIDTH (B)
  ) u_apb (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .raw_rst_n      (rst_n),
    .start          (start),
    .frames         (start_frames),
    .core_busy      (busy),
    .core_done      (done),
    .core_locked    (locked),
    .frame_index    (frame_index),
    .forced_commits (forced_commits),
    .fill_drops     (fill_drop_count),
    .cache_misses   (miss_count),
    .labels_sent    (labels_sent),
    .free_nodes     (free_nodes),
    .mbist_fail     (mbist_fail),
    .mbist_done     (mbist_done),
    .mbist_running  (mbist_running)
  );

endmodule
