#!/usr/bin/env python3
# Size table of the RTL units

import re
import sys

MACROS = ("fakeregfile_128x64", "fakeram_256x64", "pcu_port")
SECTION = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
CELL_TYPE = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)$")


# Read a Yosys statistics report
def read_sections(path):
    sections = {}
    name = None
    with open(path) as stat:
        for line in stat:
            line = line.rstrip("\n")
            found = SECTION.match(line)
            if found:
                name = found.group(1)
                sections[name] = {"cells": None, "flops": 0, "macros": 0}
                continue
            if name is None or name == "design hierarchy":
                continue
            counts = sections[name]
            found = CELLS.match(line)
            if found and counts["cells"] is None:
                counts["cells"] = int(found.group(1))
                continue
            found = CELL_TYPE.match(line)
            if not found or counts["cells"] is None:
                continue
            number, cell = int(found.group(1)), found.group(2)
            if cell.startswith("DFF"):
                counts["flops"] += number
            elif cell in MACROS:
                counts["macros"] += number
    for name, counts in sections.items():
        if name != "design hierarchy" and counts["cells"] is None:
            sys.exit(f"unit_size_table: no cell count for {name} in {path}")
    return sections


# Exclude SRAMs and partitions
def standard_cells(counts):
    return counts["cells"] - counts["macros"]


# Sum the units
def level_rows(level, flat_path, unit_path):
    flat = read_sections(flat_path)
    if level not in flat:
        sys.exit(f"unit_size_table: no section {level} in {flat_path}")
    units = {}
    for name, counts in read_sections(unit_path).items():
        if name == "design hierarchy":
            continue
        unit = name.split("$")[0]
        total = units.setdefault(unit, {"instances": 0, "cells": 0, "flops": 0})
        total["instances"] += 1
        total["cells"] += standard_cells(counts)
        total["flops"] += counts["flops"]
    if not units:
        sys.exit(f"unit_size_table: no unit sections in {unit_path}")
    unit_cells = sum(total["cells"] for total in units.values())
    unit_flops = sum(total["flops"] for total in units.values())
    rows = []
    for unit, total in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        rows.append((f"``{unit}``", total["instances"], total["flops"], total["cells"],
                     f"{100.0 * total['cells'] / unit_cells:.1f}"))
    rows.append(("Sum of the units", "", unit_flops, unit_cells, "100.0"))
    rows.append(("Flat synthesis, as in the flow", "", flat[level]["flops"], standard_cells(flat[level]), ""))
    print(f"unit_size_table: {level} units {unit_cells} cells {unit_flops} flops, "
          f"flat {standard_cells(flat[level])} cells {flat[level]['flops']} flops", file=sys.stderr)
    return rows


def main(arguments):
    if len(arguments) == 0 or len(arguments) % 3 != 0:
        sys.exit("usage: unit_size_table.py LEVEL FLAT_STAT UNIT_STAT ...")
    header = ("Unit", "Instances", "Flops", "Cells", "Share of the unit sum (%)")
    for index in range(0, len(arguments), 3):
        level, flat_path, unit_path = arguments[index:index + 3]
        print(f".. list-table:: ``{level}``, cells and flops by unit")
        print("   :header-rows: 1")
        print()
        for row in [header] + level_rows(level, flat_path, unit_path):
            cells = [f"{value:,}" if isinstance(value, int) else str(value) for value in row]
            print(f"   * - {cells[0]}")
            for value in cells[1:]:
                print(f"     - {value}".rstrip())
        print()


if __name__ == "__main__":
    main(sys.argv[1:])
