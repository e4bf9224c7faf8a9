#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py -- gate-level shift test of every scan chain
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import copy
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT   = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_RAMS  = FLOW_HOME / "platforms/asap7/verilog"
TOP       = "bsd_slice"

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
RAM_MODELS = {
    "fakeram7_256x34":   KIT_RAMS / "fakeram7_256x34.v",
    "fakeram7_64x21":    KIT_RAMS / "fakeram7_64x21.v",
    "fakeram_256x128":   KIT_RAMS / "fakeram_256x128.v",
    "fakeram_32x46":     KIT_RAMS / "fakeram_32x46.v",
    "fakeregfile_64x64": PROJECT / "models/fakeregfile_64x64.sv",
}

# Flop and latch outputs get 20 ps. With zero-delay cells a flop behind more
# clock buffers than its neighbour would otherwise take the neighbour's new
# value in the same edge.
STORAGE_DELAY = "#0.02"

INSTANCE  = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\S)", re.M)
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN       = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS  = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


# ============================================================================
# Netlist and cell models
# ============================================================================

def write_netlist(odb, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                   check=True, stdout=subprocess.DEVNULL)


def netlist_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, _, first = match.groups()
        if cell in KEYWORDS:
            continue
        cells[cell] = cells.get(cell, False) or first != ")"
    return cells


def top_ports(text, top=TOP):
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text[start.end():end], re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def netlist_instances(text):
    """Instances of a flat netlist by plain name: (cell, pins, pin span by pin)."""
    instances = {}
    for match in STATEMENT.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins, spans = {}, {}
        for pin in PIN.finditer(body):
            pins[pin.group(1)] = pin.group(2)
            spans[pin.group(1)] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        instances[plain_name(name)] = (cell, pins, spans)
    return instances


def cut_pin(text, instances, instance, pin):
    """Returns the netlist with one input pin of an instance left open."""
    start, end = instances[instance][2][pin]
    return text[:start] + text[end:]


def kit_library(suffix):
    text = "".join((KIT_CELLS / name).read_text() for name in CELL_FILES)
    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf {STORAGE_DELAY} (\1, \2);", text)
    return text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")


def ram_model(path):
    # The kit's fakeram ORs a write into the old word and reports every
    # unknown address. The copy writes plainly and stays quiet, and drops the
    # specify block, whose edge path Icarus rejects.
    text = path.read_text()
    text = re.sub(r"^\s*\$display\(.*\);\s*$", "", text, flags=re.M)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    return text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")


def prepare_models(netlist_text, work):
    """Writes run-time cell and macro models for a netlist, and returns them."""
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    cells = netlist_cells(netlist_text)
    files = []

    suffixes = sorted({match.group(1) for cell in cells
                       for match in [re.search(r"_ASAP7_75t_(L|R|SL)$", cell)] if match})
    known = set()
    for suffix in suffixes:
        path = models / f"asap7_cells_{suffix}.v"
        text = kit_library(suffix)
        path.write_text(text)
        files.append(path)
        known.update(re.findall(r"^module\s+(\w+)", text, re.M))

    empty = []
    for cell, has_ports in sorted(cells.items()):
        if cell in known:
            continue
        if cell in RAM_MODELS:
            path = models / f"{cell}{RAM_MODELS[cell].suffix}"
            path.write_text(ram_model(RAM_MODELS[cell]) if cell.startswith("fakeram")
                            else RAM_MODELS[cell].read_text())
            files.append(path)
        elif not has_ports:
            empty.append(f"module {cell};\nendmodule\n")
        else:
            sys.exit(f"no simulation model for cell {cell}")
    if empty:
        path = models / "physical_cells.v"
        path.write_text("".join(empty))
        files.append(path)
    return files


def compile_and_run(work, name, sources, timeout, label=None):
    stem = f"{name}_{label}" if label else name
    binary = work / f"{stem}.vvp"
    started = time.monotonic()
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", name] + [str(s) for s in sources],
                           capture_output=True, text=True)
    (work / f"{stem}.build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        sys.exit(f"iverilog failed, see {work / (stem + '.build.log')}")
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout)
    (work / f"{stem}.log").write_text(run.stdout + run.stderr)
    binary.unlink()
    return run.stdout, time.monotonic() - started


# ============================================================================
# Chain definition
# ============================================================================

def check_definition(definition, netlist_text, ports):
    """Structural checks of a definition against the netlist; returns errors."""
    errors = []
    widths = {name: width for _, name, width in ports}
    expected_outs = {f"scan_out[{bit}]" for bit in range(widths.get("scan_out", 0))}
    listed_outs = {chain["scan_out"] for chain in definition["chains"]}
    if listed_outs != expected_outs:
        errors.append(f"definition covers {len(listed_outs)} of {len(expected_outs)} scan_out bits")

    listed = set()
    for chain in definition["chains"]:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        if chain["length"] != len(flops):
            errors.append(f"chain {chain['chain']}: length {chain['length']} but {len(flops)} flops listed")
        parity = 0
        for element in chain["elements"]:
            parity ^= int(element["inverts"])
            listed.add(element["instance"])
        if bool(parity) != chain["inverting"]:
            errors.append(f"chain {chain['chain']}: inversion flag disagrees with its elements")

    scan_flops = {plain_name(name) for cell, name, _ in INSTANCE.findall(netlist_text) if cell.startswith("SDFH")}
    missing = scan_flops - listed
    if missing:
        errors.append(f"{len(missing)} scan flops of the netlist are in no chain, e.g. {sorted(missing)[0]}")
    return errors


