#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# doc_tables.py -- run tables of the documents from a run's reports
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import textwrap
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "scripts"))

from handoff_scan import read_netlist  # noqa: E402
from pin_table import Failure as LefFailure, read_lef  # noqa: E402

RESULTS  = Path("flow/results/asap7/bsd_slice/base")
DATABASE = RESULTS / "6_final.odb"
SPEF     = "6_final.spef"
SIGNOFF  = Path("signoff/bsd_slice")
CHECKS   = Path("checks")
HANDOFF  = Path("handoff")
CONFIG   = PROJECT / "signoff/bsd_slice.toml"

CLOCKS         = ["clk", "apb_pclk", "tap_tck"]
CLOCK_CORNERS  = ["SS", "TT", "FF"]
MODEL_CORNERS  = ["slow", "fast", "typical"]
MODEL_FIGURES  = ["setup", "hold", "clock to output", "combinational", "clock insertion"]
RAILS          = ["VDD", "VSS"]
PARTS          = [("Server part", 8), ("On-device part", 1)]

# The drop limit is 3% per rail at 1.25 times the workload's power
# (specification, section 8.4), and static drop scales linearly with power.
CHIP_BUDGET_PCT = 3.0
POWER_MARGIN    = 1.25

FILE_WIDTH = 78


class Failure(Exception):
    pass


# ============================================================================
# Build folder
# ============================================================================

def shown(path):
    path = Path(path)
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return str(path)


class Build:
    def __init__(self, root):
        self.root = Path(root)
        self.database = self.file(DATABASE)
        self.database_time = self.database.stat().st_mtime

    def file(self, relative):
        path = self.root / relative
        if not path.is_file():
            raise Failure(f"{shown(path)}: missing")
        return path

    # Reports of the own checks and the hand-off are written after the
    # database, so an older one belongs to an earlier layout.
    def report(self, relative):
        path = self.file(relative)
        if path.stat().st_mtime < self.database_time:
            raise Failure(f"{shown(path)}: older than {shown(self.database)}, so it comes from an earlier layout")
        return path

    def lines(self, relative):
        path = self.report(relative)
        return path, path.read_text(errors="replace").splitlines()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: {text!r} is not a finite number")
    return value


# ============================================================================
# Sign-off report
# ============================================================================

