#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain flush of a level's netlist
# ============================================================================

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CHAIN_LINE = re.compile(r"scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\w+)\s+(\d+)\s+([01])")
PERIOD_NS  = 10


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_chains(path, owner, offset=0):
    if not path.is_file():
        raise CheckError(f"chain list {path} is missing")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = CHAIN_LINE.fullmatch(text)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed chain line '{line.strip()}'")
        first, last, clock, flops, inverting = match.groups()
        chains.append({"in": int(first) + offset, "out": int(last) + offset, "clock": clock,
                       "flops": int(flops), "inverting": int(inverting), "owner": owner})
    if not chains:
        raise CheckError(f"chain list {path} names no chain")
    return chains


def read_ports(netlist, module):
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} is missing")
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise CheckError(f"netlist {netlist} has no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
    for direction, msb, lsb, name in declaration.findall(text, start.end(), end):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width, msb != "")
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{module} in {netlist} has no scan_in or scan_out port")
    return ports


# ============================================================================
# Patterns
# ============================================================================

# A one walks through a flushed chain and then a zero, and a random stream
# follows, so that every chain is flushed at least twice and a wrong length
# or a swapped chain cannot fit the random part.
def stream_for(chain, longest, seed):
    walking = "1" + "0" * longest + "0" + "1" * longest
    draw = random.Random(f"{seed}:{chain['in']}")
    return walking + "".join(draw.choice("01") for _ in range(2 * longest))


def fit(observed, stream, length, inverting):
    flip = str.maketrans("01", "10")
    expected = stream.translate(flip) if inverting else stream
    return observed[length - 1:] == expected[:len(observed) - length + 1]


def measure(observed, stream):
    for length in range(1, len(observed) - 32):
        for inverting in (0, 1):
            if fit(observed, stream, length, inverting):
                return length, inverting
    return None


# ============================================================================
# Testbench
# ============================================================================

def write_bench(folder, module, ports, hold, phases):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    width = ports["scan_in"][1]

    for name, (direction, size, vector) in ports.items():
        kind = "reg " if direction == "input" else "wire"
        span = f"[{size - 1}:0] " if vector else ""
        lines.append(f"  {kind} {span}{name};")
    lines.append("  integer cycle;")
    lines.append("  integer record;")
    for phase in phases:
        lines.append(f"  reg [{width - 1}:0] stimulus_{phase['clock']} [0:{phase['cycles'] - 1}];")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {module} dut (", connections, "  );", ""]

    lines += ["  initial begin", '    record = $fopen("observed.txt", "w");']
    for name, (direction, size, vector) in ports.items():
        if direction != "input" or name == "scan_in":
            continue
        value = hold.get(name, 0)
        lines.append(f"    {name} = {size}'d{value};")
    lines.append(f"    scan_in = {width}'d0;")
    for phase in phases:
        clock = phase["clock"]
        lines += [
            f'    $readmemb("stimulus_{clock}.mem", stimulus_{clock});',
            f"    #{PERIOD_NS};",
            f"    for (cycle = 0; cycle < {phase['cycles']}; cycle = cycle + 1) begin",
            f"      scan_in = stimulus_{clock}[cycle];",
            f"      #{PERIOD_NS // 2} {clock} = 1'b1;",
            f"      #{PERIOD_NS // 2 - 1} $fdisplay(record, \"{clock} %b\", scan_out);",
            f"      #1 {clock} = 1'b0;",
            "    end",
        ]
    lines += ["    $fclose(record);", '    $display("SHIFT DONE");', "    $finish;", "  end", "", "endmodule", ""]
    (folder / "scan_shift_tb.v").write_text("\n".join(lines))

    for phase in phases:
        rows = []
        for cycle in range(phase["cycles"]):
            bits = ["0"] * width
            for chain in phase["chains"]:
                bits[width - 1 - chain["in"]] = phase["streams"][chain["in"]][cycle]
            rows.append("".join(bits))
        (folder / f"stimulus_{phase['clock']}.mem").write_text("\n".join(rows) + "\n")


