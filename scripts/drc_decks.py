#!/usr/bin/env python3
"""Time, memory and markers of each DRC deck in a sign-off run's drc folder."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from datetime import datetime
from pathlib import Path

STAMP = re.compile(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d) \+0000: Memory Usage \((\d+)K\) : (.*)$")
RULE = re.compile(r"^Executing rule (\S+)$")
DONE = re.compile(r"completed in ([0-9.]+) seconds")
TABLES = re.compile(r"-rd '?tables=([^']*)'?")
EXTRA_RULE = re.compile(r"^Rule (\S+): (\d+) error\(s\)$")


def parse_deck(command_file):
    log = command_file.with_suffix("")
    deck = log.stem
    command = command_file.read_text()
    tables = TABLES.search(command)
    script = re.search(r"klayout -b -r (\S+)", command)
    entry = {
        "deck": deck,
        "script": Path(script.group(1)).name if script else "?",
        "tables": tables.group(1) if tables else "",
        "start": None, "end": None, "seconds": None, "peak_gb": 0.0,
        "rules": [], "rule_seconds": {}, "last": "", "markers": None, "state": "not started",
    }
    if not log.exists():
        return entry

    previous = None
    for line in log.read_text(errors="replace").splitlines():
        extra = EXTRA_RULE.match(line)
        if extra:
            entry["rules"].append(extra.group(1))
            continue
        stamp = STAMP.match(line)
        if not stamp:
            continue
        when = datetime.strptime(stamp.group(1), "%Y-%m-%d %H:%M:%S")
        entry["peak_gb"] = max(entry["peak_gb"], int(stamp.group(2)) / 1e6)
        entry["start"] = entry["start"] or when
        entry["last"] = stamp.group(3)
        if previous:
            name, began = previous
            entry["rule_seconds"][name] = entry["rule_seconds"].get(name, 0) + (when - began).total_seconds()
            previous = None
        rule = RULE.match(stamp.group(3))
        if rule:
            entry["rules"].append(rule.group(1))
            previous = (rule.group(1), when)
        done = DONE.search(stamp.group(3))
        if done:
            entry["end"] = when
            entry["seconds"] = float(done.group(1))

    report = log.parent / (deck + ".lyrdb")
    if entry["seconds"] is None:
        entry["state"] = "not ended" if entry["start"] else "no output"
    elif not report.exists():
        entry["state"] = "no report"
    else:
        items = ElementTree.parse(report).getroot().find("items")
        if items is None:
            entry["state"] = "report without items"
        else:
            entry["markers"] = len(items)
            entry["state"] = "ended"
    return entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a sign-off run's drc folder")
    parser.add_argument("--rules", type=int, default=3, help="slowest rules to list for each deck")
    args = parser.parse_args()

    folder = Path(args.folder)
    commands = sorted(folder.glob("*.log.cmd"))
    if not commands:
        sys.exit(f"drc_decks: no deck command in {folder}")

    failed = False
    print(f"| Deck | Script | Tables or rules | Seconds | Peak GB | Markers | Slowest rules (s) |")
    print(f"|---|---|---|---|---|---|---|")
    for command in commands:
        entry = parse_deck(command)
        slowest = sorted(entry["rule_seconds"].items(), key=lambda item: -item[1])[:args.rules]
        rules = entry["rules"]
        what = entry["tables"] or (" ".join(rules) if len(rules) <= 8 else f"{len(rules)} rules") or "?"
        seconds = f"{entry['seconds']:.0f}" if entry["seconds"] is not None else entry["state"]
        markers = entry["markers"] if entry["markers"] is not None else entry["state"]
        rules = ", ".join(f"{name} {time:.0f}" for name, time in slowest)
        if entry["state"] != "ended":
            failed = True
            rules = (rules + "; " if rules else "") + f"last line: {entry['last'] or 'none'}"
        print(f"| {entry['deck']} | {entry['script']} | {what} | {seconds} | {entry['peak_gb']:.2f} | {markers} | {rules} |")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
