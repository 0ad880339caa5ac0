#!/usr/bin/env python3
"""Timing paths of OpenSTA reports, stage by stage.

'pick' lists the worst paths of a report for flow/trace_paths.tcl to time again, and 'compare' sets
several timings of the same paths side by side.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ReportError(Exception):
    pass


def paths(path):
    """Each path of a report_checks file with its header and its lines, each marked arrival or required."""
    found = []
    current = None
    section = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if line.startswith("Startpoint:"):
                current = {"start": words[1], "end": None, "lines": [], "slack": None, "type": None,
                           "file": path, "line": number}
                found.append(current)
                section = "arrival"
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = words[1]
            elif line.startswith("Path Type:"):
                current["type"] = words[2]
            elif "slack (" in line:
                current["slack"] = float(words[0])
                current = None
            elif section == "summary" or not words or set(line.strip()) <= {"-"} or words[0] in ("Fanout", "Delay") \
                    or line.startswith(("Path Group:", " ")) and words[0].startswith("("):
                continue
            else:
                item = parse_line(words, path, number)
                item["section"] = section
                current["lines"].append(item)
                if item["text"] == "data arrival time":
                    section = "required"
                elif item["text"] == "data required time":
                    section = "summary"
    for item in found:
        if item["slack"] is None or item["end"] is None:
            raise ReportError(f"{path}:{item['line']}: path without an endpoint or a slack line")
    return found


def parse_line(words, path, number):
    """A pin line (numbers, an edge, a pin, a cell) or a named line (numbers and a text)."""
    for at, word in enumerate(words):
        if word in ("^", "v"):
            numbers = words[:at]
            if not all(NUMBER.match(n) for n in numbers) or not numbers:
                raise ReportError(f"{path}:{number}: pin line not understood: {' '.join(words)}")
            values = [float(n) for n in numbers]
            # A capture pin after the uncertainty lines carries its time alone
            item = {"pin": words[at + 1], "edge": word, "cell": " ".join(words[at + 2:]).strip("()"),
                    "delay": values[-2] if len(values) >= 2 else 0.0, "time": values[-1], "slew": None,
                    "cap": None, "text": ""}
            if len(values) >= 3:
                item["slew"] = values[-3]
            if len(values) >= 4:
                item["cap"] = values[-4]
            return item
    numbers = []
    for word in words:
        if NUMBER.match(word):
            numbers.append(float(word))
        else:
            break
    text = " ".join(words[len(numbers):])
    if not text:
        raise ReportError(f"{path}:{number}: line not understood: {' '.join(words)}")
    return {"pin": None, "text": text, "delay": numbers[0] if len(numbers) == 2 else None,
            "time": numbers[-1] if numbers else None}


def split(item):
    """Launch clock pins, data pins from the startpoint on, capture clock pins and the named lines."""
    start = item["start"]
    arrival = [i for i in item["lines"] if i["section"] == "arrival"]
    required = [i for i in item["lines"] if i["section"] == "required"]
    pins = [i for i in arrival if i["pin"]]
    data_from = None
    for at, pin in enumerate(pins):
        if pin["pin"] == start:
            data_from = at
            break
        if pin["pin"].startswith(start + "/") and at + 1 < len(pins) and pins[at + 1]["pin"].startswith(start + "/"):
            data_from = at + 1
            break
    if data_from is None:
        raise ReportError(f"{item['file']}:{item['line']}: startpoint {start} not found among the pins")
    named = {i["text"]: i for i in arrival + required if not i["pin"]}
    capture = [i for i in required if i["pin"]]
    return pins[:data_from], pins[data_from:], capture, named


def path_key(item):
    return f"{item['start']} -> {item['end']}"


def pick(args):
    chosen = []
    for report in args.reports:
        found = [p for p in paths(report) if p["type"] == args.type]
        found.sort(key=lambda p: p["slack"])
        seen = set()
        for item in found:
            if path_key(item) in seen:
                continue
            seen.add(path_key(item))
            chosen.append(item)
            if len(seen) >= args.count:
                break
    if not chosen:
        sys.exit(f"path_trace: no {args.type} path in {' '.join(args.reports)}")
    for item in chosen:
        launch, data, capture, named = split(item)
        if not data:
            sys.exit(f"path_trace: {item['file']}:{item['line']}: no data pins")
        through = [i["pin"] for i in data[1:-1] if "/" in i["pin"]]
        end = data[-1]
        edge = "rise" if end["edge"] == "^" else "fall"
        print("\t".join([args.type, data[0]["pin"], end["pin"], edge, " ".join(through), f"{item['slack']:.4f}"]))


def summary(item):
    launch, data, capture, named = split(item)
    wire = cell = 0.0
    for pin in data[1:]:
        # With input pins in the report, an input pin's delay is its wire's and an output pin's its cell's
        if is_input(pin):
            wire += pin["delay"]
        else:
            cell += pin["delay"]
    edge = next((i for i in item["lines"] if i["section"] == "required" and i["text"].startswith("clock ")
                 and i["text"].endswith("edge)")), None)
    if edge is None or not capture and item["end"].find("/") >= 0:
        raise ReportError(f"{item['file']}:{item['line']}: no capture clock edge or pins")
    checks = {k: v["delay"] for k, v in named.items()
              if k.startswith("library") or k in ("clock uncertainty", "clock reconvergence pessimism",
                                                    "output external delay")}
    return {"launch": data[0]["time"] - data[0]["delay"], "startpoint": data[0]["delay"], "cell": cell,
            "wire": wire, "capture": capture[-1]["time"] - edge["time"] if capture else 0.0, "checks": checks,
            "slack": item["slack"], "data": data}


def is_input(item):
    return item["cap"] is None and item["slew"] is not None


def worst(path):
    """The level's worst setup and hold slack that flow/trace_paths.tcl writes at the top of its report."""
    found = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
                found[words[1]] = float(words[2])
    if len(found) != 2:
        raise ReportError(f"{path}: no worst setup and hold lines")
    return found


