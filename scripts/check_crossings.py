#!/usr/bin/env python3
"""Port paths between clk_ring and clk_core: the shipped SDC must bound them as the level's own SDC does."""

import argparse
import re
import sys

HEADER = re.compile(r"(\w+) (max|min) (\w+) -> (\w+): (\d+) port paths$")
PATH = re.compile(r"(port_to_register|register_to_port|port_to_port) (\S+) (\S+) (-?\d+\.\d+)$")
TOTAL = re.compile(r"port paths between clk_ring and clk_core: (\d+)$")
# Slack printed to 1 ps by both sessions
SLACK_TOLERANCE = 0.0015


class Unreadable(Exception):
    pass


def read_report(path):
    """Each group's port paths, keyed by corner, delay and clocks, each path with its slack."""
    groups = {}
    group = None
    total = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        header = HEADER.match(text)
        path = PATH.match(text)
        if header:
            group = header.group(1, 2, 3, 4)
            groups[group] = {"count": int(header.group(5)), "paths": {}}
        elif path:
            if group is None:
                raise Unreadable(f"{path}:{number}: path before any group")
            groups[group]["paths"][path.group(1, 2, 3)] = float(path.group(4))
        elif TOTAL.match(text):
            total = int(TOTAL.match(text).group(1))
        elif text.startswith("all max endpoints"):
            continue
        else:
            raise Unreadable(f"{path}:{number}: line not understood: {text}")
    if total is None:
        raise Unreadable(f"{path}: no total, the session did not finish")
    for key, entry in groups.items():
        if entry["count"] != len(entry["paths"]):
            raise Unreadable(f"{path}: {' '.join(key)} counts {entry['count']} paths and lists {len(entry['paths'])}")
    if total != sum(entry["count"] for entry in groups.values()):
        raise Unreadable(f"{path}: total {total} is not the sum of the groups")
    if len(groups) != 8:
        raise Unreadable(f"{path}: {len(groups)} groups, not 2 corners x 2 delays x 2 directions")
    return groups


def compare(source, shipped):
    failures = []
    for key in sorted(set(source) | set(shipped)):
        label = " ".join(key)
        ours = source.get(key, {"paths": {}})["paths"]
        theirs = shipped.get(key, {"paths": {}})["paths"]
        for path in sorted(set(ours) - set(theirs)):
            failures.append(f"{label}: {' '.join(path)} is bounded by the level's SDC and missing with the shipped one")
        for path in sorted(set(theirs) - set(ours)):
            failures.append(f"{label}: {' '.join(path)} appears with the shipped SDC only, slack {theirs[path]:.3f}")
        for path in sorted(set(ours) & set(theirs)):
            if abs(ours[path] - theirs[path]) > SLACK_TOLERANCE:
                failures.append(f"{label}: {' '.join(path)} slack {ours[path]:.3f} with the level's SDC, "
                                f"{theirs[path]:.3f} with the shipped one")
        print(f"{label}: {len(ours)} port paths with the level's SDC, {len(theirs)} with the shipped one")
    return failures


def unbind(source, target, start, end):
    """A copy of an SDC without the bound and the hold exception from one clock to the other."""
    text = open(source).read()
    block = re.compile(r"^set_(max_delay|false_path)[^\n]*\\\n\s*-from \[get_clocks \{" + start +
                       r"\}\]\\\n\s*-to \[get_clocks \{" + end + r"\}\][^\n]*\n", re.M)
    text, removed = block.subn("", text)
    if removed != 2:
        sys.exit(f"check_crossings: {removed} exceptions from {start} to {end} in {source}, not 2")
    open(target, "w").write(text)
    print(f"check_crossings: {target} has no bound from {start} to {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("source", help="report with the level's own SDC")
    check.add_argument("shipped", help="report with the shipped SDC")
    broken = commands.add_parser("unbind")
    broken.add_argument("sdc")
    broken.add_argument("target")
    broken.add_argument("--from", dest="start", required=True)
    broken.add_argument("--to", dest="end", required=True)
    args = parser.parse_args()

    if args.command == "unbind":
        unbind(args.sdc, args.target, args.start, args.end)
        return
    try:
        source = read_report(args.source)
        shipped = read_report(args.shipped)
    except Unreadable as error:
        sys.exit(f"check_crossings: FAIL, {error}")
    failures = compare(source, shipped)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    total = sum(len(entry["paths"]) for entry in source.values())
    print(f"check_crossings: {'FAIL' if failures else 'PASS'}, {total} port paths between the clocks, "
          f"{len(failures)} differences ({args.shipped})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
