#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py -- threshold-voltage mix of the ASAP7 cells
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.28
FLAVOURS   = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE   = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS   = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def odb_cells(path):
    script = (
        f"read_db {path}\n"
        "set counts [dict create]\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  dict incr counts [[$inst getMaster] getName]\n"
        "}\n"
        "dict for {cell count} $counts {\n"
        "  puts \"CELL $cell $count\"\n"
        "}\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                             capture_output=True, text=True, check=True)
    counts = Counter()
    for cell, count in re.findall(r"^CELL (\S+) (\d+)$", run.stdout, re.M):
        counts[cell] += int(count)
    return counts


def netlist_cells(path):
    return Counter(cell for cell in INSTANCE.findall(Path(path).read_text()) if cell not in KEYWORDS)


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold-voltage flavour.")
    parser.add_argument("design", type=Path, help="database (.odb) or netlist (.v)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share allowed")
    args = parser.parse_args()

    if not args.design.exists():
        sys.exit(f"{args.design} does not exist")
    cells = odb_cells(args.design) if args.design.suffix == ".odb" else netlist_cells(args.design)

    flavours = Counter()
    physical = 0
    other = 0
    for cell, count in cells.items():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if PHYSICAL.match(cell):
            physical += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            other += count
    logic = sum(flavours.values())
    if logic == 0:
        print(f"VT SHARE FAIL: no ASAP7 logic cells in {args.design}")
        return 1

    print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<10}{flavours[flavour]:>10}{100 * flavours[flavour] / logic:>8.1f}%")
    print(f"{'total':<10}{logic:>10}")
    print(f"not counted: {physical} tap, fill and decap cells, {other} macros and other cells")

    share = flavours["SLVT"] / logic
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {100 * share:.1f}% of {logic} cells, limit {100 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
