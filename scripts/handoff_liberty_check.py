#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_liberty_check.py -- timing model against the flat block's figures
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

KINDS = [
    ("setup", "setup"),
    ("hold", "hold"),
    ("output", "clock to output"),
    ("combinational", "combinational"),
    ("clock", "clock insertion"),
]

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TYPES = {"min_clock_tree_path": "clock_min", "max_clock_tree_path": "clock_max"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
SLEW_VARIABLES = {"input_net_transition", "constrained_pin_transition", "related_pin_transition"}


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at offset {position}")
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2) is not None:
            yield (match.group(2), match.group(2))
        elif match.group(3) is not None:
            yield ("word", match.group(3))


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        token = stream[index]
        if expected and token[0] != expected:
            raise LibertyError(f"expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def body(group):
        while True:
            kind, value = take()
            if kind == "}":
                return
            if kind != "word":
                raise LibertyError(f"unexpected {value!r} in {group.kind}")
            following = take()[0]
            if following == ":":
                parts = []
                while stream[index][0] != ";":
                    parts.append(take()[1])
                take(";")
                group.simple[value] = " ".join(parts)
                continue
            if following != "(":
                raise LibertyError(f"unexpected text after {value}")
            args = []
            while stream[index][0] != ")":
                token = take()
                if token[0] != ",":
                    args.append(token[1])
            take(")")
            if stream[index][0] == "{":
                take("{")
                child = Group(value, args)
                body(child)
                group.groups.append(child)
            else:
                if stream[index][0] == ";":
                    take(";")
                group.complex.setdefault(value, []).append(args)

    kind, value = take("word")
    take("(")
    args = []
    while stream[index][0] != ")":
        token = take()
        if token[0] != ",":
            args.append(token[1])
    take(")")
    take("{")
    library = Group(value, args)
    body(library)
    return library


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(part) for part in arg.replace("\\", "").split(",") if part.strip())
    return values


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            break
    x0, x1 = axis[low], axis[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def table_value(table, templates, load):
    rows = table.complex.get("values", [])
    if len(rows) != 1:
        raise LibertyError(f"{table.kind} table with {len(rows)} rows is not one-dimensional")
    values = numbers(rows[0])
    if table.name() == "scalar" or len(values) == 1:
        return values[0]
    template = templates.get(table.name())
    if template is None:
        raise LibertyError(f"no template {table.name()}")
    variable = template.simple.get("variable_1", "")
    axis = numbers(table.complex.get("index_1", template.complex.get("index_1", [[]]))[0])
    if len(axis) != len(values):
        raise LibertyError(f"{table.kind} has {len(values)} values on {len(axis)} points")
    if variable in LOAD_VARIABLES:
        return interpolate(axis, values, load)
    if variable in SLEW_VARIABLES:
        return interpolate(axis, values, 0.0)
    raise LibertyError(f"table variable {variable} is not handled")


def model_arcs(path, loads):
    library = parse_liberty(Path(path).read_text())
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell")]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the model")

    pins = []
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins.append(group)
        elif group.kind in ("bus", "bundle"):
            pending.extend(group.groups)

    ports = {}
    arcs = {}
    for pin in pins:
        name = pin.name()
        ports[name] = pin.simple.get("direction", "")
        for timing in pin.children("timing"):
            timing_type = timing.simple.get("timing_type", "combinational")
            related = timing.simple.get("related_pin", "-")
            load = loads.get(name, 0.0)
            tables = {table.kind: table for table in timing.groups}
            if timing_type in CHECK_TYPES:
                kind, edge = CHECK_TYPES[timing_type]
                entries = [("rise_constraint", "rise"), ("fall_constraint", "fall")]
                key = lambda rf: (kind, name, rf, related, edge)
            elif timing_type in EDGE_TYPES:
                edge = EDGE_TYPES[timing_type]
                entries = [("cell_rise", "rise"), ("cell_fall", "fall")]
                key = lambda rf: ("output", name, rf, related, edge)
            elif timing_type == "combinational":
                entries = [("cell_rise", "rise"), ("cell_fall", "fall")]
                key = lambda rf: ("combinational", name, rf, related, "-")
            elif timing_type in CLOCK_TYPES:
                kind = CLOCK_TYPES[timing_type]
                entries = [("cell_rise", "rise"), ("cell_fall", "fall")]
                key = lambda rf: (kind, name, rf, "-", "-")
            else:
                raise LibertyError(f"pin {name}: timing type {timing_type} is not handled")
            for table_kind, rf in entries:
                if table_kind in tables:
                    arcs[key(rf)] = table_value(tables[table_kind], templates, load)
    return ports, arcs


# ============================================================================
# Block figures
# ============================================================================

