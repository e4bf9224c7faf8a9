#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_scan.py -- scan chain definition against the hand-off netlist
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter

FORMAT = "bsd_slice scan chains 1"
SCAN_CELL = re.compile(r"(SDF[HL])x\d+_ASAP7_75t_\w+$")
CHAIN_CELL = re.compile(r"(SDF[HL]|DLL)x\d+_ASAP7_75t_\w+$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path):
    ports = {}
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            declaration = DECLARATION.match(line)
            if declaration:
                direction, high, low, name = declaration.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                cells[instance.group(2).lstrip("\\")] = instance.group(1)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as source:
        definition = json.load(source)
    ports, cells = read_netlist(args.netlist)
    print(f"netlist: {len(ports)} ports, {len(cells)} instances")

    errors = []
    if definition.get("format") != FORMAT:
        errors.append(f"format is {definition.get('format')!r}, not {FORMAT!r}")
    if definition.get("design") != "bsd_slice":
        errors.append(f"design is {definition.get('design')!r}")

    # Chains and their ports
    chained = Counter()
    resized = {}
    chains = definition.get("chains", [])
    for number, chain in enumerate(chains):
        if chain.get("chain") != number:
            errors.append(f"chain {number} is numbered {chain.get('chain')}")
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            port = chain.get(key)
            if ports.get(port) != direction:
                errors.append(f"chain {number}: {key} {port} is no {direction} of the netlist")

        kinds = Counter(element["kind"] for element in chain["elements"])
        if chain.get("length") != kinds["flop"] or chain.get("lockups") != kinds["lockup"]:
            errors.append(f"chain {number}: length {chain.get('length')} and lockups {chain.get('lockups')}"
                          f" against {kinds['flop']} flops and {kinds['lockup']} latches listed")

        for element in chain["elements"]:
            name = element["instance"]
            chained[name] += 1
            if name not in cells:
                errors.append(f"chain {number}: {name} is not in the netlist")
            elif cells[name] != element["cell"]:
                # Repair after stitching may resize a scan flop or a lockup
                # latch, or change its VT. Only such a change keeps the pins
                # and the clock edge.
                listed = CHAIN_CELL.match(element["cell"])
                actual = CHAIN_CELL.match(cells[name])
                if listed and actual and listed.group(1) == actual.group(1):
                    resized[name] = (element["cell"], cells[name])
                else:
                    errors.append(f"chain {number}: {name} is {cells[name]} in the netlist, not {element['cell']}")

    # Every scan flop exactly once
    scan_flops = {name for name, cell in cells.items() if SCAN_CELL.match(cell)}
    for name in sorted(scan_flops - set(chained)):
        errors.append(f"scan flop {name} is on no chain")
    for name, count in sorted(chained.items()):
        if count > 1:
            errors.append(f"{name} is listed {count} times")

    for error in errors[:20]:
        print(f"FAIL  {error}")
    if errors:
        print(f"scan chains: {len(errors)} errors")
        return 1

    # The definition is rewritten line by line, so that only the cells of
    # resized flops differ from the flow's copy.
    with open(args.chains) as source:
        text = source.read()
    for name, (listed, actual) in resized.items():
        old = f'"instance": {json.dumps(name)}, "cell": {json.dumps(listed)}'
        if text.count(old) != 1:
            print(f"FAIL  {name} is not listed on a line of its own")
            return 1
        text = text.replace(old, f'"instance": {json.dumps(name)}, "cell": {json.dumps(actual)}')
    with open(args.output, "w") as output:
        output.write(text)
    for (listed, actual), count in sorted(Counter(resized.values()).items()):
        print(f"scan chains: {count} flops listed as {listed} are {actual} in the netlist, cell updated")
    lockups = sum(chain["lockups"] for chain in chains)
    print(f"scan chains: {len(chains)} chains, {len(chained)} elements, "
          f"{len(scan_flops)} scan flops all chained, {lockups} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
