// ----------------------------------------------------------------------------
// bsd_mbist.sv -- March C- memory BIST engine
// ----------------------------------------------------------------------------

module bsd_mbist (
  input  logic       clk,
  input  logic       rst_n,

  // TAP (tap_tck domain)
  input  logic       tap_run_toggle,
  input  logic       tap_in_reset,

  // functional units
  output logic       quiesce_request,
  input  logic       quiesce_done,
  output logic       locked,

  // status
  output logic       running,
  output logic       done,
  output logic [9:0] fail,

  // collar bus
  output logic       mbist_select,
  output logic [9:0] mbist_enable,
  output logic       mbist_write,
  output logic [7:0] mbist_address,
  output logic       mbist_background,
  output logic       mbist_compare,
  output logic       mbist_expected,
  input  logic [9:0] mbist_mismatch
);

  localparam int          MACROS     = 10;
  localparam logic [3:0]  LAST_MACRO = 4'(MACROS - 1);
  localparam logic [2:0]  LAST_STEP  = 3'd5;

  // The drain lasts exactly until the last read has passed the collar
  // register, the macro and the mismatch register into the fail bits.
  localparam logic [2:0]  DRAIN_TIME = 3'd3;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    QUIESCE = 3'd1,
    RUN     = 3'd2,
    DRAIN   = 3'd3,
    FINISH  = 3'd4
  } state_t;

  // --------------------------------------------------------------------------
  // Macro sizes, in index order
  // --------------------------------------------------------------------------

  function automatic logic [7:0] last_address(input logic [3:0] index);
    case (index)
      4'd2, 4'd7, 4'd8: last_address = 8'd63;
      4'd9:             last_address = 8'd31;
      default:          last_address = 8'd255;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // March C- steps
  // --------------------------------------------------------------------------
  //   step  order  read  write
  //   0     up     -     0
  //   1     up     0     1
  //   2     up     1     0
  //   3     down   0     1
  //   4     down   1     0
  //   5     up     0     -

  function automatic logic step_down(input logic [2:0] march_step);
    step_down = (march_step == 3'd3) || (march_step == 3'd4);
  endfunction

  function automatic logic step_reads(input logic [2:0] march_step);
    step_reads = (march_step != 3'd0);
  endfunction

  function automatic logic step_writes(input logic [2:0] march_step);
    step_writes = (march_step != LAST_STEP);
  endfunction

  function automatic logic step_read_value(input logic [2:0] march_step);
    step_read_value = (march_step == 3'd2) || (march_step == 3'd4);
  endfunction

  function automatic logic step_write_value(input logic [2:0] march_step);
    step_write_value = (march_step == 3'd1) || (march_step == 3'd3);
  endfunction

  // --------------------------------------------------------------------------
  // Start event from the TAP
  // --------------------------------------------------------------------------

  logic run_level;
  logic run_delayed;
  logic run_reference;
  logic tap_reset_seen;
  logic armed;
  logic start_event;

  bsd_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (tap_run_toggle),
    .data_out (run_level)
  );

  bsd_sync #(
    .WIDTH (1)
  ) u_tap_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (tap_in_reset),
    .data_out (tap_reset_seen)
  );

  // The TAP has no reset pin, so the engine arms only once the TAP has been
  // seen in Test-Logic-Reset since rst_n, and a start is a change of the
  // toggle after that. A change while busy is dropped.
  //
  // Test-Logic-Reset clears the toggle on a falling TCK edge, half a period
  // after tap_in_reset rises. The toggle also passes one more flop than the
  // flag, so the change it makes meets tap_reset_seen high even when the two
  // synchronizers resolve a cycle apart, and is never taken as a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      run_delayed   <= 1'b0;
      run_reference <= 1'b0;
    end else begin
      armed         <= armed || tap_reset_seen;
      run_delayed   <= run_level;
      run_reference <= run_delayed;
    end
  end

  assign start_event = armed && !tap_reset_seen && (run_delayed != run_reference);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  state_t     state;
  logic [3:0] macro_index;
  logic [2:0] step;
  logic [7:0] address;
  logic       second_operation;
  logic [2:0] drain_count;
  logic       select;

  logic       accept;
  logic       operation_read;
  logic       operation_value;
  logic       address_last_operation;
  logic       step_end;
  logic [2:0] next_step;

  assign accept = start_event && ((state == IDLE) || (state == FINISH));

  assign operation_read  = step_reads(step) && !second_operation;
  assign operation_value = operation_read ? step_read_value(step) : step_write_value(step);

  assign address_last_operation = !(step_reads(step) && step_writes(step)) || second_operation;
  assign step_end               = step_down(step) ? (address == 8'd0)
                                                  : (address == last_address(macro_index));
  assign next_step              = step + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      macro_index      <= 4'd0;
      step             <= 3'd0;
      address          <= 8'd0;
      second_operation <= 1'b0;
      drain_count      <= 3'd0;
      select           <= 1'b0;
    end else begin
      case (state)
        QUIESCE: begin
          macro_index      <= 4'd0;
          step             <= 3'd0;
          address          <= 8'd0;
          second_operation <= 1'b0;
          if (quiesce_done) begin
            state  <= RUN;
            select <= 1'b1;
          end
        end

        RUN: begin
          if (!address_last_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!step_end) begin
              address <= step_down(step) ? (address - 8'd1) : (address + 8'd1);
            end else if (step != LAST_STEP) begin
              step    <= next_step;
              address <= step_down(next_step) ? last_address(macro_index) : 8'd0;
            end else if (macro_index != LAST_MACRO) begin
              step        <= 3'd0;
              address     <= 8'd0;
              macro_index <= macro_index + 4'd1;
            end else begin
              state       <= DRAIN;
              drain_count <= 3'd0;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_TIME) begin
            state  <= FINISH;
            select <= 1'b0;
          end
        end

        // IDLE and FINISH
        default: begin
          if (accept) begin
            state <= QUIESCE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Collar bus
  // --------------------------------------------------------------------------

  // Operations leave on registers. Compare and expected value follow one cycle
  // later, which the collar registers once more so that they meet the macro's
  // read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_enable     <= '0;
      mbist_write      <= 1'b0;
      mbist_address    <= 8'd0;
      mbist_background <= 1'b0;
      mbist_compare    <= 1'b0;
      mbist_expected   <= 1'b0;
    end else begin
      mbist_enable     <= (state == RUN) ? 10'(1 << macro_index) : '0;
      mbist_write      <= (state == RUN) && !operation_read;
      mbist_address    <= address;
      mbist_background <= operation_value;
      mbist_compare    <= (mbist_enable != '0) && !mbist_write;
      mbist_expected   <= mbist_background;
    end
  end

  // The SDC of the mbist mode holds the select at 1 on this buffer's output.
  BUFx2_ASAP7_75t_L u_select_buf (
    .A (select),
    .Y (mbist_select)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesce_request <= 1'b0;
      locked          <= 1'b0;
      done            <= 1'b0;
      fail            <= '0;
    end else begin
      if (accept) begin
        quiesce_request <= 1'b1;
        done            <= 1'b0;
        fail            <= '0;
      end else if ((state == RUN) || (state == DRAIN)) begin
        fail <= fail | mbist_mismatch;
      end

      if ((state == DRAIN) && (drain_count == DRAIN_TIME)) begin
        locked <= 1'b1;
        done   <= 1'b1;
      end
    end
  end

  assign running = (state == QUIESCE) || (state == RUN) || (state == DRAIN);

endmodule
