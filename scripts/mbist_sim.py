#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mbist_sim.py -- gate-level MBIST test sequence over the TAP and APB
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import (PROJECT, TOP, compile_and_run, netlist_instances, prepare_models,  # noqa: E402
                            top_ports, write_netlist)

# Macros in MBIST order, with their words (Beam-search decoder slice test,
# section 2.6)
MACROS = [
    ("u_trie_mem0",    256),
    ("u_trie_mem1",    256),
    ("u_tag_mem",       64),
    ("u_data_mem0",    256),
    ("u_data_mem1",    256),
    ("u_data_mem2",    256),
    ("u_data_mem3",    256),
    ("u_heap_mem0",     64),
    ("u_heap_mem1",     64),
    ("u_finished_mem",  32),
]

# Run time in clk cycles from the falling TCK edge in Update-DR of MBIST_RUN
# (test document, section 2.5)
MARCH_CYCLES = 10 * sum(words for _, words in MACROS)
DRAIN_CYCLES = 4
START_CYCLES = 6
RUN_CYCLES   = START_CYCLES + MARCH_CYCLES + DRAIN_CYCLES

IDCODE          = 0x0B5D5001
IR_MBIST_RUN    = 0b1000
IR_MBIST_STATUS = 0b1001
IR_CAPTURE      = 0b0101
REG_STATUS      = 0x00C
REG_MBIST       = 0x028
STATUS_LOCKED   = 2

# Clock periods in ns
CLK_PERIOD = 1.066667
APB_PERIOD = 5.0
TCK_PERIOD = 20.0

# Sequence lengths (test document, section 2.4). The 16 TCK cycles after
# rst_n also cover the 64 apb_pclk cycles by which the APB copy of the core
# fields may lag (Beam-search decoder slice interface, section 5).
TAP_RESET_CYCLES  = 5
WAIT_TCK_CYCLES   = 1000
CORE_RESET_CYCLES = 32
UNLOCK_TCK_CYCLES = 16

READY_INPUTS = {"jnt_st_ready", "prd_req_ready", "lbl_ready"}
SELECT_PROBE = "u_mbist.u_select_buf"

# Stuck-at-1 cell of the faulty run, valid in every macro
STUCK_WORD = 21
STUCK_BIT  = 5


# ============================================================================
# Testbench
# ============================================================================

