#!/usr/bin/env python3
"""Compares the capacitance and resistance of the same nets in two SPEF files."""

import argparse
import sys

from spef_corner import SpefError, nets


def read(path):
    found = {}
    for net in nets(path):
        found[net["name"]] = net
    if not found:
        raise SpefError(f"{path}: no nets")
    return found


def quantiles(values):
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return values[0], pick(0.01), pick(0.5), pick(0.99), values[-1]


def ratio_line(label, pairs):
    pairs = [(a, b) for a, b in pairs if a > 0.0 and b > 0.0]
    if not pairs:
        return f"{label:<22} no net with both values above zero"
    low, p1, median, p99, high = quantiles([b / a for a, b in pairs])
    total = sum(b for _, b in pairs) / sum(a for a, _ in pairs)
    return (f"{label:<22} nets {len(pairs):>7}  sum {total:.4f}  min {low:.4f}  1% {p1:.4f}  median {median:.4f}"
            f"  99% {p99:.4f}  max {high:.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--within", type=float, help="fail unless every net's total capacitance and resistance"
                        " agree to this share, with the same nets on both sides")
    args = parser.parse_args()
    try:
        reference = read(args.reference)
        other = read(args.other)
    except (SpefError, OSError, ValueError) as error:
        sys.exit(f"spef_compare: {error}")

    shared = sorted(set(reference) & set(other))
    print(f"reference {args.reference}: {len(reference)} nets")
    print(f"other     {args.other}: {len(other)} nets")
    print(f"shared {len(shared)}, only in reference {len(set(reference) - set(other))}, "
          f"only in other {len(set(other) - set(reference))}")
    if not shared:
        sys.exit("spef_compare: no net in common")
    print("ratios other / reference, per net")
    pairs = [(reference[name], other[name]) for name in shared]
    print(ratio_line("total capacitance", [(a["total"], b["total"]) for a, b in pairs]))
    print(ratio_line("ground capacitance", [(a["ground"], b["ground"]) for a, b in pairs]))
    print(ratio_line("coupling capacitance", [(a["coupling"], b["coupling"]) for a, b in pairs]))
    print(ratio_line("resistance", [(sum(a["res"]), sum(b["res"])) for a, b in pairs]))
    same_count = sum(len(a["res"]) == len(b["res"]) for a, b in pairs)
    print(f"nets with as many resistors on both sides: {same_count} of {len(pairs)}")

    # Resistors of one value, such as a via or pin access, show as peaks
    for label, side in (("reference", reference), ("other", other)):
        values = {}
        for name in shared:
            for ohms in side[name]["res"]:
                values[round(ohms, 3)] = values.get(round(ohms, 3), 0) + 1
        common = sorted(values.items(), key=lambda item: -item[1])[:4]
        total = sum(values.values())
        print(f"most common resistor values, {label}: "
              + ", ".join(f"{ohms:g} ohm x {count}" for ohms, count in common) + f" of {total}")

    if args.within is not None:
        within(reference, other, shared, args.within)


def within(reference, other, shared, limit):
    if len(shared) != len(reference) or len(shared) != len(other):
        sys.exit("spef_compare: the files hold different nets")
    worst = (0.0, None, None)
    for name in shared:
        for label, before, after in (("total capacitance", reference[name]["total"], other[name]["total"]),
                                     ("resistance", sum(reference[name]["res"]), sum(other[name]["res"]))):
            if before == after:
                continue
            share = abs(after / before - 1) if before else float("inf")
            if share > worst[0]:
                worst = (share, name, label)
    if worst[0] > limit:
        sys.exit(f"spef_compare: {worst[1]} {worst[2]} differs by {worst[0]:.3g}, more than {limit:g}")
    print(f"spef_compare: every net within {limit:g}, largest difference {worst[0]:.3g}")


if __name__ == "__main__":
    main()
