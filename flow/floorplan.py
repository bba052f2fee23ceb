#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

# TARGETS
UTILIZATION = 0.52
ASPECT = 1.4                # die width over height
DIE_AREA_LIMIT = 29600.0    # um2
MARGIN = 1.08               # core to die edge, four rows
KEEPOUT = 14.0
KEEPOUT_X = 0.40            # centre, fraction of die width from the west edge
KEEPOUT_Y = 0.35            # centre, fraction of die height from the south edge

# GRID
SITE = 0.054
ROW = 0.27

# SRAM PAIRS
SRAM = "fakeregfile_128x64"
CHANNEL = 154 * SITE        # register channel between the two SRAMs of a pair
KEEPOUT_GAP = 40 * SITE     # column to keep-out, room for the rows' halo
EDGE_GAP = 8 * ROW          # pair to the core's south or north edge
PORTS = 4


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def synth_cells(stat_path):
    cells = {}
    top = False
    for line in Path(stat_path).read_text().splitlines():
        if line.startswith("=== "):
            top = True
        match = re.match(r"^\s+(\d+)\s+([0-9.eE+-]+)\s+(\S+_ASAP7_75t_\S+|fakeregfile\S*)$", line)
        if top and match:
            count, area, name = int(match[1]), float(match[2]), match[3]
            cells[name] = (count, area)
    if not cells:
        raise SystemExit(f"floorplan.py: no cells read from {stat_path}")
    return cells


def snap(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="synthesis statistics (yosys stat -liberty)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--out", required=True, help="folder for outline.mk and plan.tcl")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = synth_cells(args.stat)

    # AREA
    sram_count = cells.pop(SRAM, (0, 0.0))[0]
    if sram_count != 2 * PORTS:
        raise SystemExit(f"floorplan.py: {sram_count} instances of {SRAM}, expected {2 * PORTS}")
    sram_width, sram_height = sizes[SRAM]
    sram_area = sram_count * sram_width * sram_height
    cell_area = sum(area for _, area in cells.values())
    scan_area = 0.0
    flops = 0
    for name, (count, _) in cells.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if match:
            plain = sizes[name]
            scan = sizes[f"SDFHx{match[1]}_ASAP7_75t_{match[2]}"]
            scan_area += count * (scan[0] * scan[1] - plain[0] * plain[1])
            flops += count
    other_flops = [name for name in cells if re.match(r"(DFF|SDF)", name) and not name.startswith("DFFHQN")]
    if other_flops:
        raise SystemExit(f"floorplan.py: flops without a scan twin in the netlist: {other_flops}")

    # OUTLINE
    # Core height h from (ASPECT * (h + 2 MARGIN) - 2 MARGIN) * h = area, so that the die is 1.4:1.
    core_area = (cell_area + scan_area + sram_area) / UTILIZATION
    b = 2 * MARGIN * (ASPECT - 1.0)
    core_height = (-b + math.sqrt(b * b + 4 * ASPECT * core_area)) / (2 * ASPECT)
    core_height = round(core_height / ROW) * ROW

    # Where the target utilization asks for more than the die area limit, the outline is the largest
    # 1.4:1 one under the limit, and utilization rises above the target.
    while True:
        die_height = core_height + 2 * MARGIN
        die_width = round(ASPECT * die_height / SITE) * SITE
        core_width = snap(die_width - 2 * MARGIN, SITE)
        die_width = core_width + 2 * MARGIN
        if die_width * die_height <= DIE_AREA_LIMIT:
            break
        core_height -= ROW
    core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)
    utilization = (cell_area + scan_area + sram_area) / (core_width * core_height)

    # KEEP-OUT
    centre_x = KEEPOUT_X * die_width
    centre_y = KEEPOUT_Y * die_height
    keepout = (centre_x - KEEPOUT / 2, centre_y - KEEPOUT / 2, centre_x + KEEPOUT / 2, centre_y + KEEPOUT / 2)
    keepout = tuple(round(value, 3) for value in keepout)

    # BANDS
    band_height = core_height / PORTS
    bands = [(core[1] + p * band_height, core[1] + (p + 1) * band_height) for p in range(PORTS)]

    # SRAM PAIRS
    # Even ports stand west of the keep-out and odd ports east of it, each pair centred on its own
    # band. The west SRAM is mirrored so that both face their pins to the channel between them.
    pair_width = 2 * sram_width + CHANNEL
    west_start = snap(keepout[0] - KEEPOUT_GAP - pair_width, SITE, core[0])
    east_start = snap(keepout[2] + KEEPOUT_GAP + SITE, SITE, core[0])
    pairs = {}
    for p in range(PORTS):
        start = west_start if p % 2 == 0 else east_start
        centre = (bands[p][0] + bands[p][1]) / 2
        lowest = core[1] + EDGE_GAP
        highest = core[3] - EDGE_GAP - sram_height
        y = snap(min(max(centre - sram_height / 2, lowest), highest), ROW, core[1])
        pairs[p] = {
            "lo": (round(start, 3), round(y, 3), "MY"),
            "hi": (round(start + sram_width + CHANNEL, 3), round(y, 3), "R0"),
        }
    for p in range(PORTS - 2):
        upper = pairs[p + 2]["lo"][1]
        if pairs[p]["lo"][1] + sram_height + 2 * EDGE_GAP > upper:
            raise SystemExit(f"floorplan.py: pairs {p} and {p + 2} overlap in their column")
    if west_start < core[0] + EDGE_GAP or east_start + pair_width > core[2] - EDGE_GAP:
        raise SystemExit("floorplan.py: the SRAM columns do not fit beside the keep-out")

    # OUTPUT
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        "# Generated by flow/floorplan.py from the synthesized netlist.\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    )
    lines = [
        "# Generated by flow/floorplan.py from the synthesized netlist.",
        f"set ::floorplan_plan [dict create]",
        f"dict set ::floorplan_plan core {{{' '.join(f'{v:.3f}' for v in core)}}}",
        f"dict set ::floorplan_plan keepout {{{' '.join(f'{v:.3f}' for v in keepout)}}}",
        f"dict set ::floorplan_plan utilization {utilization:.4f}",
    ]
    for p in range(PORTS):
        lines.append(f"dict set ::floorplan_plan band {p} {{{bands[p][0]:.3f} {bands[p][1]:.3f}}}")
        for member in ("lo", "hi"):
            x, y, orient = pairs[p][member]
            lines.append(f"dict set ::floorplan_plan sram {p} {member} {{{x:.3f} {y:.3f} {orient}}}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")

    print(f"cells {cell_area:.1f} um2, scan swap of {flops} flops {scan_area:.1f} um2, SRAM {sram_area:.1f} um2")
    print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um "
          f"({die_width / die_height:.3f}:1), utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
