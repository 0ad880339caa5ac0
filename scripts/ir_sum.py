#!/usr/bin/env python3
"""Adds the partition's and the top's static IR drop from their sign-off runs and holds each rail to 3%."""

import argparse
import json
import os
import re
import sys

LIMIT_PERCENT = 3.0
RAILS = ("VDD", "VSS")
POWER_RAIL = "VDD"
# Instances of the partition in the top, after the DEF's escapes are removed
PARTITION_INSTANCE = r"g_head\[\d+\]\.u_head"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


class Missing(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path) as text:
        return text.read()


def half_unit(number):
    """Half a unit in the last printed digit of a number such as 5.48e-04."""
    mantissa, _, exponent = number.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 0.5 * 10.0 ** (int(exponent or 0) - decimals)


def read_ir_log(path):
    """The key and value lines between the IR report's banners."""
    values = {}
    inside = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") and "IR report" in line:
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("#"):
            break
        match = re.fullmatch(r"(\w[\w ]*?)\s*:\s*(\S+)(?:\s+(\S+))?\s*", line)
        if not match:
            raise Missing(f"{path}:{number}: unparsed line in the IR report: {line!r}")
        values[match.group(1)] = (match.group(2), match.group(3))
    if not values:
        raise Missing(f"{path} has no IR report")
    return values


def read_level(folder, name, top_cell, rails, failures):
    """Worst drop of each rail from report.json, checked against the IR log of the same run."""
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise Missing(f"{report_path} is not JSON: {error}")
    failures.check(report.get("name") == name, f"{report_path} is the run of {report.get('name')}, wants {name}")
    failures.check(report.get("top") == top_cell, f"{report_path} is a run of cell {report.get('top')}, wants {top_cell}")
    layout = [f"{path} sha256 {digest[:12]}" for path, digest in report.get("inputs", {}).items()
              if path.endswith(".def")]
    print(f"INFO {name}: read {folder} (sign-off {report.get('version')}, verdict {report.get('verdict')}, "
          f"layout {', '.join(layout) or 'not named'})")

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise Missing(f"{report_path} holds no ir check")
    failures.check(ir.get("status") in ("pass", "fail"), f"{name} ir check status {ir.get('status')}")
    items = {item.get("name"): item for item in ir.get("items", [])}

    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{report_path} has no drop/{rail} item")
        match = re.fullmatch(r"([\d.eE+-]+) % \(at most ([\d.]+)\), ([\d.eE+-]+) mV at (.+)", item.get("text", ""))
        if not match:
            raise Missing(f"{report_path}: unparsed drop/{rail} item: {item.get('text')!r}")
        percent, millivolts, place = float(match.group(1)), float(match.group(3)), match.group(4)

        log_path = os.path.join(folder, "ir", f"{rail}.log")
        log = read_ir_log(log_path)
        for key in ("Net", "Supply voltage", "Worstcase IR drop"):
            if key not in log:
                raise Missing(f"{log_path} has no '{key}' line")
        failures.check(log["Net"][0] == rail, f"{log_path} is the report of net {log['Net'][0]}, wants {rail}")
        log_drop = log["Worstcase IR drop"][0]
        # Both are rounded, the report's text to its own last digit: 1.865 mV reads 1.87 there and
        # 1.86e-03 V in the log
        both_rounded = half_unit(log_drop) * 1000 + half_unit(match.group(3))
        failures.check(abs(float(log_drop) * 1000 - millivolts) <= both_rounded + 1e-9,
                       f"{name} {rail}: report.json's {millivolts} mV agrees with the log's {log_drop} V")
        drops[rail] = {"percent": percent, "millivolts": millivolts, "place": place,
                       "supply": float(log["Supply voltage"][0])}

    # Every share is of the power rail's supply
    supply = drops[POWER_RAIL]["supply"] if POWER_RAIL in drops else None
    if not supply:
        raise Missing(f"{name}: no supply voltage on {POWER_RAIL}")
    # A drop of exactly zero means that no current reached the net, which is no figure
    for rail, drop in drops.items():
        failures.check(drop["millivolts"] > 0, f"{name} {rail}: a drop above zero, {drop['millivolts']} mV")
        expected = drop["percent"] / 100 * supply * 1000
        failures.check(abs(drop["millivolts"] - expected) <= 0.01 * drop["millivolts"],
                       f"{name} {rail}: {drop['percent']}% and {drop['millivolts']} mV agree with {supply} V")
    return drops, supply


