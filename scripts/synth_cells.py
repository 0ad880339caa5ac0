#!/usr/bin/env python3
"""Cells and area of each unit after synthesis, written as runs/synth_cells.rst."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+([^\s(]+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")


def read_liberty(paths):
    areas = {}
    registers = set()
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
                    area = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                    if area and cell not in areas:
                        areas[cell] = float(area.group(1))
                    if re.match(r"\s*(ff|latch)\s*\(", line):
                        registers.add(cell)
                depth += line.count("{") - line.count("}")
                if cell and depth <= cell_depth:
                    cell = None
    return areas, registers


def read_netlist(path):
    """Instances of each module as (type, name) pairs."""
    modules = defaultdict(list)
    current = None
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//")[0]
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current]
                statement = ""
                continue
            if current is None:
                continue
            statement += line
            if ";" not in line:
                continue
            text = statement.strip()
            statement = ""
            if text.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(text)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2).strip().lstrip("\\")))
    return modules


def tally(module, modules, areas, registers, memo):
    """Cells, registers and area below a module, standard cells only."""
    if module in memo:
        return memo[module]
    cells = regs = 0
    area = 0.0
    for kind, _ in modules.get(module, []):
        if kind in modules:
            sub = tally(kind, modules, areas, registers, memo)
            cells += sub[0]
            regs += sub[1]
            area += sub[2]
        elif kind in areas:
            cells += 1
            regs += kind in registers
            area += areas[kind]
    memo[module] = (cells, regs, area)
    return memo[module]


def level_rows(top, hierarchical, flat, areas, registers):
    modules = read_netlist(hierarchical)
    if top not in modules:
        sys.exit(f"synth_cells: {hierarchical} has no module {top}")
    memo = {}
    rows = []
    glue = [0, 0, 0.0]
    for kind, name in modules[top]:
        if kind in modules:
            cells, regs, area = tally(kind, modules, areas, registers, memo)
            rows.append((name, kind, cells, regs, area))
            for sub_kind, sub_name in modules[kind]:
                if sub_kind in modules:
                    cells, regs, area = tally(sub_kind, modules, areas, registers, memo)
                    rows.append((f"{name}.{sub_name}", sub_kind, cells, regs, area))
        elif kind in areas:
            glue[0] += 1
            glue[1] += kind in registers
            glue[2] += areas[kind]
    rows.append(("(glue logic of the level)", top, glue[0], glue[1], glue[2]))
    total = tally(top, modules, areas, registers, memo)

    flat_modules = read_netlist(flat)
    if top not in flat_modules:
        sys.exit(f"synth_cells: {flat} has no module {top}")
    flat_total = tally(top, {top: flat_modules[top]}, areas, registers, {})
    macros = defaultdict(int)
    kinds = defaultdict(int)
    for kind, _ in flat_modules[top]:
        if kind not in areas:
            macros[kind] += 1
        elif BUFFER.match(kind):
            kinds["buffers"] += 1
        elif TIE.match(kind):
            kinds["tie cells"] += 1
    return rows, total, flat_total + (kinds["buffers"], kinds["tie cells"]), macros


def digest(path):
    with open(path, "rb") as netlist:
        return hashlib.sha256(netlist.read()).hexdigest()[:8]


def table(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Module",
        "     - Cells",
        "     - Registers",
        "     - Area (um2)",
    ]
    for name, kind, cells, regs, area in rows:
        lines += [
            f"   * - ``{name}``",
            f"     - ``{kind}``",
            f"     - {cells:,}",
            f"     - {regs:,}",
            f"     - {area:,.0f}",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("TOP", "HIERARCHICAL", "FLAT"),
                        help="level name, its netlist with every module kept, and its flat netlist")
    parser.add_argument("--source", required=True, help="commit or state that the netlists come from")
    args = parser.parse_args()

    areas, registers = read_liberty(args.lib)
    out = [
        "Cells after synthesis",
        "=====================",
        "",
        "Generated by ``scripts/synth_cells.py`` (``make synth-cells``) from the netlists",
        f"of {args.source}. Do not edit.",
        "",
        "A cell is an instance of a standard cell of the slow Liberty, buffers and tie",
        "cells included. SRAM macros are listed apart and not counted, and the top's",
        "count leaves out the cells inside its ``erne_head`` partitions. Areas are the",
        "Liberty's, standard cells only. All figures are taken before the scan swap,",
        "the port buffers, timing repair and the clock tree.",
        "",
        "Each unit is counted in a synthesis that keeps every module, so that its",
        "cells can be told apart. Optimization stops at the kept module boundaries,",
        "so these totals run a little above the flat netlist's. The layout takes the",
        "flat netlist, whose totals follow each table.",
    ]
    flats = {}
    names = [top for top, _, _ in args.level]
    for top, hierarchical, flat in args.level:
        rows, total, flat_total, macros = level_rows(top, hierarchical, flat, areas, registers)
        flats[top] = (flat_total, macros)
        out += ["", f"``{top}``", "-" * (len(top) + 4), ""]
        out += table(rows)
        out += [
            "",
            f"With every module kept, ``{top}`` has {total[0]:,} cells ({total[1]:,} registers)",
            f"in {total[2]:,.0f} um2. The flat netlist has {flat_total[0]:,} cells",
            f"({flat_total[1]:,} registers) in {flat_total[2]:,.0f} um2, of which {flat_total[3]:,} are",
            f"buffers and {flat_total[4]:,} tie cells. Netlists: ``{hierarchical}`` (SHA-256",
            f"``{digest(hierarchical)}``) and ``{flat}`` (``{digest(flat)}``).",
        ]
        if macros:
            listed = ", ".join(f"{count} x ``{kind}``" for kind, count in sorted(macros.items()))
            out += [f"Macros and blocks, not counted: {listed}."]

    # The die: the last level with every level it places counted in full
    top = names[-1]
    totals = list(flats[top][0])
    terms = []
    for block, count in sorted(flats[top][1].items()):
        if block in flats:
            terms.append(f"{count} x ``{block}``")
            for index, value in enumerate(flats[block][0]):
                totals[index] += count * value
    if terms:
        terms.append(f"``{top}``")
        out += [
            "",
            "Die",
            "---",
            "",
            f"With every partition counted in full, the flat netlists give",
            f"{' + '.join(terms)} = {totals[0]:,} cells ({totals[1]:,} registers)",
            f"in {totals[2]:,.0f} um2, of which {totals[3]:,} are buffers and {totals[4]:,} tie cells.",
            f"Without buffers and tie cells that is {totals[0] - totals[3] - totals[4]:,} cells.",
        ]
    print("\n".join(out))


if __name__ == "__main__":
    main()
