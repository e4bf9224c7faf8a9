// ----------------------------------------------------------------------------
// bsd_tap.sv -- IEEE 1149.1 TAP controller with MBIST registers
// ----------------------------------------------------------------------------

module bsd_tap (
  // TAP pins (tap_tck domain)
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,

  // MBIST control, tap_tck domain
  output logic       tap_in_reset,
  output logic       mbist_run_toggle,

  // MBIST status, core clock domain
  input  logic       clk,
  input  logic       rst_n,
  input  logic       raw_rst_n,   // rst_n pin, unsynchronized
  input  logic       mbist_running,
  input  logic       mbist_done,
  input  logic [9:0] mbist_fail
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_RUN    = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B5D_5001;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  // Synthesis would recode the state one-hot, which leaves the register
  // names of the netlist without partners in the RTL for sign-off's
  // register comparison, so the encoding is kept.
  (* fsm_encoding = "none" *) tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  // There is no TRST. Five TCK edges with TMS high reach Test-Logic-Reset
  // from any state. The TMS history forces that state explicitly, so a
  // four-state simulation that starts from an unknown state also gets there.
  logic [3:0] tms_history;
  logic       five_tms_high;
  tap_state_t state_following;

  always_ff @(posedge tck) begin
    tms_history <= {tms_history[2:0], tms};
  end

  assign five_tms_high   = &{tms_history, tms};
  assign state_following = five_tms_high ? TEST_LOGIC_RESET : state_next;

  always_ff @(posedge tck) begin
    state        <= state_following;
    tap_in_reset <= (state_following == TEST_LOGIC_RESET);
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // IEEE 1149.1 updates the instruction on the falling edge.
  always_ff @(negedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST status from the core clock
  // --------------------------------------------------------------------------

  logic        core_active;
  logic [11:0] status_copy;
  logic        status_valid;
  logic        status_fresh;
  logic [11:0] status_word;

  // The TAP has no reset, so the destination end follows the core's reset
  // alone, through its own synchronizer from the rst_n pin. It asserts
  // without TCK, so a core reset is seen even when TCK stops during it.
  bsd_reset_sync u_core_reset_sync (
    .clk       (tck),
    .raw_rst_n (raw_rst_n),
    .rst_n     (core_active)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  bsd_cdc_word #(
    .WIDTH (12)
  ) u_status_cdc (
    .source_clk             (clk),
    .source_rst_n           (rst_n),
    .source_send            (1'b1),
    .source_data            ({mbist_running, mbist_done, mbist_fail}),
    .source_ready           (),
    .source_pending         (),
    .destination_clk        (tck),
    .destination_rst_n      (core_active),
    .destination_data_rst_n (core_active),
    .destination_valid      (status_valid),
    .destination_data       (status_copy),
    .source_in_reset        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Set by the first word that the core sends after its reset
  always_ff @(posedge tck) begin
    if (!core_active) begin
      status_fresh <= 1'b0;
    end else if (status_valid) begin
      status_fresh <= 1'b1;
    end
  end

  assign status_word = (core_active && status_fresh) ? status_copy : '0;

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic        run_shift;
  logic [11:0] status_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
      run_shift    <= 1'b0;
      status_shift <= status_word;
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass_shift <= tdi;
      run_shift    <= tdi;
      status_shift <= {tdi, status_shift[11:1]};
    end
  end

  // The parallel output changes on the falling edge in Update-DR. In
  // Test-Logic-Reset the clear comes on the falling edge, half a TCK period
  // after tap_in_reset rises and half a period before it falls, so the engine
  // always sees the change inside its Test-Logic-Reset flag and ignores it.
  always_ff @(negedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      mbist_run_toggle <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_RUN) && run_shift) begin
      mbist_run_toggle <= !mbist_run_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // TDO, on the falling edge
  // --------------------------------------------------------------------------

  logic data_out;

  always_comb begin
    case (instruction)
      IDCODE:       data_out = idcode_shift[0];
      MBIST_RUN:    data_out = run_shift;
      MBIST_STATUS: data_out = status_shift[0];
      default:      data_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck) begin
    tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    tdo    <= (state == SHIFT_IR) ? ir_shift[0] : data_out;
  end

endmodule
