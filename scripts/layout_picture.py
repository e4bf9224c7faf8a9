#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py -- generates runs/layout.png and runs/ir_drop.png (make pictures)
# ----------------------------------------------------------------------------

# Run as: $PYTHON_EXE layout_picture.py --geometry FILE --layout PNG
#         [--odb FILE --ir-dir DIR --sources TOML --ir PNG]

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SANS            = 2
CHARACTER_WIDTH = 1.0
BIN_UM          = 2.0

LOGIC_COLOUR    = 0x4f74ad
PHYSICAL_COLOUR = 0xc8d5ea
MACRO_COLOUR    = 0xeb9a55
MACRO_FRAME     = 0x8a4a14
BAND_COLOUR     = 0x1b8a4c
PIN_COLOUR      = 0xd62728
TEXT_COLOUR     = 0x000000
OUTLINE_COLOUR  = 0x000000

# Light to dark, one colour a step of the drop scale
DROP_COLOURS = [0xfff5c0, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014, 0xcc4c02, 0x993404, 0x662506]
STEPS_MV     = [0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 25.0, 50.0, 100.0, 1000.0]


class PictureError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_geometry(path):
    geometry = {"die": None, "macro": [], "cell": [], "physical": [], "band": [], "pin": []}
    with open(path) as lines:
        for line in lines:
            kind, name, detail, *box = line.rstrip("\n").split("\t")
            if kind not in geometry or len(box) != 4:
                raise PictureError(f"{path}: cannot read the line {line.strip()}")
            box = db.DBox(*(float(value) for value in box))
            if kind == "die":
                geometry[kind] = box
            elif kind == "cell":
                physical = detail.startswith(("DECAP", "TAPCELL"))
                geometry["physical" if physical else "cell"].append(box)
            else:
                geometry[kind].append((name, detail, box))
    if geometry["die"] is None:
        raise PictureError(f"{path} gives no die area")
    for kind in ("macro", "cell", "band", "pin"):
        if not geometry[kind]:
            raise PictureError(f"{path} holds no {kind}")
    return geometry


def read_voltages(path):
    nodes = []
    with open(path) as table:
        for row in csv.DictReader(table):
            nodes.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                          float(row["Voltage"])))
    if not nodes:
        raise PictureError(f"{path} holds no node")
    return nodes


def read_supply(path):
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", path.read_text())
    if not match:
        raise PictureError(f"{path} gives no supply voltage")
    return float(match.group(1))


def check_same_layout(ir_dir, odb):
    """The voltage files must come from a sign-off run on the database that is drawn."""
    report = ir_dir.parent / "report.json"
    if not report.is_file():
        raise PictureError(f"{report} is missing, so the layout that the IR run read is unknown")
    inputs = json.loads(report.read_text()).get("inputs", {})
    recorded = [digest for name, digest in inputs.items() if Path(name).name == odb.name]
    if not recorded:
        raise PictureError(f"{report} lists no input named {odb.name}")
    digest = hashlib.sha256()
    with open(odb, "rb") as database:
        for chunk in iter(lambda: database.read(1 << 20), b""):
            digest.update(chunk)
    if digest.hexdigest() not in recorded:
        raise PictureError(f"{odb} is not the database that {report} was run on")


def read_sources(path):
    with open(path, "rb") as table:
        sources = tomllib.load(table).get("power", {}).get("sources", {})
    return {net: [(x, y) for _, x, y in points] for net, points in sources.items()}


# ============================================================================
# Drawing
# ============================================================================

class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def region(self, layer, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(region.merged())

    def text(self, layer, words, x, y, size, rotation=0, halign=1, valign=1):
        text = db.DText(words, db.DTrans(rotation, False, db.DVector(x, y)))
        text.size = size
        text.font = SANS
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, world, width):
        height = int(round(width * world.height() / world.width()))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", str(SANS))
        view.set_config("grid-visible", "false")
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()
        view.max_hier()
        for index, fill, frame, pattern, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.source_cellview = cellview
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(str(path), width, height, 0, 2, 0, world, False)
        return width, height


def text_length(words, size):
    return len(words) * size * CHARACTER_WIDTH


def macro_label(name):
    return name[:-len(".u_macro")] if name.endswith(".u_macro") else name


