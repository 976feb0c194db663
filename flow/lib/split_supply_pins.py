#!/usr/bin/env python3
# ============================================================================
# split_supply_pins.py
# Supply straps of an abstract as short pieces
# ============================================================================

# The top's static IR analysis loads a hardened block at the middle of each
# of its supply pin shapes. A partition's rails feed its M5 straps along
# their whole length, so each strap is written as abutting pieces, and the
# top draws the current where the rails draw it. The metal is the same.
#
# pdngen clips its via arrays to a pin shape, so a cut between pieces under
# a top M8 strap would break that stack in two (a trial with 4.8 um pieces
# split 672 of the stacks and moved the top's placement). The cuts lie at
# FIRST + k * PITCH um in the block's coordinates. The top's M8 straps are
# 2.0 um wide, VSS at 2.58 + 10k um and VDD at 6.18 + 10k um in the die
# (flow/vrs_resolver/pdn.tcl), so the 4.4 um gaps between them are centred
# at 10.38 + 10k um, which is 8.49 + 10k um in a partition placed at
# y = 1.89 um.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--layer", default="M5")
parser.add_argument("--first", type=float, default=8.49)
parser.add_argument("--pitch", type=float, default=10.0)
parser.add_argument("--nets", default="VDD,VSS")
args = parser.parse_args()

nets = args.nets.split(",")
lines = open(args.lef).read().splitlines(keepends=True)

# Pieces
output = []
pin = None
layer = None
split = {net: 0 for net in nets}
for line in lines:
    match = re.match(r"\s*PIN\s+(\S+)", line)
    if match:
        pin = match.group(1)
    if re.match(r"\s*END\s+(\S+)\s*$", line) and line.split()[1] == pin:
        pin = None
    match = re.match(r"\s*LAYER\s+(\S+)", line)
    if match:
        layer = match.group(1)

    match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
    if not (match and pin in nets and layer == args.layer):
        output.append(line)
        continue
    indent = match.group(1)
    x_low, y_low, x_high, y_high = (float(value) for value in match.groups()[1:])
    vertical = (y_high - y_low) >= (x_high - x_low)
    low, high = (y_low, y_high) if vertical else (x_low, x_high)
    cuts = [low]
    cut = args.first
    while cut < high:
        if cut > low:
            cuts.append(round(cut, 3))
        cut += args.pitch
    cuts.append(high)
    for start, end in zip(cuts, cuts[1:]):
        if vertical:
            box = (x_low, start, x_high, end)
        else:
            box = (start, y_low, end, y_high)
        output.append(f"{indent}RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n")
    split[pin] += 1

# Every supply net must have had straps on the layer
for net, count in split.items():
    if count == 0:
        sys.exit(f"ERROR no {args.layer} shape of pin {net} in {args.lef}")
    print(f"{net}: {count} {args.layer} straps split")
open(args.lef, "w").writelines(output)