# ============================================================================
# Testbench
# ============================================================================

def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def write_testbench(definition, ports, path, seed):
    chains = definition["chains"]
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    # Ports
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "apb_presetn": "1'b1"}.get(name, f"{width}'d0")
            lines.append(f"  reg  {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {TOP} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # Clocks in phase at 10 ns, TCK at 20 ns
    lines += [
        "  always #5 begin",
        "    clk      = ~clk;",
        "    apb_pclk = ~apb_pclk;",
        "  end",
        "",
        "  always #10 tap_tck = ~tap_tck;",
        "",
    ]

    # Stimulus, model and observed outputs of each chain
    rng = random.Random(seed)
    patterns = set()
    for chain in chains:
        index = chain["chain"]
        flops = chain["length"]
        elements = chain["elements"]
        count = len(elements)
        while True:
            stimulus = rng.getrandbits(cycles)
            if stimulus not in patterns:
                patterns.add(stimulus)
                break

        observed, expected, known = [], [], []
        parity = 0
        flop = -1
        for element in elements:
            parity ^= int(element["inverts"])
            if element["kind"] == "flop":
                flop += 1
            if flop < 0:
                sys.exit(f"chain {index} starts with a lockup latch")
            observed.append(reference(element["instance"], element["output"]))
            expected.append(f"model_{index}[{flop}] ^ 1'b{parity}")
            known.append(f"filled_{index}[{flop}]")

        lines += [
            f"  // chain {index}",
            f"  reg  [{cycles - 1}:0] stimulus_{index} = {cycles}'h{stimulus:x};",
            f"  reg  [{flops - 1}:0] model_{index};",
            f"  reg  [{flops - 1}:0] filled_{index} = {flops}'d0;",
            f"  wire [{count - 1}:0] observed_{index} = {{" + ", ".join(reversed(observed)) + "};",
            f"  wire [{count - 1}:0] expected_{index} = {{" + ", ".join(reversed(expected)) + "};",
            f"  wire [{count - 1}:0] known_{index} = {{" + ", ".join(reversed(known)) + "};",
            "",
        ]

    # Shift and compare
    lines += [
        "  integer cycle;",
        "  integer element;",
        "  integer errors = 0;",
        "  integer unknowns = 0;",
        "",
        "  task automatic report(input integer chain, input integer cycle, input integer element,",
        "                        input reg observed, input reg expected);",
        "    begin",
        "      if (observed !== 1'b0 && observed !== 1'b1) unknowns = unknowns + 1;",
        "      if (errors < 20)",
        "        $display(\"MISMATCH chain %0d cycle %0d element %0d: %b, expected %b\",",
        "                 chain, cycle, element, observed, expected);",
        "      errors = errors + 1;",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for chain in chains:
        lines.append(f"    {chain['scan_in']} = stimulus_{chain['chain']}[0];")
    lines += [f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin", "      @(posedge clk);"]
    for chain in chains:
        index = chain["chain"]
        flops = chain["length"]
        if flops > 1:
            lines.append(f"      model_{index} = {{model_{index}[{flops - 2}:0], {chain['scan_in']}}};")
            lines.append(f"      filled_{index} = {{filled_{index}[{flops - 2}:0], 1'b1}};")
        else:
            lines.append(f"      model_{index} = {chain['scan_in']};")
            lines.append(f"      filled_{index} = 1'b1;")
    # Compared 1 ns after the falling edge, once the lockup latches are open
    lines.append("      @(negedge clk);")
    lines.append("      #1;")
    for chain in chains:
        index = chain["chain"]
        count = len(chain["elements"])
        lines += [
            f"      if (((observed_{index} ^ expected_{index}) & known_{index}) !== {count}'d0)",
            f"        for (element = 0; element < {count}; element = element + 1)",
            f"          if (known_{index}[element] && observed_{index}[element] !== expected_{index}[element])",
            f"            report({index}, cycle, element, observed_{index}[element], expected_{index}[element]);",
            f"      if (known_{index}[{count - 1}] && {chain['scan_out']} !== expected_{index}[{count - 1}])",
            f"        report({index}, cycle, -1, {chain['scan_out']}, expected_{index}[{count - 1}]);",
        ]
    lines += [f"      if (cycle < {cycles}) begin"]
    for chain in chains:
        lines.append(f"        {chain['scan_in']} = stimulus_{chain['chain']}[cycle];")
    lines += [
        "      end",
        "    end",
        "    if (errors == 0)",
        f"      $display(\"SHIFT PASS: {len(chains)} chains, {cycles} cycles\");",
        "    else",
        "      $display(\"SHIFT FAIL: %0d mismatches, %0d of them unknown\", errors, unknowns);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return cycles


# ============================================================================
# Runs
# ============================================================================

def shift_run(definition, netlist, netlist_text, ports, models, work, label, seed):
    """Returns (passed, seconds, summary, notes) for one definition and netlist."""
    errors = check_definition(definition, netlist_text, ports)
    bench = work / f"scan_shift_tb_{label}.v"
    write_testbench(definition, ports, bench, seed)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    output, seconds = compile_and_run(work, "scan_shift_tb", [timescale, netlist, *models, bench],
                                      timeout=3600, label=label)
    verdicts = [line for line in output.splitlines() if line.startswith(("SHIFT PASS", "SHIFT FAIL"))]
    mismatches = [line for line in output.splitlines() if line.startswith("MISMATCH")]
    notes = [f"{label}: {line}" for line in errors + mismatches[:8]]
    summary = verdicts[-1] if verdicts else "SHIFT FAIL: no verdict from the simulation"
    passed = not errors and summary.startswith("SHIFT PASS")
    return passed, seconds, summary, notes


def faulty_definitions(definition):
    """Definitions with one defect each, for the self-test."""
    swapped = copy.deepcopy(definition)
    elements = swapped["chains"][0]["elements"]
    flops = [i for i, element in enumerate(elements) if element["kind"] == "flop"]
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    elements[first], elements[second] = elements[second], elements[first]

    shortened = copy.deepcopy(definition)
    chain = shortened["chains"][1]
    flops = [i for i, element in enumerate(chain["elements"]) if element["kind"] == "flop"]
    removed = chain["elements"].pop(flops[len(flops) // 2])
    chain["length"] -= 1
    if removed["inverts"]:
        chain["inverting"] = not chain["inverting"]

    inverted = copy.deepcopy(definition)
    chain = inverted["chains"][2]
    chain["elements"][0]["inverts"] = not chain["elements"][0]["inverts"]
    chain["inverting"] = not chain["inverting"]

    return {"swapped": swapped, "shortened": shortened, "inversion": inverted}


def cut_netlist(definition, netlist_text, work):
    """A copy of the netlist with the chain input of one flop left open, and that chain."""
    chain = definition["chains"][3]
    flops = [element for element in chain["elements"] if element["kind"] == "flop"]
    victim = flops[len(flops) // 2]
    instances = netlist_instances(netlist_text)
    if victim["instance"] not in instances or victim["input"] not in instances[victim["instance"]][1]:
        sys.exit(f"self-test: no pin {victim['input']} on {victim['instance']} in the netlist")
    path = work / "cut_netlist.v"
    path.write_text(cut_pin(netlist_text, instances, victim["instance"], victim["input"]))
    print(f"cut: {victim['input']} of {victim['instance']} (chain {chain['chain']}) left open")
    return path, chain["chain"]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gate-level netlist of bsd_slice")
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.json")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/scan/shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once in the self-test")
    parser.add_argument("--self-test", action="store_true",
                        help="also run definitions with a known defect and a netlist with a cut chain, "
                             "each of which must fail")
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
    definition = json.loads(args.chains.read_text())

    # Real definition and netlist, then the defects side by side
    runs = {"listed": (definition, netlist)}
    if args.self_test:
        runs.update({label: (faulty, netlist) for label, faulty in faulty_definitions(definition).items()})
        cut_path, cut_chain = cut_netlist(definition, netlist_text, work)
        runs["cut"] = (definition, cut_path)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {label: pool.submit(shift_run, run_definition, run_netlist, netlist_text, ports, models,
                                      work, label, args.seed)
                   for label, (run_definition, run_netlist) in runs.items()}
        results = {label: future.result() for label, future in futures.items()}

    passed, seconds, summary, notes = results.pop("listed")
    print("\n".join(notes + [f"listed: {summary} ({seconds:.1f} s)"]))
    status = 0 if passed else 1

    note = ""
    if args.self_test:
        caught_count = 0
        for label, (passed, seconds, summary, notes) in results.items():
            caught = not passed
            # A cut must show up on its own chain and nowhere else.
            if label == "cut":
                chains = {int(match) for match in re.findall(r"MISMATCH chain (\d+)", "\n".join(notes))}
                caught = caught and chains == {cut_chain}
            print("\n".join(notes + [f"{label}: {summary} ({seconds:.1f} s), {'caught' if caught else 'NOT CAUGHT'}"]))
            caught_count += caught
        if caught_count < len(results):
            status = 1
        note = f", self-test caught {caught_count} of {len(results)} defects"

    print("SCAN SHIFT " + ("PASS" if status == 0 else "FAIL") + note + f" ({time.monotonic() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
