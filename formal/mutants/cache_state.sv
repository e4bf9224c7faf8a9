// ----------------------------------------------------------------------------
// cache_state.sv -- register state of bsd_cache as one vector
// ----------------------------------------------------------------------------

module cache_state (
  input  logic [2:0]    phase,
  input  logic          sweeping,
  input  logic [5:0]    sweep_index,
  input  logic          quiesced,
  input  logic [25:0]   hash,
  input  logic [9:0]    label1,
  input  logic [9:0]    label2,
  input  logic [1:0]    context_length,
  input  logic [13:0]   header,
  input  logic [511:0]  fill_beat,
  input  logic          fill_latch,
  input  logic          fill_held,
  input  logic [2:0]    fill_received,
  input  logic [2:0]    fill_written,
  input  logic [2:0]    credit_pending,
  input  logic [2:0]    credit_out,
  input  logic          prd_fill_credit,
  input  logic [2:0]    read_issued,
  input  logic          macro_valid,
  input  logic [1:0]    macro_beat,
  input  logic          side_valid,
  input  logic [1:0]    side_beat,
  input  logic [511:0]  side_data,
  input  logic          skid_valid,
  input  logic [511:0]  skid_data,
  input  logic [15:0]   skid_hdr,
  input  logic          out_valid,
  input  logic          state_open,
  input  logic [511:0]  out_data,
  input  logic [15:0]   out_hdr,
  input  logic          prd_req_valid,
  input  logic          lookup_done,
  input  logic [31:0]   miss_count,
  input  logic [15:0]   fill_drop_count,
  output logic [2229:0] state
);

  assign state = {phase, sweeping, sweep_index, quiesced, hash, label1, label2, context_length,
                  header, fill_beat, fill_latch, fill_held, fill_received, fill_written,
                  credit_pending, credit_out, prd_fill_credit, read_issued, macro_valid,
                  macro_beat, side_valid, side_beat, side_data, skid_valid, skid_data, skid_hdr,
                  out_valid, state_open, out_data, out_hdr, prd_req_valid, lookup_done, miss_count,
                  fill_drop_count};

endmodule

bind bsd_cache        cache_state u_state (.*, .phase(phase), .fill_latch(u_fill_gate.u_icg.enable_latch), .state());
bind bsd_cache_mutant cache_state u_state (.*, .phase(phase), .fill_latch(u_fill_gate.u_icg.enable_latch), .state());