def block_figures(path):
    ports = {}
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise LibertyError(f"{path} line {number}: {len(fields)} fields")
        kind, name, rf, clock, edge, value = fields
        if kind == "port":
            ports[name] = rf
        else:
            figures[(kind, name, rf, clock, edge)] = float(value)
    return ports, figures


SET_LOAD = re.compile(r"^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]\s*$")


def port_loads(sdc):
    loads = {}
    for line in Path(sdc).read_text().splitlines():
        match = SET_LOAD.match(line.strip())
        if match:
            loads[match.group(2) or match.group(3)] = float(match.group(1))
    return loads


# ============================================================================
# Comparison
# ============================================================================

def group_of(kind):
    return "clock" if kind.startswith("clock_") else kind


def describe(key):
    kind, name, rf, clock, edge = key
    text = f"{name} {rf}"
    if kind == "combinational":
        text += f" from {clock}"
    elif kind in ("clock_min", "clock_max"):
        text += f" {kind[6:]}"
    elif clock != "-":
        text += f" / {clock} {edge}"
    return text


def names(keys):
    listed = sorted({key[1] for key in keys})
    return ", ".join(listed[:5]) + (", ..." if len(listed) > 5 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints, for the port loads")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit-ps", type=float, default=2.0)
    parser.add_argument("--limit-fraction", type=float, default=0.01)
    options = parser.parse_args()

    try:
        loads = port_loads(options.sdc)
        model_ports, model = model_arcs(options.model, loads)
        netlist_ports, block = block_figures(options.figures)
    except (LibertyError, OSError, ValueError) as error:
        print(f"FAIL  {options.corner:8s} {Path(options.model).name}: {error}")
        return 1

    failed = 0
    corner = f"{options.corner:8s}"

    # Ports
    missing = sorted(set(netlist_ports) - set(model_ports))
    extra = sorted(set(model_ports) - set(netlist_ports))
    turned = sorted(name for name in set(netlist_ports) & set(model_ports)
                    if model_ports[name] != netlist_ports[name])
    timed_model = {key[1] for key in model}
    timed_block = {key[1] for key in block if not key[0].endswith("_early")}
    untimed = [name for name in netlist_ports if name not in timed_model and name not in timed_block]
    detail = f"{len(netlist_ports)} in the netlist, {len(model_ports)} in the model, {len(untimed)} untimed in both"
    for label, listed in (("missing from the model", missing), ("not in the netlist", extra),
                          ("other direction", turned)):
        if listed:
            detail += f", {label} {len(listed)}: {', '.join(listed[:5])}"
    ok = not (missing or extra or turned)
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {corner} {'ports':16s} {detail}")

    # Arcs by kind
    for group, label in KINDS:
        block_keys = {key for key in block if group_of(key[0]) == group}
        model_keys = {key for key in model if group_of(key[0]) == group}
        common = sorted(block_keys & model_keys)
        worst = None
        over = []
        for key in common:
            difference = model[key] - block[key]
            limit = max(options.limit_ps, options.limit_fraction * abs(block[key]))
            if abs(difference) > limit:
                over.append(key)
            if worst is None or abs(difference) > abs(worst[1]):
                worst = (key, difference, limit)
        only_block = sorted(block_keys - model_keys)
        only_model = sorted(model_keys - block_keys)
        # A block without combinational paths is possible, one without
        # registers at its ports is not
        ok = not (over or only_block or only_model) and (bool(common) or group == "combinational")
        failed += not ok
        ports = len({key[1] for key in common})
        detail = f"{ports} ports, {len(common)} arcs"
        if worst:
            key, difference, limit = worst
            detail += (f", worst {difference:+.2f} ps against {limit:.2f} ps at {describe(key)}"
                       f" (model {model[key]:.2f}, block {block[key]:.2f})")
        if over:
            detail += f", {len(over)} arcs past the limit on {len({key[1] for key in over})} ports"
        if only_block:
            detail += f", missing from the model {len(only_block)}: {names(only_block)}"
        if only_model:
            detail += f", missing from the STA {len(only_model)}: {names(only_model)}"
        if not common and not (only_block or only_model):
            detail += ", none in either"
        print(f"{'PASS' if ok else 'FAIL'}  {corner} {label:16s} {detail}")

    # The model has one clock to output delay, the latest. Its distance from
    # the earliest arrival is reported and not judged.
    early = [(key, model[("output",) + key[1:]] - value) for key, value in block.items()
             if key[0] == "output_early" and ("output",) + key[1:] in model]
    if early:
        key, difference = max(early, key=lambda item: item[1])
        print(f"INFO  {corner} {'early output':16s} the model is up to {difference:.2f} ps later than the"
              f" earliest arrival ({describe(key)})")

    print(f"{options.corner}: {'PASS' if failed == 0 else 'FAIL'}, {failed} of {len(KINDS) + 1} items fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
