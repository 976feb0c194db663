#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing of the top across its partitions
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Liberty of one corner, in the three flavours the flow uses
LIBRARY_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
FLAVOURS      = ("RVT", "LVT", "SLVT")
MACROS        = ("fakeram7_128x64", "fakeram7_256x32")

# The clock gate's falling arc carries a condition on ENA and SE. With
# either held at 1 by case analysis (SE in shift) OpenSTA then passes no
# rising edge through the gate, and its registers go untimed. The copies
# drop that condition.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class CheckError(Exception):
    pass


def liberty(platform, corner, folder):
    found = []
    for flavour in FLAVOURS:
        for part, ending in LIBRARY_PARTS:
            path = platform / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{flavour}_{corner}_nldm_{ending}"
            if not path.is_file():
                raise CheckError(f"Liberty {path} is missing")
            if part == "SEQ":
                text, count = GATE_CONDITION.subn(r"\1", path.read_text())
                if not count:
                    raise CheckError(f"{path} has no clock gate arc condition to remove")
                path = folder / path.name
                path.write_text(text)
            found.append(path)
    for macro in MACROS:
        path = platform / "lib" / "NLDM" / f"{macro}.lib"
        if not path.is_file():
            raise CheckError(f"Liberty {path} is missing")
        found.append(path)
    return found