def compare(args):
    names = args.names.split(",") if args.names else [f"run{n}" for n in range(len(args.reports))]
    if len(names) != len(args.reports) or len(names) < 2:
        sys.exit("path_trace: give two reports or more, and one name for each")
    runs = [{path_key(p): p for p in paths(report)} for report in args.reports]
    heads = "".join(f"{name:>10}" for name in names)
    print(f"level {'':<29}{heads}   last-first")
    levels = [worst(report) for report in args.reports]
    for kind in ("setup", "hold"):
        values = [level[kind] for level in levels]
        print(f"  worst {kind:<28}" + "".join(f"{v:10.4f}" for v in values) + f"   {values[-1] - values[0]:+8.4f}")
    keys = [k for k in runs[0] if all(k in run for run in runs[1:])]
    missing = [k for k in runs[0] if k not in keys]
    for key in missing:
        print(f"path {key}: not in every report")
    if not keys:
        sys.exit("path_trace: no path in every report")
    for key in keys:
        found = [summary(run[key]) for run in runs]
        print(f"path {key} ({runs[0][key]['type']})")
        rows = [("launch clock arrival", "launch"), ("startpoint clock to output", "startpoint"),
                ("data cell delay", "cell"), ("data wire delay", "wire"), ("capture clock arrival", "capture")]
        for label, field in rows:
            values = [item[field] for item in found]
            print(f"  {label:<34}" + "".join(f"{v:10.4f}" for v in values) + f"   {values[-1] - values[0]:+8.4f}")
        for name in sorted(set().union(*(item["checks"] for item in found))):
            values = [item["checks"].get(name, 0.0) for item in found]
            print(f"  {name:<34}" + "".join(f"{v:10.4f}" for v in values) + f"   {values[-1] - values[0]:+8.4f}")
        values = [item["slack"] for item in found]
        print(f"  {'slack':<34}" + "".join(f"{v:10.4f}" for v in values) + f"   {values[-1] - values[0]:+8.4f}")
        if args.stages:
            first, last = found[0], found[-1]
            print(f"  stages, {names[0]} against {names[-1]}: load pF, slew ns, delay ns and its change")
            others = {pin["pin"]: pin for pin in last["data"]}
            for pin in first["data"]:
                other = others.get(pin["pin"])
                if other is None:
                    print(f"    {pin['pin']:<64} only in {names[0]}")
                    continue
                load = lambda item: "" if item["cap"] is None else f"{item['cap']:.4f}"
                print(f"    {pin['pin']:<64} {load(pin):>7} {load(other):>7} {pin['slew']:7.4f} {other['slew']:7.4f} "
                      f"{pin['delay']:7.4f} {other['delay']:7.4f} {other['delay'] - pin['delay']:+7.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pick_parser = commands.add_parser("pick")
    pick_parser.add_argument("reports", nargs="+")
    pick_parser.add_argument("--type", choices=("max", "min"), required=True)
    pick_parser.add_argument("--count", type=int, default=1)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("reports", nargs="+")
    compare_parser.add_argument("--names", help="one name a report, separated by commas")
    compare_parser.add_argument("--stages", action="store_true")
    args = parser.parse_args()
    try:
        pick(args) if args.command == "pick" else compare(args)
    except (ReportError, OSError) as error:
        sys.exit(f"path_trace: {error}")


if __name__ == "__main__":
    main()
