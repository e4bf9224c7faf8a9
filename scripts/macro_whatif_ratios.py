#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_whatif_ratios.py -- kit flop corner ratios for the macro what-if
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"FAIL  ratios  {message}")
    sys.exit(1)


# ============================================================================
# Liberty reading
# ============================================================================

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


# Groups become (kind, name, attributes, children). Only the cells asked for
# are kept, since a SEQ file holds hundreds of them.
def parse(words, wanted):
    cells = {}
    stack = []
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word == "}":
            group = stack.pop()
            if group[0] == "cell" and group[1] in wanted:
                cells[group[1]] = group
            elif stack:
                stack[-1][3].append(group)
            index += 1
            continue
        if index + 1 < count and words[index + 1] == "(":
            close = words.index(")", index + 2)
            args = [w.strip('"') for w in words[index + 2:close] if w != ","]
            after = words[close + 1] if close + 1 < count else ";"
            if after == "{":
                if stack and stack[-1][0] == "library" and word == "cell" and args[0] not in wanted:
                    depth = 1
                    index = close + 2
                    while depth:
                        depth += {"{": 1, "}": -1}.get(words[index], 0)
                        index += 1
                    continue
                stack.append((word, args[0] if args else "", {}, []))
                index = close + 2
            else:
                if stack:
                    stack[-1][2].setdefault(word, []).append(args)
                index = close + 2 if after == ";" else close + 1
            continue
        if index + 1 < count and words[index + 1] == ":":
            value = words[index + 2].strip('"')
            if stack:
                stack[-1][2][word] = value
            index += 4 if index + 3 < count and words[index + 3] == ";" else 3
            continue
        index += 1
    return cells


def table(group):
    attributes = group[2]
    index_1 = [float(v) for v in attributes["index_1"][0][0].split(",")]
    index_2 = [float(v) for v in attributes["index_2"][0][0].split(",")]
    rows = [[float(v) for v in row.split(",")] for row in attributes["values"][0]]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        raise ValueError(f"table {group[1]} is not {len(index_1)}x{len(index_2)}")
    return index_1, index_2, rows


def lookup(group, first, second):
    index_1, index_2, rows = table(group)

    def bracket(axis, value):
        if not axis[0] <= value <= axis[-1]:
            raise ValueError(f"{value} lies outside {axis[0]}..{axis[-1]}")
        for low in range(len(axis) - 1):
            if value <= axis[low + 1]:
                return low, (value - axis[low]) / (axis[low + 1] - axis[low])
        return len(axis) - 2, 1.0

    row, u = bracket(index_1, first)
    column, v = bracket(index_2, second)
    return ((1 - u) * (1 - v) * rows[row][column] + u * (1 - v) * rows[row + 1][column]
            + (1 - u) * v * rows[row][column + 1] + u * v * rows[row + 1][column + 1])


