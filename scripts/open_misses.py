#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# open_misses.py : misses of an open sign-off run against one row
# -----------------------------------------------------------------------------
"""Usage: open_misses.py REPORT ROW PENDING

Exit status 0 when every item of the sign-off report REPORT that neither
passed nor was not applicable falls under ROW (NAME:CHECK:ITEM, where ITEM
covers its /min and /max), at least one does, nothing was left unrun, and
the pending list PENDING holds ROW. Otherwise 1, with the reason."""

import json
import sys
from pathlib import Path

JUDGED = ("pass", "n/a")


def refuse(message):
    print("open_misses: " + message)
    sys.exit(1)


if len(sys.argv) != 4:
    sys.exit(__doc__)
report_path, row, pending_path = sys.argv[1:]
if row.count(":") != 2:
    refuse(f"{row} is not NAME:CHECK:ITEM")
name, check, item = row.split(":")

try:
    report = json.loads(Path(report_path).read_text())
    checks = report["checks"]
    run_name = report["name"]
except (OSError, ValueError, KeyError, TypeError) as error:
    refuse(f"cannot read {report_path}: {error}")
if run_name != name:
    refuse(f"{report_path} is the run {run_name}, not {name}")
if report.get("not_run"):
    refuse(f"checks left unrun: {', '.join(report['not_run'])}")

misses = []
for check_name, result in checks.items():
    items = [entry for entry in result.get("items", []) if entry.get("status") not in JUDGED]
    if result.get("status") not in JUDGED and not items:
        misses.append(f"{run_name}:{check_name}")
    misses += [f"{run_name}:{check_name}:{entry.get('name')}" for entry in items]
covered = [miss for miss in misses if miss == row or miss.startswith(row + "/")]
others = [miss for miss in misses if miss not in covered]
for miss in others:
    print(f"open_misses: miss {miss} outside {row}")
if others:
    refuse(f"{len(others)} misses outside {row}")
if not covered:
    refuse(f"no miss under {row}, so the run is not open on it")

try:
    rows = [line.split()[0] for line in Path(pending_path).read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#")]
except OSError as error:
    refuse(f"cannot read {pending_path}: {error.strerror}")
if row not in rows:
    refuse(f"{pending_path} holds no row {row}")
print(f"open_misses: {len(covered)} misses, all under {row}, which stands in {pending_path}")
