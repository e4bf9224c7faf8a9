// ----------------------------------------------------------------------------
// mutant29.sv -- cache against its tag-address mutant, own tag macros
// ----------------------------------------------------------------------------

module mutant29 (
  input  logic         rst,
  input  logic         lookup_valid,
  input  logic [25:0]  lookup_hash,
  input  logic [9:0]   lookup_label1,
  input  logic [9:0]   lookup_label2,
  input  logic [1:0]   lookup_context_length,
  input  logic [15:0]  lookup_header,
  input  logic         jnt_st_ready,
  input  logic         prd_req_ready,
  input  logic         prd_fill_valid,
  input  logic [511:0] prd_fill_data,
  input  logic         quiesce_request,
  input  logic [511:0] data_rdata,
  input  logic [20:0]  original_idle_read,
  input  logic [20:0]  mutant_idle_read
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume($stable(rst) && $stable(lookup_valid) && $stable(lookup_hash)
             && $stable(lookup_label1) && $stable(lookup_label2)
             && $stable(lookup_context_length) && $stable(lookup_header)
             && $stable(jnt_st_ready) && $stable(prd_req_ready) && $stable(prd_fill_valid)
             && $stable(prd_fill_data) && $stable(quiesce_request) && $stable(data_rdata)
             && $stable(original_idle_read) && $stable(mutant_idle_read));
    end
  end

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  wire         o_lookup_ready,  m_lookup_ready;
  wire         o_lookup_done,   m_lookup_done;
  wire         o_st_valid,      m_st_valid;
  wire [511:0] o_st_data,       m_st_data;
  wire [15:0]  o_st_hdr,        m_st_hdr;
  wire         o_req_valid,     m_req_valid;
  wire [47:0]  o_req_data,      m_req_data;
  wire         o_fill_credit,   m_fill_credit;
  wire         o_quiesce_idle,  m_quiesce_idle;
  wire [31:0]  o_miss_count,    m_miss_count;
  wire [15:0]  o_drop_count,    m_drop_count;
  wire         o_tag_ce,        m_tag_ce;
  wire         o_tag_we,        m_tag_we;
  wire [5:0]   o_tag_addr,      m_tag_addr;
  wire [20:0]  o_tag_wdata,     m_tag_wdata;
  reg  [20:0]  o_tag_rdata,     m_tag_rdata;
  wire         o_data_ce,       m_data_ce;
  wire         o_data_we,       m_data_we;
  wire [7:0]   o_data_addr,     m_data_addr;
  wire [511:0] o_data_wdata,    m_data_wdata;

  bsd_cache original (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .lookup_valid(lookup_valid), .lookup_ready(o_lookup_ready), .lookup_hash(lookup_hash),
    .lookup_label1(lookup_label1), .lookup_label2(lookup_label2),
    .lookup_context_length(lookup_context_length), .lookup_header(lookup_header),
    .lookup_done(o_lookup_done),
    .jnt_st_valid(o_st_valid), .jnt_st_ready(jnt_st_ready), .jnt_st_data(o_st_data), .jnt_st_hdr(o_st_hdr),
    .prd_req_valid(o_req_valid), .prd_req_ready(prd_req_ready), .prd_req_data(o_req_data),
    .prd_fill_valid(prd_fill_valid), .prd_fill_data(prd_fill_data), .prd_fill_credit(o_fill_credit),
    .quiesce_request(quiesce_request), .quiesce_idle(o_quiesce_idle),
    .miss_count(o_miss_count), .fill_drop_count(o_drop_count),
    .tag_ce(o_tag_ce), .tag_we(o_tag_we), .tag_addr(o_tag_addr), .tag_wdata(o_tag_wdata),
    .tag_rdata(o_tag_rdata),
    .data_ce(o_data_ce), .data_we(o_data_we), .data_addr(o_data_addr), .data_wdata(o_data_wdata),
    .data_rdata(data_rdata));

  bsd_cache_mutant mutant (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .lookup_valid(lookup_valid), .lookup_ready(m_lookup_ready), .lookup_hash(lookup_hash),
    .lookup_label1(lookup_label1), .lookup_label2(lookup_label2),
    .lookup_context_length(lookup_context_length), .lookup_header(lookup_header),
    .lookup_done(m_lookup_done),
    .jnt_st_valid(m_st_valid), .jnt_st_ready(jnt_st_ready), .jnt_st_data(m_st_data), .jnt_st_hdr(m_st_hdr),
    .prd_req_valid(m_req_valid), .prd_req_ready(prd_req_ready), .prd_req_data(m_req_data),
    .prd_fill_valid(prd_fill_valid), .prd_fill_data(prd_fill_data), .prd_fill_credit(m_fill_credit),
    .quiesce_request(quiesce_request), .quiesce_idle(m_quiesce_idle),
    .miss_count(m_miss_count), .fill_drop_count(m_drop_count),
    .tag_ce(m_tag_ce), .tag_we(m_tag_we), .tag_addr(m_tag_addr), .tag_wdata(m_tag_wdata),
    .tag_rdata(m_tag_rdata),
    .data_ce(m_data_ce), .data_we(m_data_we), .data_addr(m_data_addr), .data_wdata(m_data_wdata),
    .data_rdata(data_rdata));

  // --------------------------------------------------------------------------
  // Tag macros
  // --------------------------------------------------------------------------

  // Each copy has its own macro, with plain writes as in the testbench and
  // contents that start unrelated. A read without enable gives a free word.
  reg [20:0] original_tags [0:63];
  reg [20:0] mutant_tags   [0:63];

  always @(posedge clk) begin
    if (o_tag_ce) begin
      if (o_tag_we) original_tags[o_tag_addr] <= o_tag_wdata;
      o_tag_rdata <= original_tags[o_tag_addr];
    end else begin
      o_tag_rdata <= original_idle_read;
    end
    if (m_tag_ce) begin
      if (m_tag_we) mutant_tags[m_tag_addr] <= m_tag_wdata;
      m_tag_rdata <= mutant_tags[m_tag_addr];
    end else begin
      m_tag_rdata <= mutant_idle_read;
    end
  end

  // --------------------------------------------------------------------------
  // Register state of the copies
  // --------------------------------------------------------------------------

  // Driven from inside the copies by the script of mutant29.sby
  wire [2229:0] original_state;
  wire [2229:0] mutant_state;
  wire [2:0]    phase;
  wire          sweeping;
  wire [5:0]    sweep_index;

  // The copies power up with the same register state, since the mutant only
  // changes a mux, but their tag macros start with unrelated contents.
  always @(*) if (!started) assume(rst && (original_state == mutant_state));

  // --------------------------------------------------------------------------
  // Equivalence and invariants
  // --------------------------------------------------------------------------

  always @(*) begin
    if (started) begin
      // Registers
      assert(original_state == mutant_state);

      // Outputs, with the tag address of the mutant as the mutation gives it
      assert(o_lookup_ready == m_lookup_ready && o_lookup_done == m_lookup_done);
      assert(o_st_valid == m_st_valid && o_st_data == m_st_data && o_st_hdr == m_st_hdr);
      assert(o_req_valid == m_req_valid && o_req_data == m_req_data);
      assert(o_fill_credit == m_fill_credit && o_quiesce_idle == m_quiesce_idle);
      assert(o_miss_count == m_miss_count && o_drop_count == m_drop_count);
      assert(o_tag_ce == m_tag_ce && o_tag_we == m_tag_we && o_tag_wdata == m_tag_wdata);
      assert(m_tag_addr == (sweeping ? o_tag_addr : (o_tag_addr ^ 6'd16)));
      assert(o_data_ce == m_data_ce && o_data_we == m_data_we);
      assert(o_data_addr == m_data_addr && o_data_wdata == m_data_wdata);

      // Tag read of a compare
      if (sweeping) assert(phase == 3'd0);                     // IDLE
      if (phase == 3'd1) assert(o_tag_rdata == m_tag_rdata);   // COMPARE
    end
  end

  // The sweep clears both macros at the same addresses, and after it the
  // mutant's macro holds every word at the address with bit 4 inverted.
  for (genvar address = 0; address < 64; address++) begin : g_word
    always @(*) begin
      if (started) begin
        if (!sweeping) assert(mutant_tags[address ^ 16] == original_tags[address]);
        if (sweeping && (address < sweep_index))
          assert(original_tags[address] == 21'd0 && mutant_tags[address] == 21'd0);
      end
    end
  end

endmodule
