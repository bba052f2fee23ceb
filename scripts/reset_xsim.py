#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time

# Every output except the transmit data buses and the scan outputs is a control output.
DATA_OUTPUTS = re.compile(r"^(tx\d_data|scan_out)$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")
SAMPLE_LINE = re.compile(r"^sample (\d+) (\w+) ([01xzXZ]+)$")


def fail(message):
    print(f"FAIL reset xsim: {message}")
    sys.exit(1)


def output_ports(netlist):
    ports = {}
    with open(netlist) as text:
        for line in text:
            match = PORT_LINE.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if direction == "output":
                    ports[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
            elif ports and re.match(r"^\s*(wire|[A-Za-z]\w*_ASAP7_75t_|fakeregfile)", line):
                break
    return ports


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
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--sram", required=True, help="SRAM model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()

    # CONTROL OUTPUTS
    try:
        outputs = output_ports(args.netlist)
    except OSError as error:
        fail(f"cannot read netlist: {error}")
    control = [name for name in outputs if not DATA_OUTPUTS.match(name)]
    if not control:
        fail(f"no control output found in {args.netlist}")
    print(f"control outputs ({sum(outputs[name] for name in control)} bits): {' '.join(control)}")
    print(f"data outputs, not checked: {' '.join(name for name in outputs if DATA_OUTPUTS.match(name))}")

    # COMPILE AND RUN
    image = f"{args.work}/reset_xsim.vvp"
    bench_dir = args.bench.rsplit("/", 1)[0]
    run([args.iverilog, "-g2012", "-o", image, "-s", "reset_xsim_tb", "-I", bench_dir,
         args.bench, args.cells, args.sram, args.netlist], f"{args.work}/reset_xsim_compile.log", args.timeout)
    simulation_log = f"{args.work}/reset_xsim_run.log"
    run([args.vvp, "-n", image], simulation_log, args.timeout)

    # SAMPLES
    values = {}
    finished = False
    with open(simulation_log) as text:
        for line in text:
            line = line.strip()
            match = SAMPLE_LINE.match(line)
            if match:
                values.setdefault(match.group(2), {})[int(match.group(1))] = match.group(3).lower()
            elif line.startswith("reset released"):
                print(line)
            elif line.startswith("reset run done"):
                finished = True
    if not finished:
        fail(f"the bench did not reach its end, see {simulation_log}")
    samples = 1 + max((sample for seen in values.values() for sample in seen), default=-1)
    if samples == 0:
        fail("the bench printed no sample")

    # CHECK
    unknown = []
    for name in control:
        seen = values.get(name, {})
        if len(seen) != samples:
            fail(f"{name} was sampled {len(seen)} times, not {samples}")
        if any(len(bits) != outputs[name] for bits in seen.values()):
            fail(f"{name} was printed with the wrong width")
        bad = [sample for sample, bits in sorted(seen.items()) if re.search("[xz]", bits)]
        if bad:
            unknown.append(name)
            print(f"X {name} in {len(bad)} of {samples} samples, last value {seen[bad[-1]]}")

    elapsed = time.time() - start
    if unknown:
        print(f"FAIL reset xsim: {len(unknown)} of {len(control)} control outputs unknown after reset ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"PASS reset xsim: {len(control)} control outputs known in all {samples} samples after reset ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