def simulate(folder, simulator, sources, threads):
    files = [str(Path(source).resolve()) for source in sources]
    if simulator == "icarus":
        build = ["iverilog", "-g2005", "-o", "shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v", *files]
        run = ["vvp", "-n", "shift.vvp"]
    else:
        build = ["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                 "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--Mdir", "obj", "-j", str(threads),
                 "scan_shift_tb.v", *files]
        run = ["./obj/Vscan_shift_tb"]
    for step, argv in (("build", build), ("run", run)):
        started = time.monotonic()
        with open(folder / f"{step}.log", "w") as log:
            done = subprocess.run(argv, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
        print(f"{simulator} {step}: {time.monotonic() - started:.1f} s")
        text = (folder / f"{step}.log").read_text(errors="replace")
        errors = re.findall(r"^.*(?:%Error|\berror: |syntax error|Unknown module type|Unable to bind|I give up).*$", text, re.M)
        if done.returncode or errors:
            detail = errors[0] if errors else f"exit code {done.returncode}"
            raise CheckError(f"{simulator} {step} failed: {detail.strip()[:300]} (see {folder / (step + '.log')})")
    if "SHIFT DONE" not in (folder / "run.log").read_text():
        raise CheckError(f"the testbench did not finish (see {folder / 'run.log'})")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--block", default="", help="module of a hardened block, its chains shifted through the top")
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--block-chains", type=Path)
    parser.add_argument("--block-copies", type=int, default=0)
    parser.add_argument("--block-instance", default="u_part", help="instance name of copy N, less the number")
    parser.add_argument("--hold", default="", help="inputs held away from 0, NAME=VALUE,...")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    ports = read_ports(options.netlist, options.top)
    width = ports["scan_in"][1]
    sources = [options.netlist]

    # Chains of the level and of each block copy
    chains = read_chains(options.chains, options.top)
    if options.block:
        block_ports = read_ports(options.block_netlist, options.block)
        block_width = block_ports["scan_in"][1]
        for copy in range(options.block_copies):
            chains += read_chains(options.block_chains, f"{options.block_instance}{copy}", copy * block_width)
        sources.append(options.block_netlist)
    sources += options.models

    hold = {}
    for item in filter(None, options.hold.split(",")):
        name, value = item.split("=")
        if name not in ports or ports[name][0] != "input":
            raise CheckError(f"held input {name} is no input of {options.top}")
        hold[name] = int(value)

    # Coverage of the scan ports
    problems = []
    for side in ("in", "out"):
        bits = [chain[side] for chain in chains]
        for bit in sorted(set(bits)):
            if bits.count(bit) > 1:
                problems.append(f"scan_{side}[{bit}] is listed in {bits.count(bit)} chains")
            if bit >= width:
                problems.append(f"scan_{side}[{bit}] is beyond the port's {width} bits")
        for bit in range(width):
            if bit not in bits:
                problems.append(f"scan_{side}[{bit}] is in no listed chain")
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if clock not in ports or ports[clock][0] != "input":
            problems.append(f"chain clock {clock} is no input of {options.top}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        raise CheckError(f"{len(problems)} problems with the chain lists")

    # One phase for each clock, with the other clocks stopped
    phases = []
    for clock in clocks:
        members = [chain for chain in chains if chain["clock"] == clock]
        longest = max(chain["flops"] for chain in members)
        streams = {chain["in"]: stream_for(chain, longest, options.top) for chain in members}
        phases.append({"clock": clock, "chains": members, "streams": streams,
                       "cycles": len(next(iter(streams.values())))})
        print(f"phase {clock}: {len(members)} chains, {len(next(iter(streams.values())))} cycles")
    write_bench(options.out, options.top, ports, hold, phases)
    simulate(options.out, options.simulator, sources, options.threads)

    # Observed scan outputs, one line per rising edge
    observed = {phase["clock"]: [] for phase in phases}
    for number, line in enumerate((options.out / "observed.txt").read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+) ([01xzXZ]+)", line.strip())
        if not match or match[1] not in observed or len(match[2]) != width:
            raise CheckError(f"observed.txt:{number}: unparsed line '{line.strip()}'")
        observed[match[1]].append(match[2])

    failures = 0
    rows = []
    for phase in phases:
        lines = observed[phase["clock"]]
        if len(lines) != phase["cycles"]:
            raise CheckError(f"{len(lines)} of {phase['cycles']} {phase['clock']} cycles were recorded")
        for chain in phase["chains"]:
            bits = "".join(line[width - 1 - chain["out"]] for line in lines).lower()
            stream = phase["streams"][chain["in"]]
            name = f"scan_in[{chain['in']}] -> scan_out[{chain['out']}]"
            listed = f"{chain['flops']} flops, {'inverting' if chain['inverting'] else 'not inverting'}"
            if fit(bits, stream, chain["flops"], chain["inverting"]):
                verdict = "PASS"
                detail = listed
            else:
                failures += 1
                verdict = "FAIL"
                found = measure(bits, stream)
                if found:
                    detail = f"{found[0]} flops, {'inverting' if found[1] else 'not inverting'}; listed {listed}"
                else:
                    unknown = sum(bit in "xz" for bit in bits[chain["flops"]:])
                    detail = f"broken: no length or polarity fits ({unknown} unknown bits after the fill); listed {listed}"
            rows.append(f"{verdict} {name:32} {chain['clock']:5} {chain['owner']:13} {detail}")
    for row in rows:
        print(row)
    (options.out / "summary.txt").write_text("\n".join(rows) + "\n")

    elapsed = time.monotonic() - started
    if failures:
        print(f"SCAN SHIFT FAIL {options.top}: {failures} of {len(chains)} chains ({elapsed:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS {options.top}: {len(chains)} chains ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
