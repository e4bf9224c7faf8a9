#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x_sim.py -- four-state reset check of the control outputs
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import PROJECT, TOP, compile_and_run, prepare_models, top_ports, write_netlist  # noqa: E402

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


def write_testbench(ports, path, after_cycles):
    names = {name for _, name, _ in ports}
    missing = [name for name, _ in CONTROL_OUTPUTS if name not in names]
    if missing:
        sys.exit(f"netlist lacks the outputs {', '.join(missing)}")

    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", ""]

    # Ports, with every input idle and known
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


def main():
    parser = argparse.ArgumentParser(description="Check that the control outputs are known after reset from an unknown start.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gate-level netlist of bsd_slice")
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/scan/reset")
    parser.add_argument("--after", type=int, default=200, help="clk cycles checked after the last reset")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.odb:
        netlist = work / f"{args.odb.stem}.v"
        write_netlist(args.odb.resolve(), netlist, work)
    netlist = netlist.resolve()
    text = netlist.read_text()
    models = prepare_models(text, work)

    bench = work / "reset_x_tb.v"
    write_testbench(top_ports(text), bench, args.after)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    output, seconds = compile_and_run(work, "reset_x_tb", [timescale, netlist, *models, bench], timeout=3600)

    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "RESET X")):
            print(line)
    passed = any(line.startswith("RESET X PASS") for line in output.splitlines())
    print(f"RESET X {'PASS' if passed else 'FAIL'} ({seconds:.1f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