class SignoffReport:
    def __init__(self, build):
        self.path = build.file(SIGNOFF / "report.json")
        try:
            self.data = json.loads(self.path.read_text())
        except json.JSONDecodeError as error:
            raise Failure(f"{shown(self.path)}: unparsed JSON ({error})")
        if not isinstance(self.data, dict):
            raise Failure(f"{shown(self.path)}: not a JSON object")

        name = self.data.get("name")
        if name != "bsd_slice":
            raise Failure(f"{shown(self.path)}: name is {name!r}, expected 'bsd_slice'")
        verdict = self.data.get("verdict")
        if verdict != "PASS":
            raise Failure(f"{shown(self.path)}: verdict is {verdict!r}, so the run is not signed off")

        inputs = self.data.get("inputs")
        if not isinstance(inputs, dict):
            raise Failure(f"{shown(self.path)}: inputs: missing")
        recorded = [value for key, value in inputs.items() if Path(key) == Path("build") / DATABASE]
        if not recorded:
            raise Failure(f"{shown(self.path)}: inputs: no entry build/{DATABASE}")
        if digest(build.database) not in recorded:
            raise Failure(f"{shown(self.path)}: inputs: build/{DATABASE} differs from {shown(build.database)}")

    def check(self, name):
        checks = self.data.get("checks")
        if not isinstance(checks, dict) or not isinstance(checks.get(name), dict):
            raise Failure(f"{shown(self.path)}: checks.{name}: missing")
        check = checks[name]
        if check.get("status") != "pass":
            raise Failure(f"{shown(self.path)}: checks.{name}.status is {check.get('status')!r}")
        return check

    def figure(self, check, name):
        figures = self.check(check).get("figures")
        entry = figures.get(name) if isinstance(figures, dict) else None
        if not isinstance(entry, dict) or "value" not in entry:
            raise Failure(f"{shown(self.path)}: checks.{check}.figures.{name}: missing")
        value = entry["value"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{shown(self.path)}: checks.{check}.figures.{name}: {value!r} is not a number")
        return float(value)

    def source(self, figures):
        named = "; ".join(f"checks.{check} figures {', '.join(names)}" for check, names in figures.items())
        return f"{shown(self.path)} ({named})"


# ============================================================================
# Hand-off manifest and run name
# ============================================================================

def read_manifest(build, run):
    path, lines = build.lines(HANDOFF / "manifest.txt")
    fields = {}
    for line in lines:
        if not line.strip():
            break
        match = re.match(r"^(database|commit|sign-off|parasitics) +(\S.*)$", line)
        if not match:
            raise Failure(f"{shown(path)}: unparsed line: {line}")
        fields[match.group(1)] = match.group(2)
    for key in ("database", "commit", "sign-off"):
        if key not in fields:
            raise Failure(f"{shown(path)}: {key}: missing")

    if not same_file(fields["database"], build.database):
        raise Failure(f"{shown(path)}: database is {fields['database']}, not {shown(build.database)}")
    if fields["sign-off"] != "PASS bsd_slice":
        raise Failure(f"{shown(path)}: sign-off is {fields['sign-off']!r}, expected 'PASS bsd_slice'")
    commit = re.fullmatch(r"([0-9a-f]{7,40})", fields["commit"])
    if not commit:
        raise Failure(f"{shown(path)}: commit is {fields['commit']!r}, which is not a clean checkout")

    # The run's name ends in the commit that the views were built at.
    suffix = re.fullmatch(r"[a-z][a-z0-9]*(?:-[a-z0-9]+)*-([0-9a-f]{7,40})", run)
    if not suffix:
        raise Failure(f"run name {run!r} does not end in a commit, for example release-{commit.group(1)}")
    first, second = sorted((suffix.group(1), commit.group(1)), key=len)
    if not second.startswith(first):
        raise Failure(f"run name {run!r} names commit {suffix.group(1)}, {shown(path)} gives {commit.group(1)}")
    return path


# ============================================================================
# Netlist, abstract and chains
# ============================================================================

def signoff_config():
    def load(path):
        try:
            with open(path, "rb") as stream:
                return tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"{shown(path)}: {error}")

    config = load(CONFIG)
    macro_power = {}
    for include in config.get("include", []):
        macro_power.update(load(PROJECT / include).get("power", {}).get("macro_mw", {}))
    macro_power.update(config.get("power", {}).get("macro_mw", {}))
    if not macro_power:
        raise Failure(f"{shown(CONFIG)}: power.macro_mw: missing in the file and its includes")
    mode = config.get("power", {}).get("mode")
    if not mode:
        raise Failure(f"{shown(CONFIG)}: power.mode: missing")
    if "corner" in config.get("power", {}):
        raise Failure(f"{shown(CONFIG)}: power.corner is set, and the tables name the typical corner")
    return mode, macro_power


def macro_instances(build, macro_power):
    path = build.report(HANDOFF / "bsd_slice.v")
    _, cells = read_netlist(path)
    macros = {name: cell for name, cell in cells.items() if cell in macro_power}
    if not macros:
        raise Failure(f"{shown(path)}: no instance of {', '.join(sorted(macro_power))}")
    return path, macros


def signal_ports(build):
    path = build.report(HANDOFF / "bsd_slice.lef")
    try:
        _, _, pins = read_lef(path)
    except (LefFailure, ValueError, IndexError) as error:
        raise Failure(f"{shown(path)}: {error}")
    count = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    if count == 0:
        raise Failure(f"{shown(path)}: no signal pin")
    return path, count


def scan_chains(build):
    path = build.report(HANDOFF / "scan_chains.json")
    try:
        chains = json.loads(path.read_text()).get("chains")
    except (json.JSONDecodeError, AttributeError) as error:
        raise Failure(f"{shown(path)}: unparsed JSON ({error})")
    if not isinstance(chains, list) or not chains:
        raise Failure(f"{shown(path)}: chains: missing")
    return path, len(chains)


# ============================================================================
# Static drop
# ============================================================================

def supply_voltage(build):
    path = build.file(SIGNOFF / "ir/VDD.log")
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", path.read_text(errors="replace"))
    if not match:
        raise Failure(f"{shown(path)}: no 'Supply voltage' line")
    supply = number(match.group(1), f"{shown(path)}: Supply voltage")
    if supply <= 0.0:
        raise Failure(f"{shown(path)}: Supply voltage {supply} V")
    return supply


