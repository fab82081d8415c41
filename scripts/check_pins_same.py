#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_pins_same.py : pin map, pin shapes and outline against a release
# -----------------------------------------------------------------------------
"""Usage: check_pins_same.py --release DIR --views DIR"""

import argparse
import re
import sys
from pathlib import Path

CHECK = "pins_differing"


def fail(message):
    print(f"CHECK {CHECK} - 0 FAIL")
    print("check_pins_same: " + message)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    return path.read_text()


# The macro's size and each pin's block of the LEF: direction, use, layers
# and rectangles, in the order written
def lef_pins(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("no SIZE in the LEF")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not pins:
        fail("no PIN in the LEF")
    return size.groups(), pins


def pin_map(text):
    rows = [line.split() for line in text.splitlines()[1:] if line.strip()]
    return {row[0]: row[1:] for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="views of the release the pins must equal")
    parser.add_argument("--views", required=True, help="views of the layout under check")
    arguments = parser.parse_args()
    release, views = Path(arguments.release), Path(arguments.views)

    differences = []
    old_size, old_pins = lef_pins(read(release / "vma.lef"))
    new_size, new_pins = lef_pins(read(views / "vma.lef"))
    if old_size != new_size:
        differences.append(f"outline {' x '.join(new_size)} um, release {' x '.join(old_size)} um")
    for name in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(name) != new_pins.get(name):
            differences.append(f"LEF pin {name}")

    old_map = pin_map(read(release / "vma_pins.txt"))
    new_map = pin_map(read(views / "vma_pins.txt"))
    if list(old_map) != list(new_map):
        differences.append("pin order of the pin map")
    for name in sorted(set(old_map) | set(new_map)):
        if old_map.get(name) != new_map.get(name):
            differences.append(f"pin map {name}: {new_map.get(name)}, release {old_map.get(name)}")

    for line in differences[:40]:
        print("differs: " + line)
    print(f"check_pins_same: {len(new_pins)} LEF pins and {len(new_map)} map rows against {release}")
    verdict = "PASS" if not differences else "FAIL"
    print(f"CHECK {CHECK} {len(differences)} 0 {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
