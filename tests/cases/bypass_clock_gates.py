#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bypass_clock_gates.py : damaged netlist with clock gates replaced by buffers
# -----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: bypass_clock_gates.py NETLIST PATTERN OUTPUT")
netlist, pattern, output = sys.argv[1:]

gate = re.compile(r"^(\s*)sg13g2_\w*lgcp_\d+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
bypassed = 0


def replace(match):
    global bypassed
    indent, name, body = match.groups()
    if not re.search(pattern, name):
        return match.group(0)
    pins = dict(connection.findall(body))
    bypassed += 1
    return f"{indent}sg13g2_buf_1 {name} (\n{indent}  .A({pins['CLK']} ),\n{indent}  .X({pins['GCLK']} )\n{indent});"


with open(netlist) as handle:
    text = gate.sub(replace, handle.read())
if bypassed == 0:
    sys.exit(f"bypass_clock_gates: no clock gate matches {pattern}")
with open(output, "w") as handle:
    handle.write(text)
print(f"bypass_clock_gates: {bypassed} clock gates replaced by buffers")
