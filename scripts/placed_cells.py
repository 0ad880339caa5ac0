#!/usr/bin/env python3
"""Placed instances of each level's final layout, written as runs/placed_cells.rst."""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

FAMILIES = [
    ("buffers", re.compile(r"sg13g2_buf_\d+$")),
    ("inverters", re.compile(r"sg13g2_inv_\d+$")),
    ("delay cells", re.compile(r"sg13g2_dlygate\w+$")),
    ("tie cells", re.compile(r"sg13g2_tie(hi|lo)$")),
]
ROWS = ["registers", "clock gates", "buffers", "inverters", "delay cells", "tie cells",
        "antenna diodes", "other logic"]
ASIDE = ["fill and decap", "taps"]
LEF_ASIDE = {"SPACER": "fill and decap", "WELLTAP": "taps"}


def fail(text):
    sys.exit(f"placed_cells: {text}")


def read_lef(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                    classes[macro] = ""
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words == ["END", macro]:
                    macro = None
    if not classes:
        fail(f"no MACRO in {', '.join(paths)}")
    return classes


def read_liberty(paths):
    """Register and clock gate cells: an ff or latch group, or an integrated clock gate."""
    registers = set()
    gates = set()
    for path in paths:
        cell = None
        depth = 0
        cell_depth = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                if cell:
                    if re.match(r"\s*(ff|latch)\s*\(", line):
                        registers.add(cell)
                    if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                        gates.add(cell)
                depth += line.count("{") - line.count("}")
                if cell and depth <= cell_depth:
                    cell = None
    if not registers:
        fail(f"no register cell in {', '.join(paths)}")
    return registers, gates


def read_def(path):
    """Masters of the COMPONENTS section; every component must be placed or fixed."""
    digest = hashlib.sha256()
    masters = Counter()
    declared = None
    die = None
    units = None
    statement = ""
    inside = False
    with open(path, "rb") as raw:
        data = raw.read()
    digest.update(data)
    for number, line in enumerate(data.decode().splitlines(), 1):
        text = line.strip()
        match = re.match(r"UNITS DISTANCE MICRONS\s+(\d+)\s*;$", text)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;$", text)
        if match:
            die = [int(v) for v in match.groups()]
        if not inside:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if text == "END COMPONENTS":
            inside = False
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}:{number}: cannot read component: {' '.join(words)}")
        if not ({"PLACED", "FIXED", "COVER"} & set(words)):
            fail(f"{path}:{number}: component {words[1]} is not placed")
        masters[words[2]] += 1
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS or no rectangular DIEAREA")
    if inside or statement:
        fail(f"{path}: COMPONENTS section does not end")
    if sum(masters.values()) != declared:
        fail(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters, digest.hexdigest(), [value / units for value in die]


def classify(masters, classes, registers, gates, macros, blocks):
    rows = Counter({name: 0 for name in ROWS + ASIDE})
    placed_macros = Counter()
    placed_blocks = Counter()
    for master, count in masters.items():
        if master in blocks:
            placed_blocks[master] += count
            continue
        if master in macros:
            placed_macros[master] += count
            continue
        if master not in classes:
            fail(f"master {master} is in no LEF and is no named macro or level")
        kind = classes[master].split()
        if kind[:1] != ["CORE"]:
            fail(f"master {master} has LEF class {classes[master]!r}, neither a standard cell nor a named macro")
        if kind[1:2] and kind[1] in LEF_ASIDE:
            rows[LEF_ASIDE[kind[1]]] += count
        elif kind[1:2] == ["ANTENNACELL"]:
            rows["antenna diodes"] += count
        elif kind[1:]:
            fail(f"master {master} has LEF class {classes[master]!r}, which this count does not know")
        elif master in registers:
            rows["registers"] += count
        elif master in gates:
            rows["clock gates"] += count
        else:
            for name, pattern in FAMILIES:
                if pattern.match(master):
                    rows[name] += count
                    break
            else:
                rows["other logic"] += count
    return rows, placed_macros, placed_blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="SRAM macro master name")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="level name and its final DEF, partition first")
    parser.add_argument("--source", required=True, help="commit or state that the layouts come from")
    args = parser.parse_args()

    classes = read_lef(args.lef)
    registers, gates = read_liberty(args.lib)
    names = [name for name, _ in args.level]
    levels = {}
    for name, path in args.level:
        try:
            masters, digest, die = read_def(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        rows, macros, blocks = classify(masters, classes, registers, gates, set(args.macro), set(names))
        levels[name] = (path, digest, die, rows, macros, blocks)

    # The die: the last level with every instance of the levels below it counted in full
    top = names[-1]
    die_rows = Counter(levels[top][3])
    die_macros = Counter(levels[top][4])
    expanded = Counter(levels[top][5])
    while expanded:
        block, count = expanded.popitem()
        _, _, _, rows, macros, blocks = levels[block]
        for key, value in rows.items():
            die_rows[key] += count * value
        for key, value in macros.items():
            die_macros[key] += count * value
        for key, value in blocks.items():
            expanded[key] += count * value
    die_text = " + ".join(
        [f"{count} x ``{block}``" for block, count in sorted(levels[top][5].items())] + [f"``{top}``"])

    out = [
        "Instances in the final layouts",
        "==============================",
        "",
        "Generated by ``scripts/placed_cells.py`` (``make placed-cells``) from the final",
        f"DEFs of {args.source}. Do not edit.",
        "",
        "Every component of each level's final DEF is counted by its master. Standard",
        "cells are those of the cell LEF. Fill and decap (LEF class CORE SPACER) and",
        "taps (CORE WELLTAP) are counted aside, and the standard-cell total leaves",
        "them out. Registers and clock gates are read from the Liberty, antenna diodes",
        "from the LEF class (CORE ANTENNACELL), and buffers, inverters, delay cells",
        "and tie cells by their cell families. A level's count leaves out the cells",
        "inside the blocks it places. The die column counts each placed block in full.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instances",
    ]
    out += [f"     - ``{name}``" for name in names]
    out += [f"     - die ({die_text})"]

    def row(label, values):
        return [f"   * - {label}"] + [f"     - {value:,}" for value in values]

    columns = [levels[name][3] for name in names] + [die_rows]
    for name in ROWS:
        out += row(name, [column[name] for column in columns])
    out += row("**standard cells placed**", [sum(column[n] for n in ROWS) for column in columns])
    for name in ASIDE:
        out += row(f"{name} (not counted)", [column[name] for column in columns])
    macro_columns = [levels[name][4] for name in names] + [die_macros]
    for macro in sorted(set().union(*macro_columns)):
        out += row(f"``{macro}``", [column[macro] for column in macro_columns])
    out += row("**SRAM macros**", [sum(column.values()) for column in macro_columns])
    for block in sorted(set().union(*[levels[name][5] for name in names])):
        out += row(f"``{block}``, placed as a block", [levels[name][5][block] for name in names])
        out += ["     - counted in full above"]

    out += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Level", "     - DEF",
            "     - SHA-256 (first 8)", "     - Die (um)"]
    for name in names:
        path, digest, die, _, _, _ = levels[name]
        size = f"{die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f}"
        out += [f"   * - ``{name}``", f"     - ``{path}``", f"     - ``{digest[:8]}``", f"     - {size}"]
    print("\n".join(out))


if __name__ == "__main__":
    main()
