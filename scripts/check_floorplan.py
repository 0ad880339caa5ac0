#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# Utilization of a partition's placement area, before the clock tree
TARGET_UTILIZATION = 0.62
# Placement moves the figure a little from the outline's estimate
UTILIZATION_TOLERANCE = 0.02
# Channels without standard cells, between macros or from a macro to the core edge
PLAIN_CHANNEL_LIMIT = 40.0
# Die outline, um2
DIE_AREA_LIMIT = 7.0e6
MAX_CHAIN = 600
PARTITION_TOP_LAYER = "Metal5"
TOP_TOP_LAYER = "TopMetal1"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# DEF orientations
R0, MX, MY, R180 = "N", "FS", "FN", "S"
NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.items.append(text)


def read_settings(path):
    """Plain 'set name value' lines of a settings file."""
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                values[match.group(1)] = value
    return values


def read_lef_sizes(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, directions


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "blockages": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), words[2]))
                elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) ", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                design["components"][name] = (master, place)
            elif section == "PINS":
                text_line = " ".join(words)
                layer = re.search(r"\+ LAYER (\w+)", text_line)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text_line)
                special = "+ SPECIAL" in text_line
                design["pins"][words[1]] = (layer.group(1) if layer else None,
                                            (int(place.group(2)), int(place.group(3))) if place else None,
                                            special)
            elif section == "NETS":
                name = words[1]
                connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
                design["nets"][name] = connections
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", " ".join(words)):
                    design.setdefault("signal_layers", set()).add(layer)
            elif section == "SPECIALNETS":
                text_line = " ".join(words)
                for layer in re.findall(r"(?:ROUTED|NEW|\+ LAYER) (\w+)", text_line):
                    design["special_layers"].add(layer)
                for width, x0, y0, x1, y1 in re.findall(
                        r"(?:ROUTED|NEW) Metal5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                        text_line):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design.setdefault("metal5_straps", []).append(
                        (words[1], int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
                text_line = " ".join(words)
                partial = "PARTIAL" in words
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text_line):
                    design["blockages"].append((tuple(int(n) for n in box), partial))
    return design


def oriented_size(size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def pin_edge(position, die):
    x, y = position
    _, _, x1, y1 = die
    distances = {"west": x, "east": x1 - x, "south": y, "north": y1 - y}
    return min(distances, key=distances.get)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
               for pattern in patterns)


def check_partition(design, settings, sizes, failures):
    dbu = design["dbu"]
    die = design["die"]
    banks = sorted((name, place) for name, (master, place) in design["components"].items()
                   if master in settings["srams"])
    failures.check(len(banks) == 4, f"4 banks placed, found {len(banks)}")
    if len(banks) != 4:
        return
    top_y = max(place[1] for _, place in banks)
    for name, (x, y, orientation) in banks:
        north = y == top_y
        expected = R0 if north else MX
        failures.check(orientation == expected,
                       f"bank {name} on the {'north' if north else 'south'} row is {orientation}, wants {expected}")
    band_y0 = min(place[1] for _, place in banks) + int(sizes[settings["srams"][0]][1] * dbu)
    band_y1 = top_y
    check_band_straps(design, settings, band_y0, band_y1, failures)
    share = float(settings["east_pin_share"])
    east_y1 = band_y0 + share * (band_y1 - band_y0)
    for name, (layer, position, special) in design["pins"].items():
        if special:
            continue
        if position is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        edge = pin_edge(position, die)
        if matches(name, settings["west_pins"]):
            ok = edge == "west" and band_y0 <= position[1] <= band_y1
            failures.check(ok, f"pin {name} on the west edge within the band, at {edge} y={position[1] / dbu:.1f}")
        elif matches(name, settings["east_pins"]):
            ok = edge == "east" and band_y0 <= position[1] <= east_y1
            failures.check(ok, f"pin {name} on the east edge at the band's south end, at {edge} "
                               f"y={position[1] / dbu:.1f}")
        else:
            failures.check(False, f"pin {name} has no side in the settings")


def check_band_straps(design, settings, band_y0, band_y1, failures):
    # Metal5 grid over the logic: each net's horizontal straps cross the band from the first to the
    # last TopMetal1 strap, no further apart than the pitch, also from the band's ends
    dbu = design["dbu"]
    if "metal5_pitch" not in settings:
        failures.check(False, "the partition's settings give no metal5_pitch for the grid's Metal5 straps")
        return
    pitch = int(round(float(settings["metal5_pitch"]) * dbu))
    width = int(round(float(settings["metal5_width"]) * dbu))
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    reach = int(round(float(settings["topmetal1_pitch"]) * dbu))
    for net in ("VDD", "VSS"):
        positions = sorted(y0 for name, strap_width, x0, y0, x1, y1 in design.get("metal5_straps", [])
                           if name == net and y0 == y1 and band_y0 <= y0 <= band_y1
                           and strap_width >= width and x0 <= core_x0 + reach and x1 >= core_x1 - reach)
        failures.check(bool(positions), f"{net} has Metal5 straps across the band")
        if not positions:
            continue
        gaps = [positions[0] - band_y0] + [b - a for a, b in zip(positions, positions[1:])] + \
               [band_y1 - positions[-1]]
        failures.check(max(gaps) <= pitch,
                       f"{net} Metal5 straps over the band at most {pitch / dbu:.2f} um apart, "
                       f"widest gap {max(gaps) / dbu:.2f} um ({len(positions)} straps)")


def check_top(design, settings, sizes, failures):
    dbu = design["dbu"]
    die = design["die"]
    heads = sorted((name, place) for name, (master, place) in design["components"].items()
                   if master in settings["blocks"])
    failures.check(len(heads) == 4, f"4 partitions placed, found {len(heads)}")
    if len(heads) != 4:
        return
    expected = [R0, MX, MY, R180]
    for (name, (x, y, orientation)), wanted in zip(heads, expected):
        failures.check(orientation == wanted, f"partition {name} is {orientation}, wants {wanted}")
    head_width = sizes[settings["blocks"][0]][0] * dbu
    west_x1 = heads[0][1][0] + head_width
    east_x0 = heads[2][1][0]
    failures.check(heads[0][1][0] < heads[2][1][0] and heads[0][1][1] > heads[1][1][1],
                   "partitions 0 and 1 west, 0 and 2 north")
    spine = (east_x0 - west_x1) / dbu
    failures.check(spine > 0, f"spine of {spine:.1f} um between the columns")
    for master in settings["srams"]:
        for name, (kind, place) in design["components"].items():
            if kind == master:
                failures.check(place[2] == R0, f"list {name} is {place[2]}, wants {R0}")
    head_index = {name: index for index, (name, _) in enumerate(heads)}
    owners = port_owners(design, set(head_index))
    for name, (layer, position, special) in design["pins"].items():
        if special:
            continue
        if position is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        edge = pin_edge(position, die)
        at_spine = west_x1 <= position[0] <= east_x0
        head = re.match(r"h(\d)_", name)
        owner = head_index[owners[name]] if name in owners else None
        if head or (re.match(r"scan_(in|out)\[", name) and owner is not None):
            index = int(head.group(1)) if head else owner
            wanted = "west" if index < 2 else "east"
            failures.check(edge == wanted, f"pin {name} of partition {index} on the {wanted} edge, at {edge}")
        elif name.startswith("pt_in"):
            failures.check(edge == "north" and at_spine, f"pin {name} on the north edge at the spine, at {edge}")
        else:
            failures.check(edge == "south" and at_spine, f"pin {name} on the south edge at the spine, at {edge}")


def port_owners(design, blocks):
    """The block that each port reaches, through port buffers and inverters."""
    components = design["components"]
    net_of = {}
    by_component = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component != "PIN":
                by_component[component].append(net)
    owners = {}
    for (component, port), start in net_of.items():
        if component != "PIN":
            continue
        pending = [start]
        seen = set()
        while pending and port not in owners:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for other, _ in design["nets"][net]:
                if other in blocks:
                    owners[port] = other
                    break
                if other != "PIN" and components[other][0].startswith(PASS_THROUGH):
                    pending.extend(by_component[other])
    return owners


def standard_cell_area(design, sizes, failures):
    area = 0.0
    for name, (master, place) in design["components"].items():
        if master.startswith(NOT_COUNTED) or not master.startswith("sg13g2_"):
            continue
        if master not in sizes:
            failures.check(False, f"component {name} of unknown master {master}")
            continue
        width, height = sizes[master]
        area += width * height
    return area


def merged_length(spans):
    total = 0.0
    reach = None
    for x0, x1 in sorted(spans):
        if reach is None or x0 > reach:
            total += x1 - x0
            reach = x1
        elif x1 > reach:
            total += x1 - reach
            reach = x1
    return total


def placement_area(design, sizes, failures):
    """Row area less the rows' length under hard placement blockages, in um2."""
    dbu = design["dbu"]
    row_area = 0.0
    blocked_area = 0.0
    for x, y, count, _, step, site_name in design["rows"]:
        width, height = sizes[("site", site_name)]
        row_area += count * width * height
        x1 = x + count * step
        y1 = y + height * dbu
        # A blockage that touches part of a row's height still leaves no room for a cell there
        spans = [(max(box[0], x), min(box[2], x1)) for box, partial in design["blockages"]
                 if not partial and box[1] < y1 and box[3] > y and box[0] < x1 and box[2] > x]
        blocked_area += merged_length(spans) / dbu * height
    partial = sum(1 for _, partial in design["blockages"] if partial)
    failures.check(partial == 0, f"no partial placement blockage, which the placement area cannot weigh "
                                 f"({partial} found)")
    return row_area, blocked_area


def utilization(design, sizes, failures, level):
    cell_area = standard_cell_area(design, sizes, failures)
    row_area, blocked_area = placement_area(design, sizes, failures)
    area = row_area - blocked_area
    util = cell_area / area if area > 0 else 0.0
    failures.check(area > 0, f"placement area above zero, {area:,.0f} um2")
    print(f"INFO {level} standard cells {cell_area:,.0f} um2, placement area {area:,.0f} um2 "
          f"(rows {row_area:,.0f} um2 less {blocked_area:,.0f} um2 under placement blockages), "
          f"utilization {util:.1%}")
    if level == "erne_head":
        failures.check(abs(util - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"utilization {util:.1%} within {UTILIZATION_TOLERANCE:.0%} of {TARGET_UTILIZATION:.0%}")
    else:
        print("INFO the top has no utilization target, only the partitions and the die outline")
    return cell_area


def die_utilization(design, sizes, settings, top_cells, partition_def, partition_settings, failures):
    """All standard cells of both levels over the die less every macro of both levels."""
    dbu = design["dbu"]
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    print(f"INFO die {(die[2] - die[0]) / dbu:,.2f} x {(die[3] - die[1]) / dbu:,.2f} um, {die_area / 1e6:.3f} mm2")
    failures.check(die_area <= DIE_AREA_LIMIT,
                   f"die area {die_area / 1e6:.3f} mm2, at most {DIE_AREA_LIMIT / 1e6:.0f} mm2")

    heads = [name for name, (master, _) in design["components"].items() if master in settings["blocks"]]
    lists = [master for master, _ in design["components"].values() if master in settings["srams"]]
    list_area = sum(sizes[master][0] * sizes[master][1] for master in lists)
    if not os.path.isfile(partition_def):
        failures.check(False, f"die utilization: no placed partition at {partition_def}")
        return
    partition = read_def(partition_def)
    block = settings["blocks"][0]
    partition_size = ((partition["die"][2] - partition["die"][0]) / partition["dbu"],
                      (partition["die"][3] - partition["die"][1]) / partition["dbu"])
    failures.check(all(abs(a - b) < 0.001 for a, b in zip(partition_size, sizes[block])),
                   f"placed partition {partition_size[0]:.2f} x {partition_size[1]:.2f} um, "
                   f"its abstract {sizes[block][0]:.2f} x {sizes[block][1]:.2f} um")
    partition_cells = standard_cell_area(partition, sizes, failures)
    banks = [master for master, _ in partition["components"].values() if master in partition_settings["srams"]]
    bank_area = sum(sizes[master][0] * sizes[master][1] for master in banks)
    failures.check(partition_cells > 0 and bool(banks),
                   f"partition {partition_def} holds {partition_cells:,.0f} um2 of standard cells "
                   f"and {len(banks)} banks")

    count = len(heads)
    cells = top_cells + count * partition_cells
    macros = list_area + count * bank_area
    free = die_area - macros
    print(f"INFO die cells: top {top_cells:,.0f} um2 + {count} x {partition_cells:,.0f} um2 "
          f"(partition from {partition_def}) = {cells:,.0f} um2")
    print(f"INFO die macros: {len(lists)} lists {list_area:,.0f} um2 + {count} x {len(banks)} banks "
          f"{bank_area:,.0f} um2 = {macros:,.0f} um2")
    print(f"INFO die utilization {cells / free:.1%} ({cells:,.0f} um2 of cells on {free:,.0f} um2 "
          f"of die less {len(lists) + count * len(banks)} macros)")


def subtract_span(spans, cut):
    kept = []
    for low, high in spans:
        if cut[1] <= low or cut[0] >= high:
            kept.append((low, high))
            continue
        if cut[0] > low:
            kept.append((low, cut[0]))
        if cut[1] < high:
            kept.append((cut[1], high))
    return kept


def channel_pieces(box, across, macros, ends):
    """Parts of a channel's box that no third macro cuts. across is 0 for an east-west channel,
    whose pieces are spans of y, and 1 for a north-south one."""
    spans = [(box[1 - across], box[3 - across])]
    for name, other in macros.items():
        if name in ends:
            continue
        if other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]:
            spans = subtract_span(spans, (other[1 - across], other[3 - across]))
    pieces = []
    for low, high in spans:
        if across == 0:
            pieces.append((box[0], low, box[2], high))
        else:
            pieces.append((low, box[1], high, box[3]))
    return pieces


def check_channels(design, sizes, settings, failures):
    dbu = design["dbu"]
    die = design["die"]
    core = (die[0] + float(settings["core_margin_x"]) * dbu, die[1] + float(settings["core_margin_y"]) * dbu,
            die[2] - float(settings["core_margin_x"]) * dbu, die[3] - float(settings["core_margin_y"]) * dbu)
    outside = [row for row in design["rows"]
               if row[0] < core[0] or row[1] < core[1] or row[0] + row[2] * row[4] > core[2]
               or row[1] + sizes[("site", row[5])][1] * dbu > core[3]]
    failures.check(not outside, f"rows within the core of the settings' margins ({len(outside)} outside)")

    macros = {}
    for name, (master, place) in design["components"].items():
        if master in settings["srams"] or master in settings["blocks"]:
            width, height = oriented_size(sizes[master], place[2])
            macros[name.replace("\\", "")] = (place[0], place[1], place[0] + width * dbu, place[1] + height * dbu)

    # Channels between two macros and from each macro to the core edge
    channels = []
    names = sorted(macros)
    for first in names:
        a = macros[first]
        for second in names:
            b = macros[second]
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                box = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                channels.append((first, second, box, 0))
            if b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                box = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                channels.append((first, second, box, 1))
        for edge, box, across in (("west core edge", (core[0], a[1], a[0], a[3]), 0),
                                  ("east core edge", (a[2], a[1], core[2], a[3]), 0),
                                  ("south core edge", (a[0], core[1], a[2], a[1]), 1),
                                  ("north core edge", (a[0], a[3], a[2], core[3]), 1)):
            channels.append((first, edge, box, across))

    cells = []
    for master, place in design["components"].values():
        if master.startswith("sg13g2_") and not master.startswith(NOT_COUNTED) and place and master in sizes:
            width, height = sizes[master]
            cells.append((place[0], place[1], place[0] + width * dbu, place[1] + height * dbu))

    for first, second, box, across in channels:
        width = (box[2] - box[0] if across == 0 else box[3] - box[1]) / dbu
        if width <= 0:
            continue
        pieces = channel_pieces(box, across, macros, (first, second))
        if not pieces:
            continue
        length = sum((p[3] - p[1] if across == 0 else p[2] - p[0]) for p in pieces) / dbu
        inside = sum(1 for cell in cells
                     if any(cell[0] < p[2] and cell[2] > p[0] and cell[1] < p[3] and cell[3] > p[1]
                            for p in pieces))
        kind = f"{inside} standard cells" if inside else "plain"
        failures.check(inside > 0 or width <= PLAIN_CHANNEL_LIMIT,
                       f"channel {first} to {second}: {width:.2f} um wide over {length:.2f} um, {kind}"
                       f" (a plain channel at most {PLAIN_CHANNEL_LIMIT:.0f} um)")


def check_keepouts(design, sizes, settings, failures, halo_name):
    dbu = design["dbu"]
    halo = float(settings[halo_name]) * dbu
    macros = []
    for name, (master, place) in design["components"].items():
        if master in settings["srams"] or master in settings.get("blocks", []):
            width, height = oriented_size(sizes[master], place[2])
            macros.append((name, place[0] - halo, place[1] - halo,
                           place[0] + width * dbu + halo, place[1] + height * dbu + halo))
    intruders = []
    for name, (master, place) in design["components"].items():
        if not master.startswith("sg13g2_") or place is None:
            continue
        width, height = sizes[master]
        x0, y0 = place[0], place[1]
        x1, y1 = x0 + width * dbu, y0 + height * dbu
        for macro in macros:
            if x0 < macro[3] and x1 > macro[1] and y0 < macro[4] and y1 > macro[2]:
                intruders.append((name, macro[0]))
                break
    failures.check(not intruders, f"no standard cell within {halo / dbu:.1f} um of a macro "
                                  f"({len(intruders)} found{', first ' + str(intruders[0]) if intruders else ''})")


def check_chains(design, directions, settings, failures):
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    components = design["components"]
    scan_flops = [name for name, (master, _) in components.items() if master.startswith("sg13g2_sdf")]
    if not scan_flops:
        failures.check(False, "no scan flops in the layout")
        return
    readers = defaultdict(list)
    drivers = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = components[component][0]
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
                outputs[component] = net
            else:
                readers[net].append((component, pin))

    def clock_root(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for component, pin in design["nets"][net] if component == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            for pin in ("CLK", "A"):
                if (driver[0], pin) in pin_net:
                    net = pin_net[(driver[0], pin)]
                    break
            else:
                return None
        return None

    def next_stops(net):
        """Scan inputs and ports reached from a net, through buffers and inverters."""
        stops = []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in design["nets"].get(net, []):
                if component == "PIN":
                    stops.append(("PIN", pin))
                    continue
                master = components[component][0]
                if pin == "SCD":
                    stops.append((component, pin))
                elif master.startswith(PASS_THROUGH) and directions[master].get(pin) == "INPUT":
                    pending.append(outputs.get(component))
        return stops

    on_chain = set()
    chains = 0
    for name in sorted(design["pins"]):
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if not match:
            continue
        first = [c for c, p in next_stops(pin_net.get(("PIN", name))) if c != "PIN"]
        if not first:
            continue
        chains += 1
        length = 0
        domains = set()
        flop = first[0]
        end = None
        while True:
            length += 1
            on_chain.add(flop)
            domains.add(clock_root(flop))
            stops = next_stops(pin_net.get((flop, "Q")))
            ports = [p for c, p in stops if c == "PIN" and p.startswith("scan_out")]
            nexts = [c for c, p in stops if c != "PIN"]
            if ports:
                end = ports[0]
                break
            if len(nexts) != 1 or length > 10 * MAX_CHAIN:
                break
            flop = nexts[0]
        failures.check(end == f"scan_out[{match.group(1)}]",
                       f"chain from {name} ends at {end}")
        failures.check(length <= MAX_CHAIN, f"chain from {name} has {length} flops, at most {MAX_CHAIN}")
        last = flop.replace("\\", "")
        first_stages = settings["scan_sync_first_stage"]
        failures.check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stages),
                       f"chain from {name} ends on {last}, no synchronizer's first stage")
        failures.check(len(domains) == 1 and None not in domains,
                       f"chain from {name} has one clock domain: {sorted(str(d) for d in domains)}")
        print(f"INFO chain {name}: {length} flops, {sorted(str(d) for d in domains)}")
    missing = len(scan_flops) - len(on_chain)
    failures.check(chains > 0 and missing == 0, f"{chains} chains hold every scan flop ({missing} left out)")


