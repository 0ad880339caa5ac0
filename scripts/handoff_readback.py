#!/usr/bin/env python3
"""Compares the slack of each level timed from its hand-off views with its sign-off run's."""

import argparse
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
# Setup is judged at the slow corner and hold at the fast one
CHECKS = (("slow", "max", "setup"), ("fast", "min", "hold"))


class Missing(Exception):
    pass


def read_readback(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    slack = {}
    unannotated = None
    with open(path) as report:
        for line in report:
            found = re.match(r"worst slack (max|min) (-?\d+\.\d+)$", line.strip())
            if found:
                slack[found.group(1)] = float(found.group(2))
            found = re.match(r"unannotated drivers (\d+), driving nothing \d+$", line.strip())
            if found:
                unannotated = int(found.group(1))
    if set(slack) != {"max", "min"}:
        raise Missing(f"{path}: no worst slack for both max and min")
    if unannotated is None:
        raise Missing(f"{path}: no parasitic annotation count")
    return slack, unannotated


def read_signoff(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path) as report:
        return json.load(report)["figures"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--readback", required=True, help="folder of the read-back reports")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ns")
    parser.add_argument("databases", nargs="+")
    args = parser.parse_args()

    failed = []
    print(f"{'database':<15} {'corner':<6} {'mode':<6} {'check':<6} {'hand-off':>9} {'sign-off':>9} {'difference':>10}")
    for database in args.databases:
        try:
            figures = read_signoff(os.path.join(args.signoff, database, "report.json"))
        except (Missing, ValueError, KeyError) as error:
            failed.append(str(error))
            continue
        worst = {}
        for corner, delay, check in CHECKS:
            for mode in MODES:
                name = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                try:
                    slack, unannotated = read_readback(os.path.join(args.readback, f"{database}_{corner}_{mode}.txt"))
                    reference = figures[name]
                except Missing as error:
                    failed.append(str(error))
                    continue
                except KeyError:
                    failed.append(f"{database}: sign-off gives no {name}")
                    continue
                if unannotated:
                    failed.append(f"{database} {corner} {mode}: {unannotated} drivers without parasitics")
                difference = slack[delay] - reference
                print(f"{database:<15} {corner:<6} {mode:<6} {check:<6} {slack[delay]:>9.3f} {reference:>9.3f} "
                      f"{difference:>+10.3f}")
                if abs(difference) > args.limit:
                    failed.append(f"{database} {corner} {mode} {check}: {difference:+.3f} ns against sign-off")
                worst[check] = min(worst.get(check, slack[delay]), slack[delay])
        for check in ("setup", "hold"):
            if check in worst and f"{check}_slack_ns" in figures:
                print(f"{database:<15} {'worst':<6} {'both':<6} {check:<6} {worst[check]:>9.3f} "
                      f"{figures[check + '_slack_ns']:>9.3f} {worst[check] - figures[check + '_slack_ns']:>+10.3f}")

    for reason in failed:
        print(f"FAIL {reason}")
    print(f"handoff readback: {'FAIL' if failed else 'PASS'}, limit {args.limit:.3f} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
