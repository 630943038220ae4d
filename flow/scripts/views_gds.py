# GDS read-back of a level

import re
import sys

import pya


def fail(message):
    print(f"FAIL GDS read-back: {message}")
    sys.exit(1)


# Read the layout and the abstract's size. KLayout's -rd options set gds, lef and cell.
print(f"Reading {gds}")
layout = pya.Layout()
layout.read(gds)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.M)
if not size:
    fail(f"{lef} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))

# Top cell and its extent
tops = [top.name for top in layout.top_cells()]
if tops != [cell]:
    fail(f"top cells are {tops}, not {cell} alone")
top = layout.cell(cell)
box = top.dbbox()
print(f"Top cell {cell}: {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}); "
      f"LEF size {width:.3f} x {height:.3f} um")
beyond = {"west": -box.left, "south": -box.bottom, "east": box.right - width, "north": box.top - height}
beyond = {side: distance for side, distance in beyond.items() if abs(distance) > 0.001}
if beyond:
    fail("the top cell's extent differs from the LEF's size: "
         + ", ".join(f"{distance:+.3f} um on the {side}" for side, distance in beyond.items()))

# Every referenced cell must have a layout, but the kit's register files, which have none
empty = []
ghosts = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_ghost_cell():
        ghosts.append(child.name)
    elif child.bbox().empty():
        empty.append(child.name)
print(f"Cells: {layout.cells()}, {len(list(top.each_child_cell()))} below the top, layers: {layout.layers()}")
missing = [name for name in ghosts + empty if not name.startswith("fakeregfile_")]
if missing:
    fail(f"{len(missing)} cells have no layout, first {missing[0]}")
if ghosts or empty:
    print(f"Without layout, as the kit ships them: {', '.join(sorted(set(ghosts + empty)))}")
print(f"PASS GDS read-back {cell}")