def check_frozen(design, start, macro_masters, failures):
    """An ECO's layout against its start: macros, partitions, pins and outline in place."""
    failures.check(design["die"] == start["die"], f"die {design['die']} as at the start {start['die']}")
    placed = 0
    for name, (master, place) in sorted(start["components"].items()):
        if master not in macro_masters:
            continue
        now = design["components"].get(name)
        failures.check(now == (master, place), f"{master} {name} at {place}: now {now}")
        placed += 1
    failures.check(placed > 0, f"{placed} macros and partitions compared with the start")
    for name, pin in sorted(start["pins"].items()):
        failures.check(design["pins"].get(name) == pin, f"pin {name} {pin}: now {design['pins'].get(name)}")
    extra = sorted(set(design["pins"]) - set(start["pins"]))
    failures.check(not extra, f"no pin beyond the start's ({', '.join(extra) or 'none'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["erne_head", "erne_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--views", help="folder of the partition's abstract, for the top")
    parser.add_argument("--partition-def", help="the placed partition, for the die's utilization at the top "
                                                "(default: 4_place.def beside the views folder)")
    parser.add_argument("--start", help="an ECO's start DEF: only macros, partitions, pins and the outline "
                                        "are compared with it, and the routing layers checked")
    args = parser.parse_args()

    settings = read_settings(os.path.join(args.settings, args.level + ".tcl"))
    kit = read_settings(os.path.join(args.settings, "kit.tcl"))
    kit_ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit_ref, "sg13g2_sram", "lef", sram + ".lef") for sram in settings["srams"]]
    partition_settings = None
    if args.level == "erne_top":
        partition_settings = read_settings(os.path.join(args.settings, "erne_head.tcl"))
        if isinstance(partition_settings["srams"], str):
            partition_settings["srams"] = [partition_settings["srams"]]
        lefs += [os.path.join(kit_ref, "sg13g2_sram", "lef", sram + ".lef")
                 for sram in partition_settings["srams"]]
    blocks = settings.get("blocks", [])
    if isinstance(blocks, str):
        blocks = [blocks] if blocks else []
    settings["blocks"] = blocks
    if isinstance(settings["srams"], str):
        settings["srams"] = [settings["srams"]]
    for block in blocks:
        lefs.append(os.path.join(args.views, block + ".lef"))
    sizes, directions = read_lef_sizes(lefs)
    with open(os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")) as lef:
        for match in re.finditer(r"^SITE\s+(\w+)(.*?)^END\s+\1", lef.read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[("site", match.group(1))] = (float(size.group(1)), float(size.group(2)))

    design = read_def(args.def_file)
    failures = Failures()
    is_partition = args.level == "erne_head"

    if args.start:
        check_frozen(design, read_def(args.start), set(settings["srams"]) | set(blocks), failures)
    else:
        check_placed(args, design, settings, partition_settings, sizes, directions, failures)
    check_layers(design, settings, is_partition, failures)

    print(f"{'FAILED' if failures.items else 'PASSED'}: {len(failures.items)} failures")
    sys.exit(1 if failures.items else 0)


def check_placed(args, design, settings, partition_settings, sizes, directions, failures):
    is_partition = args.level == "erne_head"
    cell_area = utilization(design, sizes, failures, args.level)
    if is_partition:
        check_partition(design, settings, sizes, failures)
        check_keepouts(design, sizes, settings, failures, "bank_halo")
    else:
        partition_def = args.partition_def or os.path.join(os.path.dirname(os.path.abspath(args.views)),
                                                           "4_place.def")
        die_utilization(design, sizes, settings, cell_area, partition_def, partition_settings, failures)
        check_top(design, settings, sizes, failures)
        check_keepouts(design, sizes, settings, failures, "block_halo")
    check_channels(design, sizes, settings, failures)
    check_chains(design, directions, settings, failures)


def check_layers(design, settings, is_partition, failures):
    # Routing layers: settings, signal wires and the grid
    wanted_top = PARTITION_TOP_LAYER if is_partition else TOP_TOP_LAYER
    failures.check(settings["max_layer"] == wanted_top,
                   f"signal routing ends at {settings['max_layer']}, wants {wanted_top}")
    limit = LAYER_ORDER.index(wanted_top)
    wires = design.get("signal_layers", set())
    above = sorted(layer for layer in wires if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    failures.check(not above, f"no signal wire above {wanted_top} ({', '.join(above) or 'none'})")
    supply_top = "TopMetal1" if is_partition else "TopMetal2"
    grid_above = sorted(layer for layer in design["special_layers"]
                        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_top))
    failures.check(not grid_above, f"no grid wire above {supply_top} ({', '.join(grid_above) or 'none'})")
    supply_pins = [layer for name, (layer, _, special) in design["pins"].items() if special]
    failures.check(bool(supply_pins) and all(layer == supply_top for layer in supply_pins),
                   f"supply pins on {supply_top}: {sorted(set(supply_pins))}")


if __name__ == "__main__":
    main()
