// ----------------------------------------------------------------------------
// bsd_apb.sv -- APB4 register block and core crossings
// ----------------------------------------------------------------------------

module bsd_apb #(
  parameter int BEAM_WIDTH = 8
) (
  // APB4 (apb_pclk domain)
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core (clk domain)
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raw_rst_n,      // rst_n pin, unsynchronized
  output logic        start,
  output logic [15:0] frames,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_locked,
  input  logic [15:0] frame_index,
  input  logic [15:0] forced_commits,
  input  logic [15:0] fill_drops,
  input  logic [31:0] cache_misses,
  input  logic [31:0] labels_sent,
  input  logic [9:0]  free_nodes,
  input  logic [9:0]  mbist_fail,
  input  logic        mbist_done,
  input  logic        mbist_running
);

  localparam int STATUS_WIDTH = 137;

  // Register word offsets
  localparam logic [9:0] ID_WORD             = 10'h000;
  localparam logic [9:0] CTRL_WORD           = 10'h001;
  localparam logic [9:0] FRAMES_WORD         = 10'h002;
  localparam logic [9:0] STATUS_WORD         = 10'h003;
  localparam logic [9:0] FRAME_INDEX_WORD    = 10'h004;
  localparam logic [9:0] FORCED_COMMITS_WORD = 10'h005;
  localparam logic [9:0] FILL_DROPS_WORD     = 10'h006;
  localparam logic [9:0] CACHE_MISSES_WORD   = 10'h007;
  localparam logic [9:0] LABELS_SENT_WORD    = 10'h008;
  localparam logic [9:0] FREE_NODES_WORD     = 10'h009;
  localparam logic [9:0] MBIST_WORD          = 10'h00A;
  localparam logic [9:0] SCRATCH_WORD        = 10'h00B;

  localparam logic [31:0] ID_VALUE = {16'hB5D5, 8'h01, 8'(BEAM_WIDTH)};

  // pprot carries no meaning for this block.
  logic [2:0] unused_pprot;
  assign unused_pprot = apb_pprot;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       aligned;
  logic       mapped;
  logic       writable;
  logic       access_ready;
  logic       respond;
  logic       write_access;

  assign word         = apb_paddr[11:2];
  assign aligned      = (apb_paddr[1:0] == 2'b00);
  assign mapped       = aligned && (word <= SCRATCH_WORD);
  assign writable     = (word == CTRL_WORD) || (word == FRAMES_WORD) || (word == SCRATCH_WORD);
  assign respond      = apb_psel && (!apb_penable || !access_ready);
  assign write_access = apb_psel && apb_penable && apb_pready && apb_pwrite && mapped && writable;

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  logic [15:0] frames_register;
  logic [31:0] scratch_register;
  logic        start_write;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      frames_register <= 16'd0;
    end else if (write_access && (word == FRAMES_WORD)) begin
      if (apb_pstrb[0]) frames_register[7:0]  <= apb_pwdata[7:0];
      if (apb_pstrb[1]) frames_register[15:8] <= apb_pwdata[15:8];
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      scratch_register <= 32'd0;
    end else if (write_access && (word == SCRATCH_WORD)) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (apb_pstrb[byte_index]) begin
          scratch_register[byte_index*8 +: 8] <= apb_pwdata[byte_index*8 +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core reset in the APB domain
  // --------------------------------------------------------------------------

  logic core_active;

  // Taken from the rst_n pin, so it asserts with the core reset, and
  // independent of apb_rst_n, so an APB reset alone keeps the status copy.
  bsd_reset_sync u_core_reset_sync (
    .clk       (apb_pclk),
    .raw_rst_n (raw_rst_n),
    .rst_n     (core_active)
  );

  // --------------------------------------------------------------------------
  // Start crossing into the core clock
  // --------------------------------------------------------------------------

  logic start_request;
  logic start_refused;
  logic start_wait;
  logic start_ready;
  logic start_pending;

  // A START is refused while the core is in reset, ignored while the last one
  // is pending, and held with wait states while the crossing arms again
  // after a reset of either side.
  assign start_request = apb_pwrite && mapped && (word == CTRL_WORD) && apb_pstrb[0] && apb_pwdata[0];
  assign start_refused = start_request && !core_active;
  assign start_wait    = start_request && core_active && !start_pending && !start_ready;
  assign start_write   = write_access && start_request && !apb_pslverr;

  /* verilator lint_off PINCONNECTEMPTY */
  bsd_cdc_word #(
    .WIDTH (16)
  ) u_start_cdc (
    .source_clk             (apb_pclk),
    .source_rst_n           (apb_rst_n),
    .source_send            (start_write),
    .source_data            (frames_register),
    .source_ready           (start_ready),
    .source_pending         (start_pending),
    .destination_clk        (clk),
    .destination_rst_n      (rst_n),
    .destination_data_rst_n (rst_n),
    .destination_valid      (start),
    .destination_data       (frames),
    .source_in_reset        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Status crossing from the core clock
  // --------------------------------------------------------------------------

  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    status_rst_n;
  logic                    status_valid;
  logic                    status_fresh;
  logic                    core_in_reset;
  logic                    status_busy;
  logic                    status_done;
  logic                    status_locked;
  logic [15:0]             status_frame_index;
  logic [15:0]             status_forced_commits;
  logic [15:0]             status_fill_drops;
  logic [31:0]             status_cache_misses;
  logic [31:0]             status_labels_sent;
  logic [9:0]              status_free_nodes;
  logic [9:0]              status_mbist_fail;
  logic                    status_mbist_done;
  logic                    status_mbist_running;

  // The core side resends its status as soon as the last word is acknowledged,
  // so the copy is refreshed every few APB cycles without any request. The
  // copy itself is cleared by the core reset alone, so it survives an APB
  // reset. The handshake end is cleared by either reset, so a request that
  // the core reset clears is never taken for a new word, even when apb_pclk
  // did not run during that reset.
  assign status_rst_n = apb_rst_n && core_active;

  /* verilator lint_off PINCONNECTEMPTY */
  bsd_cdc_word #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_cdc (
    .source_clk             (clk),
    .source_rst_n           (rst_n),
    .source_send            (1'b1),
    .source_data            ({core_busy, core_done, core_locked,
                              frame_index, forced_commits, fill_drops,
                              cache_misses, labels_sent, free_nodes,
                              mbist_fail, mbist_done, mbist_running}),
    .source_ready           (),
    .source_pending         (),
    .destination_clk        (apb_pclk),
    .destination_rst_n      (status_rst_n),
    .destination_data_rst_n (core_active),
    .destination_valid      (status_valid),
    .destination_data       (status_copy),
    .source_in_reset        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Set by the first word that the core sends after its reset
  always_ff @(posedge apb_pclk) begin
    if (!core_active) begin
      status_fresh <= 1'b0;
    end else if (status_valid) begin
      status_fresh <= 1'b1;
    end
  end

  // Core fields read zero from the core reset until a fresh word arrives.
  assign core_in_reset = !core_active || !status_fresh;

  assign {status_busy, status_done, status_locked,
          status_frame_index, status_forced_commits, status_fill_drops,
          status_cache_misses, status_labels_sent, status_free_nodes,
          status_mbist_fail, status_mbist_done, status_mbist_running}
         = core_in_reset ? '0 : status_copy;

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (word)
      ID_WORD:             read_value = ID_VALUE;
      FRAMES_WORD:         read_value = {16'd0, frames_register};
      STATUS_WORD:         read_value = {27'd0, core_in_reset, start_pending,
                                         status_locked, status_done, status_busy};
      FRAME_INDEX_WORD:    read_value = {16'd0, status_frame_index};
      FORCED_COMMITS_WORD: read_value = {16'd0, status_forced_commits};
      FILL_DROPS_WORD:     read_value = {16'd0, status_fill_drops};
      CACHE_MISSES_WORD:   read_value = status_cache_misses;
      LABELS_SENT_WORD:    read_value = status_labels_sent;
      FREE_NODES_WORD:     read_value = {22'd0, status_free_nodes};
      MBIST_WORD:          read_value = {14'd0, status_mbist_running, status_mbist_done,
                                         6'd0, status_mbist_fail};
      SCRATCH_WORD:        read_value = scratch_register;
      default:             read_value = 32'd0;
    endcase
  end

  // Read data, error and ready are registered in the setup phase and again
  // in every wait state, and presented in the access phase. A combinational
  // path from paddr would take the input and output budgets together, which
  // fill the whole APB period.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      access_ready <= 1'b0;
      apb_prdata   <= 32'd0;
      apb_pslverr  <= 1'b0;
    end else if (respond) begin
      access_ready <= !start_wait;
      apb_prdata   <= (!apb_pwrite && mapped) ? read_value : 32'd0;
      apb_pslverr  <= !mapped || (apb_pwrite && !writable) || start_refused;
    end else begin
      access_ready <= 1'b1;
      apb_prdata   <= 32'd0;
      apb_pslverr  <= 1'b0;
    end
  end

  // Low from the assertion of apb_presetn, not only from the next edge
  assign apb_pready = access_ready && apb_rst_n;

endmodule
