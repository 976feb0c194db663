#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Unknown control outputs after reset, netlist simulation
# ============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
import time
from pathlib import Path


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def module_text(netlist, module):
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} is missing")
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise CheckError(f"netlist {netlist} has no module {module}")
    return text[start.start():text.find("endmodule", start.end())]


def read_ports(text):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
    for direction, msb, lsb, name in declaration.findall(text):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1, msb != "")
    if not ports:
        raise CheckError("the module declares no ports")
    return ports


# Clock gate instances, as hierarchical names the testbench can reach
def clock_gates(text, scope):
    found = []
    for name in re.findall(r"^\s*ICG\w+\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        found.append(f"{scope}.{name} " if name.startswith("\\") else f"{scope}.{name}")
    return found


def classify(ports, patterns, kind):
    matched = set()
    for pattern in patterns:
        hits = [name for name, port in ports.items() if port[0] == "output" and fnmatch.fnmatchcase(name, pattern)]
        if not hits:
            raise CheckError(f"{kind} pattern '{pattern}' matches no output")
        matched |= set(hits)
    return matched


# ============================================================================
# Testbench
# ============================================================================

def write_bench(folder, module, ports, hold, clocks, resets, outputs, gates, reset_ns, idle_ns):
    fastest = min(clocks, key=clocks.get)
    lines = ["`timescale 1ns/1ps", "", "module four_state_tb;", ""]
    for name, (direction, size, vector) in ports.items():
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{size - 1}:0] ' if vector else ''}{name};")
    lines += ["  integer record;", "  reg checking;", ""]
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {module} dut (", connections, "  );", ""]

    lines.append("  // Clocks")
    for clock, period in clocks.items():
        lines += [f"  initial begin", f"    {clock} = 1'b0;", f"    forever #{period / 2:.4f} {clock} = ~{clock};", "  end"]
    lines.append("")

    lines += ["  // Reset, release and idle", "  initial begin", '    record = $fopen("observed.txt", "w");',
              "    checking = 1'b0;"]
    for name, (direction, size, vector) in ports.items():
        if direction == "input" and name not in clocks:
            value = 0 if name in resets else hold.get(name, 0)
            lines.append(f"    {name} = {size}'d{value};")
    lines += [f"    #{reset_ns};", "    checking = 1'b1;", "    fork"]
    for reset, clock in resets.items():
        lines.append(f"      @(negedge {clock}) {reset} = 1'b1;")
    lines += ["    join", f"    #{idle_ns};"]
    for gate in gates:
        lines.append(f'    $fdisplay(record, "gate %b {gate.strip().replace(chr(92), chr(92) * 2)}", {gate}.enable_latch);')
    lines += ["    $fclose(record);", '    $display("FOUR STATE DONE");', "    $finish;", "  end", ""]

    values = ", ".join(outputs)
    formats = " ".join("%b" for _ in outputs)
    lines += [f"  always @(negedge {fastest}) begin", "    if (checking) begin",
              f'      $fdisplay(record, "at %0t {formats}", $time, {values});', "    end", "  end", "", "endmodule", ""]
    (folder / "four_state_tb.v").write_text("\n".join(lines))