def rail_drops(build, rail, supply):
    """Drop in mV at each supply pin of the rail, a rise on the ground rail counting as a drop, and the
    worst over every node listed."""
    path = build.file(SIGNOFF / f"ir/{rail}.voltage.csv")
    drops = {}
    worst = None
    with open(path, newline="") as stream:
        table = csv.DictReader(stream, skipinitialspace=True)
        columns = {"Instance", "X location", "Y location", "Voltage"}
        if table.fieldnames is None or not columns <= set(table.fieldnames):
            raise Failure(f"{shown(path)}: header {table.fieldnames}, expected the columns {sorted(columns)}")
        for row in table:
            where = f"{shown(path)}:{table.line_num}"
            if None in row or any(row[column] is None for column in columns):
                raise Failure(f"{where}: unparsed line")
            voltage = number(row["Voltage"], f"{where}: Voltage")
            drop = 1000.0 * (voltage if rail == "VSS" else supply - voltage)
            worst = drop if worst is None else max(worst, drop)
            if row["Instance"]:
                drops.setdefault(row["Instance"], []).append(drop)
    if not drops:
        raise Failure(f"{shown(path)}: no pin")
    return path, drops, worst


def decimals(value):
    text = repr(value)
    return len(text.split(".")[1]) if "." in text and "e" not in text else 0


def agrees(measured, reported):
    """The report rounds its figures, so the worst node must round to them."""
    return abs(measured - reported) <= max(0.5 * 10.0 ** -decimals(reported), 1e-3 * abs(reported))


class Drop:
    def __init__(self, build, report):
        self.supply = supply_voltage(build)
        self.files = {}
        self.pins = {}
        worst = {}
        for rail in RAILS:
            self.files[rail], self.pins[rail], worst[rail] = rail_drops(build, rail, self.supply)
        self.worst_mv = worst
        self.worst_pct = {rail: 100.0 * worst[rail] / (1000.0 * self.supply) for rail in RAILS}
        self.mean_mv = {rail: sum(sum(drops) for drops in self.pins[rail].values())
                        / sum(len(drops) for drops in self.pins[rail].values()) for rail in RAILS}

        # The report gives the worst rail only, which the nodes must match.
        reported_mv = report.figure("ir", "ir_drop_mv")
        reported_pct = report.figure("ir", "ir_drop_pct")
        highest = max(RAILS, key=lambda rail: worst[rail])
        if not agrees(worst[highest], reported_mv):
            raise Failure(f"{shown(self.files[highest])}: worst drop {worst[highest]:.4f} mV, "
                          f"{shown(report.path)}: checks.ir.figures.ir_drop_mv {reported_mv}")
        if not agrees(self.worst_pct[highest], reported_pct):
            raise Failure(f"{shown(self.files[highest])}: worst drop {self.worst_pct[highest]:.4f}%, "
                          f"{shown(report.path)}: checks.ir.figures.ir_drop_pct {reported_pct}")
        self.reported = report.source({"ir": ["ir_drop_mv", "ir_drop_pct"]})


# ============================================================================
# Clock report
# ============================================================================

CLOCK_KEYS = ["corner", "clock", "sinks", "macro_pins", "min_ps", "mean_ps", "max_ps", "skew_ps", "setup_skew_ps",
              "hold_skew_ps", "slew_ps", "slew_pin", "register_slew_ps", "drive_ps", "spef"]


