# GDS check of a hand-off level

import re
import sys

import pya


def fail(message):
    print(f"FAIL gds {level}: {message}")
    sys.exit(1)


# Read the outline from the level's LEF
with open(lef) as file:
    found = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.MULTILINE)
if not found:
    fail(f"{lef} gives no SIZE")
width, height = float(found.group(1)), float(found.group(2))

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells {tops}, expected [{level}]")
top = layout.top_cells()[0]

# Check for empty cells
allowed = globals().get("allow_empty", "").split()
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
unexpected = [name for name in empty if name not in allowed]
if unexpected:
    fail(f"{len(unexpected)} empty cells: {' '.join(unexpected[:10])}")

# Count the partition copies in the top
if globals().get("partition"):
    cell = layout.cell(partition)
    if cell is None:
        fail(f"no cell {partition}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == partition)
    if placed != int(copies):
        fail(f"{placed} instances of {partition}, expected {copies}")
    print(f"gds {level}: {placed} copies of {partition}, {len(list(cell.each_inst()))} instances in each")

# Compare the extent with the LEF outline
box = top.dbbox()
print(f"gds {level}: top cell {level}, extent {box}, LEF outline {width} x {height} um, empty cells {' '.join(empty) or 'none'}")
outline = pya.DBox(0, 0, width, height)
for index in layout.layer_indexes():
    extent = top.dbbox_per_layer(index)
    if extent.empty() or (outline.contains(extent.p1) and outline.contains(extent.p2)):
        continue
    print(f"note: {level} layer {layout.get_info(index)} reaches {extent}, beyond the LEF outline")
