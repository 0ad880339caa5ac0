#!/usr/bin/env python3
"""Counts instances of the cells that the kit update bans in each DEF; any one fails."""

import re
import sys

BANNED = ("sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_ebufn_2", "sg13g2_ebufn_4", "sg13g2_ebufn_8",
          "sg13g2_dlygate4sd1_1")


def count(path):
    counts = dict.fromkeys(BANNED, 0)
    components = 0
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    components += 1
                    if match.group(1) in counts:
                        counts[match.group(1)] += 1
    return components, counts


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: count_banned.py DEF...")
    failed = False
    for path in sys.argv[1:]:
        components, counts = count(path)
        if components == 0:
            print(f"FAIL {path}: no components read")
            failed = True
            continue
        total = sum(counts.values())
        detail = ", ".join(f"{cell} {n}" for cell, n in counts.items() if n)
        print(f"{'PASS' if total == 0 else 'FAIL'} {path}: {total} banned of {components} instances"
              + (f" ({detail})" if detail else ""))
        failed |= total > 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
