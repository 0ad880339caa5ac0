#!/usr/bin/env python3
"""Each ECO level's corner wires against the updated kit's: sign-off's rules and the flow's scaling."""

import argparse
import re
import sys
import tomllib
from decimal import Decimal

UPDATE = Decimal("1.12")
CORNER_FACTOR = {"slow": Decimal("1.12"), "typical": Decimal("1"), "fast": Decimal("0.88")}


def first_capacitance(path):
    """Capacitance of the first row of Metal1's table over the substrate."""
    with open(path) as rules:
        inside = False
        for line in rules:
            words = line.split()
            if line.strip() == "Metal 1 OVER 0":
                inside = True
            elif inside and len(words) == 4:
                return Decimal(words[2])
    raise SystemExit(f"{path}: no Metal 1 OVER 0 table")


def wire_scales(path):
    """The installed and the updated kit's wire_scale arrays of the flow's settings, in order."""
    text = open(path).read()
    arrays = re.findall(r"array set wire_scale \{(.*?)\n\s*\}", text, re.S)
    if len(arrays) != 2:
        raise SystemExit(f"{path}: {len(arrays)} wire_scale arrays, wants the installed and the updated kit's")
    return [{corner: Decimal(cap) for corner, cap, _ in re.findall(r"(\w+) \{(\S+) (\S+)\}", body)}
            for body in arrays]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--installed-rules", required=True)
    parser.add_argument("--kit-settings", required=True)
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()

    failures = 0
    nominal = first_capacitance(args.installed_rules)

    def check(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    for config in args.configs:
        with open(config, "rb") as file:
            corners = tomllib.load(file).get("corner", [])
        roles = {corner.get("role"): corner for corner in corners}
        check(set(roles) == set(CORNER_FACTOR), f"{config}: corners {sorted(map(str, roles))}")
        for role, factor in CORNER_FACTOR.items():
            if role not in roles or "rcx" not in roles[role]:
                check(False, f"{config}: {role} corner names no rules")
                continue
            ratio = first_capacitance(roles[role]["rcx"]) / nominal
            wanted = factor * UPDATE
            check(abs(ratio - wanted) < Decimal("1e-6"),
                  f"{config}: {role} rules at {ratio:.6f} times the installed capacitance, wants {wanted}")

    installed, updated = wire_scales(args.kit_settings)
    for role, factor in CORNER_FACTOR.items():
        check(installed.get(role) == factor and updated.get(role) == factor,
              f"{args.kit_settings}: {role} wires scaled {installed.get(role)} on the installed kit and "
              f"{updated.get(role)} on the updated kit's nominal rules, wants {factor} on both")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