def place_in_rows(labels, size, gap):
    """Greedy rows of (centre, words) labels so that none overlaps another."""
    rows = []
    placed = []
    for centre, words in sorted(labels):
        half = text_length(words, size) / 2.0
        for row, right_end in enumerate(rows):
            if centre - half > right_end + gap:
                rows[row] = centre + half
                placed.append((centre, words, row))
                break
        else:
            rows.append(centre + half)
            placed.append((centre, words, len(rows) - 1))
    return placed


# ============================================================================
# Pin sides
# ============================================================================

def pin_side(box, die):
    distances = {"west": box.left - die.left, "east": die.right - box.right,
                 "south": box.bottom - die.bottom, "north": die.top - box.top}
    return min(distances, key=distances.get)


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    words = base.split("_")
    if words[0] in ("jnt", "prd") and len(words) > 2:
        return "_".join(words[:2]) + "_*"
    if words[0] in ("apb", "tap", "lbl"):
        return words[0] + "_*"
    return base


def side_labels(pins, die, size):
    """Runs of pins of one group along each side, merged while their labels would touch."""
    by_side = {}
    for name, _, box in pins:
        side = pin_side(box, die)
        along = box.center().y if side in ("west", "east") else box.center().x
        by_side.setdefault(side, []).append((along, pin_group(name)))
    labels = {}
    for side, entries in by_side.items():
        runs = []
        for along, group in sorted(entries):
            if runs and runs[-1][2] == group:
                runs[-1][1] = along
            else:
                runs.append([along, along, group])
        merged = []
        for low, high, group in runs:
            centre = (low + high) / 2.0
            if merged and centre - merged[-1][0] < 1.5 * size:
                previous = merged.pop()
                merged.append(((previous[0] + centre) / 2.0, previous[1] + ", " + group))
            else:
                merged.append((centre, group))
        labels[side] = merged
    return labels


def pin_mark(box, die, depth, least):
    side = pin_side(box, die)
    centre = box.center()
    if side in ("west", "east"):
        half = max(box.height(), least) / 2.0
        x0 = die.left if side == "west" else die.right - depth
        return db.DBox(x0, centre.y - half, x0 + depth, centre.y + half)
    half = max(box.width(), least) / 2.0
    y0 = die.bottom if side == "south" else die.top - depth
    return db.DBox(centre.x - half, y0, centre.x + half, y0 + depth)


# ============================================================================
# Layout picture
# ============================================================================

def draw_layout(geometry, path, width):
    die = geometry["die"]
    canvas = Canvas()
    physical = canvas.layer(PHYSICAL_COLOUR)
    cells = canvas.layer(LOGIC_COLOUR)
    macros = canvas.layer(MACRO_COLOUR, MACRO_FRAME, 0, 1)
    bands = canvas.layer(BAND_COLOUR, BAND_COLOUR, 5, 1)
    pins = canvas.layer(PIN_COLOUR)
    outline = canvas.layer(OUTLINE_COLOUR, OUTLINE_COLOUR, 1, 2)
    paper = canvas.layer(0xffffff, MACRO_FRAME, 0, 1)
    words = canvas.layer(TEXT_COLOUR)

    canvas.region(physical, geometry["physical"])
    canvas.region(cells, geometry["cell"])
    canvas.box(outline, die)

    # Macro names inside, turned along tall macros, or on a clear patch west
    # of a macro too small to hold them
    for name, _, box in geometry["macro"]:
        canvas.box(macros, box)
        label = macro_label(name)
        turned_size = min(3.0, (box.height() - 5.0) / (len(label) * CHARACTER_WIDTH), 0.6 * box.width())
        if text_length(label, 3.0) < box.width() - 2.0:
            canvas.text(words, label, box.center().x, box.center().y, 3.0)
        elif turned_size >= 2.0:
            canvas.text(words, label, box.center().x, box.center().y, turned_size, 1)
        else:
            length = text_length(label, 2.4)
            canvas.box(paper, db.DBox(box.left - length - 2.0, box.center().y - 2.0,
                                      box.left - 0.5, box.center().y + 2.0))
            canvas.text(words, label, box.left - 1.0, box.center().y, 2.4, 0, 2)

    for _, _, box in geometry["band"]:
        canvas.box(bands, box.enlarged(0, -0.3))

    for _, _, box in geometry["pin"]:
        canvas.box(pins, pin_mark(box, die, 2.5, 0.3))

    # Pin groups, in rows outside the edge they sit on
    size = 3.2
    line = 1.3 * size
    labels = side_labels(geometry["pin"], die, size)
    margins = {}
    for side, entries in labels.items():
        placed = place_in_rows(entries, size, 1.0)
        margins[side] = (1 + max(row for _, _, row in placed)) * line + 1.5
        for centre, group, row in placed:
            offset = 1.5 + (row + 0.5) * line
            if side == "south":
                canvas.text(words, group, centre, die.bottom - offset, size)
            elif side == "north":
                canvas.text(words, group, centre, die.top + offset, size)
            elif side == "west":
                canvas.text(words, group, die.left - offset, centre, size, 1)
            else:
                canvas.text(words, group, die.right + offset, centre, size, 1)

    # Legend east of the die
    legend_x = die.right + margins.get("east", 0.0) + 8.0
    entries = [
        (None, "bsd_slice, final layout"),
        (outline, f"die {die.width():.3f} x {die.height():.3f} um"),
        (cells, "standard cells"),
        (physical, "decap and tap cells"),
        (macros, "macro, instance name"),
        (bands, "M7 band kept for chip buses"),
        (pins, "signal pins, labelled by group"),
    ]
    size = 3.0
    y = die.top - 4.0
    for layer, label in entries:
        if layer is None:
            canvas.text(words, label, legend_x, y, 1.2 * size, 0, 0)
        else:
            canvas.box(layer, db.DBox(legend_x, y - 2.0, legend_x + 6.0, y + 2.0))
            canvas.text(words, label, legend_x + 8.0, y, size, 0, 0)
        y -= 8.0
    legend_width = 8.0 + max(text_length(label, size) for _, label in entries[1:])

    world = db.DBox(die.left - margins.get("west", 0.0) - 3.0, die.bottom - margins.get("south", 0.0) - 3.0,
                    legend_x + legend_width + 3.0, die.top + margins.get("north", 0.0) + 3.0)
    return canvas.save(path, world, width)


