#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_left
from collections import defaultdict

TOLERANCE_PS = 2.0

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream_tokens):
            raise ValueError(f"{path}: ends inside a group")
        token = stream_tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def statement(parent):
        name = take()
        following = take()
        if following == ":":
            value = []
            while stream_tokens[position] != ";":
                value.append(take())
            take(";")
            parent.attributes[name] = " ".join(value)
            return
        if following != "(":
            raise ValueError(f"{path}: unexpected {following!r} after {name!r}")
        arguments = []
        while stream_tokens[position] != ")":
            token = take()
            if token != ",":
                arguments.append(token)
        take(")")
        if stream_tokens[position] == ";":
            take(";")
            parent.attributes[name] = arguments
            return
        take("{")
        group = Group(name, arguments)
        while stream_tokens[position] != "}":
            statement(group)
        take("}")
        parent.groups.append(group)

    root = Group("file", [])
    while position < len(stream_tokens):
        statement(root)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in " ".join(text).replace(",", " ").split()]


def interpolate(axis, values, load):
    # A timer interpolates between the two nearest entries and extrapolates from the end pair.
    at = min(max(bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def model_figures(library, load, arrival):
    """Setup, hold and clock-to-output of every pin, keyed by pin, clock, check and edge."""
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError("the model's units are not ps and fF")
    figures = {}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [member for member in group.groups if member.kind == "pin"]
    for pin in pins:
        name = pin.arguments[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            tables = {group.kind: group for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table is None:
                        continue
                    values = numbers(table.attributes["values"])
                    if len(values) != 1:
                        raise ValueError(f"{name}: {kind} is not a scalar")
                    figures[(name, clock, check, edge)] = values[0]
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        continue
                    axis = numbers(table.attributes["index_1"])
                    values = numbers(table.attributes["values"])
                    delay = interpolate(axis, values, load) if len(axis) > 1 else values[0]
                    figures[(name, clock, f"output_{arrival}", edge)] = delay
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise ValueError(f"{name}: timing type {kind} is not read by this check")
    return figures


def read_flat(path):
    header = None
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                header = line
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: unexpected line {line.strip()!r}")
            rows.append(fields)
    match = re.search(r"output load (\S+)", header or "")
    if not match:
        raise ValueError(f"{path}: no output load in the header")
    return float(match.group(1)), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--arrival", required=True, choices=["late", "early"],
                        help="the clock-to-output arrival that the model's tables stand for")
    arguments = parser.parse_args()
    other = "output_early" if arguments.arrival == "late" else "output_late"
    name = f"{arguments.corner} {arguments.arrival}"

    try:
        load, rows = read_flat(arguments.flat)
        rows = [row for row in rows if row[3] != other]
        model = model_figures(parse_liberty(arguments.lib), load, arguments.arrival)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL model check {name}: {error}")
        return 1

    # COMPARISON
    flat_figures = {}
    for group, port, clock, check, edge, flat, derated in rows:
        flat_figures[(port, clock, check, edge)] = (group, flat, derated)
    checks_of_port = defaultdict(set)
    for (port, clock, check, edge), (group, _, _) in flat_figures.items():
        checks_of_port[port].add((group, check))
    worst = defaultdict(lambda: (-1.0, None))
    ocv = defaultdict(float)
    ports = defaultdict(set)
    problems = defaultdict(list)
    for (port, clock, check, edge), (group, flat, derated) in flat_figures.items():
        ports[(group, check)].add(port)
        key = (port, clock, check, edge)
        if flat == "none":
            if key in model:
                problems[(group, check)].append(f"{port} {edge}: in the model, no path in flat timing")
            continue
        if key not in model:
            problems[(group, check)].append(f"{port} {edge}: no arc on {clock} in the model")
            continue
        difference = model[key] - float(flat)
        if abs(difference) > worst[(group, check)][0]:
            worst[(group, check)] = (abs(difference), (port, edge, model[key], float(flat)))
        if derated != "none":
            ocv[(group, check)] = max(ocv[(group, check)], abs(float(derated) - model[key]))
    for (port, clock, check, edge) in model:
        for group, flat_check in checks_of_port.get(port, ()):
            if flat_check == check and (port, clock, check, edge) not in flat_figures:
                problems[(group, check)].append(f"{port} {edge}: arc on {clock} in the model, not in flat timing")

    failures = 0
    if not rows:
        print(f"FAIL model check {name}: no flat figures")
        failures += 1
    for (group, check) in sorted(ports):
        count = len(ports[(group, check)])
        difference, at = worst[(group, check)]
        found = problems[(group, check)]
        if at is None and not found:
            found = ["nothing compared"]
        if difference > TOLERANCE_PS or found:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "PASS"
        text = f"{verdict} {group} {check} {name}: {count} ports"
        if at is not None:
            port, edge, model_value, flat_value = at
            text += (f", model within {difference:.2f} ps of flat timing, at most {TOLERANCE_PS:g}"
                     f" (worst {port} {edge}: model {model_value:.2f}, flat {flat_value:.2f})")
        for problem in found[:5]:
            text += f"; {problem}"
        if len(found) > 5:
            text += f"; {len(found) - 5} more"
        print(text)
        if ocv[(group, check)]:
            print(f"INFO {group} {check} {name}: up to {ocv[(group, check)]:.2f} ps from flat timing with the derates")
    print(f"{'FAIL' if failures else 'PASS'} model check {name}, load {load:g} fF: "
          f"{failures} of {len(ports)} group figures failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
