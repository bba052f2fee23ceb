#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CLOSED HOLE
# The four rectangles around the keep-out on M3 become the whole outline again.
with open(args.lef) as handle:
    text = handle.read()
start = text.index("\n  OBS\n")
section = text[start:]
found = re.search(r"(LAYER M3 ;\n)((\s+RECT [^\n]*\n)+)", section)
rects = [[float(value) for value in line.split()[1:5]] for line in found.group(2).strip().splitlines()]
outline = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
indent = re.match(r"\s*", found.group(2)).group(0)
closed = found.group(1) + indent + "RECT  %.3f %.3f %.3f %.3f ;\n" % outline
with open(os.path.join(args.out, "closed.lef"), "w") as handle:
    handle.write(text[:start] + section[:found.start()] + closed + section[found.end():])

# WIRE IN THE KEEP-OUT
# One M3 wire, 0.024 um wide, crosses the keep-out from west to east at its middle.
with open(args.def_file) as handle:
    box = None
    for line in handle:
        match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            box = [int(value) for value in match.groups()]
            break
layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
scale = 1000 * layout.dbu
middle = round((box[1] + box[3]) / 2 / scale)
half_width = round(12 / scale)
layer = layout.layer(30, 0)
top.shapes(layer).insert(kdb.Box(round(box[0] / scale) - 500, middle - half_width,
                                 round(box[2] / scale) + 500, middle + half_width))
layout.write(os.path.join(args.out, "wire.gds"))
