#!/usr/bin/env python3
"""Spare cells of a placed or routed level: names, ties, open outputs and their reach to every register"""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_g(\d{3})_(?:(high|low)|([a-z0-9]+(?:_[a-z]+)?)_(\d+))$")


def read_lef(paths):
    """Size and pin directions of every macro"""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    """Placed components and the pins of every net"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    components = {}
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not place:
            raise SystemExit(f"check_spares: {match.group(1)} is not placed")
        components[match.group(1)] = (match.group(2), int(place.group(2)) / units, int(place.group(3)) / units,
                                      place.group(4))
    start = text.index("\nNETS")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = re.split(r"\s\+\s", match.group(2))[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, centre to centre")
    parser.add_argument("--tie-loads", type=int, required=True)
    parser.add_argument("--banned", nargs="*", default=[])
    args = parser.parse_args()

    macros = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    failures = []

    def centre(name):
        master, x, y, orientation = components[name]
        width, height = macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def direction(name, pin):
        master = components[name][0]
        if master not in macros or pin not in macros[master]["pins"]:
            raise SystemExit(f"check_spares: no LEF pin {master}/{pin}")
        return macros[master]["pins"][pin]["direction"]

    # Net of every instance pin, and the driver of every net
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            if inst not in components:
                raise SystemExit(f"check_spares: net {net} names {inst}, which is not a component")
            net_of[(inst, pin)] = net
            if direction(inst, pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def clock_root(inst, pin):
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None or net not in driver:
                return None
            inst, out = driver[net]
            if inst == "PIN":
                return out
            pins = macros[components[inst][0]]["pins"]
            pin = next((p for p in ("CLK", "A") if p in pins), None)
            if pin is None:
                return None
        return None

    # Spares by group
    groups = defaultdict(list)
    for name, (master, x, y, orientation) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            failures.append(f"{name}: not named spare_gNNN_KIND_N")
            continue
        groups[int(match.group(1))].append(name)
        if master in args.banned:
            failures.append(f"{name}: {master} is banned by the kit update")
    if not groups:
        failures.append("no spare cells")

    # A net that shares an instance's name breaks Verilog readers, which keep one namespace for both
    for net in nets:
        if net.startswith("spare_") and net in components:
            failures.append(f"{net}: a net with an instance's name")

    spare_kinds = defaultdict(list)
    spare_flops = defaultdict(list)
    tie_loads = {}
    for group, members in sorted(groups.items()):
        prefix = f"spare_g{group:03d}"
        ties = {}
        for side, master, pin in (("high", "sg13g2_tiehi", "L_HI"), ("low", "sg13g2_tielo", "L_LO")):
            name = f"{prefix}_{side}"
            if name not in components or components[name][0] != master:
                failures.append(f"{prefix}: no {master} named {name}")
                continue
            net = net_of.get((name, pin))
            ties[net] = name
            tie_loads[name] = len(nets.get(net, [])) - 1 if net else 0
        for name in members:
            master = components[name][0]
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                continue
            kind = SPARE.match(name).group(3)
            clock = None
            for pin, info in macros[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if net is not None and len(nets[net]) > 1:
                        failures.append(f"{name}/{pin}: output drives {net}, not open")
                elif pin == "CLK":
                    clock = clock_root(name, pin)
                    if clock is None:
                        failures.append(f"{name}/CLK: reaches no clock port")
                elif net is None or net not in ties:
                    failures.append(f"{name}/{pin}: not tied to {prefix}'s tie cells")
            if kind.startswith("dff_"):
                if clock:
                    spare_flops[clock].append(centre(name))
            else:
                spare_kinds[kind].append(centre(name))
    for name, loads in sorted(tie_loads.items()):
        if loads > args.tie_loads:
            failures.append(f"{name}: ties {loads} pins, more than {args.tie_loads}")

    # Every register finds each gate kind and a flop of its own clock within the reach
    registers = 0
    worst = Counter()
    worst_name = {}
    for name, (master, x, y, orientation) in components.items():
        if name.startswith("spare_") or master not in macros:
            continue
        pins = macros[master]["pins"]
        if "CLK" not in pins or not any(p in pins for p in ("Q", "Q_N")):
            continue
        registers += 1
        rx, ry = centre(name)
        clock = clock_root(name, "CLK")
        wanted = dict(spare_kinds)
        wanted[f"dff on {clock}"] = spare_flops.get(clock, [])
        for kind, places in wanted.items():
            distance = min((abs(rx - sx) + abs(ry - sy) for sx, sy in places), default=float("inf"))
            if distance > worst[kind]:
                worst[kind] = distance
                worst_name[kind] = name
            if distance > args.reach:
                failures.append(f"{name}: nearest spare {kind} {distance:.1f} um away, more than {args.reach:.1f}")
    if registers == 0:
        failures.append("no registers")

    # Count and area
    area = 0.0
    by_master = Counter()
    for members in groups.values():
        for name in members:
            master = components[name][0]
            width, height = macros[master]["size"]
            area += width * height
            by_master[master] += 1
    print(f"# {args.def_file}")
    print(f"groups {len(groups)}, cells {sum(by_master.values())}, area {area:.1f} um2, registers {registers}")
    for master, count in sorted(by_master.items()):
        print(f"{master:20s} {count:5d}")
    print(f"tie loads at most {max(tie_loads.values(), default=0)}")
    for kind in sorted(worst):
        print(f"farthest {kind:20s} {worst[kind]:7.1f} um from {worst_name[kind]}")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} faults, reach {args.reach:.1f} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
