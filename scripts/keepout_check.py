#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

LOWER_METALS = ["M1", "M2", "M3", "M4", "M5"]
LOWER_CUTS = ["V0", "V1", "V2", "V3", "V4"]
CELL_LAYERS = ["well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "SDT", "SLVT",
               "LVT", "BOUNDARY"]
UPPER_METALS = ["M6", "M7", "M8", "M9"]

failures = 0


def check(ok, message):
    global failures
    if not ok:
        failures += 1
    print(("PASS " if ok else "FAIL ") + message)


def def_keepout(path):
    units = None
    boxes = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                found = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    boxes.append(tuple(int(value) for value in found.groups()))
    if units is None or len(boxes) != 1:
        sys.exit(f"keepout_check: expected one placement blockage and the units in {path}, found {len(boxes)}")
    return units, kdb.Box(*boxes[0])


def lef_obstructions(path, units):
    layers = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\n  OBS\n")
    if start < 0:
        sys.exit(f"keepout_check: no obstruction section in {path}")
    layer = None
    for line in text[start:].splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            layers.setdefault(layer, kdb.Region())
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            if layer is None:
                sys.exit(f"keepout_check: RECT before LAYER in {path}")
            x0, y0, x1, y1 = (round(float(value) * units) for value in found.groups())
            layers[layer].insert(kdb.Box(x0, y0, x1, y1))
    return layers


def layer_numbers(path):
    numbers = {}
    with open(path) as handle:
        for found in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", handle.read()):
            numbers[found.group(3)] = int(found.group(1))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    args = parser.parse_args()

    units, keepout = def_keepout(args.def_file)
    keepout_region = kdb.Region(keepout)
    print(f"INFO keep-out {keepout.left / units:.3f} {keepout.bottom / units:.3f} "
          f"{keepout.right / units:.3f} {keepout.top / units:.3f} um")

    # ABSTRACT
    obstructions = lef_obstructions(args.lef, units)
    missing = [name for name in LOWER_METALS + UPPER_METALS if name not in obstructions]
    check(not missing, f"abstract obstructs {', '.join(LOWER_METALS + UPPER_METALS)}"
          + (f" (missing {', '.join(missing)})" if missing else ""))
    outline = obstructions.get("M9", kdb.Region()).merged()
    check(outline.count() == 1 and (keepout_region - outline).is_empty(),
          "M9 obstruction is one rectangle over the keep-out")
    for name, region in sorted(obstructions.items()):
        region = region.merged()
        if name in UPPER_METALS:
            check((keepout_region - region).is_empty(), f"abstract {name}: keep-out obstructed")
        else:
            expected = outline - keepout_region
            check((region ^ expected).is_empty(), f"abstract {name}: obstruction is the outline less the keep-out")

    # LAYOUT
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = layout.dbu * units
    inner = kdb.Box(round(keepout.left / scale), round(keepout.bottom / scale),
                    round(keepout.right / scale), round(keepout.top / scale))
    numbers = layer_numbers(args.layers)
    # A cell inside the keep-out shows on its device layers, so the via cells of the grid above do not count.
    for name in CELL_LAYERS + LOWER_METALS + LOWER_CUTS:
        if name not in numbers:
            sys.exit(f"keepout_check: no layer {name} in {args.layers}")
    for name in CELL_LAYERS + LOWER_METALS + LOWER_CUTS:
        shapes = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer != numbers[name]:
                continue
            iterator = top.begin_shapes_rec_overlapping(index, inner)
            while not iterator.at_end():
                box = iterator.shape().bbox().transformed(iterator.trans())
                if (box & inner).area() > 0:
                    shapes += 1
                iterator.next()
        check(shapes == 0, f"layout {name}: {shapes} shapes inside the keep-out")
    for name in UPPER_METALS:
        if name not in numbers:
            continue
        covered = kdb.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == numbers[name]:
                covered += kdb.Region(top.begin_shapes_rec_overlapping(index, inner))
        share = (covered.merged() & kdb.Region(inner)).area() / inner.area()
        print(f"INFO layout {name}: {100 * share:.1f}% of the keep-out covered by the block's shapes")

    print(("FAIL" if failures else "PASS") + f" keep-out check, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
