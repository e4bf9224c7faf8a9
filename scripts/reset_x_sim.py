#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x_sim.py -- four-state reset check of the control outputs
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import (PROJECT, TOP, compile_and_run, cut_pin, netlist_instances,  # noqa: E402
                            prepare_models, top_ports, write_netlist)

# Control outputs by reset domain
CONTROL_OUTPUTS = [
    ("jnt_lp_ready",    "core"),
    ("jnt_st_valid",    "core"),
    ("prd_req_valid",   "core"),
    ("prd_fill_credit", "core"),
    ("lbl_valid",       "core"),
    ("apb_pready",      "apb"),
    ("apb_pslverr",     "apb"),
    ("tap_tdo_en",      "tap"),
]

# Each domain is sampled away from the edge that changes it. tap_tdo_en moves
# on the falling edge of TCK.
SAMPLE_EDGES = {"core": "negedge clk", "apb": "negedge apb_pclk", "tap": "posedge tap_tck"}

# Minimum reset lengths (Beam-search decoder slice interface, section 7)
CORE_RESET_CYCLES     = 32
APB_RESET_CYCLES      = 4
APB_RESET_CORE_CYCLES = 8
TAP_RESET_CYCLES      = 5

READY_INPUTS = {"jnt_st_ready", "prd_req_ready", "lbl_ready"}

# Scan ports as in functional mode (Beam-search decoder slice specification,
# section 6.3)
FUNCTIONAL_MODE = {"scan_mode": "1'b0", "scan_en": "1'b0"}


