#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_pins.py : damaged views with pins moved or swapped
# -----------------------------------------------------------------------------
"""Usage: move_pins.py VIEWS OUTPUT shift PIN DX DY
       move_pins.py VIEWS OUTPUT swap PIN PIN

Copies vma.lef and vma_pins.txt of VIEWS to the folder OUTPUT, with the
rectangle and pin-map row of one pin moved by DX and DY um, or with the
places of two pins exchanged. Exit status 1 when a pin is not found exactly
once in either file."""

import re
import sys
from pathlib import Path


def fail(message):
    print("move_pins: " + message)
    sys.exit(1)


def lef_block(text, name):
    blocks = list(re.finditer(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S))
    if len(blocks) != 1:
        fail(f"{len(blocks)} LEF blocks of pin {name}, not 1")
    return blocks[0]


def map_row(lines, name):
    rows = [index for index, line in enumerate(lines) if line.split()[:1] == [name]]
    if len(rows) != 1:
        fail(f"{len(rows)} pin-map rows of pin {name}, not 1")
    return rows[0]


def shifted(block, dx, dy):
    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return "RECT  %g %g %g %g ;" % (x0 + dx, y0 + dy, x1 + dx, y1 + dy)
    return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, block)


def moved_row(line, dx, dy):
    name, edge, layer, x, y = line.split()
    return "%-22s %-6s %-10s %10.3f %10.3f" % (name, edge, layer, float(x) + dx, float(y) + dy)


if len(sys.argv) < 6 or sys.argv[3] not in ("shift", "swap"):
    sys.exit(__doc__)
views, output, action = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
lef = (views / "vma.lef").read_text()
lines = (views / "vma_pins.txt").read_text().splitlines()

if action == "shift":
    name, dx, dy = sys.argv[4], float(sys.argv[5]), float(sys.argv[6])
    block = lef_block(lef, name)
    lef = lef[:block.start()] + shifted(block.group(0), dx, dy) + lef[block.end():]
    row = map_row(lines, name)
    lines[row] = moved_row(lines[row], dx, dy)
else:
    first, second = sys.argv[4], sys.argv[5]
    rects = [re.search(r"RECT\s+(\S+)\s+(\S+)", lef_block(lef, name).group(0)) for name in (first, second)]
    dx, dy = (float(rects[1].group(axis)) - float(rects[0].group(axis)) for axis in (1, 2))
    blocks = [lef_block(lef, name) for name in (first, second)]
    for block, sign in sorted(zip(blocks, (1, -1)), key=lambda pair: -pair[0].start()):
        lef = lef[:block.start()] + shifted(block.group(0), sign * dx, sign * dy) + lef[block.end():]
    for name, sign in ((first, 1), (second, -1)):
        row = map_row(lines, name)
        lines[row] = moved_row(lines[row], sign * dx, sign * dy)

output.mkdir(parents=True, exist_ok=True)
(output / "vma.lef").write_text(lef)
(output / "vma_pins.txt").write_text("\n".join(lines) + "\n")
print(f"move_pins: {action} {' '.join(sys.argv[4:])} in {output}")
