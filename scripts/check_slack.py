#!/usr/bin/env python3
"""Setup (and with --hold, hold) slack of a stage's report against zero, unless tb/pending lists the miss."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="build/LEVEL/reports/STAGE_slack.rpt")
parser.add_argument("--hold", action="store_true", help="judge hold too (after the clock tree)")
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
    stage = path.name[: -len("_slack.rpt")]
    kinds = [("setup", "max")] + ([("hold", "min")] if args.hold else [])
    for kind, delay in kinds:
        match = re.search(rf"^worst slack {delay} (-?[0-9.]+)$", path.read_text(), re.M)
        if not match:
            print(f"FAIL {level}: no 'worst slack {delay}' line in {report}")
            failed = True
            continue
        slack = float(match.group(1))
        key = f"{level}_{stage}_{kind}"
        if slack >= 0:
            print(f"PASS {level} {stage}: {kind} slack {slack:+.3f} ns")
        elif key in pending:
            print(f"OPEN {level} {stage}: {kind} slack {slack:+.3f} ns, listed as {key}")
        else:
            print(f"FAIL {level} {stage}: {kind} slack {slack:+.3f} ns, not listed in {args.pending}")
            failed = True

# Placement does not judge hold: it is repaired after the clock tree
sys.exit(1 if failed else 0)