def feed_drops(folder, rails, supply, pattern):
    """The top's worst drop at the partitions' supply pins, where the voltage files list them."""
    feeds = {}
    for rail in rails:
        path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        if not os.path.isfile(path):
            return None, f"{path} is missing"
        worst = None
        with open(path) as table:
            header = table.readline().strip()
            if header != VOLTAGE_HEADER:
                raise Missing(f"{path}: unparsed header {header!r}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split(",")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    volts = float(fields[5])
                except ValueError:
                    raise Missing(f"{path}:{number}: unparsed line {line.strip()!r}")
                if not re.fullmatch(pattern, fields[0].replace("\\", "")):
                    continue
                millivolts = ((supply - volts) if rail == POWER_RAIL else volts) * 1000
                if worst is None or millivolts > worst[0]:
                    worst = (millivolts, f"{fields[0]} ({fields[3]}, {fields[4]})")
        if worst is None:
            return None, f"no partition pin in {path}"
        feeds[rail] = worst
    return feeds, None


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.items.append(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="sign-off output folder of erne_head")
    parser.add_argument("--top", required=True, help="sign-off output folder of erne_top")
    parser.add_argument("--partition-run", default="erne_head", help="the partition's sign-off configuration")
    parser.add_argument("--top-run", default="erne_top", help="the top's sign-off configuration")
    parser.add_argument("--rails", nargs="+", default=list(RAILS))
    args = parser.parse_args()
    failures = Failures()

    try:
        partition, partition_supply = read_level(args.partition, args.partition_run, "erne_head", args.rails, failures)
        top, top_supply = read_level(args.top, args.top_run, "erne_top", args.rails, failures)
        failures.check(partition_supply == top_supply,
                       f"one supply at both levels: {partition_supply} V and {top_supply} V")
        feeds, reason = feed_drops(args.top, args.rails, top_supply, PARTITION_INSTANCE)
    except Missing as error:
        failures.check(False, str(error))
        print(f"FAILED: {len(failures.items)} failures")
        sys.exit(1)

    if feeds is None:
        print(f"INFO the top's worst drop is used for each rail, because {reason}")
    supply_mv = partition_supply * 1000
    print(f"INFO supply {partition_supply:.3f} V, so {LIMIT_PERCENT}% is {LIMIT_PERCENT / 100 * supply_mv:.1f} mV")
    for rail in args.rails:
        inner = partition[rail]
        outer = top[rail]
        print(f"INFO {rail} partition {inner['millivolts']:.3f} mV ({inner['percent']:.4f}%) at {inner['place']}")
        print(f"INFO {rail} top worst {outer['millivolts']:.3f} mV ({outer['percent']:.4f}%) at {outer['place']}")
        top_mv = outer["millivolts"]
        if feeds is not None:
            top_mv, place = feeds[rail]
            print(f"INFO {rail} top at the partitions' pins {top_mv:.3f} mV ({top_mv / supply_mv:.4%}) at {place}")
        total = inner["millivolts"] + top_mv
        failures.check(total / supply_mv * 100 <= LIMIT_PERCENT,
                       f"{rail} partition {inner['millivolts']:.3f} mV + top {top_mv:.3f} mV = {total:.3f} mV, "
                       f"{total / supply_mv:.4%} of the supply, at most {LIMIT_PERCENT}%")

    print(f"{'FAILED' if failures.items else 'PASSED'}: {len(failures.items)} failures")
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
