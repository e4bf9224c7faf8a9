#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py -- pin table document from the hand-off LEF
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import textwrap
from collections import defaultdict

EDGE_ORDER = ["west", "north", "south", "east"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Failure(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and macro is None:
                macro = words[1]
            elif keyword == "SIZE" and macro is not None and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                if layer is None:
                    raise Failure(f"{path}:{number}: RECT of pin {pin['name']} before any LAYER")
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["name"] in pins:
                    raise Failure(f"{path}:{number}: pin {pin['name']} is defined twice")
                pins[pin["name"]] = pin
                pin = None
    if macro is None or size is None:
        raise Failure(f"{path}: no MACRO with a SIZE")
    if pin is not None:
        raise Failure(f"{path}: pin {pin['name']} has no END")
    return macro, size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touching = [edge for edge, hit in (("west", x0 <= 0.0), ("east", x1 >= width),
                                       ("south", y0 <= 0.0), ("north", y1 >= height)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def split_name(name):
    bit = BIT.match(name)
    if bit:
        return bit.group(1), int(bit.group(2))
    return name, None


# ============================================================================
# Tables
# ============================================================================

def number(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


def table(title, widths, header, rows):
    columns = list(zip(*([header] + rows)))
    sizes = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * size for size in sizes)
    lines = [f".. table:: {title}", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    lines.append("   " + rule)
    lines.append("   " + " ".join(cell.ljust(size) for cell, size in zip(header, sizes)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + " ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip())
    lines.append("   " + rule)
    return lines


def signal_ports(pins, size):
    ports = defaultdict(list)
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] not in DIRECTIONS:
            raise Failure(f"pin {pin['name']} has no direction")
        if len(pin["shapes"]) != 1:
            raise Failure(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        if edge is None:
            raise Failure(f"pin {pin['name']} at {shape[1:]} does not touch exactly one die edge")
        base, bit = split_name(pin["name"])
        _, x0, y0, x1, y1 = shape
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        ports[base].append({"pin": pin, "bit": bit, "edge": edge, "layer": shape[0], "along": along,
                            "shape": shape})
    if not ports:
        raise Failure("the LEF has no signal pin")
    return ports


def port_rows(ports):
    rows = []
    for base, bits in ports.items():
        edges = {bit["edge"] for bit in bits}
        layers = {bit["layer"] for bit in bits}
        directions = {bit["pin"]["direction"] for bit in bits}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            raise Failure(f"port {base} spans edges {sorted(edges)}, layers {sorted(layers)}")
        bits = sorted(bits, key=lambda bit: -1 if bit["bit"] is None else bit["bit"])
        first = bits[0]
        last = bits[-1]
        rows.append((EDGE_ORDER.index(first["edge"]), min(bit["along"] for bit in bits),
                     [f"``{base}``", DIRECTIONS[first["pin"]["direction"]], str(len(bits)), first["edge"],
                      first["layer"], number(first["along"]), number(last["along"]) if len(bits) > 1 else ""]))
    return [row for _, _, row in sorted(rows, key=lambda row: (row[0], row[1]))]


def supply_rows(pins):
    rows = []
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1 or len(pin["shapes"]) < 2:
            raise Failure(f"supply pin {name} is not a set of straps on one layer")
        shapes = sorted(pin["shapes"], key=lambda shape: shape[1])
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        pitches = {round(second[1] - first[1], 3) for first, second in zip(shapes, shapes[1:])}
        spans = {(shape[2], shape[4]) for shape in shapes}
        if len(widths) != 1 or len(pitches) != 1 or len(spans) != 1:
            raise Failure(f"supply pin {name} straps differ in width, pitch or length")
        low, high = spans.pop()
        rows.append([f"``{name}``", pin["use"].lower(), layers.pop(), str(len(shapes)), number(widths.pop()),
                     number(pitches.pop()), number(shapes[0][1]), number(shapes[-1][1]), number(low), number(high)])
    if not rows:
        raise Failure("the LEF has no supply pin")
    return rows


def pin_rows(ports):
    rows = []
    for base in sorted(ports):
        for bit in sorted(ports[base], key=lambda bit: -1 if bit["bit"] is None else bit["bit"]):
            _, x0, y0, x1, y1 = bit["shape"]
            rows.append([f"``{bit['pin']['name']}``", DIRECTIONS[bit["pin"]["direction"]], bit["edge"],
                         bit["layer"], number(x0), number(y0), number(x1), number(y1)])
    return rows


# ============================================================================
# Document
# ============================================================================

def document(lef_path, macro, size, pins):
    ports = signal_ports(pins, size)
    signal_count = sum(len(bits) for bits in ports.values())
    sizes = set()
    for bits in ports.values():
        for bit in bits:
            _, x0, y0, x1, y1 = bit["shape"]
            along, depth = (y1 - y0, x1 - x0) if bit["edge"] in ("west", "east") else (x1 - x0, y1 - y0)
            sizes.add(f"{along:.3f} x {depth:.3f}")
    size_text = " or ".join(sorted(sizes))
    digest = hashlib.sha256(open(lef_path, "rb").read()).hexdigest()
    title = "Beam-search decoder slice: pin table"

    lines = [
        ".. " + "-" * 76,
        ".. pin_table.rst -- pin table generated from the hand-off LEF",
        ".. " + "-" * 76,
        "",
        f".. Generated by scripts/pin_table.py (make pin-table) from {os.path.basename(lef_path)}",
        f".. (SHA-256 {digest}).",
        ".. Edits are lost when it is regenerated.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Signal ports",
        "==============",
        "",
        ".. ports-start",
        "",
    ] + textwrap.wrap(
        f"The abstract of ``{macro}`` is {number(size[0])} x {number(size[1])} um, with its origin at the "
        f"lower left corner. Each of its {count(signal_count)} signal pins is one rectangle of {size_text} um "
        f"(along the edge by depth) that touches the die edge. The ports are listed in the table below by "
        f"edge and in order along it, with the centre of their lowest and highest bit (y on the west edge, "
        f"x on the north and south edges).", 78) + [
        "",
    ]
    lines += table("Signal ports by edge", [22, 7, 7, 9, 9, 14, 14],
                   ["Port", "Dir", "Bits", "Edge", "Layer", "Lowest bit", "Highest bit"], port_rows(ports))
    lines += [
        "",
        ".. ports-end",
        "",
        "2 Supply pins",
        "=============",
        "",
        ".. supply-start",
        "",
        "The supply pins are vertical straps, listed in the table below with the left edge of",
        "their first and last strap and their extent in y. The pitch is that of one supply's",
        "straps.",
        "",
    ]
    lines += table("Supply pins", [10, 9, 7, 8, 9, 9, 11, 11, 11, 11],
                   ["Pin", "Use", "Layer", "Straps", "Width", "Pitch", "First x", "Last x", "From y", "To y"],
                   supply_rows(pins))
    lines += [
        "",
        ".. supply-end",
        "",
        "3 Signal pins",
        "=============",
        "",
        "Every signal pin is listed in the table below in name order, with the corners of",
        "its rectangle in um.",
        "",
    ]
    lines += table("Signal pins", [24, 7, 9, 9, 12, 12, 12, 12],
                   ["Pin", "Dir", "Edge", "Layer", "x0", "y0", "x1", "y1"], pin_rows(ports))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        macro, size, pins = read_lef(arguments.lef)
        text = document(arguments.lef, macro, size, pins)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL  pin table: {error}")
        return 1

    temporary = arguments.output + ".partial"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, arguments.output)
    supplies = sum(1 for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    print(f"pin table: {len(pins) - supplies} signal and {supplies} supply pins of {macro} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
