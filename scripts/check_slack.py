#!/usr/bin/env python3
"""Placed setup slack of each level against zero, unless tb/pending lists the level's miss."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="build/LEVEL/reports/4_place_slack.rpt")
parser.add_argument("--pending", default="tb/pending")
args = parser.parse_args()

pending = set()
if Path(args.pending).exists():
    for line in Path(args.pending).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

failed = False
for report in args.reports:
    path = Path(report)
    level = path.parent.parent.name
    # A missing or unreadable report is a failure, never a pass
    if not path.exists():
        print(f"FAIL {level}: no report {report}")
        failed = True
        continue
    match = re.search(r"^worst slack max (-?[0-9.]+)$", path.read_text(), re.M)
    if not match:
        print(f"FAIL {level}: no 'worst slack max' line in {report}")
        failed = True
        continue
    slack = float(match.group(1))
    key = f"{level}:placed_setup"
    if slack >= 0:
        print(f"PASS {level}: placed setup slack {slack:+.3f} ns")
    elif key in pending:
        print(f"OPEN {level}: placed setup slack {slack:+.3f} ns, listed as {key}")
    else:
        print(f"FAIL {level}: placed setup slack {slack:+.3f} ns, not listed in {args.pending}")
        failed = True

# Hold is repaired after the clock tree, so placement does not judge it
sys.exit(1 if failed else 0)
