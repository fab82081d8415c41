#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scale_liberty_arc.py : damaged Liberty file with one arc's delay scaled
# -----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) not in (6, 7):
    sys.exit("usage: scale_liberty_arc.py LIBERTY GROUP RELATED_PIN FACTOR OUTPUT [timing|internal_power]")
liberty, group, related, factor, output = sys.argv[1:6]
factor = float(factor)
kind = sys.argv[6] if len(sys.argv) == 7 else "timing"
tables = r"cell_(rise|fall)" if kind == "timing" else r"(rise|fall)_power"


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("scale_liberty_arc: unbalanced braces")


def scale_values(block):
    def scale(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                         lambda number: "%.5f" % (float(number.group(0)) * factor), match.group(2))
        return match.group(1) + numbers + ")"
    return re.sub(r"(values\s*\()([^)]*)\)", scale, block)


# Only the delay tables (cell_rise, cell_fall) or the power tables of the arcs
# from the related pin change. Transitions and checks stay as they are.
with open(liberty) as handle:
    text = handle.read()
scaled = 0
position = 0
pieces = []
for header in re.finditer(group, text):
    if header.start() < position:
        continue
    end = block_end(text, header.start())
    body = text[header.start():end]
    parts = []
    cursor = 0
    for timing in re.finditer(r"\b%s\s*\(\s*\)" % kind, body):
        if timing.start() < cursor:
            continue
        timing_end = block_end(body, timing.start())
        arc = body[timing.start():timing_end]
        if re.search(r'related_pin\s*:\s*"?%s"?\s*;' % re.escape(related), arc):
            arc = re.sub(tables + r"\s*\([^)]*\)\s*\{[^}]*\}", lambda table: scale_values(table.group(0)), arc)
            scaled += 1
        parts.append(body[cursor:timing.start()] + arc)
        cursor = timing_end
    parts.append(body[cursor:])
    pieces.append(text[position:header.start()] + "".join(parts))
    position = end
pieces.append(text[position:])

if scaled == 0:
    sys.exit(f"scale_liberty_arc: no arc from {related} in a group matching {group}")
with open(output, "w") as handle:
    handle.write("".join(pieces))
print(f"scale_liberty_arc: {scaled} arcs from {related} scaled by {factor}")
