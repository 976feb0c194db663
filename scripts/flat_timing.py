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
    print(f"{mode} {corner}: sta {elapsed:.0f} s, exit {done.returncode}, log {log}")

    results, problems = parse(log.read_text(errors="replace"), options.instances.split(","), options.limits.get(mode))
    if done.returncode:
        problems.insert(0, f"sta stopped with exit code {done.returncode}")
    return results, problems, elapsed


def pairs(fields):
    return {fields[index]: fields[index + 1] for index in range(0, len(fields) - 1, 2)}


def parse(text, instances, limit):
    problems = []
    # Liberty's 'timing group from output port' (1212) is a known fault of the kit
    for line in text.splitlines():
        if re.match(r"(Error|Warning)", line) and not line.startswith("Warning 1212"):
            problems.append(line.strip()[:200])
    results = {"setup": None, "hold": None, "clocks": [], "parasitics": None, "drivers": None, "registers": None,
               "skew": [], "skew_pins": None, "skew_ends": {}, "references": [], "done": False}
    driver_keys = ["drivers_unannotated", "unconnected", "unloaded", "loaded_unannotated", "partial"]
    pin_keys = ["examined", "clock", "paired", "clock_crossing"]
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "FLAT":
            continue
        key = fields[1] if len(fields) > 1 else ""
        try:
            if key in ("setup", "hold") and len(fields) == 8:
                results[key] = {"wns": float(fields[3]), "tns": float(fields[5]), "violators": int(fields[7])}
            elif key == "clock" and len(fields) == 12:
                results["clocks"].append({"clock": fields[2], "group": fields[3], "registers": int(fields[5]),
                                          "min": float(fields[7]), "mean": float(fields[9]), "max": float(fields[11])})
            elif key == "parasitics" and fields[2:] == ["skipped"]:
                results["parasitics"] = "skipped"
            elif key == "parasitics" and len(fields) == 12 and list(pairs(fields[2:])) == driver_keys:
                results["parasitics"] = " ".join(fields[2:])
                results["drivers"] = {name: int(value) for name, value in pairs(fields[2:]).items()}
                if results["drivers"]["loaded_unannotated"] or results["drivers"]["partial"]:
                    problems.append(f"SPEF leaves nets unannotated: {results['parasitics']}")
            elif key == "registers" and len(fields) == 6:
                results["registers"] = (int(fields[3]), int(fields[5]))
            elif key == "skew_pins" and len(fields) == 10 and list(pairs(fields[2:])) == pin_keys:
                results["skew_pins"] = {name: int(value) for name, value in pairs(fields[2:]).items()}
            elif key == "skew_end" and len(fields) == 5:
                results["skew_ends"][f"{fields[2]} {fields[3]}"] = int(fields[4])
            elif key == "skew" and len(fields) == 16 and fields[6] == "max" and fields[11] == "min":
                results["skew"].append({"instance": fields[2], "from": fields[3], "to": fields[4], "clock": fields[5],
                                        "max": float(fields[7]), "max_path": fields[8:11],
                                        "min": float(fields[12]), "min_path": fields[13:16]})
            elif key == "reference" and len(fields) == 9 and fields[3] == "registers" and fields[5] == "mean" \
                    and fields[7] == "pin":
                results["references"].append({"clock": fields[2], "registers": int(fields[4]),
                                               "mean": float(fields[6]), "pin": fields[8]})
            elif key == "done" and len(fields) == 2:
                results["done"] = True
            elif key == "unannotated_net" and len(fields) == 3:
                pass
            elif key == "link" and len(fields) == 4:
                pass
            elif key == "error":
                problems.append(" ".join(fields[2:])[:300])
            else:
                problems.append(f"unparsed result line '{line.strip()[:120]}'")
        except ValueError:
            problems.append(f"unparsed result line '{line.strip()[:120]}'")

    for part in ("setup", "hold", "parasitics", "registers"):
        if results[part] is None:
            problems.append(f"no {part} result in the log")
    if not results["done"]:
        problems.append("the session did not finish")
    if not results["clocks"]:
        problems.append("no clock arrival at any register")
    if not results["references"]:
        problems.append("no port budget reference from the top's registers")
    if results["registers"] and results["registers"][0] != results["registers"][1]:
        problems.append(f"{results['registers'][0] - results['registers'][1]} of {results['registers'][0]} registers have no rising clock")
    for check in ("setup", "hold"):
        if results[check] and (results[check]["wns"] < 0 or results[check]["violators"]):
            problems.append(f"{check} slack {results[check]['wns']:.2f} ps, {results[check]['violators']} violators")

    # Clock skew across the partition pins
    if results["skew_pins"] is None:
        problems.append("no clock skew result in the log")
    elif not results["skew_pins"]["paired"]:
        problems.append("no register path crosses a partition pin")
    for instance in instances:
        for side, name in (("to", "into"), ("from", "out of")):
            if not any(entry[side] == instance and entry["instance"] == instance for entry in results["skew"]):
                problems.append(f"no register path {name} {instance} in the clock skew result")
    for entry in results["skew"] if limit is not None else []:
        for bound, value, path in (("max", entry["max"], entry["max_path"]), ("min", entry["min"], entry["min_path"])):
            if abs(value) > limit:
                problems.append(f"clock skew {entry['instance']} {entry['from']} to {entry['to']} {bound} {value:+.2f} ps"
                                f" over {limit:g} ps, through {path[0]} from {path[1]} to {path[2]}")
    return results, problems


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
    parser.add_argument("--skew-limit", required=True, help="MODE=PS,...; other modes are reported only")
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
    try:
        options.limits = {mode: float(limit) for mode, limit in (item.split("=") for item in options.skew_limit.split(","))}
    except ValueError:
        raise CheckError(f"unparsed skew limit '{options.skew_limit}'")

    failures = []
    rows = []
    clock_rows = []
    level_rows = []
    driver_rows = []
    skew_rows = []
    pair_rows = []
    cover_rows = []
    reference_rows = []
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
            if results["drivers"]:
                drivers = results["drivers"]
                driver_rows.append(f"{mode:6} {corner:4} {drivers['drivers_unannotated']:11d} {drivers['unconnected']:11d}"
                                   f" {drivers['unloaded']:9d} {drivers['loaded_unannotated']:9d} {drivers['partial']:9d}")
            if mode == next(iter(modes)):
                for entry in results["clocks"]:
                    clock_rows.append(f"{corner:4} {entry['clock']:6} {entry['group']:8} {entry['registers']:9d}"
                                      f" {entry['min']:9.2f} {entry['mean']:9.2f} {entry['max']:9.2f}")
                level_rows += levels(corner, results["clocks"])

            for entry in results["references"]:
                reference_rows.append(f"{mode:6} {corner:4} {entry['clock']:6} {entry['registers']:9d}"
                                      f" {entry['mean']:9.2f}  {entry['pin']}")
            limit = options.limits.get(mode)
            for entry in results["skew"]:
                judged = "-" if limit is None else "FAIL" if max(abs(entry["max"]), abs(entry["min"])) > limit else "pass"
                skew_rows.append(f"{mode:6} {corner:4} {entry['instance']:8} {entry['from']:8} {entry['to']:8} {entry['clock']:6}"
                                 f" {entry['max']:9.2f} {entry['min']:9.2f} {'-' if limit is None else f'{limit:g}':>6} {judged:>5}")
                for bound in ("max", "min"):
                    pin, launch, capture = entry[f"{bound}_path"]
                    pair_rows.append(f"{mode} {corner} {entry['instance']} {entry['from']} to {entry['to']} {bound}"
                                     f" {entry[bound]:+.2f} ps through {pin}: {launch} to {capture}")
            cover = results["skew_pins"]
            if cover:
                crossing = [entry for entry in results["skew"] if entry["from"] != "top" and entry["to"] != "top"]
                ends = ", ".join(f"{end} {count}" for end, count in results["skew_ends"].items()) or "none"
                cover_rows.append(f"{mode} {corner}: {cover['examined']} partition pins, {cover['clock']} on the clock tree,"
                                  f" {cover['paired']} joining registers on one clock, {cover['clock_crossing']} joining"
                                  f" registers on two clocks, {len(crossing)} directions between partitions;"
                                  f" ends other than registers: {ends}")

    first_mode = next(iter(modes))
    limits = ", ".join(f"{mode} within {limit:g} ps" for mode, limit in options.limits.items())
    lines = ["Slack (ps)", "",
             f"{'mode':6} {'corn':4} {'setup WNS':>10} {'setup TNS':>12} {'viol':>7} {'hold WNS':>10} {'hold TNS':>12} {'viol':>7} {'time s':>6}",
             *rows, "",
             "Drivers that the SPEF leaves unannotated, by their connection", "",
             f"{'mode':6} {'corn':4} {'unannotated':>11} {'no net':>11} {'no load':>9} {'loaded':>9} {'partial':>9}",
             *driver_rows, "",
             f"Clock arrival at rising-edge registers, late, {first_mode} mode (ps)", "",
             f"{'corn':4} {'clock':6} {'level':8} {'registers':>9} {'min':>9} {'mean':>9} {'max':>9}",
             *clock_rows, "",
             "Port budget reference: the top register nearest the mean of the top's registers,",
             "each midway between its early and late arrival (ps)", "",
             f"{'mode':6} {'corn':4} {'clock':6} {'registers':>9} {'mean':>9}  pin",
             *reference_rows, "",
             "Partitions against the top, same clock (ps)", "",
             f"{'corn':4} {'clock':6} {'top mean':>9} {'part mean':>9} {'offset':>9} {'spread':>9}",
             *level_rows, "",
             "Clock skew on register paths across partition pins (ps)", "",
             "Skew is the capture register's late clock arrival less the launch register's, over every",
             f"register pair joined through a pin of {options.instances.replace(',', ', ')}. Limits: {limits}.", "",
             f"{'mode':6} {'corn':4} {'instance':8} {'from':8} {'to':8} {'clock':6} {'max':>9} {'min':>9} {'limit':>6} {'state':>5}",
             *skew_rows, "",
             "Register pairs of the largest and smallest skew", "",
             *pair_rows, "",
             "Skew coverage", "",
             *cover_rows, "",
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
