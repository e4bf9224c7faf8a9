#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mbist_sim.py -- gate-level March C- run over the TAP
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import (PROJECT, RAM_MODELS, TOP, compile_and_run, netlist_instances,  # noqa: E402
                            prepare_models, top_ports, write_netlist)

# Macros in MBIST order, with their words (Beam-search decoder slice
# specification, sections 4 and 7.2)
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
MARCH_OPERATIONS = 10 * sum(words for _, words in MACROS)

IDCODE          = 0x0B5D5001
IR_IDCODE       = 0b0001
IR_MBIST_RUN    = 0b1000
IR_MBIST_STATUS = 0b1001
IR_CAPTURE      = 0b0101
REG_MBIST       = 0x028

# Clock periods in ns, and the age of the APB copy of the core fields in
# apb_pclk cycles (Beam-search decoder slice interface, section 5)
CLK_PERIOD = 1.066667
APB_PERIOD = 5.0
TCK_PERIOD = 20.0
COPY_AGE   = 64

READY_INPUTS = {"jnt_st_ready", "prd_req_ready", "lbl_ready"}
STUCK_BIT    = 5


# ============================================================================
# Testbench
# ============================================================================

def toggle_flop(netlist_text):
    """The TAP's MBIST_RUN toggle flop, which has no reset."""
    names = [name for name, (cell, pins, _) in netlist_instances(netlist_text).items()
             if name.startswith("u_tap.mbist_run_toggle") and "D" in pins]
    if len(names) != 1:
        sys.exit(f"expected one MBIST_RUN toggle flop in the netlist, found {len(names)}")
    return names[0]


def write_testbench(ports, path, timeout_cycles, toggle, toggle_level):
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

    lines += f"""  // Functional clocks; TCK is driven by the TAP tasks
  initial forever #({CLK_PERIOD / 2:.6f}) clk = ~clk;
  initial begin
    #1.3;
    forever #({APB_PERIOD / 2:.3f}) apb_pclk = ~apb_pclk;
  end

  integer clk_cycles = 0;
  always @(posedge clk) clk_cycles = clk_cycles + 1;

  integer errors = 0;

  // TAP, inputs change while TCK is low and TDO is read before the rising
  // edge. The bit read is left in tdo_seen, because Icarus drops task outputs
  // bound to a bit-select with a variable index.
  reg tdo_seen;

  task automatic tap_step(input reg tms, input reg tdi);
    begin
      tap_tms = tms;
      tap_tdi = tdi;
      #({TCK_PERIOD / 2:.3f});
      tdo_seen = tap_tdo;
      tap_tck = 1'b1;
      #({TCK_PERIOD / 2:.3f});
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

  // From Run-Test/Idle through Shift-DR back to Run-Test/Idle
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
  reg     [11:0] status;
  integer        started;
  integer        finished;
  reg            seen_running = 1'b0;

  initial begin
    // Resets, with the TAP held in Test-Logic-Reset until rst_n is released.
    // The MBIST_RUN toggle has no reset and would stay unknown in this
    // simulation, so once the TAP state is known it is given a power-up
    // level through its D pin.
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (7) tap_move(1'b1);
    force dut.\\{toggle} .D = 1'b{toggle_level};
    tap_move(1'b1);
    release dut.\\{toggle} .D;
    apb_presetn = 1'b1;
    repeat (2) tap_move(1'b1);
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (6) tap_move(1'b1);
    tap_move(1'b0);

    // IDCODE is selected in Test-Logic-Reset
    tap_data(32, 32'd0, word);
    $display("IDCODE %h", word);
    if (word !== 32'h{IDCODE:08X}) begin
      $display("ERROR IDCODE %h, expected {IDCODE:08X}", word);
      errors = errors + 1;
    end

    // Start, then poll MBIST_STATUS until done
    tap_instruction(4'b{IR_MBIST_RUN:04b});
    tap_data(1, 32'd1, word);
    started = clk_cycles;
    tap_instruction(4'b{IR_MBIST_STATUS:04b});
    status = 12'd0;
    while (status[11:10] !== 2'b01 && clk_cycles - started < {timeout_cycles}) begin
      tap_data(12, 32'd0, word);
      status = word[11:0];
      if (status[11] === 1'b1)
        seen_running = 1'b1;
    end
    finished = clk_cycles;
    if (!seen_running) begin
      $display("ERROR MBIST_STATUS never showed a run");
      errors = errors + 1;
    end
    $display("TAP MBIST_STATUS running %b done %b fail %b", status[11], status[10], status[9:0]);
    $display("CYCLES %0d", finished - started);

    // APB copy, read once it is younger than the run's end
    repeat ({COPY_AGE + 8}) @(posedge apb_pclk);
    apb_read(12'h{REG_MBIST:03X}, apb_word);
    $display("APB MBIST running %b done %b fail %b", apb_word[17], apb_word[16], apb_word[9:0]);
    $display("ERRORS %0d", errors);
    $finish;
  end

endmodule
""".splitlines()
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Faulty macro for the self-test
# ============================================================================

