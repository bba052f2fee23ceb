#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import time

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
# Buffers and inverters that a scan path may pass between two flops
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
WALKING_BITS = 64


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# CELL PINS
# Pin directions come from the simulation models themselves, so the trace and the simulation
# agree on which pin drives a net.
def model_outputs(paths):
    outputs = {}
    module = None
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if match and module:
                    outputs[module].update(pin.strip() for pin in match.group(1).split(","))
    return outputs


# NETLIST
def read_netlist(path):
    with open(path) as text:
        body = text.read()
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            continue
        match = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if match:
            kind, msb, lsb, name = match.groups()
            if kind != "wire":
                ports[plain(name)] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed netlist statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if net.strip():
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    return ports, cells


def net_maps(cells, outputs):
    loads = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            raise ValueError(f"no model for cell {master} ({name})")
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append((name, pin))
    return loads


# CHAIN TRACE
# From a net, the scan path may pass buffers and inverters only. It must reach exactly one scan
# input or the chain's own scan_out.
def next_stop(net, cells, loads, scan_outputs):
    stops = []
    frontier = [(net, 0)]
    seen = set()
    for depth in range(16):
        following = []
        for current, inversions in frontier:
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outputs:
                stops.append(("out", scan_outputs[current], inversions))
            for cell, pin in loads.get(current, []):
                master, pins = cells[cell]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", cell, inversions))
                elif PASS_CELLS.match(master) and pin == "A" and "Y" in pins:
                    following.append((pins["Y"], inversions + bool(INVERTING.match(master))))
        frontier = following
        if not frontier:
            break
    return stops


def trace_chain(chain, cells, loads, scan_outputs):
    net = f"scan_in[{chain}]"
    members = []
    inversions = 0
    on_chain = set()
    while True:
        stops = next_stop(net, cells, loads, scan_outputs)
        if not stops:
            return members, inversions, f"broken after {len(members)} flops, net {net} reaches no scan input"
        if len(stops) > 1:
            targets = ", ".join(stop[1] if stop[0] == "flop" else f"scan_out[{stop[1]}]" for stop in stops[:4])
            return members, inversions, f"net {net} after {len(members)} flops reaches {len(stops)} scan inputs ({targets})"
        kind, target, path_inversions = stops[0]
        inversions += path_inversions
        if kind == "out":
            if target != chain:
                return members, inversions, f"ends at scan_out[{target}]"
            return members, inversions, None
        if target in on_chain:
            return members, inversions, f"loops back to {target}"
        on_chain.add(target)
        members.append(target)
        # SI to QN inverts.
        inversions += 1
        net = cells[target][1].get("QN")
        if net is None:
            return members, inversions, f"QN of {target} is unconnected"


def read_chain_file(path):
    chains = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for line in text:
            fields = line.rstrip("\n").split("\t")
            chains.setdefault(int(fields[column["chain"]]), []).append(plain(fields[column["flop"]]))
    return chains


# PATTERN
# Each chain gets a single one among zeros and a single zero among ones, at a place of its own, then
# three lengths of the longest chain in pseudo-random bits. A chain of length L compares every cycle
# from L on, so even the longest compares more than twice its length.
def make_pattern(longest, seed):
    generator = random.Random(seed)
    streams = []
    for chain in range(CHAINS):
        half = WALKING_BITS // 2
        walk = [0] * half + [1] * half
        walk[chain + 2] = 1
        walk[half + chain + 2] = 0
        random_bits = [generator.getrandbits(1) for _ in range(3 * longest)]
        streams.append(walk + random_bits)
    return streams


