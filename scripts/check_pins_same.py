#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_pins_same.py : pin map, pin shapes and outline against a release
# -----------------------------------------------------------------------------
"""Usage: check_pins_same.py --release DIR --views DIR
       check_pins_same.py --moved --release DIR --views DIR [--max-area UM2] [--ratio LOW HIGH]"""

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


# =============================================================================
# Pins that move with the outline
# =============================================================================

SITE_UM = 0.48
SUPPLY_USES = ("POWER", "GROUND")


class Pin:
    def __init__(self, name, block):
        self.name = name
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        self.direction = direction.group(1) if direction else None
        self.use = use.group(1) if use else None
        self.shapes = []
        for layer in re.finditer(r"LAYER (\S+) ;((?: RECT(?: \S+){4} ;)+)", block):
            for rect in re.finditer(r"RECT (\S+) (\S+) (\S+) (\S+) ;", layer.group(2)):
                try:
                    self.shapes.append((layer.group(1),) + tuple(float(value) for value in rect.groups()))
                except ValueError:
                    fail(f"unparsed rectangle of pin {name}")
        if not self.shapes:
            fail(f"pin {name} has no shape")

    def supply(self):
        return self.use in SUPPLY_USES


# The edge that a signal pin's one rectangle touches, its width along that
# edge, its centre along it and its height span
def placement(pin, size):
    width, height = size
    layer, x0, y0, x1, y1 = pin.shapes[0]
    edges = [edge for edge, touches in (("west", x0 == 0), ("east", abs(x1 - width) < 1e-3),
                                        ("south", y0 == 0), ("north", abs(y1 - height) < 1e-3)) if touches]
    edge = edges[0] if len(edges) == 1 else "inside"
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    span = y1 - y0 if edge in ("west", "east") else x1 - x0
    return {"edge": edge, "layer": layer, "width": round(span, 3), "along": along, "heights": (y0, y1)}


def edge_orders(places):
    orders = {}
    for name in sorted(places, key=lambda name: (places[name]["along"], name)):
        orders.setdefault(places[name]["edge"], []).append(name)
    return orders


def layout_views(folder):
    size, blocks = lef_pins(read(folder / "vma.lef"))
    size = tuple(float(value) for value in size)
    pins = {name: Pin(name, block) for name, block in blocks.items()}
    places = {name: placement(pin, size) for name, pin in pins.items() if not pin.supply() and len(pin.shapes) == 1}
    return size, pins, places, pin_map(read(folder / "vma_pins.txt"))


