#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_table.py -- drop table by bump offset from the sweep
# ----------------------------------------------------------------------------

import argparse
import hashlib
import math
import os
import sys
import textwrap

PITCH = 50.0
SUPPLY = 0.70
RAILS = ["VDD", "VSS"]
PARITIES = [0, 1]
COLUMNS = ["net", "parity", "x_um", "y_um", "bumps", "power_w", "drop_v",
           "instance", "terminal", "layer", "node_x_um", "node_y_um"]


class Failure(Exception):
    pass


# ============================================================================
# Sweep results
# ============================================================================

def read_part(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as part:
        lines = part.read().splitlines()
    if len(lines) < 3:
        raise Failure(f"{path}: no database, grid and header lines")
    database = lines[0].split()
    if len(database) != 7 or database[:2] != ["#", "database"] or database[3] != "size" \
            or database[5] != "mtime":
        raise Failure(f"{path}:1: unparsed database line: {lines[0]}")
    grid = lines[1].split()
    if len(grid) != 6 or grid[:2] != ["#", "step"] or grid[3] != "edges":
        raise Failure(f"{path}:2: unparsed grid line: {lines[1]}")
    if lines[2].split("\t") != COLUMNS:
        raise Failure(f"{path}:3: unexpected header: {lines[2]}")
    try:
        step, edge_x, edge_y = float(grid[2]), float(grid[4]), float(grid[5])
        size, mtime = int(database[4]), int(database[6])
    except ValueError as error:
        raise Failure(f"{path}: unparsed value in the first lines ({error})")
    if step <= 0.0 or abs(round(PITCH / step) * step - PITCH) > 1e-6:
        raise Failure(f"{path}:2: step {step} um does not divide the {PITCH} um pitch")
    rows = []
    for number, line in enumerate(lines[3:], 4):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["parity"] = int(row["parity"])
            row["bumps"] = int(row["bumps"])
            for key in ("x_um", "y_um", "power_w", "drop_v", "node_x_um", "node_y_um"):
                row[key] = float(row[key])
                if not math.isfinite(row[key]):
                    raise ValueError(f"{key} is {row[key]}")
        except ValueError as error:
            raise Failure(f"{path}:{number}: unparsed value ({error})")
        if row["net"] not in RAILS or row["parity"] not in PARITIES or row["bumps"] <= 0 \
                or row["power_w"] <= 0.0 or row["drop_v"] < 0.0 or not row["instance"]:
            raise Failure(f"{path}:{number}: value out of range: {line}")
        row["source"] = f"{path}:{number}"
        rows.append(row)
    return (database[2], size, mtime), (step, edge_x, edge_y), rows


def collect(paths):
    database = None
    grid = None
    results = {}
    for path in paths:
        part_database, part_grid, rows = read_part(path)
        if database is None:
            database, grid = part_database, part_grid
        elif part_database != database:
            raise Failure(f"{path}: database {part_database} differs from {database}")
        elif part_grid != grid:
            raise Failure(f"{path}: grid {part_grid} differs from {grid}")
        for row in rows:
            key = (row["net"], row["parity"], row["x_um"], row["y_um"])
            if key in results:
                raise Failure(f"{row['source']}: offset repeats {results[key]['source']}")
            results[key] = row
    if database is None:
        raise Failure("no sweep results given")

    step, edge_x, edge_y = grid
    positions = [round(index * step, 3) for index in range(round(PITCH / step))]
    columns = sorted(set(positions) | ({edge_x} if edge_x < PITCH else set()))
    rows = sorted(set(positions) | ({edge_y} if edge_y < PITCH else set()))
    expected = {(rail, parity, x, y) for rail in RAILS for parity in PARITIES
                for x in columns for y in rows}
    missing = sorted(expected - set(results))
    extra = sorted(set(results) - expected)
    if missing:
        raise Failure(f"{len(missing)} offsets missing from the sweep, the first {missing[0]}")
    if extra:
        raise Failure(f"{len(extra)} offsets off the grid, the first {extra[0]}")
    for rail in RAILS:
        powers = {row["power_w"] for key, row in results.items() if key[0] == rail}
        if len(powers) != 1:
            raise Failure(f"{rail}: the parts report different powers {sorted(powers)}")
    return database, grid, columns, rows, results


def database_digest(database):
    path, size, mtime = database
    if not os.path.isfile(path):
        raise Failure(f"{path}: database missing")
    status = os.stat(path)
    if status.st_size != size or int(status.st_mtime) != mtime:
        raise Failure(f"{path}: database changed since the sweep")
    digest = hashlib.sha256()
    with open(path, "rb") as odb:
        for block in iter(lambda: odb.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Document
# ============================================================================

def percent(row):
    return 100.0 * row["drop_v"] / SUPPLY


def worst_of(rows):
    return max(rows, key=lambda row: (row["drop_v"], row["net"]))


def grid_table(title, header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [f".. table:: {title}", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    out.append("   " + rule)
    out.append("   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append("   " + rule)
    for line in body:
        out.append("   " + " ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append("   " + rule)
    out.append("")
    return out


def offset_text(row):
    return f"({row['x_um']:.1f}, {row['y_um']:.1f}), {row['parity']}"


def node_text(row):
    return f"``{row['instance']}/{row['terminal']}``"


def location_text(row):
    return f"({row['node_x_um']:.3f}, {row['node_y_um']:.3f})"


def document(file_name, database, digest, grid, columns, rows, results, run):
    name = os.path.basename(database[0])
    source = f"``{name}`` of run {run}" if run else f"``{name}``"
    step, edge_x, edge_y = grid
    offsets = [(parity, x, y) for parity in PARITIES for x in columns for y in rows]
    worst = {offset: worst_of([results[(rail, *offset)] for rail in RAILS]) for offset in offsets}
    overall = worst_of(list(worst.values()))
    least = min(worst.values(), key=lambda row: row["drop_v"])
    power = {rail: next(row["power_w"] for key, row in results.items() if key[0] == rail)
             for rail in RAILS}

    if power["VDD"] == power["VSS"]:
        power_text = f"{1000.0 * power['VDD']:.1f} mW"
    else:
        power_text = f"{1000.0 * power['VDD']:.1f} mW on ``VDD`` and {1000.0 * power['VSS']:.1f} mW on ``VSS``"
    out = [
        ".. " + "-" * 76,
        f".. {file_name} -- grid analysis drop by bump offset",
        ".. " + "-" * 76,
        "",
    ]
    out += [".. " + line for line in textwrap.wrap(
        f"Generated by make bump-sweep (scripts/bump_table.py)" + (f" for run {run}" if run else "")
        + f" from {name} (SHA-256 {digest}).", 75, break_long_words=False, break_on_hyphens=False)]
    out += [
        ".. Edits are lost when it is regenerated.",
        "",
    ]
    out += textwrap.wrap(
        f"The flow's grid analysis of {source} gives the worst drop below for each offset of "
        f"the bump array, on a {step:.1f} um grid over one {PITCH:.0f} um pitch in x and y. The "
        "offset is the centre of one bump in um from the die's lower left corner, and that bump "
        "is ``VDD`` at parity 0 and ``VSS`` at parity 1. A bump counts when its centre lies on "
        "the die, so the drop jumps where the east bump column or the north bump row leaves the "
        f"die. The offsets just past those edges, x = {edge_x:.1f} um and y = {edge_y:.1f} um, are "
        "added to the grid. Rows are the y offset and columns the x offset. Each entry is the "
        f"worse of the two rails in percent of {SUPPLY:.2f} V, a rise on ``VSS`` counting as a "
        f"drop, at the analysis's own power of {power_text}.", 78)
    out.append("")
    for parity in PARITIES:
        header = ["y (um)"] + [f"{x:.1f}" for x in columns]
        body = [[f"{y:.1f}"] + [f"{percent(worst[(parity, x, y)]):.3f}" for x in columns]
                for y in reversed(rows)]
        out += grid_table(f"Worst drop (%) by offset, parity {parity}", header, body)

    out += textwrap.wrap(
        "Because the slices abut along x, every slice shares the chip's y offset. The table below "
        "gives, for each y offset, the worst over every x offset and both parities.", 78)
    out.append("")
    body = []
    for y in rows:
        row = worst_of([worst[(parity, x, y)] for parity in PARITIES for x in columns])
        body.append([f"{y:.1f}", f"{percent(row):.3f}", row["net"], offset_text(row)])
    out += grid_table("Worst drop by y offset", ["y (um)", "Worst (%)", "Rail", "At offset (x, y), parity"],
                      body)

    out += textwrap.wrap(
        "The worst and the least drop of each rail over all offsets are listed below, with the "
        "node of the worst drop at that offset in um from the die's lower left corner.", 78)
    out.append("")
    body = []
    for rail in RAILS:
        rail_rows = [row for key, row in results.items() if key[0] == rail]
        high = worst_of(rail_rows)
        low = min(rail_rows, key=lambda row: row["drop_v"])
        body.append([rail, "worst", f"{1000.0 * high['drop_v']:.2f}", f"{percent(high):.3f}",
                     offset_text(high), node_text(high), location_text(high)])
        body.append([rail, "least", f"{1000.0 * low['drop_v']:.2f}", f"{percent(low):.3f}",
                     offset_text(low), node_text(low), location_text(low)])
    out += grid_table("Worst and least drop by rail",
                      ["Rail", "Offset", "Drop (mV)", "Drop (%)", "At offset (x, y), parity",
                       "Worst node", "Location (um)"], body)

    out += textwrap.wrap(
        f"The worst offset of all is ({overall['x_um']:.1f}, {overall['y_um']:.1f}) at parity "
        f"{overall['parity']}, where ``{overall['net']}`` drops {1000.0 * overall['drop_v']:.2f} mV "
        f"({percent(overall):.3f}%) at {node_text(overall)}, {location_text(overall)} um. The "
        f"least worst-of-rails drop, {percent(least):.3f}%, is at ({least['x_um']:.1f}, "
        f"{least['y_um']:.1f}) with parity {least['parity']}.", 78)
    out.append("")
    return "\n".join(out), overall


def main():
    parser = argparse.ArgumentParser(description="Drop table by bump offset from the sweep results.")
    parser.add_argument("results", nargs="+", help="result files of bump_sweep.tcl")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--kept", help="file for the worst offset as 'x y parity'")
    parser.add_argument("--run", help="name of the run that made the database")
    args = parser.parse_args()

    try:
        database, grid, columns, rows, results = collect(args.results)
        digest = database_digest(database)
        text, overall = document(os.path.basename(args.out), database, digest, grid, columns, rows,
                                 results, args.run)
    except (Failure, OSError) as error:
        print(f"bump_table: {error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    if args.kept:
        with open(args.kept, "w") as kept:
            kept.write(f"{overall['x_um']:.1f} {overall['y_um']:.1f} {overall['parity']}\n")
    print(f"bump_table: {len(results)} analyses, worst {percent(overall):.3f}% on {overall['net']} "
          f"at ({overall['x_um']:.1f}, {overall['y_um']:.1f}) parity {overall['parity']}, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