def write_testbench(ports, path):
    names = {name for _, name, _ in ports}
    needed = {"clk", "rst_n", "apb_pclk", "apb_presetn", "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite",
              "apb_prdata", "tap_tck", "tap_tms", "tap_tdi", "tap_tdo", "scan_en", "scan_mode"}
    if needed - names:
        sys.exit(f"netlist lacks the ports {', '.join(sorted(needed - names))}")

    lines = ["`timescale 1ns/1ps", "", "module mbist_tb;", ""]

    # Ports, every input idle and known, scan off
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name in READY_INPUTS or name == "tap_tms" else f"{width}'d0"
            lines.append(f"  reg  {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {TOP} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    half_tck = f"{TCK_PERIOD / 2:.3f}"
    lines += f"""  // Functional clocks; TCK is driven by the TAP tasks
  initial forever #({CLK_PERIOD / 2:.6f}) clk = ~clk;
  initial begin
    #1.3;
    forever #({APB_PERIOD / 2:.3f}) apb_pclk = ~apb_pclk;
  end

  // Run time, from the collar select, which is observed only
  wire    select = dut.\\{SELECT_PROBE} .Y;
  integer clk_cycles   = 0;
  integer update_cycle = -1;
  integer select_rise  = -1;
  integer select_fall  = -1;

  always @(posedge clk) clk_cycles = clk_cycles + 1;
  always @(posedge select) if (update_cycle >= 0 && select_rise < 0) select_rise = clk_cycles;
  always @(negedge select) if (select_rise >= 0 && select_fall < 0) select_fall = clk_cycles;

  integer errors = 0;

  // TAP, inputs change while TCK is low and TDO is read before the rising
  // edge. The bit read is left in tdo_seen, because Icarus drops task outputs
  // bound to a bit-select with a variable index.
  reg tdo_seen;

  task automatic tap_step(input reg tms, input reg tdi);
    begin
      tap_tms = tms;
      tap_tdi = tdi;
      #({half_tck});
      tdo_seen = tap_tdo;
      tap_tck = 1'b1;
      #({half_tck});
      tap_tck = 1'b0;
    end
  endtask

  task automatic tap_move(input reg tms);
    tap_step(tms, 1'b0);
  endtask

  // From Run-Test/Idle through Shift-IR back to Run-Test/Idle
  task automatic tap_instruction(input [3:0] code);
    reg [3:0] captured;
    integer   index;
    begin
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (index = 0; index < 4; index = index + 1) begin
        tap_step(index == 3, code[index]);
        captured[index] = tdo_seen;
      end
      tap_move(1'b1);
      tap_move(1'b0);
      if (captured !== 4'b{IR_CAPTURE:04b}) begin
        $display("ERROR IR captured %b, expected {IR_CAPTURE:04b}", captured);
        errors = errors + 1;
      end
    end
  endtask

  // From Run-Test/Idle through Shift-DR back to Run-Test/Idle. The clk count
  // is taken at the falling edge in Update-DR, where the TAP updates the
  // register's parallel output.
  task automatic tap_data(input integer length, input [31:0] data_in, output [31:0] data_out);
    integer index;
    begin
      data_out = 32'd0;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (index = 0; index < length; index = index + 1) begin
        tap_step(index == length - 1, data_in[index]);
        data_out[index] = tdo_seen;
      end
      tap_move(1'b1);
      update_cycle = clk_cycles;
      tap_move(1'b0);
    end
  endtask

  // APB4 read of one register
  task automatic apb_read(input [11:0] address, output [31:0] data);
    begin
      @(posedge apb_pclk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'b0;
      apb_paddr   <= address;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      @(negedge apb_pclk);
      data = apb_prdata;
      @(posedge apb_pclk);
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  reg     [31:0] word;
  reg     [31:0] apb_word;
  integer        start_cycle;

  initial begin
    // Power-up without TRST: resets low, TAP reset with TMS high
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat ({TAP_RESET_CYCLES}) tap_move(1'b1);

    // Resets released, then a TAP reset that arms the engine
    apb_presetn = 1'b1;
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat ({TAP_RESET_CYCLES}) tap_move(1'b1);
    tap_move(1'b0);

    // IDCODE is selected in Test-Logic-Reset
    tap_data(32, 32'd0, word);
    $display("IDCODE %h", word);
    if (word !== 32'h{IDCODE:08X}) begin
      $display("ERROR IDCODE %h, expected {IDCODE:08X}", word);
      errors = errors + 1;
    end

    // Start
    tap_instruction(4'b{IR_MBIST_RUN:04b});
    tap_data(1, 32'd1, word);
    start_cycle = update_cycle;

    // Wait in Run-Test/Idle
    repeat ({WAIT_TCK_CYCLES}) tap_move(1'b0);

    // Results on the TAP, then on APB
    tap_instruction(4'b{IR_MBIST_STATUS:04b});
    tap_data(12, 32'd0, word);
    $display("TAP MBIST_STATUS running %b done %b fail %b", word[11], word[10], word[9:0]);
    apb_read(12'h{REG_MBIST:03X}, apb_word);
    $display("APB MBIST running %b done %b fail %b", apb_word[17], apb_word[16], apb_word[9:0]);
    apb_read(12'h{REG_STATUS:03X}, apb_word);
    $display("APB STATUS locked %b", apb_word[{STATUS_LOCKED}]);

    // rst_n ends the locked state and clears the results. The TAP's copy of
    // the status moves only with TCK.
    rst_n = 1'b0;
    repeat ({CORE_RESET_CYCLES}) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat ({UNLOCK_TCK_CYCLES}) tap_move(1'b0);
    apb_read(12'h{REG_STATUS:03X}, apb_word);
    $display("RESET APB STATUS locked %b", apb_word[{STATUS_LOCKED}]);
    apb_read(12'h{REG_MBIST:03X}, apb_word);
    $display("RESET APB MBIST running %b done %b fail %b", apb_word[17], apb_word[16], apb_word[9:0]);
    tap_data(12, 32'd0, word);
    $display("RESET TAP MBIST_STATUS running %b done %b fail %b", word[11], word[10], word[9:0]);

    $display("CYCLES update %0d rise %0d fall %0d", start_cycle, select_rise, select_fall);
    $display("ERRORS %0d", errors);
    $finish;
  end

endmodule
""".splitlines()
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Faulty macro and damaged netlist
# ============================================================================

def stuck_model(cell, models):
    """A copy of a macro's run-time model with one array cell stuck at 1."""
    source = next((path for path in models if path.stem == cell), None)
    if source is None:
        sys.exit(f"no run-time model of {cell}")
    text = source.read_text()
    name = f"{cell}_stuck"
    text, renamed = re.subn(rf"^(\s*module\s+){cell}\b", rf"\g<1>{name}", text, flags=re.M)
    if cell.startswith("fakeram"):
        text, changed = re.subn(
            r"mem\[addr_in\] <= wd_in;",
            f"mem[addr_in] <= (addr_in == {STUCK_WORD}) ? (wd_in | (1 << {STUCK_BIT})) : wd_in;", text)
    else:
        text, changed = re.subn(
            r"(memory\[waddr_in\] <= \(memory\[waddr_in\] & ~wmask_in\) \| \(wdata_in & wmask_in\))",
            rf"\1 | ((waddr_in == {STUCK_WORD}) ? (64'd1 << {STUCK_BIT}) : 64'd0)", text)
    if renamed != 1 or changed != 1:
        sys.exit(f"cannot make a stuck-cell copy of {source}")
    path = source.with_name(f"{name}{source.suffix}")
    path.write_text(text)
    return name, path


def faulty_netlist(netlist_text, macro, models, path):
    """The netlist with the given macro's model swapped for its stuck copy."""
    instances = netlist_instances(netlist_text)
    instance = f"{macro}.u_macro"
    if instance not in instances:
        sys.exit(f"no instance {instance} in the netlist")
    cell = instances[instance][0]
    name, model = stuck_model(cell, models)
    text, count = re.subn(rf"^(\s*){cell}(\s+\\{re.escape(instance)}\s)", rf"\g<1>{name}\g<2>", netlist_text,
                          flags=re.M)
    if count != 1:
        sys.exit(f"cannot swap the model of {instance}")
    path.write_text(text)
    print(f"{path.stem}: word {STUCK_WORD} bit {STUCK_BIT} of {instance} ({cell}) stuck at 1")
    return model


def swapped_mismatch(netlist_text, first, second):
    """The netlist with the mismatch flops of two collars driving each other's net."""
    instances = netlist_instances(netlist_text)
    found = []
    for macro in (first, second):
        names = [name for name, (_, pins, _) in instances.items()
                 if name.startswith(f"{macro}.u_collar.mbist_mismatch") and ({"Q", "QN"} & pins.keys())]
        if len(names) != 1:
            sys.exit(f"expected one mismatch flop in {macro}, found {len(names)}")
        pins = instances[names[0]][1]
        found.append((names[0], "QN" if "QN" in pins else "Q"))
    (name_a, pin_a), (name_b, pin_b) = found
    if pin_a != pin_b:
        sys.exit(f"mismatch flops {name_a} and {name_b} differ in their output pin")
    span_a = instances[name_a][2][pin_a]
    span_b = instances[name_b][2][pin_b]
    net_a = netlist_text[span_a[0]:span_a[1]]
    net_b = netlist_text[span_b[0]:span_b[1]]
    edits = sorted([(span_a, net_b), (span_b, net_a)], reverse=True)
    text = netlist_text
    for (start, end), net in edits:
        text = text[:start] + net + text[end:]
    print(f"damaged: {name_a} and {name_b} drive each other's mismatch net")
    return text


# ============================================================================
# Runs
# ============================================================================

def mbist_run(netlist, models, ports, work, label):
    """Returns what the bench printed, with its errors and the seconds taken."""
    bench = work / f"mbist_tb_{label}.v"
    write_testbench(ports, bench)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    output, seconds = compile_and_run(work, "mbist_tb", [timescale, netlist, *models, bench],
                                      timeout=4 * 3600, label=label)
    notes = []
    figures = {}
    for line in output.splitlines():
        if line.startswith("ERROR "):
            notes.append(line)
        match = re.match(r"((?:RESET )?(?:TAP MBIST_STATUS|APB MBIST)) running (\S) done (\S) fail (\S+)", line)
        if match:
            figures[match.group(1)] = match.groups()[1:]
        match = re.match(r"((?:RESET )?APB STATUS) locked (\S)", line)
        if match:
            figures[match.group(1)] = match.group(2)
        match = re.match(r"CYCLES update (-?\d+) rise (-?\d+) fall (-?\d+)", line)
        if match:
            update, rise, fall = (int(value) for value in match.groups())
            if min(update, rise, fall) >= 0:
                figures["CYCLES"] = (rise - update, fall - rise, fall - update)
        match = re.match(r"(IDCODE|ERRORS) (\S+)", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures, notes, seconds


def verdict(label, figures, notes, seconds, expected_fail):
    """Prints the per-macro table of one run and returns whether it is as expected."""
    problems = list(notes)
    if "ERRORS" not in figures:
        problems.append("the bench ended without its error count")
    for interface in ("TAP MBIST_STATUS", "APB MBIST"):
        running, done, fail = figures.get(interface, ("x", "x", "x"))
        if running != "0" or done != "1" or not re.fullmatch(r"[01]{10}", fail):
            problems.append(f"{interface} reads running {running}, done {done}, fail {fail} after the wait")
    if figures.get("APB STATUS") != "1":
        problems.append(f"STATUS reads LOCKED {figures.get('APB STATUS', 'x')} after the run")
    if figures.get("RESET APB STATUS") != "0":
        problems.append(f"STATUS reads LOCKED {figures.get('RESET APB STATUS', 'x')} after rst_n")
    for interface in ("RESET TAP MBIST_STATUS", "RESET APB MBIST"):
        if figures.get(interface) != ("0", "0", "0" * 10):
            problems.append(f"{interface[6:]} reads {figures.get(interface)} after rst_n")

    start, select, done = figures.get("CYCLES", ("none", "none", "none"))
    if "CYCLES" not in figures:
        problems.append("the collar select did not rise and fall after MBIST_RUN")
    elif (start, select, done) != (START_CYCLES, MARCH_CYCLES + DRAIN_CYCLES, RUN_CYCLES):
        problems.append(f"start {start}, select {select} and done {done} clk cycles, expected "
                        f"{START_CYCLES}, {MARCH_CYCLES + DRAIN_CYCLES} and {RUN_CYCLES}")

    print(f"{label}: {'macro':<16}{'bit':>4}  {'TAP':<6}{'APB':<6}")
    for index, (macro, _) in enumerate(MACROS):
        results = []
        for interface in ("TAP MBIST_STATUS", "APB MBIST"):
            fail = figures.get(interface, ("", "", ""))[2]
            bit = fail[9 - index] if len(fail) == 10 else "x"
            results.append({"0": "pass", "1": "fail"}.get(bit, bit))
            if bit != ("1" if index in expected_fail else "0"):
                problems.append(f"{macro} (bit {index}) reads {bit} on {interface.split()[0]}")
        print(f"{label}: {macro:<16}{index:>4}  {results[0]:<6}{results[1]:<6}")
    for problem in problems[:12]:
        print(f"{label}: {problem}")
    print(f"{label}: done {done} clk cycles after the falling edge in Update-DR (start {start}, collar select {select}), "
          f"IDCODE {figures.get('IDCODE', 'not read')} ({seconds:.1f} s)")
    return not problems


def run_all(runs, ports, work):
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = {label: pool.submit(mbist_run, run_netlist, run_models, ports, work, label)
                   for label, (run_netlist, run_models, _) in runs.items()}
        return {label: future.result() for label, future in futures.items()}


def main():
    parser = argparse.ArgumentParser(description="Run the MBIST test sequence on a netlist, clean and with a "
                                                 "stuck cell in one macro.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gate-level netlist of bsd_slice")
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/mbist")
    parser.add_argument("--faulty-macro", default="u_data_mem2", choices=[macro for macro, _ in MACROS])
    parser.add_argument("--self-test", action="store_true",
                        help="also run a netlist whose mismatch bits of the faulty macro and the next are "
                             "swapped, which must fail")
    args = parser.parse_args()

    started = time.monotonic()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.odb:
        netlist = work / f"{args.odb.stem}.v"
        write_netlist(args.odb.resolve(), netlist, work)
    netlist = netlist.resolve()
    netlist_text = netlist.read_text()
    ports = top_ports(netlist_text)
    models = prepare_models(netlist_text, work)

    order = [macro for macro, _ in MACROS]
    faulty_index = order.index(args.faulty_macro)
    stuck_path = work / f"stuck_{args.faulty_macro}.v"
    stuck_file = faulty_netlist(netlist_text, args.faulty_macro, models, stuck_path)
    runs = {"clean": (netlist, models, set()),
            "stuck": (stuck_path, [*models, stuck_file], {faulty_index})}

    # The damaged copy swaps the faulty macro's mismatch bit with the next
    # macro's, so its stuck run must show the neighbour's bit and fail.
    if args.self_test:
        neighbour = order[(faulty_index + 1) % len(order)]
        damaged_path = work / "damaged.v"
        damaged_path.write_text(swapped_mismatch(netlist_text, args.faulty_macro, neighbour))
        damaged_stuck = work / f"damaged_stuck_{args.faulty_macro}.v"
        faulty_netlist(damaged_path.read_text(), args.faulty_macro, models, damaged_stuck)
        runs["damaged"] = (damaged_stuck, [*models, stuck_file], {faulty_index})

    results = run_all(runs, ports, work)

    status = 0
    for label in ("clean", "stuck"):
        figures, notes, seconds = results[label]
        good = verdict(label, figures, notes, seconds, runs[label][2])
        if label == "clean":
            print(f"clean: {'all ten macros pass on TAP and APB' if good else 'FAIL'}")
        else:
            print(f"stuck: {'exactly ' + args.faulty_macro + ' fails on TAP and APB' if good else 'FAIL'}")
        status |= not good

    note = ""
    if args.self_test:
        figures, notes, seconds = results["damaged"]
        passed = verdict("damaged", figures, notes, seconds, runs["damaged"][2])
        neighbour_index = (faulty_index + 1) % len(order)
        shown = [figures.get(interface, ("", "", ""))[2] for interface in ("TAP MBIST_STATUS", "APB MBIST")]
        expected = format(1 << neighbour_index, "010b")
        caught = not passed and shown == [expected, expected]
        print(f"damaged: {'caught, the check fails with bit ' + str(neighbour_index) + ' set' if caught else 'NOT CAUGHT'}")
        status |= not caught
        note = f", self-test {'caught' if caught else 'missed'} the swapped mismatch bits"

    print("MBIST SIM " + ("PASS" if status == 0 else "FAIL") + note + f" ({time.monotonic() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
