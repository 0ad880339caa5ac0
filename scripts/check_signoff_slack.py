#!/usr/bin/env python3
"""Compares a level's routed worst slacks with the figures of its sign-off run, mode by mode."""

import argparse
import json
import re
import sys

SLACK_LINE = re.compile(r"^worst slack (max|min) (-?\d+(\.\d+)?)$")


class CheckError(Exception):
    pass


def own_slacks(path):
    """Worst setup and hold slack of a stage's slack report."""
    found = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("tns "):
                continue
            match = SLACK_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: line not understood: {line}")
            found["setup" if match.group(1) == "max" else "hold"] = float(match.group(2))
    if set(found) != {"setup", "hold"}:
        raise CheckError(f"{path}: no worst setup or hold slack")
    return found


def signoff_slacks(path, mode):
    """Sign-off's worst setup and hold slack of one mode over its corners, and the period."""
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    period = figures.get("period_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        raise CheckError(f"{path}: no period_ns")
    found = {}
    for kind in ("setup", "hold"):
        pattern = re.compile(rf"^{kind}_slack_{mode}_(.+)_ns$")
        values = {pattern.match(k).group(1): v for k, v in figures.items() if pattern.match(k)}
        if not values or not all(isinstance(v, (int, float)) for v in values.values()):
            raise CheckError(f"{path}: no {kind} slack figures for mode {mode}")
        corner = min(values, key=values.get)
        found[kind] = (values[corner], corner)
    return found, period


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("MODE", "SLACK_REPORT"), required=True,
                        help="a mode and the routed stage's slack report in it")
    parser.add_argument("--share", type=float, required=True, help="largest difference, as a share of the period")
    args = parser.parse_args()
    failed = 0
    try:
        for mode, slack_report in args.mode:
            own = own_slacks(slack_report)
            signoff, period = signoff_slacks(args.report, mode)
            bound = args.share * period
            for kind in ("setup", "hold"):
                value, corner = signoff[kind]
                difference = own[kind] - value
                verdict = "PASS" if abs(difference) <= bound else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} {mode} {kind}: flow {own[kind]:+.3f} ns, sign-off {value:+.3f} ns ({corner}), "
                      f"difference {difference:+.3f} ns, bound {bound:.3f} ns")
    except (CheckError, OSError, ValueError) as error:
        sys.exit(f"check_signoff_slack: {error}")
    if failed:
        sys.exit(f"check_signoff_slack: {failed} slack(s) further from sign-off's than the bound")


if __name__ == "__main__":
    main()
