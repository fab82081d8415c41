#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_tm2_spacing.py : wide TopMetal2 line spacing (TM2.bR)
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb

# =============================================================================
# Rule
# =============================================================================

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def wide_parts(metal, dbu):
    # An opening by half the width keeps only what is wider than WIDE_UM.
    half = int(round(WIDE_UM / 2 / dbu))
    return metal.sized(-half).sized(half) & metal


def on_wide(edge, wide):
    return (kdb.Edges([edge]) & wide).length() > 0


# Every space or notch under SPACE_UM over a run of more than RUN_UM, kept
# where one of its two edges runs along a wide part.
def violations(metal, dbu):
    wide = wide_parts(metal, dbu)
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    close = metal.space_check(space, metrics=kdb.Metrics.Projection, min_projection=run)
    found = kdb.EdgePairs()
    for pair in close.each():
        if on_wide(pair.first, wide) or on_wide(pair.second, wide):
            found.insert(pair)
    return wide, found


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, default the layout's only top cell")
    parser.add_argument("--list", type=int, default=20, help="violations to print")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"check_tm2_spacing: cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"check_tm2_spacing: no top cell {args.top or ''} in {args.gds}")
        return 2

    dbu = layout.dbu
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"check_tm2_spacing: {args.gds} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
        return 2
    metal = kdb.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"check_tm2_spacing: no TopMetal2 shapes under {top.name}")
        return 2

    wide, found = violations(metal, dbu)
    print(f"TopMetal2 polygons {metal.count():8d}")
    print(f"wide parts         {wide.count():8d}  (wider than {WIDE_UM} um)")
    print(f"violations         {found.count():8d}  (space under {SPACE_UM} um over a run of more than {RUN_UM} um)")
    for index, pair in enumerate(found.each()):
        if index >= args.list:
            break
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:6.3f} um  run {min(pair.first.length(), pair.second.length()) * dbu:9.3f} um"
              f"  at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if found.count() > 0:
        print("TM2 spacing: FAIL")
        return 1
    print("TM2 spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
