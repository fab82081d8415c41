#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clock_tree_path.py : Liberty clock-tree path against a release
# -----------------------------------------------------------------------------
"""Usage: check_clock_tree_path.py --release DIR --views DIR [--tolerance NS | --record]"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
KINDS = ("min_clock_tree_path", "max_clock_tree_path")
BOUND = "0.1"


def fail(message):
    print(f"CHECK clock_tree_path_shift_ns - {BOUND} FAIL")
    print("check_clock_tree_path: " + message)
    sys.exit(1)


# Rise and fall values of both clock-tree paths of core_clk
def tree_paths(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    start = text.find('pin("core_clk")')
    if start < 0:
        fail(f"no pin core_clk in {path}")
    block = text[start:text.find("pin(", start + 10)]
    values = {}
    for kind in KINDS:
        match = re.search(kind + r';\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*'
                          r'cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\);', block)
        if not match:
            fail(f"no {kind} of core_clk in {path}")
        values[kind] = (float(match.group(1)), float(match.group(2)))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="views of the release to hold to")
    parser.add_argument("--views", required=True, help="views under check")
    parser.add_argument("--tolerance", type=float, default=0.1)
    parser.add_argument("--record", action="store_true",
                        help="a new macro's own path: print the shift from the release, bound it by nothing")
    arguments = parser.parse_args()
    global BOUND
    BOUND = "none" if arguments.record else f"{arguments.tolerance:g}"

    worst = 0.0
    for corner in CORNERS:
        old = tree_paths(Path(arguments.release) / f"vma_{corner}.lib")
        new = tree_paths(Path(arguments.views) / f"vma_{corner}.lib")
        for kind in KINDS:
            for edge, before, after in zip(("rise", "fall"), old[kind], new[kind]):
                shift = after - before
                worst = max(worst, abs(shift))
                print(f"{corner:5s} {kind:20s} {edge:4s} {after:7.3f} ns, release {before:7.3f} ns, shift {shift:+.3f} ns")
    if arguments.record:
        print(f"CHECK clock_tree_path_shift_ns {worst:.3f} none PASS")
        sys.exit(0)
    verdict = "PASS" if worst <= arguments.tolerance else "FAIL"
    print(f"CHECK clock_tree_path_shift_ns {worst:.3f} {arguments.tolerance} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
