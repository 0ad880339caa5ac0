#!/usr/bin/env python3
"""Clock insertion delay and skew of a level, or of the flat chip, against the specification's bounds."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="clock arrival reports of flow/clock_arrivals.tcl")
parser.add_argument("--max-skew", type=float, required=True, help="register skew of one clock, ns")
parser.add_argument("--max-insertion", type=float, required=True, help="latest register arrival, ns")
parser.add_argument("--macro-report", action="append", default=[],
                    help="a level's STAGE_macro_clocks.rpt: each SRAM's clock against its read-data flops")
parser.add_argument("--advance", nargs=3, action="append", default=[], metavar=("PATTERN", "LEAST", "MOST"),
                    help="lead of the SRAMs whose instance matches PATTERN, ns")
args = parser.parse_args()

ROW = re.compile(r"^(\S+)\s+(registers|macros|blocks)\s+(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
failed = False


def judge(ok, text):
    global failed
    print(("PASS " if ok else "FAIL ") + text)
    failed |= not ok


for report in args.reports:
    path = Path(report)
    if not path.exists():
        judge(False, f"{report}: no report")
        continue
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("clock "):
        judge(False, f"{report}: no header line")
        continue
    rows = {}
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            judge(False, f"{report}: unparsed line '{line}'")
            continue
        clock, kind, corner, count, low, high, skew = match.groups()
        rows[(clock, kind)] = (corner, int(count), float(low), float(high), float(skew))
    if not any(kind == "registers" for _, kind in rows):
        judge(False, f"{report}: no clock reaches a register")
        continue

    for (clock, kind), (corner, count, low, high, skew) in sorted(rows.items()):
        if kind == "blocks":
            print(f"INFO {report}: {clock} at {corner} reaches {count} partition clock pins at {low:.3f} to {high:.3f} ns")
        if kind != "registers":
            continue
        where = f"{report}: {clock} at {corner}, {count} registers"
        judge(skew <= args.max_skew, f"{where}, skew {skew:.3f} ns, at most {args.max_skew:.3f}")
        judge(high <= args.max_insertion,
              f"{where}, insertion {low:.3f} to {high:.3f} ns, at most {args.max_insertion:.3f}")

# Each SRAM's clock pin against the mean arrival at the flops that take its read data
for report in args.macro_report:
    path = Path(report)
    if not path.exists():
        judge(False, f"{report}: no report")
        continue
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("macro "):
        judge(False, f"{report}: no header line")
        continue
    for line in lines[1:]:
        fields = line.split()
        try:
            name, clock, flops, advance = fields[0], *map(float, fields[1:])
        except ValueError:
            judge(False, f"{report}: unparsed line '{line}'")
            continue
        bounds = [(float(least), float(most)) for pattern, least, most in args.advance
                  if fnmatch.fnmatchcase(name, pattern)]
        if not bounds:
            judge(False, f"{report}: no bound given for {name}")
            continue
        least, most = bounds[0]
        judge(least <= advance <= most,
              f"{report}: {name} clocked {advance:.3f} ns ahead of its read-data flops, within {least:.3f} to {most:.3f}")

sys.exit(1 if failed else 0)
