// ----------------------------------------------------------------------------
// tap_tasks.svh -- JTAG host tasks for the unit benches
// ----------------------------------------------------------------------------

// Needs in the including module: tck, tms, tdi, tdo, tdo_en, and check().

// Half of the TCK period; a bench may change it between scans.
realtime tck_half = 10.0;

realtime last_tck_fall = 0.0;

always @(negedge tck) last_tck_fall = $realtime;

// TDO and its enable move only on the falling edge.
always @(tdo or tdo_en) begin
  if ($realtime > 0.0) begin
    check($realtime == last_tck_fall, "TDO changed away from a falling edge of TCK");
  end
end

// One TCK period. TDO is sampled just before the rising edge, as a host does.
task automatic tap_clock(input logic tms_value, input logic tdi_value,
                         input logic shifting, output logic tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  #(tck_half);
  tdo_value = tdo;
  check(tdo_en === shifting, $sformatf("tdo_en %b, expected %b", tdo_en, shifting));
  tck = 1'b1;
  #(tck_half);
  tck = 1'b0;
endtask

task automatic tap_reset();
  logic ignored;
  for (int i = 0; i < 5; i++) begin
    tms = 1'b1;
    #(tck_half);
    tck = 1'b1;
    #(tck_half);
    tck = 1'b0;
  end
  tap_clock(1'b0, 1'b0, 1'b0, ignored);
endtask

// From Run-Test/Idle to Run-Test/Idle through Shift-IR.
task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
  logic bit_out;
  tap_clock(1'b1, 1'b0, 1'b0, bit_out);
  tap_clock(1'b1, 1'b0, 1'b0, bit_out);
  tap_clock(1'b0, 1'b0, 1'b0, bit_out);
  tap_clock(1'b0, 1'b0, 1'b0, bit_out);
  for (int i = 0; i < 4; i++) begin
    tap_clock(i == 3, value[i], 1'b1, bit_out);
    captured[i] = bit_out;
  end
  tap_clock(1'b1, 1'b0, 1'b0, bit_out);
  tap_clock(1'b0, 1'b0, 1'b0, bit_out);
endtask

// From Run-Test/Idle to Run-Test/Idle through Shift-DR. With pause_at above
// zero the scan stops in Pause-DR after that many bits and resumes.
task automatic shift_dr(input logic [31:0] value, input int length, input int pause_at,
                        output logic [31:0] captured);
  logic bit_out;
  captured = '0;
  tap_clock(1'b1, 1'b0, 1'b0, bit_out);
  tap_clock(1'b0, 1'b0, 1'b0, bit_out);
  tap_clock(1'b0, 1'b0, 1'b0, bit_out);
  for (int i = 0; i < length; i++) begin
    tap_clock((i == length - 1) || (i == pause_at - 1), value[i], 1'b1, bit_out);
    captured[i] = bit_out;
    if (i == pause_at - 1 && i != length - 1) begin
      tap_clock(1'b0, 1'b0, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, 1'b0, bit_out);
    end
  end
  tap_clock(1'b1, 1'b0, 1'b0, bit_out);
  tap_clock(1'b0, 1'b0, 1'b0, bit_out);
endtask