def stuck_model(cell, models):
    """A copy of a macro's run-time model whose read data bit is stuck at 1."""
    source = next((path for path in models if path.stem == cell), None)
    if source is None:
        sys.exit(f"no run-time model of {cell}")
    text = source.read_text()
    name = f"{cell}_stuck"
    text, renamed = re.subn(rf"^(\s*module\s+){cell}\b", rf"\g<1>{name}", text, flags=re.M)
    if cell in RAM_MODELS and cell.startswith("fakeram"):
        text, changed = re.subn(r"rd_out <= mem\[addr_in\];", f"rd_out <= mem[addr_in] | ({1 << STUCK_BIT});", text)
    else:
        text, changed = re.subn(r"rdata_out <= memory\[raddr_in\];",
                                f"rdata_out <= memory[raddr_in] | 64'd{1 << STUCK_BIT};", text)
    if renamed != 1 or changed != 1:
        sys.exit(f"cannot make a stuck-bit copy of {source}")
    path = source.with_name(f"{name}{source.suffix}")
    path.write_text(text)
    return name, path


def faulty_netlist(netlist_text, macro, models, work):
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
    path = work / f"stuck_{macro}.v"
    path.write_text(text)
    print(f"stuck: read data bit {STUCK_BIT} of {instance} ({cell}) at 1")
    return path, model


# ============================================================================
# Runs
# ============================================================================

def mbist_run(netlist, models, ports, work, label, timeout_cycles, toggle, toggle_level):
    """Returns the fail words seen on the TAP and APB, with notes and seconds."""
    bench = work / f"mbist_tb_{label}.v"
    write_testbench(ports, bench, timeout_cycles, toggle, toggle_level)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    output, seconds = compile_and_run(work, "mbist_tb", [timescale, netlist, *models, bench],
                                      timeout=4 * 3600, label=label)
    notes = []
    figures = {}
    for line in output.splitlines():
        if line.startswith("ERROR "):
            notes.append(line)
        match = re.match(r"(TAP MBIST_STATUS|APB MBIST) running (\S) done (\S) fail (\S+)", line)
        if match:
            figures[match.group(1).split()[0]] = match.groups()[1:]
        match = re.match(r"(IDCODE|CYCLES|ERRORS) (\S+)", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures, notes, seconds


def verdict(label, figures, notes, seconds, expected_fail):
    """Prints the per-macro table of one run and returns whether it is as expected."""
    good = not notes
    for note in notes[:10]:
        print(f"{label}: {note}")
    for interface in ("TAP", "APB"):
        if interface not in figures:
            print(f"{label}: no {interface} result")
            good = False
            continue
        running, done, fail = figures[interface]
        if running != "0" or done != "1" or not re.fullmatch(r"[01]{10}", fail):
            print(f"{label}: {interface} reads running {running}, done {done}, fail {fail}")
            good = False
    if "ERRORS" not in figures:
        print(f"{label}: the bench ended without its error count")
        good = False
    cycles = int(figures.get("CYCLES", "0"))
    if cycles < MARCH_OPERATIONS:
        print(f"{label}: done after {cycles} clk cycles, fewer than the {MARCH_OPERATIONS} March C- operations")
        good = False

    print(f"{label}: {'macro':<16}{'bit':>4}  {'TAP':<6}{'APB':<6}")
    for index, (macro, _) in enumerate(MACROS):
        results = []
        for interface in ("TAP", "APB"):
            fail = figures.get(interface, ("", "", ""))[2]
            bit = fail[9 - index] if len(fail) == 10 else "x"
            results.append({"0": "pass", "1": "fail"}.get(bit, bit))
            good = good and bit == ("1" if index in expected_fail else "0")
        print(f"{label}: {macro:<16}{index:>4}  {results[0]:<6}{results[1]:<6}")
    print(f"{label}: done {cycles} clk cycles after MBIST_RUN ({seconds:.1f} s)")
    return good


def main():
    parser = argparse.ArgumentParser(description="Run March C- on every macro of a netlist over the TAP.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gate-level netlist of bsd_slice")
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/mbist")
    parser.add_argument("--timeout", type=int, default=2 * MARCH_OPERATIONS + 4000,
                        help="clk cycles allowed from MBIST_RUN to done")
    parser.add_argument("--self-test", action="store_true",
                        help="also run with one macro stuck at a data bit, which alone must fail")
    parser.add_argument("--faulty-macro", default="u_data_mem2", choices=[macro for macro, _ in MACROS])
    parser.add_argument("--toggle-level", type=int, default=1, choices=[0, 1],
                        help="power-up level of the MBIST_RUN toggle")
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

    toggle = toggle_flop(netlist_text)

    # The stuck run starts from the other toggle level, so both are covered.
    runs = {"netlist": (netlist, models, set(), args.toggle_level)}
    if args.self_test:
        stuck_path, stuck_file = faulty_netlist(netlist_text, args.faulty_macro, models, work)
        faulty_index = [macro for macro, _ in MACROS].index(args.faulty_macro)
        runs["stuck"] = (stuck_path, [*models, stuck_file], {faulty_index}, 1 - args.toggle_level)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = {label: pool.submit(mbist_run, run_netlist, run_models, ports, work, label, args.timeout,
                                      toggle, level)
                   for label, (run_netlist, run_models, _, level) in runs.items()}
        results = {label: future.result() for label, future in futures.items()}

    status = 0
    for label, (figures, notes, seconds) in results.items():
        good = verdict(label, figures, notes, seconds, runs[label][2])
        if label == "netlist":
            print(f"netlist: {'all ten macros pass on TAP and APB' if good else 'FAIL'}")
        else:
            print(f"{label}: {'caught, exactly ' + args.faulty_macro + ' fails' if good else 'NOT CAUGHT as expected'}")
        status |= not good

    note = ", self-test caught the stuck macro" if args.self_test and results and status == 0 else ""
    print("MBIST SIM " + ("PASS" if status == 0 else "FAIL") + note + f" ({time.monotonic() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
