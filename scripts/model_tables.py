#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
TABLE = re.compile(r'^\s*cell_(rise|fall)\(\w+\) \{$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);$')
VALUES = re.compile(r'^(\s*values\(")[^"]*("\);)$')


def read_tables(paths):
    figures = defaultdict(dict)
    for path in paths:
        read_table(path, figures)
    if not figures:
        raise ValueError("no measured outputs")
    return figures


def read_table(path, figures):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unexpected line {line.strip()!r}")
            port, clock, edge, load, late, early = fields
            if late == "none" or early == "none":
                continue
            figures[(port, clock, edge)][round(float(load), 4)] = {"late": float(late), "early": float(early)}


def rewrite(lines, figures, arrival, library):
    """The model with each clock-to-output table taken from the measured arrivals of one kind."""
    out = []
    pin = clock = edge = None
    axis = None
    rising_edge = False
    replaced = 0
    for line in lines:
        if line.startswith("library ("):
            line = f"library ({library}) {{\n"
        match = PIN.match(line.rstrip("\n"))
        if match:
            pin, clock, rising_edge = match.group(2), None, False
        match = RELATED.match(line.rstrip("\n"))
        if match:
            clock, rising_edge = match.group(1), False
        if line.strip() == "timing_type : rising_edge;":
            rising_edge = True
        match = TABLE.match(line.rstrip("\n"))
        if match and rising_edge:
            edge, axis = match.group(1), None
        match = INDEX.match(line.rstrip("\n"))
        if match and edge:
            axis = [round(float(value), 4) for value in match.group(1).split(",")]
        match = VALUES.match(line.rstrip("\n"))
        if match and edge:
            measured = figures.get((pin, clock, edge))
            if measured is None or axis is None or any(load not in measured for load in axis):
                raise ValueError(f"{pin} {edge} from {clock}: no measured arrival at every load of the table")
            values = ",".join(f"{measured[load][arrival]:.5f}" for load in axis)
            line = f"{match.group(1)}{values}{match.group(2)}\n"
            replaced += 1
            edge = None
        out.append(line)
    return out, replaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="write_timing_model's library")
    parser.add_argument("--loads", action="store_true", help="print the loads of the model's tables and stop")
    parser.add_argument("--table", nargs="*", default=[], help="measured clock-to-output arrivals, one file a load")
    parser.add_argument("--corner")
    parser.add_argument("--late")
    parser.add_argument("--early")
    arguments = parser.parse_args()

    try:
        with open(arguments.model) as stream:
            lines = stream.readlines()
        if arguments.loads:
            loads = set()
            for line in lines:
                match = INDEX.match(line.rstrip("\n"))
                if match:
                    loads.update(value.strip() for value in match.group(1).split(","))
            if not loads:
                raise ValueError(f"{arguments.model}: no table axis")
            print(" ".join(sorted(loads, key=float)))
            return 0
        if not (arguments.table and arguments.corner and arguments.late and arguments.early):
            raise ValueError("--table, --corner, --late and --early are needed")
        figures = read_tables(arguments.table)
        written = []
        for arrival, path, library in (("late", arguments.late, f"gwadar_swdp_{arguments.corner}"),
                                       ("early", arguments.early, f"gwadar_swdp_{arguments.corner}_early")):
            out, replaced = rewrite(lines, figures, arrival, library)
            expected = 2 * len({(port, clock) for port, clock, _ in figures})
            if replaced != expected:
                raise ValueError(f"{replaced} clock-to-output tables in the model, {expected} measured")
            with open(path, "w") as stream:
                stream.writelines(out)
            written.append(f"{path} ({replaced} tables, {arrival} arrivals)")
    except (OSError, ValueError) as error:
        print(f"Error: {error}")
        return 1
    print("wrote " + ", ".join(written))
    return 0


if __name__ == "__main__":
    sys.exit(main())