def write_testbench(ports, path, after_cycles):
    names = {name for _, name, _ in ports}
    missing = [name for name, _ in CONTROL_OUTPUTS if name not in names]
    missing += [name for name in FUNCTIONAL_MODE if name not in names]
    if missing:
        sys.exit(f"netlist lacks the ports {', '.join(missing)}")

    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", ""]

    # Ports, with every input idle and known and scan off
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name in READY_INPUTS or name == "tap_tms" else f"{width}'d0"
            value = FUNCTIONAL_MODE.get(name, value)
            lines.append(f"  reg  {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {TOP} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # Asynchronous clocks at their functional periods
    lines += [
        "  initial begin",
        "    #0.4;",
        "    forever #0.533 clk = ~clk;",
        "  end",
        "",
        "  initial begin",
        "    #1.3;",
        "    forever #2.5 apb_pclk = ~apb_pclk;",
        "  end",
        "",
        "  initial begin",
        "    #3.7;",
        "    forever #10 tap_tck = ~tap_tck;",
        "  end",
        "",
    ]

    # Checks from the end of each domain's minimum reset on
    lines += [
        "  reg     core_checked = 1'b0;",
        "  reg     apb_checked  = 1'b0;",
        "  reg     tap_checked  = 1'b0;",
        "  integer unknowns     = 0;",
        "",
    ]
    checks = {"core": [], "apb": [], "tap": []}
    for name, domain in CONTROL_OUTPUTS:
        lines.append(f"  reg {name}_seen = 1'b0;")
        checks[domain].append(
            f"    if ({domain}_checked && {name} !== 1'b0 && {name} !== 1'b1) begin\n"
            f"      if (!{name}_seen) $display(\"UNKNOWN {name} = %b at %0t ps\", {name}, $realtime);\n"
            f"      {name}_seen = 1'b1;\n"
            f"      unknowns = unknowns + 1;\n"
            f"    end")
    lines.append("")
    for domain, edge in SAMPLE_EDGES.items():
        lines += [f"  always @({edge}) begin", *checks[domain], "  end", ""]

    # Reset sequence, all three at once from time zero
    lines += [
        "  initial begin",
        "    rst_n       = 1'b0;",
        "    apb_presetn = 1'b0;",
        "    tap_tms     = 1'b1;",
        "    fork",
        "      begin",
        f"        repeat ({CORE_RESET_CYCLES}) @(posedge clk);",
        "        @(negedge clk);",
        "        core_checked = 1'b1;",
        "        @(posedge clk);",
        "        #0.1 rst_n = 1'b1;",
        "      end",
        "      begin",
        "        fork",
        f"          repeat ({APB_RESET_CYCLES}) @(posedge apb_pclk);",
        f"          repeat ({APB_RESET_CORE_CYCLES}) @(posedge clk);",
        "        join",
        "        @(negedge apb_pclk);",
        "        apb_checked = 1'b1;",
        "        @(posedge apb_pclk);",
        "        #0.1 apb_presetn = 1'b1;",
        "      end",
        "      begin",
        f"        repeat ({TAP_RESET_CYCLES}) @(posedge tap_tck);",
        "        @(negedge tap_tck);",
        "        tap_checked = 1'b1;",
        "      end",
        "    join",
        f"    repeat ({after_cycles}) @(posedge clk);",
        "    if (unknowns == 0)",
        f"      $display(\"RESET X PASS: {len(CONTROL_OUTPUTS)} control outputs known, {after_cycles} clk cycles after reset\");",
        "    else",
        "      $display(\"RESET X FAIL: %0d unknown samples\", unknowns);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Self-test
# ============================================================================

def unknown_netlist(text, output, work):
    """A copy of the netlist whose flop behind a control output has its D pin open."""
    instances = netlist_instances(text)
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = name
    net = output
    for _ in range(16):
        if net not in drivers:
            break
        name = drivers[net]
        cell, pins, _ = instances[name]
        if cell.startswith(("SDFH", "DFF")):
            path = work / f"unknown_{output}.v"
            path.write_text(cut_pin(text, instances, name, "D"))
            print(f"unknown: D of {name} behind {output} left open")
            return path
        if not cell.startswith(("BUF", "HB", "INV")) or "A" not in pins:
            break
        net = pins["A"]
    sys.exit(f"self-test: no flop behind {output} through buffers and inverters")


def reset_run(netlist, models, ports, work, label, after):
    bench = work / f"reset_x_tb_{label}.v"
    write_testbench(ports, bench, after)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    output, seconds = compile_and_run(work, "reset_x_tb", [timescale, netlist, *models, bench],
                                      timeout=3600, label=label)
    lines = [line for line in output.splitlines() if line.startswith(("UNKNOWN", "RESET X"))]
    passed = any(line.startswith("RESET X PASS") for line in lines)
    return passed, lines, seconds


def main():
    parser = argparse.ArgumentParser(description="Check that the control outputs are known after reset from an unknown start.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gate-level netlist of bsd_slice")
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/scan/reset")
    parser.add_argument("--after", type=int, default=200, help="clk cycles checked after the last reset")
    parser.add_argument("--self-test", action="store_true",
                        help="also run a netlist whose flop behind one control output never gets a value")
    parser.add_argument("--unknown-output", default="lbl_valid", choices=[name for name, _ in CONTROL_OUTPUTS])
    args = parser.parse_args()

    started = time.monotonic()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.odb:
        netlist = work / f"{args.odb.stem}.v"
        write_netlist(args.odb.resolve(), netlist, work)
    netlist = netlist.resolve()
    text = netlist.read_text()
    models = prepare_models(text, work)
    ports = top_ports(text)

    runs = {"netlist": netlist}
    if args.self_test:
        runs["unknown"] = unknown_netlist(text, args.unknown_output, work)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = {label: pool.submit(reset_run, path, models, ports, work, label, args.after)
                   for label, path in runs.items()}
        results = {label: future.result() for label, future in futures.items()}

    passed, lines, seconds = results["netlist"]
    print("\n".join(f"netlist: {line}" for line in lines) + f"\nnetlist: {seconds:.1f} s")
    status = 0 if passed else 1

    note = ""
    if args.self_test:
        passed, lines, seconds = results["unknown"]
        caught = not passed and any(line.startswith(f"UNKNOWN {args.unknown_output} ") for line in lines)
        print("\n".join(f"unknown: {line}" for line in lines) +
              f"\nunknown: {seconds:.1f} s, {'caught' if caught else 'NOT CAUGHT'}")
        status |= not caught
        note = f", self-test {'caught' if caught else 'missed'} the unknown {args.unknown_output}"

    print(f"RESET X {'PASS' if status == 0 else 'FAIL'}{note} ({time.monotonic() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