def templates(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        found[name] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
    return found


# ============================================================================
# Flop figures
# ============================================================================

# Clock to output is read at (clock slew, load). Setup and hold are read at
# (data slew, clock slew), and the larger of the rise and fall constraint is
# the one that binds. Where a pin has an unconditional check group (the scan
# flop has conditional ones beside it), only that group is read.
def figures(cell, layout, clock_slew, data_slew, load):
    pins = [child for child in cell[3] if child[0] == "pin"]
    delays = []
    for pin in pins:
        for arc in (c for c in pin[3] if c[0] == "timing"):
            if arc[2].get("timing_type") == "rising_edge" and arc[2].get("related_pin") == "CLK":
                for part in arc[3]:
                    if part[0] in ("cell_rise", "cell_fall"):
                        delays.append(lookup(part, *order(layout, part[1], clock_slew=clock_slew,
                                                          data_slew=data_slew, load=load)))
    if not delays:
        raise ValueError(f"{cell[1]} has no clock to output arc")

    result = {"delay": sum(delays) / len(delays)}
    data = [pin for pin in pins if pin[1] == "D"]
    if len(data) != 1:
        raise ValueError(f"{cell[1]} has no pin D")
    for check in ("setup", "hold"):
        groups = [arc for arc in data[0][3] if arc[0] == "timing"
                  and arc[2].get("timing_type") == f"{check}_rising"]
        plain = [arc for arc in groups if "when" not in arc[2]]
        values = []
        for arc in plain or groups:
            for part in arc[3]:
                if part[0] in ("rise_constraint", "fall_constraint"):
                    values.append(lookup(part, *order(layout, part[1], clock_slew=clock_slew,
                                                      data_slew=data_slew, load=load)))
        if not values:
            raise ValueError(f"{cell[1]} has no {check} check on D")
        result[check] = max(values)
    return result


def order(layout, template, clock_slew, data_slew, load):
    meaning = {"input_net_transition": clock_slew, "total_output_net_capacitance": load,
               "related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    if template not in layout:
        raise ValueError(f"template {template} is not defined")
    return [meaning[variable] for variable in layout[template]]


# ============================================================================
# Ratios
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--vt", default="LVT")
    parser.add_argument("--cells", nargs="+", default=["DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L"])
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--load", type=float, default=2.88, help="fF")
    parser.add_argument("--floor", type=float, default=5.0,
                        help="ps, the smallest typical check that gives a ratio")
    parser.add_argument("--spread", action="store_true",
                        help="also give each ratio's range over slews 10 to 40 ps and loads 1.44 to 5.76 fF")
    options = parser.parse_args()

    values = {}
    layouts = {}
    for corner in CORNERS:
        pattern = os.path.join(options.liberty_dir, f"asap7sc7p5t_SEQ_{options.vt}_{corner}_nldm_*.lib")
        files = sorted(glob.glob(pattern))
        if len(files) != 1:
            fail(f"{len(files)} files match {pattern}")
        with open(files[0]) as channel:
            text = channel.read()
        if 'time_unit : "1ps"' not in text or "capacitive_load_unit (1,ff)" not in text:
            fail(f"{files[0]} is not in ps and fF")
        layouts[corner] = templates(text)
        cells = parse(tokens(text), set(options.cells))
        for name in options.cells:
            if name not in cells:
                fail(f"no cell {name} in {files[0]}")
        values[corner] = cells
        print(f"LIBRARY {corner} {files[0]}")

    def read(corner, name, clock_slew, data_slew, load):
        try:
            return figures(values[corner][name], layouts[corner], clock_slew, data_slew, load)
        except (KeyError, ValueError, IndexError) as error:
            fail(f"{name} {corner}: {error}")

    point = (options.clock_slew, options.data_slew, options.load)
    print(f"POINT clock_slew_ps={point[0]:g} data_slew_ps={point[1]:g} load_ff={point[2]:g}")
    ratios = {}
    for name in options.cells:
        typical = read("TT", name, *point)
        for corner in ("SS", "FF"):
            other = read(corner, name, *point)
            for key in ("delay", "setup", "hold"):
                if typical[key] <= 0.0 or other[key] <= 0.0:
                    fail(f"{name} {key} at {corner} {other[key]:.3f} ps, typical {typical[key]:.3f} ps,"
                         " too small for a ratio")
                ratio = other[key] / typical[key]
                used = key == "delay" or typical[key] >= options.floor
                if used:
                    ratios[(name, corner, key)] = ratio
                line = (f"FLOP cell={name} corner={corner} figure={key} typical_ps={typical[key]:.3f}"
                        f" corner_ps={other[key]:.3f} ratio={ratio:.4f} used={'yes' if used else 'no'}")
                if options.spread:
                    spread = []
                    for slew in (10.0, 20.0, 40.0):
                        for load in (1.44, 2.88, 5.76):
                            low = read("TT", name, slew, slew, load)[key]
                            high = read(corner, name, slew, slew, load)[key]
                            if key == "delay" or (low >= options.floor and high > 0.0):
                                spread.append(high / low)
                    line += f" spread={min(spread):.3f}..{max(spread):.3f}" if spread else " spread=none"
                print(line)

    # The slow session takes the larger ratio of the flops for the clock to
    # output delay and for setup. The fast session takes the smaller for
    # delay and the larger for hold, as both make hold harder to meet. A
    # check of a few ps at typical is mostly characterization noise (the
    # scan flop's hold is 1.8 ps at TT and 5.6 ps at FF), so it gives no
    # ratio.
    pick = {("SS", "delay"): max, ("SS", "setup"): max, ("SS", "hold"): max,
            ("FF", "delay"): min, ("FF", "setup"): min, ("FF", "hold"): max}
    for corner in ("SS", "FF"):
        chosen = {}
        for key in ("delay", "setup", "hold"):
            usable = [ratios[(name, corner, key)] for name in options.cells if (name, corner, key) in ratios]
            if not usable:
                fail(f"no {key} check of {options.floor:g} ps or more at TT among {' '.join(options.cells)}")
            chosen[key] = pick[(corner, key)](usable)
        print(f"RATIO corner={corner} delay={chosen['delay']:.4f} setup={chosen['setup']:.4f}"
              f" hold={chosen['hold']:.4f}")


if __name__ == "__main__":
    main()