def clock_report(build):
    table_path, table = build.lines(CHECKS / "clock_report/clock_report.txt")
    database = next((line.split(None, 1)[1] for line in table[:1] if line.startswith("database ")), None)
    if database is None:
        raise Failure(f"{shown(table_path)}:1: no database line")
    if not same_file(database, build.database):
        raise Failure(f"{shown(table_path)}:1: database is {database}, not {shown(build.database)}")

    path, lines = build.lines(CHECKS / "clock-report.log")
    rows = {}
    for index, line in enumerate(lines, 1):
        if not line.startswith("CLOCK "):
            continue
        where = f"{shown(path)}:{index}"
        pairs = line.split(" ")[1:]
        fields = dict(pair.split("=", 1) for pair in pairs if "=" in pair)
        if "estimate" in fields:
            raise Failure(f"{where}: parasitics estimated from {fields['estimate']}, not extracted")
        if len(fields) != len(pairs) or list(fields) != CLOCK_KEYS:
            raise Failure(f"{where}: unparsed line: {line}")
        if fields["spef"] != SPEF:
            raise Failure(f"{where}: spef is {fields['spef']}, not the extracted {SPEF}")
        key = (fields["clock"], fields["corner"])
        if key in rows:
            raise Failure(f"{where}: a second line for {key[0]} at {key[1]}")
        for name in CLOCK_KEYS:
            if name.endswith("_ps"):
                fields[name] = number(fields[name], f"{where}: {name}")
            elif name in ("sinks", "macro_pins"):
                if not fields[name].isdigit():
                    raise Failure(f"{where}: {name}: {fields[name]!r} is not a count")
                fields[name] = int(fields[name])
        rows[key] = fields

    missing = [f"{clock} at {corner}" for clock in CLOCKS for corner in CLOCK_CORNERS if (clock, corner) not in rows]
    if missing:
        raise Failure(f"{shown(path)}: no CLOCK line for {', '.join(missing)}")
    extra = sorted(set(rows) - {(clock, corner) for clock in CLOCKS for corner in CLOCK_CORNERS})
    if extra:
        raise Failure(f"{shown(path)}: CLOCK line for {extra[0][0]} at {extra[0][1]}, which is not expected")
    return path, rows


def register_name(pin):
    """Instance of a clock pin without the pin and the synthesis cell suffix."""
    instance = pin.rsplit("/", 1)[0]
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# ============================================================================
# Hand-off model check
# ============================================================================

RESULT_LINE = re.compile(r"^(PASS|FAIL)  (\S+)\s+(ports|setup|hold|clock to output|combinational|clock insertion)"
                         r"\s+(.*)$")
ARCS = re.compile(r"^(?P<ports>\d+) ports, (?P<arcs>\d+) arcs"
                  r"(?:, worst (?P<worst>[+-]\d+\.\d+) ps against (?P<limit>\d+\.\d+) ps at (?P<at>.+?) "
                  r"\(model -?\d+\.\d+, block -?\d+\.\d+\))?"
                  r"(?:, (?P<over>\d+) arcs past the limit on (?P<over_ports>\d+) ports)?"
                  r"(?:, missing from the model (?P<only_block>\d+): .+?)?"
                  r"(?:, missing from the STA (?P<only_model>\d+): .+?)?"
                  r"(?P<none>, none in either)?$")
ARC = re.compile(r"^(\S+) (rise|fall)(?: / (\S+) (rise|fall)| from (\S+)| (min|max))?$")


def arc_text(text, where):
    match = ARC.match(text)
    if not match:
        raise Failure(f"{where}: unparsed arc {text!r}")
    port, edge, clock, clock_edge, source, extreme = match.groups()
    words = f"``{port}`` {edge}"
    if clock:
        words += f", ``{clock}`` {clock_edge}"
    elif source:
        words += f" from ``{source}``"
    elif extreme:
        words += f", {extreme}"
    return words


def model_check(build):
    path, lines = build.lines(HANDOFF / "work/liberty_check.log")
    results = {}
    summaries = {}
    for index, line in enumerate(lines, 1):
        where = f"{shown(path)}:{index}"
        summary = re.match(r"^(\S+): (PASS|FAIL), (\d+) of (\d+) items fail$", line)
        if summary:
            summaries[summary.group(1)] = summary.group(2)
            continue
        if line.startswith("INFO  "):
            continue
        if not line.startswith(("PASS", "FAIL")):
            raise Failure(f"{where}: unparsed line: {line}")
        match = RESULT_LINE.match(line)
        if not match:
            raise Failure(f"{where}: unparsed line: {line}")
        status, corner, figure, detail = match.groups()
        if figure == "ports":
            results[(corner, figure)] = {"status": status}
            continue
        arcs = ARCS.match(detail)
        if not arcs:
            raise Failure(f"{where}: unparsed figures: {detail}")
        count = int(arcs["arcs"])
        if bool(count) != bool(arcs["worst"]) or (count == 0) != bool(arcs["none"] or arcs["only_block"]
                                                                      or arcs["only_model"]):
            raise Failure(f"{where}: unparsed figures: {detail}")
        # A block without combinational paths is possible, one without
        # registers at its ports is not.
        problems = arcs["over"] or arcs["only_block"] or arcs["only_model"] or \
            (count == 0 and figure != "combinational")
        if (status == "PASS") == bool(problems):
            raise Failure(f"{where}: {status} does not agree with the figures: {detail}")
        results[(corner, figure)] = {
            "status": status,
            "arcs": count,
            "worst": number(arcs["worst"], where) if count else None,
            "limit": number(arcs["limit"], where) if count else None,
            "at": arc_text(arcs["at"], where) if count else None,
            "over": int(arcs["over"] or 0),
            "over_ports": int(arcs["over_ports"] or 0),
        }

    for corner in MODEL_CORNERS:
        if corner not in summaries:
            raise Failure(f"{shown(path)}: no summary line of the {corner} model")
        for figure in ["ports"] + MODEL_FIGURES:
            if (corner, figure) not in results:
                raise Failure(f"{shown(path)}: no {figure} line of the {corner} model")
    return path, results


