#!/usr/bin/env python3
# ============================================================================
# handoff_check.py
# Read-back checks of the hand-off views
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys

WITHDRAWN = re.compile(r"(?<![0-9])256x64(?![0-9])", re.IGNORECASE)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;", re.M)

failures = 0


def report(verdict, item, text):
    global failures
    if verdict == "FAIL":
        failures += 1
    print(f"{verdict:<4} {item:<24} {text}", flush=True)


def finish(name):
    if failures:
        print(f"{name} FAIL ({failures})")
        return 1
    print(f"{name} PASS")
    return 0


def pairs(values):
    found = {}
    for value in values or []:
        name, _, path = value.partition("=")
        found[name] = path
    return found


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def declarations(path):
    with open(path) as stream:
        return DECLARATION.findall(stream.read())


def port_bits(path):
    bits = set()
    for _, _, msb, lsb, name in declarations(path):
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            bits.update(f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step))
        else:
            bits.add(name)
    return bits


def wrapper(arguments):
    ports = declarations(arguments.netlist)
    if not ports:
        report("FAIL", "wrapper", f"no port declared in {arguments.netlist}")
        return finish("WRAPPER")
    names = [name for _, _, _, _, name in ports]
    module = os.path.splitext(os.path.basename(arguments.out))[0]
    lines = [f"module {module} ({', '.join(names)});"]
    lines += ["  " + " ".join(word for word in (direction, width, name) if word) + ";"
              for direction, width, _, _, name in ports]
    lines.append(f"  {arguments.cell} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    report("PASS", "wrapper", f"{len(names)} ports of {arguments.cell} in {arguments.out}")
    return finish("WRAPPER")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def load_layout(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    return layout


def cell_content(layout, cell):
    # Instances as a multiset, shapes as a set on each layer, and the count
    # of shapes that repeat another exactly
    instances = collections.Counter(
        (layout.cell(inst.cell_index).name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        for inst in cell.each_inst())
    shapes = {}
    repeats = 0
    for index in layout.layer_indexes():
        seen = set()
        for shape in cell.shapes(index).each():
            text = str(shape)
            repeats += text in seen
            seen.add(text)
        if seen:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = seen
    return instances, shapes, repeats


def same_tree(layout, cell, block, block_cell):
    # Cell by cell from the block's top: the same instances and the same
    # shapes, exact repeats counted apart
    names = [block.cell(index).name for index in [block_cell.cell_index()] + list(block_cell.called_cells())]
    differing = []
    repeats = 0
    for name in names:
        mine = layout.cell(name)
        if mine is None:
            differing.append(f"{name} missing")
            continue
        instances, shapes, extra = cell_content(layout, mine)
        block_instances, block_shapes, block_extra = cell_content(block, block.cell(name))
        if instances != block_instances or shapes != block_shapes:
            differing.append(name)
        repeats += max(0, extra - block_extra)
    return len(names), differing, repeats


def gds(arguments):
    try:
        import klayout.db  # noqa: F401
    except ImportError as error:
        report("FAIL", f"gds {arguments.level}", f"the klayout module is missing ({error}); run with $PYTHON_EXE")
        return finish("GDS")
    item = f"gds {arguments.level}"
    try:
        layout = load_layout(arguments.gds)
    except (RuntimeError, OSError) as error:
        report("FAIL", item, f"{arguments.gds} unreadable: {error}")
        return finish("GDS")

    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [arguments.level]:
        report("FAIL", item, f"top cells {tops}, expected [{arguments.level}]")
    else:
        box = layout.top_cell().dbbox()
        report("PASS", item, f"one top cell {arguments.level}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

    # The kit's SRAM views have no layout, so their cells are empty by design.
    allowed = re.compile(arguments.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    excepted = [name for name in empty if allowed.fullmatch(name)]
    others = [name for name in empty if not allowed.fullmatch(name)]
    for name in others:
        report("FAIL", item, f"empty cell {name}")
    if not others:
        report("PASS", item, f"no empty cell but the stated exception ({arguments.allow_empty}): "
               + (", ".join(excepted) if excepted else "none"))

    for name, path in pairs(arguments.block).items():
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            report("FAIL", item, f"{name} is missing or empty: the block's layout is not merged")
            continue
        copies = sum(inst.size() for parent in layout.each_cell() for inst in parent.each_inst()
                     if inst.cell_index == cell.cell_index())
        block = load_layout(path)
        if block.cell(name) is None:
            report("FAIL", item, f"{os.path.basename(path)} has no cell {name}")
            continue
        cells, differing, repeats = same_tree(layout, cell, block, block.cell(name))
        if differing:
            report("FAIL", item, f"{name} differs from {os.path.basename(path)} in {len(differing)} of {cells} cells, "
                   f"first {differing[:4]}")
        else:
            report("PASS", item, f"{name} merged, {copies} placements, its {cells} cells as in {os.path.basename(path)}")
        if repeats:
            report("NOTE", item, f"{repeats} shapes in {name}'s cells repeat another exactly "
                   "(cells that the kit's GDS and the block's both define)")
    return finish("GDS")


# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------

def abstract(arguments):
    macros = {}
    pins = collections.defaultdict(set)
    with open(arguments.listing) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macros[words[1]] = (float(words[2]), float(words[3]))
            elif words[:1] == ["PIN"] and words[3] not in ("POWER", "GROUND"):
                pins[words[1]].add(words[2])
    layouts = pairs(arguments.gds)
    for level, netlist in pairs(arguments.netlist).items():
        item = f"lef {level}"
        if level not in macros:
            report("FAIL", item, f"no macro {level} in the abstracts read")
            continue
        ports = port_bits(netlist)
        missing = sorted(ports - pins[level])
        extra = sorted(pins[level] - ports)
        if missing or extra:
            report("FAIL", item, f"pins differ from {os.path.basename(netlist)}: "
                   f"{len(missing)} ports without a pin {missing[:4]}, {len(extra)} pins without a port {extra[:4]}")
        else:
            report("PASS", item, f"{len(ports)} signal pins, one for each port of {os.path.basename(netlist)}")
        if level in layouts:
            layout = load_layout(layouts[level])
            box = layout.top_cell().dbbox()
            width, height = macros[level]
            if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
                report("FAIL", item, f"size {width} x {height} um, layout {box.width():.3f} x {box.height():.3f} um")
            else:
                report("PASS", item, f"size {width} x {height} um, as the layout")
    return finish("ABSTRACT")


# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

def clock_to_output(path):
    # Each output's first table value (least load), the later of rise and fall
    arcs = {}
    pin = kind = related = table = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if found:
                pin, kind, related, table = found.group(1), None, None, None
                continue
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?', line)
            if found:
                related = found.group(1)
                continue
            found = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
            if found:
                table = found.group(1)
            found = re.match(r'\s*values\("([^"]+)"', line)
            if found and kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
                value = float(found.group(1).split(",")[0])
                key = (pin, related)
                arcs[key] = max(arcs.get(key, value), value)
    return arcs


def corners(arguments):
    libs = pairs(arguments.lib)
    item = f"corners {arguments.level}"
    order = ["slow", "typical", "fast"]
    if sorted(libs) != sorted(order):
        report("FAIL", item, f"needs slow, typical and fast, got {sorted(libs)}")
        return finish("CORNERS")
    arcs = {}
    for corner in order:
        try:
            arcs[corner] = clock_to_output(libs[corner])
        except OSError as error:
            report("FAIL", item, f"{libs[corner]} unreadable: {error}")
            return finish("CORNERS")
        if not arcs[corner]:
            report("FAIL", item, f"no clock-to-output arc in {os.path.basename(libs[corner])}")
            return finish("CORNERS")
    if set(arcs["slow"]) != set(arcs["typical"]) or set(arcs["slow"]) != set(arcs["fast"]):
        report("FAIL", item, "the corners' models have different clock-to-output arcs")
        return finish("CORNERS")
    # A fast model written with the slow corner loaded carries the slow
    # clock-to-output, which hides hold at the next level.
    unordered = [key for key in arcs["slow"]
                 if not arcs["fast"][key] < arcs["typical"][key] < arcs["slow"][key]]
    ratio = max(arcs["fast"][key] / arcs["slow"][key] for key in arcs["slow"])
    if unordered:
        pin, clock = unordered[0]
        report("FAIL", item, f"{len(unordered)} clock-to-output arcs not ordered fast < typical < slow, "
               f"first {pin} from {clock}: " + ", ".join(f"{c} {arcs[c][unordered[0]]:.1f}" for c in order))
    else:
        report("PASS", item, f"{len(arcs['slow'])} clock-to-output arcs ordered fast < typical < slow, "
               f"fast at most {ratio:.2f} of slow")
    return finish("CORNERS")


def compare(arguments):
    values = {}
    for side, path in (("model", arguments.model), ("design", arguments.design)):
        values[side] = {}
        try:
            with open(path) as stream:
                for number, line in enumerate(stream, 1):
                    words = line.split()
                    if len(words) != 5:
                        report("FAIL", "timing", f"{path} line {number} not understood: {line.strip()}")
                        return finish("TIMING")
                    values[side][tuple(words[:4])] = float(words[4])
        except OSError as error:
            report("FAIL", "timing", f"{path} unreadable: {error}")
            return finish("TIMING")
    model, design = values["model"], values["design"]
    tolerance = arguments.tolerance

    # Setup, hold and the latest clock-to-output are judged, nominal
    judged = ("setup", "hold", "output_max")
    keys = {key for key in set(model) | set(design) if key[0] == "nominal" and key[3] in judged}
    only_design = sorted(key for key in keys if key not in model)
    only_model = sorted(key for key in keys if key not in design)
    for key in only_design[:10]:
        report("FAIL", "timing", f"{key[3]} of {key[2]} to {key[1]} has no arc in the model")
    for key in only_model[:10]:
        report("FAIL", "timing", f"{key[3]} of {key[2]} to {key[1]} is in the model only")
    if not keys:
        report("FAIL", "timing", "no port was compared")
    worst = {}
    for key in sorted(keys - set(only_design) - set(only_model)):
        difference = model[key] - design[key]
        if abs(difference) > tolerance:
            report("FAIL", "timing", f"{key[3]} of {key[2]} to {key[1]}: model {model[key]:.3f} ps, "
                   f"design {design[key]:.3f} ps, {difference:+.3f} ps")
        if key[3] not in worst or abs(difference) > abs(worst[key[3]][0]):
            worst[key[3]] = (difference, key)
    for check in judged:
        count = sum(1 for key in keys if key[3] == check)
        if check in worst:
            difference, key = worst[check]
            report("PASS" if abs(difference) <= tolerance else "FAIL", f"timing {check}",
                   f"{count} arcs at SS, worst model - design {difference:+.3f} ps at {key[2]} ({key[1]}), "
                   f"tolerance {tolerance} ps")

    # The model has one clock-to-output table, the latest arrival.
    early = [(model[key] - design[key], key) for key in model
             if key[0] == "nominal" and key[3] == "output_min" and key in design]
    if early:
        difference, key = max(early)
        report("NOTE", "timing output_min", f"not judged: the model's clock-to-output is the latest arrival; "
               f"the earliest is up to {difference:.1f} ps sooner ({key[2]}, {key[1]})")

    # With the top's derates applied to both sides
    for check in judged:
        derated = [(model[key] - design[key], key) for key in model
                   if key[0] == "derated" and key[3] == check and key in design]
        if derated:
            difference, key = max(derated, key=lambda pair: abs(pair[0]))
            report("NOTE", f"timing {check} derated", f"not judged: with the 5% derates on both sides, "
                   f"worst model - design {difference:+.3f} ps at {key[2]} ({key[1]})")
    return finish("TIMING")


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

def logs(arguments):
    for path in arguments.logs:
        item = f"log {os.path.basename(path)}"
        try:
            with open(path, errors="replace") as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            report("FAIL", item, f"unreadable: {error}")
            continue
        errors = [line for line in lines if re.search(r"\[ERROR|^Error|^ERROR", line)]
        unmatched = [line for line in lines if re.search(r"(?i)warning.*not found", line)]
        warnings = collections.Counter()
        for line in lines:
            found = re.match(r"\[WARNING (\S+)\]|Warning (\d+):", line)
            if found:
                warnings[found.group(1) or found.group(2)] += 1
        for line in (errors + unmatched)[:5]:
            report("FAIL", item, line.strip()[:160])
        if not errors and not unmatched:
            summary = ", ".join(f"{name} x{count}" for name, count in sorted(warnings.items()))
            report("PASS", item, f"no error, no name unmatched; warnings: {summary or 'none'}")
    return finish("LOGS")


# ----------------------------------------------------------------------------
# Folder
# ----------------------------------------------------------------------------

def manifest(arguments):
    rows = []
    for view, origin in pairs(arguments.view).items():
        path = os.path.join(arguments.folder, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            report("FAIL", "view", f"{view} is missing or empty")
            continue
        digest = hashlib.md5()
        hits = 0
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 24), b""):
                digest.update(block)
        if view.endswith((".spef", ".sdc")):
            with open(path, errors="replace") as stream:
                hits = sum(1 for line in stream if WITHDRAWN.search(line))
            if hits:
                report("FAIL", "view", f"{view} names a 256x64 SRAM ({hits} lines)")
        rows.append((view, os.path.getsize(path), digest.hexdigest(), origin))
    with open(arguments.out, "w") as stream:
        stream.write(f"{'view':<28} {'bytes':>11}  {'md5':<32}  origin\n")
        for view, size, digest, origin in rows:
            stream.write(f"{view:<28} {size:>11}  {digest}  {origin}\n")
    if len(rows) == len(pairs(arguments.view)):
        report("PASS", "view", f"{len(rows)} views present; SPEF and SDC name no 256x64 SRAM")
    return finish("MANIFEST")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper)

    command = commands.add_parser("gds")
    command.add_argument("--level", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--allow-empty", required=True)
    command.add_argument("--block", action="append", help="NAME=GDS of a block that must be merged")
    command.set_defaults(run=gds)

    command = commands.add_parser("abstract")
    command.add_argument("--listing", required=True)
    command.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST")
    command.add_argument("--gds", action="append", help="LEVEL=GDS")
    command.set_defaults(run=abstract)

    command = commands.add_parser("corners")
    command.add_argument("--level", required=True)
    command.add_argument("--lib", action="append", required=True, help="CORNER=LIBERTY")
    command.set_defaults(run=corners)

    command = commands.add_parser("compare")
    command.add_argument("--model", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--tolerance", type=float, required=True, help="ps")
    command.set_defaults(run=compare)

    command = commands.add_parser("logs")
    command.add_argument("logs", nargs="+")
    command.set_defaults(run=logs)

    command = commands.add_parser("manifest")
    command.add_argument("--folder", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--view", action="append", required=True, help="FILE=ORIGIN")
    command.set_defaults(run=manifest)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
