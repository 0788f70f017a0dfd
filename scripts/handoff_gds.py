import re
import sys

import pya

failures = []


def verdict(passed, text):
    print(("PASS" if passed else "FAIL") + " handoff-check: " + text)
    if not passed:
        failures.append(text)


# DIE
# The die is taken from the DEF that the final stage wrote with the database.
units = None
die = None
with open(def_file) as stream:
    for line in stream:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
        if match:
            die = [int(value) for value in match.groups()]
        if line.startswith("COMPONENTS"):
            break
if units is None or die is None:
    sys.exit(f"FAIL handoff-check: no units or rectangular die area in {def_file}")
die_box = pya.DBox(*[value / units for value in die])

# LAYOUT
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [top], f"{gds} has the top cells {tops}, expected [{top!r}]")
if tops == [top]:
    cell = layout.cell(top)
    box = cell.dbbox()
    verdict(box == die_box, f"bounding box of {top} {box} um, die {die_box} um")

    children = [layout.cell(index) for index in cell.called_cells()]
    missing = sorted(child.name for child in children if child.is_ghost_cell())
    empty = sorted(child.name for child in children if not child.is_ghost_cell() and child.is_empty())
    verdict(not missing and not empty, f"{len(children)} child cells, missing {missing[:5]} ({len(missing)}), "
            f"empty {empty[:5]} ({len(empty)})")

if failures:
    sys.exit(1)
print(f"PASS handoff-check: {gds}")