def session(options, corner, mode, sdc, libs, folder):
    environment = dict(os.environ,
                       FLAT_LIBERTY=" ".join(str(path.resolve()) for path in libs),
                       FLAT_TOP=options.top, FLAT_TOP_NETLIST=str(options.top_netlist),
                       FLAT_BLOCK=options.block, FLAT_BLOCK_NETLIST=str(options.block_netlist),
                       FLAT_INSTANCES=" ".join(options.instances.split(",")),
                       FLAT_SPEF="skip" if options.skip_spef else "read",
                       FLAT_TOP_SPEF=options.top_spef.format(corner=corner),
                       FLAT_BLOCK_SPEF=options.block_spef.format(corner=corner),
                       FLAT_SDC=sdc)
    log = folder / f"{mode}_{corner}.log"
    argv = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", str(HERE / "flat_timing.tcl")]
    started = time.monotonic()
    with open(log, "w") as handle:
        done = subprocess.run(argv, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - started
    text = log.read_text(errors="replace")
    print(f"{mode} {corner}: sta {elapsed:.0f} s, exit {done.returncode}, log {log}")

    problems = []
    if done.returncode:
        problems.append(f"sta stopped with exit code {done.returncode}")
    # Liberty's 'timing group from output port' (1212) is a known fault of the kit
    for line in text.splitlines():
        if re.match(r"(Error|Warning)", line) and not line.startswith("Warning 1212"):
            problems.append(line.strip()[:200])
    results = {"setup": None, "hold": None, "clocks": [], "parasitics": None, "registers": None, "done": False}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "FLAT":
            continue
        key = fields[1]
        if key in ("setup", "hold") and len(fields) == 8:
            results[key] = {"wns": float(fields[3]), "tns": float(fields[5]), "violators": int(fields[7])}
        elif key == "clock" and len(fields) == 12:
            results["clocks"].append({"clock": fields[2], "group": fields[3], "registers": int(fields[5]),
                                      "min": float(fields[7]), "mean": float(fields[9]), "max": float(fields[11])})
        elif key == "parasitics":
            results["parasitics"] = " ".join(fields[2:])
            numbers = [int(value) for value in fields[3::2]] if fields[2] != "skipped" else []
            if len(numbers) == 3 and (numbers[1] or numbers[2]):
                problems.append(f"SPEF leaves nets unannotated: {results['parasitics']}")
        elif key == "registers" and len(fields) == 6:
            results["registers"] = (int(fields[3]), int(fields[5]))
        elif key == "done":
            results["done"] = True
        elif key in ("link", "unannotated_net", "error"):
            if key == "error":
                problems.append(" ".join(fields[2:])[:300])
        else:
            problems.append(f"unparsed result line '{line.strip()[:120]}'")
    for part in ("setup", "hold", "parasitics", "registers"):
        if results[part] is None:
            problems.append(f"no {part} result in the log")
    if not results["done"]:
        problems.append("the session did not finish")
    if not results["clocks"]:
        problems.append("no clock arrival at any register")
    if results["registers"] and results["registers"][0] != results["registers"][1]:
        problems.append(f"{results['registers'][0] - results['registers'][1]} of {results['registers'][0]} registers have no rising clock")
    for check in ("setup", "hold"):
        if results[check] and (results[check]["wns"] < 0 or results[check]["violators"]):
            problems.append(f"{check} slack {results[check]['wns']:.2f} ps, {results[check]['violators']} violators")
    return results, problems, elapsed


# Mean arrival inside the partitions less that at the top's registers, and
# the spread from the earliest register to the latest at either level
def levels(corner, clocks):
    rows = []
    for clock in dict.fromkeys(entry["clock"] for entry in clocks):
        groups = [entry for entry in clocks if entry["clock"] == clock]
        top = [entry for entry in groups if entry["group"] == "top"]
        inside = [entry for entry in groups if entry["group"] != "top"]
        if not top or not inside:
            continue
        top_mean = top[0]["mean"]
        part_mean = sum(entry["mean"] * entry["registers"] for entry in inside) / sum(entry["registers"] for entry in inside)
        spread = max(entry["max"] for entry in groups) - min(entry["min"] for entry in groups)
        rows.append(f"{corner:4} {clock:6} {top_mean:9.2f} {part_mean:9.2f} {part_mean - top_mean:9.2f} {spread:9.2f}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Time the top flat, with every partition copy inside")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-netlist", required=True, type=Path)
    parser.add_argument("--instances", required=True, help="instances of the block, comma separated")
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--block-spef", required=True, help="path with {corner}")
    parser.add_argument("--skip-spef", action="store_true", help="stand-in netlists only")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--modes", required=True, help="MODE=SDC,...")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    for path in (options.top_netlist, options.block_netlist):
        if not path.is_file():
            raise CheckError(f"netlist {path} is missing")
    modes = dict(item.split("=") for item in options.modes.split(","))
    for sdc in modes.values():
        if not Path(sdc).is_file():
            raise CheckError(f"SDC {sdc} is missing")

    failures = []
    rows = []
    clock_rows = []
    level_rows = []
    for corner in options.corners.split(","):
        folder = options.out / corner
        folder.mkdir(exist_ok=True)
        missing = [] if options.skip_spef else [
            pattern.format(corner=corner) for pattern in (options.top_spef, options.block_spef)
            if not Path(pattern.format(corner=corner)).is_file()]
        failures += [f"{corner}: SPEF {path} is missing" for path in missing]
        if missing:
            continue
        libs = liberty(options.platform, corner, folder)
        for mode, sdc in modes.items():
            results, problems, elapsed = session(options, corner, mode, sdc, libs, folder)
            failures += [f"{mode} {corner}: {problem}" for problem in problems]
            setup, hold = results["setup"], results["hold"]
            if setup and hold:
                rows.append(f"{mode:6} {corner:4} {setup['wns']:10.2f} {setup['tns']:12.2f} {setup['violators']:7d}"
                            f" {hold['wns']:10.2f} {hold['tns']:12.2f} {hold['violators']:7d} {elapsed:6.0f}")
            else:
                rows.append(f"{mode:6} {corner:4} {'(no result)':>10}")
            if mode == next(iter(modes)):
                for entry in results["clocks"]:
                    clock_rows.append(f"{corner:4} {entry['clock']:6} {entry['group']:8} {entry['registers']:9d}"
                                      f" {entry['min']:9.2f} {entry['mean']:9.2f} {entry['max']:9.2f}")
                level_rows += levels(corner, results["clocks"])

    lines = ["Slack (ps)", "",
             f"{'mode':6} {'corn':4} {'setup WNS':>10} {'setup TNS':>12} {'viol':>7} {'hold WNS':>10} {'hold TNS':>12} {'viol':>7} {'time s':>6}",
             *rows, "",
             f"Clock arrival at rising-edge registers, late, {next(iter(modes))} mode (ps)", "",
             f"{'corn':4} {'clock':6} {'level':8} {'registers':>9} {'min':>9} {'mean':>9} {'max':>9}",
             *clock_rows, "",
             "Partitions against the top, same clock (ps)", "",
             f"{'corn':4} {'clock':6} {'top mean':>9} {'part mean':>9} {'offset':>9} {'spread':>9}",
             *level_rows, "",
             f"Netlists {options.top_netlist} and {options.block_netlist}"]
    if options.skip_spef:
        lines.append("Parasitics were not read (stand-in netlists).")
    lines += [f"FAIL {failure}" for failure in failures]
    summary = "\n".join(lines) + "\n"
    (options.out / "summary.txt").write_text(summary)
    print(summary)
    if failures:
        print(f"FLAT TIMING FAIL: {len(failures)} problems")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        print("FLAT TIMING FAIL")
        sys.exit(1)