# ============================================================================
# Own checks
# ============================================================================

def last_verdict(path, lines, prefix):
    verdicts = [line for line in lines if line.startswith(prefix + " ")]
    if not verdicts:
        raise Failure(f"{shown(path)}: no {prefix} line")
    if not verdicts[-1].startswith(prefix + " PASS"):
        raise Failure(f"{shown(path)}: the check failed ({verdicts[-1]})")


def one_line(path, lines, pattern, what):
    found = [match for match in (re.match(pattern, line) for line in lines) if match]
    if len(found) != 1:
        raise Failure(f"{shown(path)}: {len(found)} lines of {what}, expected one")
    return found[0]


def scan_shift(build):
    path, lines = build.lines(CHECKS / "scan-shift.log")
    last_verdict(path, lines, "SCAN SHIFT")
    shift = one_line(path, lines, r"^listed: SHIFT PASS: (\d+) chains, (\d+) cycles \(\S+ s\)$",
                     "the listed definition's verdict")
    return path, f"{int(shift.group(1))} chains pass, {int(shift.group(2)):,} cycles"


def mbist(build):
    path, lines = build.lines(CHECKS / "mbist-sim.log")
    last_verdict(path, lines, "MBIST SIM")
    one_line(path, lines, r"^clean: all ten macros pass on TAP and APB$", "the clean run's verdict")
    stuck = one_line(path, lines, r"^stuck: exactly (\S+) fails on TAP and APB$", "the stuck run's verdict")
    macro = stuck.group(1)
    bit = one_line(path, lines, rf"^stuck: {re.escape(macro)} +(\d+)  fail +fail\s*$", f"the bit of {macro}")
    cycles = one_line(path, lines, r"^clean: done (\d+) clk cycles after the falling edge in Update-DR \(start "
                                   r"(\d+), collar select (\d+)\), IDCODE ([0-9a-fA-F]{8}) \(\S+ s\)$",
                      "the clean run's cycles")
    done, start, select, idcode = cycles.groups()
    return path, (f"all ten pass on TAP and APB, exactly bit {int(bit.group(1))} with ``{macro}`` stuck, "
                  f"{int(start):,}, {int(select):,} and {int(done):,} cycles from the falling TCK edge in "
                  f"Update-DR, IDCODE 0x{idcode.lower()}")


def reset_x(build):
    path, lines = build.lines(CHECKS / "reset-x.log")
    last_verdict(path, lines, "RESET X")
    known = one_line(path, lines, r"^netlist: RESET X PASS: (\d+) control outputs known, (\d+) clk cycles after "
                                  r"reset$", "the netlist's verdict")
    return path, f"{int(known.group(1))} control outputs known {int(known.group(2))} ``clk`` cycles after reset"


