#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc_check.py -- delivered constraints against the flow's own
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MESSAGE = re.compile(r"^\[(WARNING|ERROR) [A-Z]+-\d+\]")
CORNERS = ["slow", "fast", "typical"]


def figures(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        corner, check, worst, total = line.split("\t")
        found[(corner, check)] = (float(worst), float(total))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--log", required=True, help="log of the sessions, one per corner, that read the delivered file")
    parser.add_argument("--delivered", required=True, help="figures with the delivered file")
    parser.add_argument("--flow", required=True, help="figures with the flow's constraints")
    parser.add_argument("--limit-ps", type=float, default=0.01)
    options = parser.parse_args()

    failed = 0
    mode = f"{options.mode:8s}"

    # Stand-alone reading and messages while the file is read and timed
    try:
        lines = Path(options.log).read_text().splitlines()
    except OSError as error:
        print(f"FAIL  {mode} no session log: {error}")
        return 1
    # Each corner is timed in a session of its own, which opens with a
    # SESSION line: each must check the file, read it to the end and warn
    # of nothing after reading it.
    starts = [index for index, line in enumerate(lines) if line.startswith("SESSION ")]
    sessions = {}
    for number, start in enumerate(starts):
        stop = starts[number + 1] if number + 1 < len(starts) else len(lines)
        corner = lines[start].split()[1]
        if corner in sessions:
            print(f"FAIL  {mode} {'sessions':9s} {corner} timed twice")
            failed += 1
        sessions[corner] = lines[start:stop]
    missing = sorted(set(CORNERS) - set(sessions))
    if missing:
        print(f"FAIL  {mode} {'sessions':9s} no session for {', '.join(missing)}")
        failed += 1
    for corner in sorted(sessions, key=lambda name: CORNERS.index(name) if name in CORNERS else len(CORNERS)):
        part = sessions[corner]
        verdict = [line for line in part if " stand-alone " in line and line[:4] in ("PASS", "FAIL")]
        begin = [index for index, line in enumerate(part) if line.startswith("SDC BEGIN")]
        end = [index for index, line in enumerate(part) if line.startswith("SDC END")]
        if len(verdict) == 1:
            print(f"{verdict[0]}  ({corner})")
            failed += not verdict[0].startswith("PASS")
        else:
            print(f"FAIL  {mode} {corner:7s} the stand-alone check did not run")
            failed += 1
        if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
            print(f"FAIL  {mode} {'reading':9s} {corner:7s} the file was not read to the end")
            failed += 1
        else:
            messages = [line for line in part[begin[0]:] if MESSAGE.match(line)]
            ok = not messages
            failed += not ok
            detail = f"{len(messages)} STA warnings or errors after read_sdc"
            if messages:
                detail += ": " + " | ".join(messages[:5])
            print(f"{'PASS' if ok else 'FAIL'}  {mode} {'reading':9s} {corner:7s} {detail}")

    libraries = [line.split()[-1] for line in lines if line.startswith("library ")]
    if libraries:
        macros = sorted({Path(name).stem for name in libraries if "fakeram" in name or "fakeregfile" in name})
        print(f"INFO  {mode} {'libraries':9s} {len(libraries)} Liberty files over its sessions,"
              f" macros {', '.join(macros)}")

    # Worst and total negative slack per corner
    try:
        delivered = figures(options.delivered)
        flow = figures(options.flow)
    except (OSError, ValueError) as error:
        print(f"FAIL  {mode} figures unreadable: {error}")
        return 1
    keys = sorted(set(delivered) | set(flow), key=lambda key: (CORNERS.index(key[0]) if key[0] in CORNERS else len(CORNERS), key[1] != "setup"))
    if not keys:
        print(f"FAIL  {mode} no figures")
        failed += 1
    for key in keys:
        corner, check = key
        if key not in delivered or key not in flow:
            print(f"FAIL  {mode} {corner:7s} {check:5s} figures missing from one session")
            failed += 1
            continue
        (worst, total), (flow_worst, flow_total) = delivered[key], flow[key]
        ok = abs(worst - flow_worst) <= options.limit_ps and abs(total - flow_total) <= options.limit_ps
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {mode} {corner:7s} {check:5s}"
              f" worst slack {worst:9.2f} ps (flow {flow_worst:9.2f}), TNS {total:10.2f} ps (flow {flow_total:10.2f})")

    print(f"{options.mode}: {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
