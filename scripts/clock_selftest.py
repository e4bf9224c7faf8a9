#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_selftest.py -- clock report against slowed clock buffers
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ("SS", "TT", "FF")
CHOICE_CORNER = "TT"
SLEW_CORNER = "TT"

# Lines of each corner that a complete report gives
EXPECTED_LINES = {"CLOCK": 3, "REGISTERS": 1, "MACRO": 12, "SLEW": 1}


def openroad(script, env, log):
    with open(log, "w") as output:
        return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                               env=env, stdout=output, stderr=subprocess.STDOUT).returncode


def clock_report(odb, spef, args, work):
    work.mkdir(parents=True, exist_ok=True)
    env = {name: value for name, value in os.environ.items() if not name.startswith("CLOCK_")}
    env.update(CLOCK_ODB=str(odb), CLOCK_LIBRARIES=str(args.libraries), CLOCK_TABLE=str(work / "clock_report.txt"),
               CLOCK_THREADS=str(args.threads), CLOCK_CORNERS=" ".join(CORNERS))
    if args.estimate:
        env["CLOCK_ESTIMATE"] = args.estimate
    if spef:
        env["CLOCK_SPEF"] = str(spef)
    status = openroad(SCRIPTS / "clock_report.tcl", env, work / "report.log")
    return status, (work / "report.log").read_text().splitlines()


def figures(lines):
    """{(kind, corner): [fields]} of the report's key=value lines"""
    found = {}
    for line in lines:
        match = re.match(r"(\S+) corner=(\S+) ", line)
        if match and match.group(1) in EXPECTED_LINES:
            fields = dict(pair.split("=", 1) for pair in line.split()[1:] if "=" in pair)
            found.setdefault(match.groups(), []).append(fields)
    return found


def complete(found):
    return all(len(found.get((kind, corner), [])) == count
               for kind, count in EXPECTED_LINES.items() for corner in CORNERS)


def main():
    parser = argparse.ArgumentParser(description="Show the clock report failing on a copy of the database with "
                                     "one macro's and one register leaf's clock buffer slowed down.")
    parser.add_argument("--odb", type=Path, required=True, help="database with its clock tree")
    parser.add_argument("--spef", type=Path, help="its parasitics, by default the SPEF beside it")
    parser.add_argument("--libraries", type=Path, required=True, help="Liberty lists printed by ORFS")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--estimate", choices=["global_routing", "placement"],
                        help="estimated parasitics instead of the SPEF, for a database not yet extracted")
    args = parser.parse_args()
    marker = f" estimate={args.estimate}" if args.estimate else ""

    def stop(reason):
        print(f"clock self-test: FAIL, {reason}{marker}")
        return 1

    spef = None
    if not args.estimate:
        spef = args.spef or args.odb.with_suffix(".spef")
        if not spef.exists():
            return stop(f"SPEF {spef} does not exist")
    args.work.mkdir(parents=True, exist_ok=True)

    # The database itself
    good_status, good = clock_report(args.odb, spef, args, args.work / "database")
    good_figures = figures(good)
    if not complete(good_figures):
        return stop(f"the report on the database is incomplete, log in {args.work / 'database'}")
    print(f"database: {good[-1]}")

    # A macro within the target at every corner and the leaf of the latest
    # register at TT are slowed, so that the failures come from the damage.
    within = {}
    for corner in CORNERS:
        for fields in good_figures[("MACRO", corner)]:
            name = fields["pin"].split("/")[0]
            within[name] = within.get(name, True) and abs(float(fields["difference_ps"])) <= float(fields["limit_ps"])
    candidates = sorted(name for name, passed in within.items() if passed)
    if not candidates:
        return stop("every macro fails on the database, none is left to damage")
    latest = good_figures[("REGISTERS", CHOICE_CORNER)][0]["latest"]
    damaged = args.work / "damaged.odb"
    listing = args.work / "damaged.txt"
    for stale in (damaged, listing):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, DAMAGE_ODB=str(args.odb), DAMAGE_OUTPUT=str(damaged), DAMAGE_LIST=str(listing),
               DAMAGE_MACROS=" ".join(candidates), DAMAGE_REGISTER=latest)
    status = openroad(SCRIPTS / "clock_damage.tcl", env, args.work / "damage.log")
    if status or not damaged.exists():
        return stop(f"no damaged copy, log in {args.work / 'damage.log'}")
    macro = None
    registers = set()
    for line in listing.read_text().splitlines():
        kind, name = line.split()[:2]
        if kind == "register":
            registers.add(name)
        else:
            print(f"damaged: {line}")
        if kind == "macro":
            macro = name
    print(f"damaged: {len(registers)} registers behind the slowed leaf buffer, {latest} among them")

    bad_status, bad = clock_report(damaged, spef, args, args.work / "damaged")
    failures = [line for line in bad if line.startswith("FAIL ")]
    for line in failures:
        print(line)

    # Each figure must fail at the damaged pins. The spread must also grow,
    # because the database may fail it already.
    missed = []
    if bad_status == 0:
        missed.append("the damaged copy passes")
    for corner in CORNERS:
        if not any(line.startswith(f"FAIL  {corner}  macro_offset  {macro}/") for line in failures):
            missed.append(f"no macro_offset failure of {macro} at {corner}")
        spread = float(good_figures[("REGISTERS", corner)][0]["spread_ps"])
        caught = False
        for line in failures:
            found = re.match(rf"FAIL  {corner}  register_spread  (\S+) ps from \S+ at \S+ ps to (\S+) at ", line)
            if found and found.group(2) in registers and float(found.group(1)) > spread:
                caught = True
        if not caught:
            missed.append(f"no register_spread failure over {spread:.2f} ps at a slowed register at {corner}")
    for line in good:
        if line.startswith(f"FAIL  {SLEW_CORNER}  register_slew  ") and line.split()[3] in registers:
            missed.append(f"a slowed register fails register_slew on the database: {line}")
    if not any(line.startswith(f"FAIL  {SLEW_CORNER}  register_slew  ") and line.split()[3] in registers
               for line in failures):
        missed.append(f"no register_slew failure at a slowed register at {SLEW_CORNER}")

    if missed:
        for reason in missed:
            print(f"clock self-test: {reason}")
        return stop(f"{len(missed)} expectations missed")
    print(f"clock self-test: PASS, the damaged copy fails with {len(failures)} lines at {macro} and at the "
          f"slowed leaf's registers, at {', '.join(CORNERS)}{marker}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