def m7_bands(build):
    path, lines = build.lines(CHECKS / "layout-figures.log")
    if not lines or not re.match(r"^database (\S+)$", lines[0]) or not same_file(lines[0].split()[1], build.database):
        raise Failure(f"{shown(path)}:1: does not name {shown(build.database)} as its database")

    bands = []
    total = None
    for index, line in enumerate(lines, 1):
        where = f"{shown(path)}:{index}"
        words = line.split()
        if len(words) >= 2 and words[1].startswith("m7_band:"):
            band = re.match(r"^INFO  m7_band:(\d+):nets\s+(\d+)\s+none$", line)
            note = re.match(r"^ +(\d+\.\d+) to (\d+\.\d+) um, (\d+) of (\d+) tracks free$",
                            lines[index] if index < len(lines) else "")
            if not band or not note:
                raise Failure(f"{where}: unparsed band lines: {line}")
            if int(band.group(1)) != len(bands):
                raise Failure(f"{where}: band {band.group(1)} out of order")
            low, high = (number(value, where) for value in note.group(1, 2))
            bands.append({"low": low, "high": high, "free": int(note.group(3)), "tracks": int(note.group(4)),
                          "nets": int(band.group(2))})
        elif words[1:2] == ["m7_free_tracks"]:
            match = re.match(r"^(PASS|FAIL)  m7_free_tracks\s+(\d+)/(\d+)=(\d+\.\d)%\s+>=33\.3%$", line)
            if not match:
                raise Failure(f"{where}: unparsed line: {line}")
            if match.group(1) != "PASS":
                raise Failure(f"{where}: the free M7 tracks fail: {line}")
            total = (int(match.group(2)), int(match.group(3)))
    if not bands:
        raise Failure(f"{shown(path)}: no m7_band lines")
    if total is None:
        raise Failure(f"{shown(path)}: no m7_free_tracks line")
    if sum(band["free"] for band in bands) != total[0]:
        raise Failure(f"{shown(path)}: the bands' free tracks do not add up to {total[0]}")
    return path, bands, total


# ============================================================================
# Tables
# ============================================================================

def count(value):
    return f"{value:,}"


def wrap(cell, width):
    if not width:
        return [cell]
    return textwrap.wrap(cell, width, break_on_hyphens=False) or [""]


def table(title, header, rows, wraps=None):
    """A simple table, with cells of the columns in wraps folded to that width."""
    wraps = wraps or {}
    folded = []
    for row in rows:
        if not row[0]:
            raise Failure(f"table {title}: a row with an empty first cell")
        cells = [wrap(cell, wraps.get(column)) for column, cell in enumerate(row)]
        height = max(len(lines) for lines in cells)
        folded += [[lines[line] if line < len(lines) else "" for lines in cells] for line in range(height)]
    sizes = [max(len(line[column]) for line in [header] + folded) for column in range(len(header))]
    rule = "   " + " ".join("=" * size for size in sizes)

    def text(cells):
        return "   " + " ".join(cell.ljust(size) for cell, size in zip(cells, sizes)).rstrip()

    return ([f".. table:: {title}", f"   :widths: {' '.join(str(size) for size in sizes)}", "",
             rule, text(header), rule] + [text(line) for line in folded] + [rule])


def fragment(name, summary, run, sources, lines):
    comment = textwrap.wrap(f"Generated by make doc-tables (scripts/doc_tables.py) for run {run} from "
                            + ", ".join(sources) + ".", FILE_WIDTH - 3, break_on_hyphens=False,
                            break_long_words=False)
    text = ([".. " + "-" * 76, f".. {name} -- {summary}", ".. " + "-" * 76, ""]
            + [".. " + line for line in comment] + [".. Edits are lost when it is regenerated.", ""] + lines)
    return name, "\n".join(text) + "\n"


def power_tables(build, report, run, mode, macro_power, netlist, macros):
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "pad_power_mw", "leakage_power_mw"]
    power = {name: report.figure("power", name) for name in names}
    parts = sum(power[name] for name in names[1:6])
    if abs(parts - power["power_mw"]) > max(0.01, 1e-3 * power["power_mw"]):
        raise Failure(f"{shown(report.path)}: checks.power.figures: the groups add up to {parts:.3f} mW, "
                      f"power_mw is {power['power_mw']:.3f} mW")
    budgets = sum(macro_power[cell] for cell in macros.values())

    rows = [["clock network", f"{power['clock_power_mw']:.2f}", ""],
            ["sequential cells", f"{power['sequential_power_mw']:.2f}", ""],
            ["combinational cells", f"{power['combinational_power_mw']:.2f}", ""],
            ["macros", f"{power['macro_power_mw']:.2f}", f"budgets of {budgets:.2f} mW and pins"]]
    if power["pad_power_mw"] >= 0.005:
        rows.append(["pads", f"{power['pad_power_mw']:.2f}", ""])
    rows.append(["total", f"{power['power_mw']:.2f}", f"of which leakage {power['leakage_power_mw']:.2f}"])
    lines = table(f"Power at the workload, TT, {mode}, {run}", ["Group", "Power (mW)", "Note"], rows)
    sources = [report.source({"power": names}),
               f"{shown(netlist)} and {CONFIG.relative_to(PROJECT)} (macro budgets)"]
    return [fragment("power_groups.rst", "workload power by group", run, sources, lines)], power["power_mw"]


