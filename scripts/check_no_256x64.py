#!/usr/bin/env python3
# ============================================================================
# check_no_256x64.py
# Finds withdrawn 256x64 SRAM references in built views
# ============================================================================

import gzip
import os
import re
import subprocess
import sys
import tempfile

WITHDRAWN = re.compile(r"(?<![0-9])256x64(?![0-9])", re.IGNORECASE)

# Each text view must show these words, or it is taken as unreadable.
TEXT_KINDS = {
    ".v":   ("netlist", [r"\bmodule\b", r"\bendmodule\b"]),
    ".sv":  ("netlist", [r"\bmodule\b", r"\bendmodule\b"]),
    ".vg":  ("netlist", [r"\bmodule\b", r"\bendmodule\b"]),
    ".lef": ("abstract", [r"\bEND\s+LIBRARY\b"]),
    ".def": ("layout", [r"^\s*DESIGN\s+\S+\s*;", r"\bEND\s+DESIGN\b"]),
    ".lib": ("timing view", [r"\blibrary\s*\("]),
}
GDS_SUFFIXES = (".gds", ".gds2", ".gdsii")
ODB_SUFFIXES = (".odb",)

# Lists every library master and every instance of a database.
ODB_LISTER = """
set db [ord::get_db]
read_db $::env(LISTED_ODB)
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] { puts "master [$master getName]" }
}
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
    puts "instance [$inst getName] [[$inst getMaster] getName]"
}
puts "listed"
"""


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def kind_of(path):
    name = path.lower()
    if name.endswith(".gz"):
        name = name[:-3]
    for suffix in GDS_SUFFIXES:
        if name.endswith(suffix):
            return "gds"
    for suffix in ODB_SUFFIXES:
        if name.endswith(suffix):
            return "odb"
    extension = os.path.splitext(name)[1]
    if extension in TEXT_KINDS:
        return extension
    return None


def read_text(path):
    opener = gzip.open if path.lower().endswith(".gz") else open
    with opener(path, "rb") as stream:
        data = stream.read()
    if b"\0" in data:
        raise ValueError("binary data in a text view")
    return data.decode("utf-8")


def scan_text(path, extension):
    label, required = TEXT_KINDS[extension]
    text = read_text(path)
    for pattern in required:
        if not re.search(pattern, text, re.MULTILINE):
            raise ValueError(f"not a {label}: no match for /{pattern}/")
    hits = []
    for number, line in enumerate(text.splitlines(), 1):
        if WITHDRAWN.search(line):
            hits.append(f"line {number}: {line.strip()[:120]}")
    return hits


def scan_gds(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ValueError(f"the klayout module is missing ({error}); run with $PYTHON_EXE")
    layout = kdb.Layout()
    layout.read(path)
    if layout.cells() == 0:
        raise ValueError("the layout has no cell")
    return [f"cell {cell.name}" for cell in layout.each_cell() if WITHDRAWN.search(cell.name)]


def scan_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_LISTER)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
            env=dict(os.environ, LISTED_ODB=path), capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "listed" not in lines:
        tail = (result.stderr or result.stdout).strip().splitlines()[-3:]
        raise ValueError("openroad could not list the database: " + " | ".join(tail))
    return [line for line in lines if line.startswith(("master", "instance")) and WITHDRAWN.search(line)]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def collect(arguments):
    inputs = []
    problems = []
    for argument in arguments:
        if os.path.isdir(argument):
            found = []
            for root, _, names in os.walk(argument):
                for name in sorted(names):
                    path = os.path.join(root, name)
                    if kind_of(path):
                        found.append(path)
            if not found:
                problems.append(f"{argument}: no view in this folder")
            inputs.extend(sorted(found))
        elif not os.path.isfile(argument):
            problems.append(f"{argument}: no such file")
        elif not kind_of(argument):
            problems.append(f"{argument}: unknown kind of view")
        else:
            inputs.append(argument)
    return inputs, problems


def main(arguments):
    if not arguments:
        print("usage: check_no_256x64.py VIEW_OR_FOLDER...", file=sys.stderr)
        return 2
    inputs, problems = collect(arguments)
    hits = 0
    for path in inputs:
        kind = kind_of(path)
        try:
            if kind == "gds":
                found = scan_gds(path)
            elif kind == "odb":
                found = scan_odb(path)
            else:
                found = scan_text(path, kind)
        except (OSError, ValueError, UnicodeDecodeError, RuntimeError,
                subprocess.TimeoutExpired) as error:
            problems.append(f"{path}: unreadable: {error}")
            continue
        for item in found:
            print(f"HIT {path}: {item}")
        hits += len(found)
        print(f"read {path}: {len(found)} reference(s)")
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"check_no_256x64: {len(inputs)} view(s) read, {hits} reference(s), {len(problems)} unreadable")
    if problems:
        return 2
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