# TWO-STATE MODELS
# Verilator turns the kit's sequential UDPs into over 200 MB of C++ for this block, which takes far
# too long to build. Each flop and latch UDP becomes an always block instead, and only the cells
# that the netlist uses are kept.
def two_state_models(four_state, masters, path):
    with open(four_state) as text:
        source = text.read()
    modules = re.findall(r"^module\s+(\w+).*?^endmodule\s*$", source, re.S | re.M)
    bodies = re.findall(r"^module\s+\w+.*?^endmodule\s*$", source, re.S | re.M)
    missing = sorted(set(masters) - set(modules))
    if missing:
        raise ValueError(f"no model for {', '.join(missing[:5])}")
    with open(path, "w") as models:
        models.write("// Generated by scripts/scan_shift.py from the four-state cell models, for Verilator\n")
        models.write("`timescale 1ns/10ps\n")
        for name, body in zip(modules, bodies):
            if name not in masters:
                continue
            body = re.sub(r"^\s*altos_dff_err .*$\n", "", body, flags=re.M)
            body = re.sub(r"^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);",
                          r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;",
                          body, flags=re.M)
            body = re.sub(r"^(\s*)altos_latch \((\w+), \w+, (\w+), (\w+)\);",
                          r"\1reg \2_state;\n\1always @* if (\3) \2_state = \4;\n\1assign \2 = \2_state;",
                          body, flags=re.M)
            body = re.sub(r"buf #\([^)]*\)", "buf", body)
            if "altos_" in body:
                raise ValueError(f"model of {name} keeps a UDP that has no two-state form here")
            models.write(body + "\n")


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="four-state cell models")
    parser.add_argument("--sram", required=True, help="SRAM model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", help="the flow's chain list, for a cross-check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    start = time.time()

    # TRACE
    try:
        outputs = model_outputs([args.cells, args.sram])
        ports, cells = read_netlist(args.netlist)
        loads = net_maps(cells, outputs)
    except (OSError, ValueError) as error:
        fail(str(error))
    for port in ("scan_in", "scan_out"):
        if ports.get(port, (None, None, None))[1:] != (CHAINS - 1, 0):
            fail(f"netlist has no {port}[{CHAINS - 1}:0] port")
    scan_outputs = {f"scan_out[{chain}]": chain for chain in range(CHAINS)}

    lengths = {}
    parities = {}
    trace_errors = {}
    chained = set()
    members_of = {}
    for chain in range(CHAINS):
        members, inversions, error = trace_chain(chain, cells, loads, scan_outputs)
        members_of[chain] = members
        chained.update(members)
        if error:
            trace_errors[chain] = error
        else:
            lengths[chain] = len(members)
            parities[chain] = inversions % 2
    scan_flops = sorted(name for name, (master, _) in cells.items() if SCAN_FLOP.match(master))
    unchained = [name for name in scan_flops if name not in chained]
    print(f"traced {len(chained)} of {len(scan_flops)} scan flops in {time.time() - start:.0f} s")

    if args.chains:
        try:
            listed = read_chain_file(args.chains)
        except (OSError, KeyError, ValueError, IndexError) as error:
            fail(f"cannot read {args.chains}: {error}")
        for chain in range(CHAINS):
            if chain in trace_errors:
                continue
            if listed.get(chain, []) != members_of[chain]:
                position = next((index for index, (found, flop) in
                                 enumerate(zip(members_of[chain], listed.get(chain, []))) if found != flop),
                                min(len(members_of[chain]), len(listed.get(chain, []))))
                trace_errors[chain] = (f"traced {len(members_of[chain])} flops, {args.chains} lists "
                                       f"{len(listed.get(chain, []))}, first difference at position {position}")

    # SIMULATION
    responses = []
    cycles = 0
    if lengths:
        longest = max(lengths.values())
        streams = make_pattern(longest, args.seed)
        cycles = len(streams[0])
        pattern_file = f"{args.work}/scan_pattern.mem"
        response_file = f"{args.work}/scan_response.txt"
        with open(pattern_file, "w") as pattern:
            pattern.write(f"// Generated by scripts/scan_shift.py, seed {args.seed}: scan_in[7:0] for each cycle\n")
            for cycle in range(cycles):
                pattern.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

        models = f"{args.work}/cells_two_state.v"
        try:
            two_state_models(args.cells, {master for master, _ in cells.values()} - {"fakeregfile_128x64"}, models)
        except (OSError, ValueError) as error:
            fail(str(error))
        bench_dir = args.bench.rsplit("/", 1)[0]
        build = time.time()
        run([args.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", f"-I{bench_dir}", "--Mdir", f"{args.work}/obj",
             "--verilate-jobs", str(args.jobs), "--build-jobs", str(args.jobs), "-o", "scan_shift_sim",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
             args.bench, models, args.sram, args.netlist], f"{args.work}/scan_shift_build.log", args.timeout)
        print(f"built the simulation in {time.time() - build:.0f} s")
        run([f"{args.work}/obj/scan_shift_sim", f"+pattern={pattern_file}", f"+response={response_file}",
             f"+cycles={cycles}"], f"{args.work}/scan_shift_run.log", args.timeout)
        try:
            with open(response_file) as text:
                responses = [line.strip() for line in text if line.strip()]
        except OSError as error:
            fail(f"no response from the bench: {error}")
        if len(responses) != cycles or any(len(word) != CHAINS for word in responses):
            fail(f"the bench wrote {len(responses)} responses for {cycles} cycles")

    # COMPARE
    # A chain of L flops with inversion parity P gives scan_out(t) = scan_in(t - L) ^ P.
    failed_chains = 0
    for chain in range(CHAINS):
        if chain in trace_errors:
            print(f"FAIL chain {chain}: {trace_errors[chain]}")
            failed_chains += 1
            continue
        length = lengths[chain]
        parity = parities[chain]
        mismatches = []
        for cycle in range(length, cycles):
            seen = responses[cycle][CHAINS - 1 - chain]
            expected = str(streams[chain][cycle - length] ^ parity)
            if seen != expected:
                mismatches.append((cycle, seen, expected))
        compared = cycles - length
        kind = "inverting" if parity else "non-inverting"
        if mismatches or compared < 2 * longest:
            cycle, seen, expected = mismatches[0] if mismatches else (None, None, None)
            detail = (f"{len(mismatches)} mismatches, first at cycle {cycle} (saw {seen}, expected {expected})"
                      if mismatches else f"only {compared} bits compared")
            print(f"FAIL chain {chain}: {length} flops, {kind}, {compared} bits compared, {detail}")
            failed_chains += 1
        else:
            print(f"PASS chain {chain}: {length} flops, {kind}, {compared} bits compared")

    if unchained:
        print(f"FAIL {len(unchained)} scan flops on no chain, first {unchained[0]}")
    elapsed = time.time() - start
    if failed_chains or unchained:
        print(f"FAIL scan shift: {failed_chains} of {CHAINS} chains failed, {len(unchained)} flops on no chain, "
              f"{cycles} cycles ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"PASS scan shift: {CHAINS} chains, {len(scan_flops)} flops, {cycles} cycles ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
