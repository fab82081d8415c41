#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_liberty_agreement.py : vma Liberty views against the flat netlist
# -----------------------------------------------------------------------------

import math
import sys
from collections import Counter

from check_flat_timing import CORNERS, MODES, ROOT, fail, inputs, parser, session

PERCENT = 3.0
FLOOR_NS = 0.050
CLASSES = ["pass-through", "input capture", "output launch", "clock", "reset", "scan", "unread"]
KINDS = {"pass": "pass-through", "capture": "input capture", "launch": "output launch", "clock": "clock"}
RESETS = {"core_rst_n", "apb_presetn"}
SCAN = ("scan_in", "scan_out", "scan_en", "scan_mode")
SHOWN = 12


# =============================================================================
# Figures
# =============================================================================

# One figure a line: kind, from, to, side (max or min), edge, value in ns.
# A line of another form, or an end that the session could not measure, is
# an unread figure.
def read_figures(path):
    figures = {}
    unread = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "unread" or len(fields) != 6 or fields[0] not in KINDS:
            unread.append((f"{path.name}:{number}", line.strip()))
            continue
        try:
            value = float(fields[5])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            unread.append((f"{path.name}:{number}", line.strip()))
            continue
        figures[tuple(fields[:5])] = value
    return figures, unread


def figure_class(key):
    kind, source, target = key[:3]
    ports = {source, target}
    if ports & RESETS:
        return "reset"
    if any(port.startswith(SCAN) for port in ports):
        return "scan"
    return KINDS[kind]


# =============================================================================
# Comparison
# =============================================================================

# A figure that only one of the two sessions has is out of tolerance too.
def compare(flat, model):
    rows = []
    for key in sorted(set(flat) | set(model)):
        flat_value = flat.get(key)
        model_value = model.get(key)
        if flat_value is None or model_value is None:
            rows.append((key, flat_value, model_value, math.inf))
            continue
        allowed = max(PERCENT / 100.0 * abs(flat_value), FLOOR_NS)
        rows.append((key, flat_value, model_value, abs(model_value - flat_value) - allowed))
    return rows


def show(value):
    return "-" if value is None else f"{value:.3f}"


def write_listing(path, rows):
    with open(path, "w") as handle:
        handle.write("class,kind,from,to,side,edge,flat_ns,model_ns,excess_ps\n")
        for key, flat_value, model_value, excess in rows:
            excess_text = "missing" if math.isinf(excess) else f"{excess * 1e3:.1f}"
            handle.write(",".join([figure_class(key), *key, show(flat_value), show(model_value), excess_text]) + "\n")


def main():
    arguments = parser()
    options = arguments.parse_args()
    work = ROOT / options.work
    header = f"{'mode':6} {'corner':6} {'figures':>7}" + "".join(f" {name:>13}" for name in CLASSES) + f" {'out':>5}"
    table = [header]
    total = 0
    counts = {}
    for mode in MODES:
        for corner in CORNERS:
            files = inputs("liberty_agreement", corner, options, mode)
            _, _, flat_file = session("liberty_agreement", corner, mode, "flat", files, options, True)
            _, _, model_file = session("liberty_agreement", corner, mode, "model", files, options, True)
            flat, flat_unread = read_figures(flat_file)
            model, model_unread = read_figures(model_file)
            if not flat:
                fail("liberty_agreement", f"no port figure in the flat session of {mode} mode at {corner}")

            rows = compare(flat, model)
            outside = sorted((row for row in rows if row[3] > 0), key=lambda row: -row[3])
            listing = work / f"liberty_agreement_{options.label}_{mode}_{corner}.csv"
            write_listing(listing, rows)

            classes = Counter(figure_class(row[0]) for row in outside)
            classes["unread"] = len(flat_unread) + len(model_unread)
            out = sum(classes.values())
            counts[(mode, corner)] = out
            total += out
            table.append(f"{mode:6} {corner:6} {len(rows):7}" + "".join(f" {classes[name]:13}" for name in CLASSES)
                         + f" {out:5}")

            for where, line in (flat_unread + model_unread)[:SHOWN]:
                print(f"{mode} {corner} unread figure at {where}: {line}")
            for key, flat_value, model_value, excess in outside[:SHOWN]:
                excess_text = "only one side" if math.isinf(excess) else f"{excess * 1e3:.1f} ps over"
                print(f"{mode} {corner} {' '.join(key)}: flat {show(flat_value)} ns, model {show(model_value)} ns, "
                      f"{excess_text}")
            if len(outside) > SHOWN:
                print(f"{mode} {corner}: {len(outside) - SHOWN} more in {listing.relative_to(ROOT)}")

    print()
    print(f"Figures outside {PERCENT:g}% or {FLOOR_NS * 1e3:g} ps, by class")
    print("\n".join(table))
    print()
    for (mode, corner), out in counts.items():
        print(f"CHECK liberty_disagreements_{mode}_{corner} {out} 0 {'PASS' if out == 0 else 'FAIL'}")
    print(f"CHECK liberty_disagreements {total} 0 {'PASS' if total == 0 else 'FAIL'}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
