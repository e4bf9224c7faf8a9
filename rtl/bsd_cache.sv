// ----------------------------------------------------------------------------
// bsd_cache.sv -- prediction-state cache with credited fill buffer
// ----------------------------------------------------------------------------

module bsd_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lookup from the frame controller
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [25:0]  lookup_hash,
  input  logic [9:0]   lookup_label1,
  input  logic [9:0]   lookup_label2,
  input  logic [1:0]   lookup_context_length,
  input  logic [15:0]  lookup_header,
  output logic         lookup_done,

  // state beats to the joint engine
  output logic         jnt_st_valid,
  input  logic         jnt_st_ready,
  output logic [511:0] jnt_st_data,
  output logic [15:0]  jnt_st_hdr,

  // miss requests and fills
  output logic         prd_req_valid,
  input  logic         prd_req_ready,
  output logic [47:0]  prd_req_data,
  input  logic         prd_fill_valid,
  input  logic [511:0] prd_fill_data,
  output logic         prd_fill_credit,

  // quiesce for MBIST
  input  logic         quiesce_request,
  output logic         quiesce_idle,
  output logic         state_open,

  // counters
  output logic [31:0]  miss_count,
  output logic [15:0]  fill_drop_count,

  // tag memory wrapper
  output logic         tag_ce,
  output logic         tag_we,
  output logic [5:0]   tag_addr,
  output logic [20:0]  tag_wdata,
  input  logic [20:0]  tag_rdata,

  // data memory wrappers, macro k on bits 128k+127:128k
  output logic         data_ce,
  output logic         data_we,
  output logic [7:0]   data_addr,
  output logic [511:0] data_wdata,
  input  logic [511:0] data_rdata
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    COMPARE   = 3'd1,
    REQUEST   = 3'd2,
    FILL      = 3'd3,
    TAG_WRITE = 3'd4,
    READ      = 3'd5
  } phase_t;

  phase_t       phase;
  logic         sweeping;
  logic [5:0]   sweep_index;
  logic         quiesced;
  logic         stopping;

  logic [25:0]  hash;
  logic [9:0]   label1;
  logic [9:0]   label2;
  logic [1:0]   context_length;
  logic [13:0]  header;
  logic [1:0]   unused_header_beat;

  logic [511:0] fill_beat;
  logic         fill_beat_clk;
  logic         fill_held;
  logic [2:0]   fill_received;
  logic [2:0]   fill_written;
  logic [2:0]   credit_pending;
  logic [2:0]   credit_out;

  logic [2:0]   read_issued;
  logic         macro_valid;
  logic [1:0]   macro_beat;
  logic         side_valid;
  logic [1:0]   side_beat;
  logic [511:0] side_data;
  logic [15:0]  side_hdr;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [15:0]  skid_hdr;
  logic         out_valid;
  logic [511:0] out_data;
  logic [15:0]  out_hdr;

  logic         handshake;
  logic         tag_hit;
  logic         accept;
  logic         last_accept;
  logic         out_free;
  logic         side_send;
  logic [2:0]   pipe_beats;
  logic         read_room;
  logic         read_issue;
  logic         has_credit;
  logic         take_beat;
  logic         drop_beat;
  logic         drop_credit;
  logic         drain;
  logic         last_drain;
  logic         credit_issue;
  logic         abandon;

  // --------------------------------------------------------------------------
  // Cycle terms
  // --------------------------------------------------------------------------

  assign lookup_ready = (phase == IDLE) && !sweeping && !quiesced;
  assign handshake    = lookup_valid && lookup_ready;
  assign tag_hit      = tag_rdata[20] && (tag_rdata[19:0] == hash[25:6]);

  assign accept       = out_valid && jnt_st_ready;
  assign last_accept  = accept && (out_hdr[9:8] == 2'd3);
  assign out_free     = !out_valid || jnt_st_ready;

  // The macro output is valid only in the cycle after a read, so the side
  // register takes every read beat at the next edge. A read is issued only
  // while at most two beats are in the pipe, which leaves the side register
  // free for it. The count uses only registered valid bits, so jnt_st_ready
  // reaches neither the macros nor the side register, and the place left by
  // a beat accepted at an edge is used by a read at the next edge.
  assign side_send    = side_valid && !skid_valid;
  assign pipe_beats   = {2'd0, macro_valid} + {2'd0, side_valid}
                      + {2'd0, skid_valid} + {2'd0, out_valid};
  assign read_room    = pipe_beats < 3'd3;
  assign read_issue   = (phase == READ) && !read_issued[2] && read_room;

  assign has_credit   = credit_out != 3'd0;
  assign take_beat    = prd_fill_valid && has_credit && (phase == FILL) && !fill_received[2];
  assign drop_beat    = prd_fill_valid && !take_beat;
  assign drop_credit  = drop_beat && has_credit;
  assign drain        = fill_held;
  assign last_drain   = drain && (fill_written == 3'd3);
  assign credit_issue = (credit_pending != 3'd0) && !sweeping;

  // Quiesce
  // Under quiesce a lookup is dropped until the first beat of its state is
  // offered, and from then on the state is sent to its fourth beat, because
  // a valid once raised is held to its handshake. The engine may take the
  // state only after streaming the one it holds, so the slice lets
  // log-probability beats in while state_open is high.
  assign stopping = quiesce_request || quiesced;
  assign abandon  = stopping && (phase == READ) && !state_open;

  assign quiesce_idle = quiesced && (phase == IDLE) && !sweeping
                        && !fill_held && (credit_pending == 3'd0);

  // --------------------------------------------------------------------------
  // Tag memory
  // --------------------------------------------------------------------------

  // Address select comes from flops, so lookup_hash[5:0] meets only one
  // mux on its way to the collar.
  assign tag_ce    = sweeping || (phase == TAG_WRITE) || handshake;
  assign tag_we    = sweeping || (phase == TAG_WRITE);
  assign tag_addr  = sweeping ? sweep_index
                   : (phase == TAG_WRITE) ? hash[5:0]
                   : lookup_hash[5:0];
  assign tag_wdata = sweeping ? 21'd0 : {1'b1, hash[25:6]};

  // --------------------------------------------------------------------------
  // Data memories
  // --------------------------------------------------------------------------

  assign data_ce    = drain || read_issue;
  assign data_we    = drain;
  assign data_addr  = {hash[5:0], drain ? fill_written[1:0] : read_issued[1:0]};
  assign data_wdata = fill_beat;

  // --------------------------------------------------------------------------
  // Sweep, quiesce and lookup control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_index <= 6'd0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 6'd1;
      if (sweep_index == 6'd63) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Quiesce is held until rst, because MBIST leaves the macros with
  // contents that the tags do not describe.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiesced <= 1'b0;
    end else if (quiesce_request) begin
      quiesced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= IDLE;
      prd_req_valid <= 1'b0;
      lookup_done   <= 1'b0;
    end else begin
      lookup_done <= last_accept;
      case (phase)
        IDLE: begin
          if (handshake) begin
            phase <= COMPARE;
          end
        end
        COMPARE: begin
          if (stopping) begin
            phase <= IDLE;
          end else if (tag_hit) begin
            phase <= READ;
          end else begin
            phase         <= REQUEST;
            prd_req_valid <= 1'b1;
          end
        end
        REQUEST: begin
          if (prd_req_ready) begin
            phase         <= FILL;
            prd_req_valid <= 1'b0;
          end
        end
        FILL: begin
          if (last_drain) begin
            phase <= TAG_WRITE;
          end
        end
        TAG_WRITE: begin
          phase <= stopping ? IDLE : READ;
        end
        READ: begin
          if (last_accept || abandon) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      hash           <= lookup_hash;
      label1         <= lookup_label1;
      label2         <= lookup_label2;
      context_length <= lookup_context_length;
      header         <= {lookup_header[15:10], lookup_header[7:0]};
    end
  end

  assign prd_req_data = {context_length, label2, label1, hash};

  // Header bits 9:8 are replaced by the beat number of each state beat.
  assign unused_header_beat = lookup_header[9:8];

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_count      <= 32'd0;
      fill_drop_count <= 16'd0;
    end else begin
      if ((phase == COMPARE) && !tag_hit) begin
        miss_count <= miss_count + 32'd1;
      end
      if (drop_beat && (fill_drop_count != 16'hffff)) begin
        fill_drop_count <= fill_drop_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill buffer
  // --------------------------------------------------------------------------

  // The buffer is one beat deep although the engine holds four credits. A
  // held beat is drained in the next cycle without condition, because the
  // data macros are idle during a fill, so a beat taken in that cycle never
  // finds the register full.
  bsd_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (take_beat),
    .test_enable (scan_en),
    .gated_clk   (fill_beat_clk)
  );

  always_ff @(posedge fill_beat_clk) begin
    fill_beat <= prd_fill_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_held     <= 1'b0;
      fill_received <= 3'd0;
      fill_written  <= 3'd0;
    end else begin
      fill_held <= take_beat;

      if ((phase != FILL) || last_drain) begin
        fill_received <= 3'd0;
        fill_written  <= 3'd0;
      end else begin
        fill_received <= fill_received + {2'd0, take_beat};
        fill_written  <= fill_written + {2'd0, drain};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // The four credits of the link wait in credit_pending through
  // reset and the tag sweep, then leave as four consecutive pulses.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending  <= 3'd4;
      credit_out      <= 3'd0;
      prd_fill_credit <= 1'b0;
    end else begin
      prd_fill_credit <= credit_issue;
      credit_pending  <= credit_pending + {2'd0, drain} + {2'd0, drop_credit} - {2'd0, credit_issue};
      credit_out      <= credit_out + {2'd0, credit_issue} - {2'd0, prd_fill_valid && has_credit};
    end
  end

  // --------------------------------------------------------------------------
  // Read pipe control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 3'd0;
      macro_valid <= 1'b0;
      side_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      out_valid   <= 1'b0;
      state_open  <= 1'b0;
    end else begin
      if (read_issue) begin
        read_issued <= read_issued + 3'd1;
      end else if (phase != READ) begin
        read_issued <= 3'd0;
      end

      // state_open rises with the first beat at the west edge
      if ((phase != READ) || last_accept || abandon) begin
        state_open <= 1'b0;
      end else if (side_send) begin
        state_open <= 1'b1;
      end

      if (abandon) begin
        macro_valid <= 1'b0;
        side_valid  <= 1'b0;
        skid_valid  <= 1'b0;
        out_valid   <= 1'b0;
      end else begin
        macro_valid <= read_issue;

        if (macro_valid) begin
          side_valid <= 1'b1;
        end else if (side_send) begin
          side_valid <= 1'b0;
        end

        if (out_free) begin
          out_valid  <= skid_valid || side_send;
          skid_valid <= 1'b0;
        end else if (side_send) begin
          skid_valid <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pipe data
  // --------------------------------------------------------------------------

  assign side_hdr = {header[13:8], side_beat, header[7:0]};

  always_ff @(posedge clk) begin
    if (read_issue) begin
      macro_beat <= read_issued[1:0];
    end

    if (macro_valid) begin
      side_data <= data_rdata;
      side_beat <= macro_beat;
    end

    if (out_free && skid_valid) begin
      out_data <= skid_data;
      out_hdr  <= skid_hdr;
    end else if (out_free && side_send) begin
      out_data <= side_data;
      out_hdr  <= side_hdr;
    end

    if (!out_free && side_send) begin
      skid_data <= side_data;
      skid_hdr  <= side_hdr;
    end
  end

  assign jnt_st_valid = out_valid;
  assign jnt_st_data  = out_data;
  assign jnt_st_hdr   = out_hdr;

endmodule
