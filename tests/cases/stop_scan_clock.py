#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stop_scan_clock.py : damaged netlist with one scan flop's clock tied low
# -----------------------------------------------------------------------------
"""Usage: stop_scan_clock.py NETLIST INSTANCE OUTPUT

The clock pin of INSTANCE (its name as the netlist writes it, without the
leading backslash) is tied to 1'b0, so the flop never takes a shift while
the chain's wiring, which the chain trace reads, stays as it was. Exit
status 1 when the instance or its clock pin is not found exactly once."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
netlist, instance, output = sys.argv[1:]
text = open(netlist).read()
header = re.compile(r"^\s*\w+\s+\\?%s\s+\(" % re.escape(instance), re.M)
matches = list(header.finditer(text))
if len(matches) != 1:
    print(f"stop_scan_clock: {len(matches)} instances named {instance}, not 1")
    sys.exit(1)
start = matches[0].end()
end = text.index(");", start)
body, count = re.subn(r"\.CLK\((?:[^()]|\([^()]*\))*?\)", ".CLK(1'b0)", text[start:end])
if count != 1:
    print(f"stop_scan_clock: {count} CLK pins on {instance}, not 1")
    sys.exit(1)
open(output, "w").write(text[:start] + body + text[end:])
print(f"stop_scan_clock: CLK of {instance} tied to 1'b0 in {output}")