# ============================================================================
# IR drop picture
# ============================================================================

def drop_map(nodes, supply, ground, macro_boxes, die):
    """Worst drop in mV of each bin of standard-cell nodes, and of each macro's own node."""
    bins = {}
    macros = {}
    for instance, x, y, voltage in nodes:
        drop = 1000.0 * (voltage if ground else supply - voltage)
        if instance in macro_boxes:
            macros[instance] = max(drop, macros.get(instance, drop))
            continue
        key = (int((x - die.left) // BIN_UM), int((y - die.bottom) // BIN_UM))
        bins[key] = max(drop, bins.get(key, drop))
    worst = max(nodes, key=lambda node: node[3] if ground else -node[3])
    return bins, macros, worst


def draw_ir(geometry, ir_dir, sources_path, path, width):
    die = geometry["die"]
    macro_boxes = {name: box for name, _, box in geometry["macro"]}
    supply = read_supply(ir_dir / "VDD.log")
    sources = read_sources(sources_path)
    rails = []
    for rail, ground in (("VDD", False), ("VSS", True)):
        nodes = read_voltages(ir_dir / f"{rail}.voltage.csv")
        if not sources.get(rail):
            raise PictureError(f"{sources_path} gives no feed point of {rail}")
        rails.append((rail, ground, nodes))

    maps = [drop_map(nodes, supply, ground, macro_boxes, die) for _, ground, nodes in rails]
    highest = max(max(max(bins.values()), max(macros.values(), default=0.0)) for bins, macros, _ in maps)
    step = next(step for step in STEPS_MV if step * len(DROP_COLOURS) >= highest)

    canvas = Canvas()
    levels = [canvas.layer(colour) for colour in DROP_COLOURS]
    frames = canvas.layer(TEXT_COLOUR, TEXT_COLOUR, 1, 1)
    feeds = canvas.layer(0xffffff, TEXT_COLOUR, 0, 1)
    marks = canvas.layer(0x1f5fd6, 0x1f5fd6, 0, 2)
    words = canvas.layer(TEXT_COLOUR)

    def level(drop):
        return levels[min(int(drop // step), len(levels) - 1)]

    gap = 14.0
    size = 4.0
    for panel, ((rail, ground, nodes), (bins, macros, worst)) in enumerate(zip(rails, maps)):
        shift = db.DVector(panel * (die.width() + gap), 0)
        by_level = {}
        for (column, row), drop in bins.items():
            box = db.DBox(die.left + column * BIN_UM, die.bottom + row * BIN_UM,
                          die.left + (column + 1) * BIN_UM, die.bottom + (row + 1) * BIN_UM)
            by_level.setdefault(level(drop), []).append(box & die)
        for layer, boxes in by_level.items():
            canvas.region(layer, [box.moved(shift) for box in boxes])
        for name, box in macro_boxes.items():
            if name in macros:
                canvas.box(level(macros[name]), box.moved(shift))
            canvas.box(frames, box.moved(shift))
        canvas.box(frames, die.moved(shift))
        for x, y in sources[rail]:
            canvas.box(feeds, db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0).moved(shift))

        _, x, y, voltage = worst
        drop = 1000.0 * (voltage if ground else supply - voltage)
        centre = db.DPoint(x, y) + shift
        canvas.box(marks, db.DBox(centre.x - 3.0, centre.y - 0.4, centre.x + 3.0, centre.y + 0.4))
        canvas.box(marks, db.DBox(centre.x - 0.4, centre.y - 3.0, centre.x + 0.4, centre.y + 3.0))
        title = f"{rail} {'rise' if ground else 'drop'}, worst {drop:.2f} mV ({0.1 * drop / supply:.2f}%)"
        canvas.text(words, title, die.center().x + shift.x, die.top + 5.0, size)

    # Scale east of the second panel
    legend_x = die.right + die.width() + gap + 8.0
    y = die.top - 2.0
    canvas.text(words, "drop or rise, mV", legend_x, y, size, 0, 0)
    y -= 9.0
    for index, layer in enumerate(levels):
        canvas.box(layer, db.DBox(legend_x, y - 3.0, legend_x + 7.0, y + 3.0))
        canvas.box(frames, db.DBox(legend_x, y - 3.0, legend_x + 7.0, y + 3.0))
        upper = "" if index == len(levels) - 1 else f"{(index + 1) * step:.1f}"
        label = f"{index * step:.1f} to {upper}" if upper else f"above {index * step:.1f}"
        canvas.text(words, label, legend_x + 10.0, y, size, 0, 0)
        y -= 7.0
    y -= 6.0
    canvas.box(feeds, db.DBox(legend_x + 2.5, y - 1.0, legend_x + 4.5, y + 1.0))
    canvas.text(words, "bump feed point", legend_x + 10.0, y, size, 0, 0)
    y -= 9.0
    canvas.box(marks, db.DBox(legend_x + 0.5, y - 0.4, legend_x + 6.5, y + 0.4))
    canvas.box(marks, db.DBox(legend_x + 3.1, y - 3.0, legend_x + 3.9, y + 3.0))
    canvas.text(words, "worst node", legend_x + 10.0, y, size, 0, 0)
    y -= 9.0
    notes = [f"{BIN_UM:.0f} um bins, macros", "at their own node"]
    for note in notes:
        canvas.text(words, note, legend_x, y, size, 0, 0)
        y -= 6.0

    legend_width = max(10.0 + text_length("bump feed point", size), *(text_length(note, size) for note in notes))
    world = db.DBox(die.left - 3.0, die.bottom - 3.0, legend_x + legend_width + 3.0, die.top + 12.0)
    return canvas.save(path, world, width)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the layout and IR drop pictures.")
    parser.add_argument("--geometry", type=Path, required=True, help="outlines from layout_picture.tcl")
    parser.add_argument("--layout", type=Path, required=True, help="layout PNG to write")
    parser.add_argument("--odb", type=Path, help="final database that the geometry was read from")
    parser.add_argument("--ir-dir", type=Path, help="sign-off ir folder with VDD and VSS voltage files")
    parser.add_argument("--sources", type=Path, help="feed points that sign-off read")
    parser.add_argument("--ir", type=Path, help="IR drop PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    arguments = parser.parse_args()

    try:
        geometry = read_geometry(arguments.geometry)
        if arguments.ir:
            if not arguments.ir_dir or not arguments.sources or not arguments.odb:
                raise PictureError("the IR picture needs --odb, --ir-dir and --sources")
            check_same_layout(arguments.ir_dir, arguments.odb)
        size = draw_layout(geometry, arguments.layout, arguments.width)
        print(f"{arguments.layout}: {size[0]} x {size[1]}, {len(geometry['macro'])} macros, "
              f"{len(geometry['band'])} M7 bands, {len(geometry['pin'])} pins")
        if arguments.ir:
            size = draw_ir(geometry, arguments.ir_dir, arguments.sources, arguments.ir, arguments.width)
            print(f"{arguments.ir}: {size[0]} x {size[1]}")
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, PictureError) as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
