# ----------------------------------------------------------------------------
# handoff_gds.py -- stream file against the LEF abstract (KLayout)
# ----------------------------------------------------------------------------

# Run as: klayout -b -r handoff_gds.py -rd gds=FILE -rd lef=FILE

import re
import sys

import pya

# The fakeram and fakeregfile macros have no layout in the kit.
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile)\w*$")

failed = 0


def result(ok, item, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'}  {item}  {detail}")
    failed += 0 if ok else 1


with open(lef) as abstract:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract.read(), re.MULTILINE)
if not size:
    print(f"FAIL  lef  no SIZE in {lef}")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds)

# Top cell and outline
tops = [cell.name for cell in layout.top_cells()]
result(tops == ["bsd_slice"], "top", f"top cells {', '.join(tops)}")
if tops:
    box = layout.top_cells()[0].dbbox()
    outline = pya.DBox(0, 0, width, height)
    result(abs(box.left - outline.left) < layout.dbu and abs(box.bottom - outline.bottom) < layout.dbu
           and abs(box.right - outline.right) < layout.dbu and abs(box.top - outline.top) < layout.dbu,
           "outline", f"bounding box {box}, LEF size {width} by {height}")

# Cells without layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not EMPTY_ALLOWED.match(name)]
result(not unexpected, "cells", f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

print(f"gds: {failed} failed")
sys.exit(1 if failed else 0)
