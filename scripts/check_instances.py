#!/usr/bin/env python3
"""Compares every instance of a DEF with its start: master, place, orientation and status."""

import argparse
import re
import sys

STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    """Instance name to (master, status, x, y, orientation), from the COMPONENTS section."""
    found = {}
    declared = None
    statement = ""
    inside = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        sys.exit(f"check_instances: {path}:{number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            parts = text.split()
            if len(parts) < 3 or parts[0] != "-":
                sys.exit(f"check_instances: {path}:{number}: cannot read '{text[:120]}'")
            name, master = parts[1], parts[2]
            place = PLACE.search(text)
            if place:
                state = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
            elif "UNPLACED" in parts:
                state = (master, "UNPLACED", None, None, None)
            else:
                sys.exit(f"check_instances: {path}:{number}: no placement in '{text[:120]}'")
            if name in found:
                sys.exit(f"check_instances: {path}:{number}: {name} twice")
            found[name] = state
    if declared is None:
        sys.exit(f"check_instances: {path}: no COMPONENTS section")
    if statement.strip():
        sys.exit(f"check_instances: {path}: COMPONENTS ends inside a statement")
    if len(found) != declared:
        sys.exit(f"check_instances: {path}: COMPONENTS {declared} declared, {len(found)} read")
    return found


def describe(state):
    master, status, x, y, orientation = state
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ({x} {y}) {orientation}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF at the start of the stage")
    parser.add_argument("final", help="DEF after the stage")
    parser.add_argument("--list", type=int, default=20, help="differences to list")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)

    differences = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            differences.append(f"removed {name}: {describe(start[name])}")
        elif name not in start:
            differences.append(f"added {name}: {describe(final[name])}")
        elif start[name] != final[name]:
            differences.append(f"changed {name}: {describe(start[name])} -> {describe(final[name])}")

    print(f"start {args.start}: {len(start)} instances")
    print(f"final {args.final}: {len(final)} instances")
    for line in differences[:args.list]:
        print(line)
    if len(differences) > args.list:
        print(f"... and {len(differences) - args.list} more")
    if differences:
        print(f"FAIL {len(differences)} instances differ in master, place, orientation or status")
        return 1
    print("PASS every instance has its start's master, place, orientation and status")
    return 0


if __name__ == "__main__":
    sys.exit(main())
