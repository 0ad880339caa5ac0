#!/usr/bin/env python3
"""Copy a flat netlist with some outputs turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"{arguments.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"{arguments.netlist}: no port {port}")
        names.remove(port)
    new_header = ",\n    ".join(names)
    text = text[:header.start(1)] + new_header + text[header.end(1):]

    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{arguments.netlist}: no output declaration of {port}")

    with open(arguments.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