def simulate(folder, sources):
    files = [str(Path(source).resolve()) for source in sources]
    build = ["iverilog", "-g2005", "-o", "four_state.vvp", "-s", "four_state_tb", "four_state_tb.v", *files]
    run = ["vvp", "-n", "four_state.vvp"]
    for step, argv in (("build", build), ("run", run)):
        started = time.monotonic()
        with open(folder / f"{step}.log", "w") as log:
            done = subprocess.run(argv, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
        print(f"icarus {step}: {time.monotonic() - started:.1f} s")
        text = (folder / f"{step}.log").read_text(errors="replace")
        errors = re.findall(r"^.*(?:\berror: |syntax error|Unknown module type|Unable to bind|I give up).*$", text, re.M)
        if done.returncode or errors:
            detail = errors[0] if errors else f"exit code {done.returncode}"
            raise CheckError(f"icarus {step} failed: {detail.strip()[:300]} (see {folder / (step + '.log')})")
    if "FOUR STATE DONE" not in (folder / "run.log").read_text():
        raise CheckError(f"the testbench did not finish (see {folder / 'run.log'})")


# ============================================================================
# Main
# ============================================================================

def pairs(text, convert):
    found = {}
    for item in filter(None, text.split(",")):
        name, value = item.split("=")
        found[name] = convert(value)
    return found


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from unknown flops and look for unknown outputs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--block", default="")
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--block-instances", default="", help="instances of the block in the top, comma separated")
    parser.add_argument("--clocks", required=True, help="CLOCK=PERIOD_NS,...")
    parser.add_argument("--resets", required=True, help="active-low RESET=CLOCK,...")
    parser.add_argument("--hold", default="", help="inputs held away from 0, NAME=VALUE,...")
    parser.add_argument("--control", required=True, help="control output patterns, comma separated")
    parser.add_argument("--data", default="", help="data output patterns, comma separated")
    parser.add_argument("--reset-ns", type=float, default=80.0)
    parser.add_argument("--idle-ns", type=float, default=500.0)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    text = module_text(options.netlist, options.top)
    ports = read_ports(text)
    clocks = pairs(options.clocks, float)
    resets = pairs(options.resets, str)
    hold = pairs(options.hold, int)
    for name in [*clocks, *resets, *hold]:
        if name not in ports or ports[name][0] != "input":
            raise CheckError(f"{name} is no input of {options.top}")

    # Every output is either control or data
    control = classify(ports, options.control.split(","), "control")
    data = classify(ports, list(filter(None, options.data.split(","))), "data")
    outputs = [name for name, port in ports.items() if port[0] == "output"]
    loose = [name for name in outputs if name not in control | data]
    both = sorted(control & data)
    if loose or both:
        raise CheckError(f"outputs in neither list: {loose}; in both: {both}")

    gates = clock_gates(text, "dut")
    sources = [options.netlist]
    if options.block:
        block_text = module_text(options.block_netlist, options.block)
        for instance in filter(None, options.block_instances.split(",")):
            if not re.search(rf"^\s*{options.block}\s+{instance}\s*\(", text, re.M):
                raise CheckError(f"{options.top} has no instance {instance} of {options.block}")
            gates += clock_gates(block_text, f"dut.{instance}")
        sources.append(options.block_netlist)
    sources += options.models
    print(f"{len(outputs)} outputs ({len(control)} control), {len(gates)} clock gates")

    write_bench(options.out, options.top, ports, hold, clocks, resets, outputs, gates, options.reset_ns, options.idle_ns)
    simulate(options.out, sources)

    # Samples from the release on, at each falling edge of the fastest clock
    samples = []
    gate_values = {}
    for number, line in enumerate((options.out / "observed.txt").read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "at" and len(fields) == len(outputs) + 2:
            samples.append((int(fields[1]), fields[2:]))
        elif fields and fields[0] == "gate" and len(fields) == 3:
            gate_values[fields[2]] = fields[1].lower()
        else:
            raise CheckError(f"observed.txt:{number}: unparsed line '{line.strip()[:80]}'")
    if len(samples) < 10 or len(gate_values) != len(gates):
        raise CheckError(f"{len(samples)} samples and {len(gate_values)} of {len(gates)} clock gates were recorded")

    failures = 0
    rows = []
    for index, name in enumerate(outputs):
        unknown = [(moment, values[index]) for moment, values in samples if re.search(r"[xzXZ]", values[index])]
        final = samples[-1][1][index]
        kind = "control" if name in control else "data"
        if unknown and kind == "control":
            failures += 1
            verdict = "FAIL"
        else:
            verdict = "PASS" if not unknown else "DATA"
        first = f", first at {unknown[0][0] / 1000:.3f} ns" if unknown else ""
        shown = final if len(final) <= 8 else f"{len(final)} bits, {len(re.findall('[xzXZ]', final))} unknown"
        rows.append(f"{verdict} {kind:7} {name:16} unknown in {len(unknown)} of {len(samples)} samples{first}; final {shown}")

    unknown_gates = [name for name, value in gate_values.items() if value not in "01"]
    for name in unknown_gates:
        rows.append(f"FAIL gate    {name}: enable unknown after the idle cycles")
    failures += len(unknown_gates)
    rows.append(f"{'FAIL' if unknown_gates else 'PASS'} gates   {len(gates) - len(unknown_gates)} of {len(gates)} clock gate enables known after the idle cycles")

    for row in rows:
        print(row)
    (options.out / "summary.txt").write_text("\n".join(rows) + "\n")
    elapsed = time.monotonic() - started
    if failures:
        print(f"FOUR STATE FAIL {options.top}: {failures} unknown control outputs or gates ({elapsed:.0f} s)")
        return 1
    print(f"FOUR STATE PASS {options.top}: {len(control)} control outputs and {len(gates)} clock gates known ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        print("FOUR STATE FAIL")
        sys.exit(1)