def moved_differences(release, views, arguments):
    differences = []
    old_size, old_pins, old_places, old_map = layout_views(release)
    new_size, new_pins, new_places, new_map = layout_views(views)

    # Outline, by its area and its width over its height
    width, height = new_size
    area = width * height
    ratio = width / height
    print(f"check_pins_same: outline {width:.2f} x {height:.2f} um, {area:.0f} um2, ratio {ratio:.3f}; "
          f"release {old_size[0]:.2f} x {old_size[1]:.2f} um")
    if arguments.max_area is not None and area > arguments.max_area:
        differences.append(f"outline {area:.0f} um2, above {arguments.max_area:.0f} um2")
    if arguments.ratio and not arguments.ratio[0] <= ratio <= arguments.ratio[1]:
        differences.append(f"outline ratio {ratio:.3f}, outside {arguments.ratio[0]} to {arguments.ratio[1]}")

    # Names, directions and uses, then the supplies by layer and strap width
    for name in sorted(set(old_pins) | set(new_pins)):
        old, new = old_pins.get(name), new_pins.get(name)
        if old is None or new is None:
            differences.append(f"LEF pin {name} only in {'the release' if new is None else 'the views'}")
        elif (old.direction, old.use) != (new.direction, new.use):
            differences.append(f"LEF pin {name}: {new.direction} {new.use}, release {old.direction} {old.use}")
        elif old.supply():
            straps = [sorted({(shape[0], round(min(shape[3] - shape[1], shape[4] - shape[2]), 3))
                              for shape in pin.shapes}) for pin in (old, new)]
            if straps[0] != straps[1]:
                differences.append(f"supply pin {name}: layer and width {straps[1]}, release {straps[0]}")
        elif len(new.shapes) != 1 or len(old.shapes) != 1:
            differences.append(f"LEF pin {name}: {len(new.shapes)} shapes, release {len(old.shapes)}")

    # Edge, layer and width of each signal pin, and the pin map beside them
    for name in sorted(set(old_places) & set(new_places)):
        old, new = old_places[name], new_places[name]
        for key in ("edge", "layer", "width"):
            if old[key] != new[key]:
                differences.append(f"pin {name}: {key} {new[key]}, release {old[key]}")
        row = new_map.get(name)
        if not row or row[:2] != [new["edge"], new["layer"]]:
            differences.append(f"pin map {name}: {row}, LEF {new['edge']} {new['layer']}")
    signal_rows = [name for name in new_map if name in new_places]
    if signal_rows != [name for name in old_map if name in old_places]:
        differences.append("signal rows of the pin map in another order")

    # Order along each edge
    old_orders, new_orders = edge_orders(old_places), edge_orders(new_places)
    for edge in sorted(set(old_orders) | set(new_orders)):
        old, new = old_orders.get(edge, []), new_orders.get(edge, [])
        if old != new:
            first = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
            differences.append(f"order along the {edge} edge from pin {first}: "
                               f"{' '.join(new[first:first + 3])}, release {' '.join(old[first:first + 3])}")

    # West pins at the height of their east twins
    twins = 0
    for name in sorted(new_places):
        side = new_places[name]["edge"]
        if side not in ("west", "east"):
            continue
        other = "east" if side == "west" else "west"
        twin = other[0] + name[1:]
        if twin not in new_places or new_places[twin]["edge"] != other:
            differences.append(f"pin {name} has no twin on the other edge")
        elif side == "west":
            if new_places[name]["heights"] != new_places[twin]["heights"]:
                differences.append(f"pin {name} spans y {new_places[name]['heights']} um, {twin} "
                                   f"{new_places[twin]['heights']} um")
            else:
                twins += 1

    # Clock and reset at the centre of the south edge, the APB clock first on the north edge
    if "core_clk" in new_places and "core_rst_n" in new_places:
        centre = width / 2
        clock = new_places["core_clk"]["along"]
        if abs(clock - centre) > SITE_UM + 1e-6:
            differences.append(f"core_clk at x = {clock:.3f} um, more than one site from the centre {centre:.3f} um")
        gap = abs(new_places["core_rst_n"]["along"] - clock)
        release_gap = abs(old_places["core_rst_n"]["along"] - old_places["core_clk"]["along"])
        if gap > release_gap + 1e-6:
            differences.append(f"core_rst_n {gap:.3f} um from core_clk, release {release_gap:.3f} um")
    north = new_orders.get("north", [])
    if not north or north[0] != "apb_pclk":
        differences.append(f"westmost north pin {north[0] if north else 'none'}, not apb_pclk")
    print(f"check_pins_same: {len(new_places)} signal pins by edge, order, layer and width, "
          f"{twins} west pins at the height of their east twins")
    return differences, new_pins, new_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="views of the release the pins must equal")
    parser.add_argument("--views", required=True, help="views of the layout under check")
    parser.add_argument("--moved", action="store_true",
                        help="positions free: pins by edge, order, layer and width, with twins and clock pins")
    parser.add_argument("--max-area", type=float, help="with --moved: largest die area, um2")
    parser.add_argument("--ratio", type=float, nargs=2, metavar=("LOW", "HIGH"), help="with --moved: width over height")
    arguments = parser.parse_args()
    release, views = Path(arguments.release), Path(arguments.views)

    if arguments.moved:
        differences, new_pins, new_map = moved_differences(release, views, arguments)
        verdict_of(differences, new_pins, new_map, release)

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

    verdict_of(differences, new_pins, new_map, release)


def verdict_of(differences, new_pins, new_map, release):
    for line in differences[:40]:
        print("differs: " + line)
    print(f"check_pins_same: {len(new_pins)} LEF pins and {len(new_map)} map rows against {release}")
    verdict = "PASS" if not differences else "FAIL"
    print(f"CHECK {CHECK} {len(differences)} 0 {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