def drop_tables(build, report, run, power_mw, netlist, macros):
    drop = Drop(build, report)
    files = [shown(drop.files[rail]) for rail in RAILS]
    sources = [drop.reported, f"{' and '.join(files)} (each rail)"]

    rows = [[rail, f"{drop.worst_mv[rail]:.2f}", f"{drop.worst_pct[rail]:.3f}%", f"{drop.mean_mv[rail]:.2f}",
             f"{POWER_MARGIN * drop.worst_pct[rail]:.2f}%"] for rail in RAILS]
    lines = table(f"Static drop, TT, {power_mw:.2f} mW, {run}",
                  ["Rail", "Worst (mV)", "Worst", "Mean (mV)", f"At {POWER_MARGIN:g} times the power"], rows)
    tables = [fragment("ir_rails.rst", "static drop by rail", run, sources, lines)]

    rows = []
    for instance, cell in macros.items():
        missing = [rail for rail in RAILS if instance not in drop.pins[rail]]
        if missing:
            raise Failure(f"{shown(drop.files[missing[0]])}: no supply pin of {instance}")
        rows.append([f"``{instance}``", cell] + [f"{max(drop.pins[rail][instance]):.2f}" for rail in RAILS])
    rows.sort(key=lambda row: -float(row[2]))
    lines = table(f"Drop at the macro supply pins, {run}", ["Macro", "Master"] + [f"{rail} (mV)" for rail in RAILS],
                  rows)
    tables.append(fragment("ir_macros.rst", "static drop at the macro supply pins", run,
                           sources + [f"{shown(netlist)} (masters)"], lines))

    rows = []
    for rail in RAILS:
        scaled = POWER_MARGIN * drop.worst_pct[rail]
        rows.append([rail, f"{scaled:.2f}%", f"{CHIP_BUDGET_PCT - scaled:.2f} points",
                     f"{100.0 * scaled / CHIP_BUDGET_PCT:.0f}%"])
    lines = table(f"Block share of the {CHIP_BUDGET_PCT:g}% budget, {run}",
                  ["Rail", f"Block at {POWER_MARGIN * power_mw:.1f} mW", "Left for the chip", "Block share"], rows)
    tables.append(fragment("ir_share.rst", "block share of the chip's drop budget", run, sources, lines))
    return tables


def totals_table(build, report, run, power_mw):
    area = report.figure("placement", "die_area_um2")
    lef, ports = signal_ports(build)
    chains_path, chains = scan_chains(build)
    figures = [("die area (um2)", area, "{:,.0f}"), ("signal ports", ports, "{:,}"),
               ("scan chains", chains, "{:,}"), ("power at the workload (mW)", power_mw, "{:,.2f}")]
    rows = []
    for label, value, style in figures:
        per_part = ["{:,.1f}".format(value * slices) if label.startswith("power") and slices > 1
                    else style.format(value * slices) for _, slices in PARTS]
        rows.append([label, style.format(value)] + per_part + [run])
    lines = table(f"Totals by part, {run}", ["Figure", "Per slice"] + [part for part, _ in PARTS] + ["Run"], rows)
    sources = [report.source({"placement": ["die_area_um2"], "power": ["power_mw"]}),
               f"{shown(lef)} (signal pins)", f"{shown(chains_path)} (chains)"]
    return fragment("integration_totals.rst", "totals of the server and on-device parts", run, sources, lines)


def band_table(build, run):
    path, bands, (free, total) = m7_bands(build)
    rows = [[str(index + 1), f"{band['low']:.3f}", f"{band['high']:.3f}", f"{band['high'] - band['low']:.3f}",
             count(band["tracks"]), count(band["free"]), count(band["nets"])] for index, band in enumerate(bands)]
    rows.append(["all", "", "", "", count(sum(band["tracks"] for band in bands)), count(free), ""])
    lines = table(f"Free M7 bands, {run}", ["Band", "From x", "To x", "Width", "Tracks", "Free", "Nets"], rows)
    note = f"{shown(path)} (m7_band and m7_free_tracks, {count(total)} M7 tracks in all)"
    return fragment("m7_bands.rst", "free M7 bands over the block", run, [note], lines)


