#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# centre_column_usage.py : global-route crossings of the centre column
# -----------------------------------------------------------------------------

# Reads the guides of a global route and counts, at horizontal cuts through
# the centre column, the nets whose guides on Metal2 or Metal4 cross each cut
# there. The capacity is the vertical tracks over the column's width less the
# global-route adjustment of each layer. Figures are printed as
# 'CENTRE cut_y layer demand capacity usage%'.

import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("guides")
parser.add_argument("--x0", type=float, required=True, help="west edge of the column, um")
parser.add_argument("--x1", type=float, required=True, help="east edge of the column, um")
parser.add_argument("--cuts", type=float, nargs="+", required=True, help="cut heights, um")
parser.add_argument("--adjust", default="Metal2=0.35,Metal4=0.15")
parser.add_argument("--dbu", type=int, default=1000)
parser.add_argument("--pitch", type=float, default=0.48)
args = parser.parse_args()

adjust = {name: float(value) for name, value in (item.split("=") for item in args.adjust.split(","))}
x0, x1 = args.x0 * args.dbu, args.x1 * args.dbu
crossings = collections.defaultdict(set)
lines = 0
net = None
with open(args.guides) as guides:
    for line in guides:
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
            continue
        if len(fields) != 5:
            continue
        lines += 1
        left, bottom, right, top = map(int, fields[:4])
        layer = fields[4]
        if layer not in adjust or right <= x0 or left >= x1:
            continue
        for cut in args.cuts:
            level = cut * args.dbu
            if bottom < level < top:
                crossings[(cut, layer)].add(net)

if lines == 0:
    sys.exit("centre_column_usage: no guide lines in " + args.guides)

tracks = (args.x1 - args.x0) / args.pitch
for cut in args.cuts:
    for layer in sorted(adjust):
        demand = len(crossings[(cut, layer)])
        capacity = tracks * (1.0 - adjust[layer])
        print(f"CENTRE {cut:8.1f} {layer} {demand:5d} {capacity:6.0f} {100.0 * demand / capacity:5.1f}%")