def clock_tables(build, run):
    path, rows = clock_report(build)
    source = [f"{shown(path)} (CLOCK lines, parasitics {SPEF})"]
    ordered = [rows[(clock, corner)] for clock in CLOCKS for corner in CLOCK_CORNERS]

    insertion = [[f"``{row['clock']}``", row["corner"], count(row["sinks"])]
                 + [f"{row[key]:.1f}" for key in ("min_ps", "mean_ps", "max_ps", "skew_ps", "setup_skew_ps",
                                                  "hold_skew_ps")] for row in ordered]
    lines = table(f"Insertion delay and skew (ps), {run}",
                  ["Clock", "Corner", "Sinks", "Min", "Mean", "Max", "Skew", "Setup pair", "Hold pair"], insertion)
    tables = [fragment("clock_insertion.rst", "clock insertion delay and skew by corner", run, source, lines)]

    drive = [[f"``{row['clock']}``", row["corner"], f"{row['drive_ps']:.1f}", f"{row['slew_ps']:.1f}",
              f"{row['register_slew_ps']:.1f}", f"``{register_name(row['slew_pin'])}``"] for row in ordered]
    lines = table(f"Port drive and clock pin transition (ps), {run}",
                  ["Clock", "Corner", "Drive", "Worst pin", "Registers", "Worst sink"], drive)
    tables.append(fragment("clock_drive.rst", "clock port drive and clock pin transition", run, source, lines))
    return tables


def model_table(build, run):
    path, results = model_check(build)
    rows = []
    for corner in MODEL_CORNERS:
        for figure in MODEL_FIGURES:
            result = results[(corner, figure)]
            if result["arcs"]:
                worst = [f"{result['worst']:+.2f}", f"{result['limit']:.2f}", result["at"]]
            else:
                worst = ["no arc", "", ""]
            over = f"{result['over']} on {result['over_ports']} ports" if result["over"] else "none"
            rows.append([corner, figure, count(result["arcs"])] + worst + [over, result["status"]])
    lines = table(f"Timing models against the flat block, {run}",
                  ["Model", "Figure", "Arcs", "Worst (ps)", "Limit (ps)", "Worst arc", "Past the limit", "Check"],
                  rows)
    source = [f"{shown(path)} (PASS and FAIL lines of each model)"]
    return fragment("model_errors.rst", "timing model errors against the flat block", run, source, lines)


def gate_level_table(build, run):
    netlist = f"final netlist of run {run}"
    results = [("shift simulation", scan_shift(build)), ("MBIST sequence", mbist(build)),
               ("reset X check", reset_x(build))]
    rows = [[check, netlist, result] for check, (_, result) in results]
    lines = table(f"Gate-level runs, {run}", ["Check", "Netlist", "Result"], rows, {1: 34, 2: 40})
    sources = [shown(path) for _, (path, _) in results]
    return fragment("gate_level.rst", "gate-level runs on the final netlist", run, sources, lines)


# ============================================================================
# Main
# ============================================================================

def generate(build_root, run):
    build = Build(build_root)
    report = SignoffReport(build)
    read_manifest(build, run)
    mode, macro_power = signoff_config()
    netlist, macros = macro_instances(build, macro_power)

    fragments, power_mw = power_tables(build, report, run, mode, macro_power, netlist, macros)
    fragments += drop_tables(build, report, run, power_mw, netlist, macros)
    fragments.append(totals_table(build, report, run, power_mw))
    fragments.append(band_table(build, run))
    fragments += clock_tables(build, run)
    fragments.append(model_table(build, run))
    fragments.append(gate_level_table(build, run))
    return fragments


def main():
    parser = argparse.ArgumentParser(description="Write the run tables of the documents from a run's reports.")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--run", required=True, help="name of the run, for example release-f06b3c3")
    parser.add_argument("--output", default=str(PROJECT / "doc/tables"), help="folder of the fragments")
    arguments = parser.parse_args()

    try:
        fragments = generate(arguments.build, arguments.run)
    except (Failure, OSError) as error:
        print(f"FAIL  doc tables: {error}")
        return 1

    # Nothing is written unless every table could be made.
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for name, text in fragments:
        partial = output / (name + ".partial")
        partial.write_text(text)
        os.replace(partial, output / name)
    print(f"doc tables: {len(fragments)} tables of run {arguments.run} in {shown(output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
