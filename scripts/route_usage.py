#!/usr/bin/env python3
"""Routing track usage of a routed top-level DEF, by layer, in a window of the die."""

import argparse
import collections
import math
import re
import struct
import sys
import zlib

import numpy

HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal2"}
ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BIN = 1.0
# Half the spacing that a signal wire keeps to a supply shape, in um
SUPPLY_SPACING = 0.21


def fail(message):
    print(f"route_usage: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"no {section} section")
    body = match.group(1)
    return [item.strip() for item in body.split(";") if item.strip()]


def parse_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[(layer, axis)] = (int(start) / units, int(count), int(step) / units)

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if words[0] != "-" or not place:
            fail(f"unparsed component: {item[:80]}")
        components[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))

    supply = []
    for item in statements(text, "SPECIALNETS"):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? ((?:\( [-\d* ]+ \) ?)+)", item):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", points)
            if len(coords) < 2:
                continue
            previous = None
            for x, y in coords:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous:
                    supply.append((layer, int(width) / units, previous, (x, y)))
                previous = (x, y)

    nets = {}
    for item in statements(text, "NETS"):
        head = item.split("\n", 1)[0].split()
        if head[0] != "-":
            fail(f"unparsed net: {item[:80]}")
        name = head[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", item.split("+", 1)[0])
        wires = []
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d* ]+ \) ?)+)", item):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", points)
            previous = None
            for x, y in coords:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous:
                    wires.append((layer, previous, (x, y)))
                previous = (x, y)
        nets[name] = (pins, wires)
    return die, tracks, components, supply, nets


class Layer:
    """Track grid of one layer: tracks across, bins along the preferred direction"""

    def __init__(self, name, tracks, die):
        self.name = name
        self.horizontal = name in HORIZONTAL
        start, count, step = tracks[(name, "Y" if self.horizontal else "X")]
        self.start, self.count, self.step = start, count, step
        length = die[2] if self.horizontal else die[3]
        self.bins = int(math.ceil(length / BIN))
        self.blocked = numpy.zeros((count, self.bins), dtype=bool)
        self.used = numpy.zeros((count, self.bins), dtype=bool)

    def span(self, low, high):
        first = max(0, int(math.ceil((low - self.start) / self.step)))
        last = min(self.count - 1, int(math.floor((high - self.start) / self.step)))
        return first, last

    def mark(self, grid, box):
        """box in die coordinates (x0, y0, x1, y1)"""
        x0, y0, x1, y1 = box
        across = (y0, y1) if self.horizontal else (x0, x1)
        along = (x0, x1) if self.horizontal else (y0, y1)
        first, last = self.span(*across)
        if last < first:
            # A wire between two tracks takes the nearer one
            nearest = \
                int(round(((across[0] + across[1]) / 2 - self.start) / self.step))
            if not 0 <= nearest < self.count:
                return
            first = last = nearest
        low = max(0, int(math.floor(along[0] / BIN)))
        high = min(self.bins, int(math.ceil(along[1] / BIN)))
        if high <= low:
            high = min(self.bins, low + 1)
        grid[first:last + 1, low:high] = True


def unit_of(name):
    if name.startswith("u_core."):
        return name.split(".")[1].removeprefix("u_")
    if name.startswith("u_pass_through"):
        return "pass_through"
    if name.startswith("u_ring"):
        return "ring"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--blocks", default="erne_head", help="masters that close every layer")
    parser.add_argument("--macro-layers", default="Metal1 Metal2 Metal3 Metal4",
                        help="layers that the SRAMs close over their outline")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--cut", action="append", default=[],
                        help="NAME:x=X,y0,y1 or NAME:y=Y,x0,x1; a line that wires cross")
    parser.add_argument("--guides", help="global routing guides: usage counts a net once in each gcell that its guide covers")
    parser.add_argument("--picture")
    parser.add_argument("--source", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, tracks, components, supply, nets = parse_def(arguments.def_file)
    layers = {name: Layer(name, tracks, die) for name in ROUTING}
    blocks = set(arguments.blocks.split())
    macro_layers = set(arguments.macro_layers.split())

    # Closed by partitions and SRAMs
    macros = []
    for name, (master, x, y, orientation) in components.items():
        if master not in sizes or (master not in blocks and not master.startswith("RM_IHPSG13")):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        macros.append((name, master, box))
        for layer in layers.values():
            if master in blocks or layer.name in macro_layers:
                layer.mark(layer.blocked, box)
    if not macros:
        fail("no macro found in the DEF")

    # Closed by supply shapes
    for layer_name, width, (x0, y0), (x1, y1) in supply:
        if layer_name not in layers:
            continue
        half = width / 2 + SUPPLY_SPACING
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        layers[layer_name].mark(layers[layer_name].blocked, box)

    # Signal wires
    segments = collections.defaultdict(list)
    for net, (pins, wires) in nets.items():
        for layer_name, (x0, y0), (x1, y1) in wires:
            if layer_name not in layers:
                continue
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            layers[layer_name].mark(layers[layer_name].used, box)
            segments[layer_name].append((net, box))

    x0, y0, x1, y1 = (float(v) for v in arguments.window.split(","))
    demand = None
    if arguments.guides:
        demand, guide_boxes = read_guides(arguments.guides, (x0, y0), arguments.gcell)
    print(f"Routing track usage, written by scripts/route_usage.py from {arguments.source}")
    if demand is not None:
        print("Usage is global routing's: one track for each net whose guide covers a gcell")
    print(f"Window x = {x0:.1f} to {x1:.1f} um, y = {y0:.1f} to {y1:.1f} um, gcells of {arguments.gcell} um")
    print()

    # Window totals and gcell usage by layer
    gcells_x = int(math.ceil((x1 - x0) / arguments.gcell))
    gcells_y = int(math.ceil((y1 - y0) / arguments.gcell))
    usage = {}
    print(f"{'layer':10s} {'free tracks x um':>18s} {'used':>12s} {'used %':>7s} {'gcells >= 90%':>14s} {'gcells full':>12s}")
    for layer in layers.values():
        ratio = numpy.full((gcells_y, gcells_x), numpy.nan)
        for row in range(gcells_y):
            for column in range(gcells_x):
                gx0 = x0 + column * arguments.gcell
                gy0 = y0 + row * arguments.gcell
                across = (gy0, gy0 + arguments.gcell) if layer.horizontal else (gx0, gx0 + arguments.gcell)
                along = (gx0, gx0 + arguments.gcell) if layer.horizontal else (gy0, gy0 + arguments.gcell)
                first, last = layer.span(across[0], across[1] - 1e-6)
                low, high = int(along[0] / BIN), int(math.ceil(along[1] / BIN))
                if last < first:
                    continue
                free = ~layer.blocked[first:last + 1, low:high]
                capacity = free.sum()
                if capacity < 0.25 * free.size:
                    continue
                if demand is not None:
                    ratio[row, column] = demand[layer.name].get((column, row), 0) * free.shape[1] / capacity
                else:
                    ratio[row, column] = (layer.used[first:last + 1, low:high] & free).sum() / capacity
        usage[layer.name] = ratio
        first, last = layer.span(*((y0, y1) if layer.horizontal else (x0, x1)))
        low, high = int(((x0 if layer.horizontal else y0)) / BIN), int(math.ceil((x1 if layer.horizontal else y1) / BIN))
        free = ~layer.blocked[first:last + 1, low:high]
        used = (layer.used[first:last + 1, low:high] & free).sum() * BIN
        if demand is not None:
            used = sum(count for (column, row), count in demand[layer.name].items()
                       if 0 <= column < gcells_x and 0 <= row < gcells_y) * arguments.gcell
        known = ratio[~numpy.isnan(ratio)]
        print(f"{layer.name:10s} {int(free.sum() * BIN):18d} {int(used):12d} "
              f"{100.0 * used / max(1, free.sum() * BIN):7.1f} {int((known >= 0.9).sum()):14d} {int((known >= 0.999).sum()):12d}")
    print()

    # Cuts: tracks that cross each line, and the nets whose wires cross it
    named = {name for name in components if unit_of(name)}
    instance_nets = collections.defaultdict(list)
    for net, (pins, wires) in nets.items():
        for instance, pin in pins:
            instance_nets[instance].append(net)

    def units_of_net(net):
        pins = nets[net][0]
        masters = {components[i][0] for i, _ in pins if i in components}
        pin_names = {p for _, p in pins}
        if any(m.startswith("RM_IHPSG13") for m in masters):
            list_units = {unit_of(i) for i, _ in pins if i in components and components[i][0].startswith("RM_IHPSG13")}
            return "list pins (" + ", ".join(sorted(u for u in list_units if u)) + ")"
        if any(i.startswith("clkbuf") for i, _ in pins) or "CLK" in pin_names and len(pins) > 2 and \
                all(p in ("CLK", "X", "A") for _, p in pins):
            return "clock"
        if pin_names and pin_names <= {"SCD", "Q", "SCE"} and ("SCD" in pin_names or "SCE" in pin_names):
            return "scan"
        if any(i.startswith("g_head") or (i in components and components[i][0] in blocks) for i, _ in pins):
            return "partition ports"
        if any(i == "PIN" for i, _ in pins):
            return "top ports"
        found = collections.Counter()
        seen = {net}
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for instance, _ in nets[current][0]:
                    unit = unit_of(instance)
                    if unit:
                        found[unit] += 1
                        continue
                    if instance not in components or components[instance][0].startswith("RM_"):
                        continue
                    for other in instance_nets[instance]:
                        if other not in seen and other not in ("VDD", "VSS"):
                            seen.add(other)
                            following.append(other)
            if found:
                break
            frontier = following
        if not found:
            return "unattributed"
        return found.most_common(1)[0][0]

    for cut in arguments.cut:
        name, spec = cut.split(":", 1)
        axis_value, low, high = spec.split(",")
        axis, value = axis_value.split("=")
        value, low, high = float(value), float(low), float(high)
        print(f"Cut {name}: {axis} = {value:.1f} um, from {low:.1f} to {high:.1f} um")
        print(f"  {'layer':10s} {'tracks':>7s} {'closed':>7s} {'open':>6s} {'used':>6s} {'left':>6s}")
        crossing = collections.defaultdict(set)
        for layer in layers.values():
            if layer.horizontal != (axis == "x"):
                continue
            first, last = layer.span(low, high)
            column = int(value / BIN)
            blocked = layer.blocked[first:last + 1, column]
            total = last - first + 1
            layer_nets = set()
            shapes = guide_boxes[layer.name] if demand is not None else segments[layer.name]
            for net, (bx0, by0, bx1, by1) in shapes:
                if axis == "x" and bx0 <= value <= bx1 and by1 >= low and by0 <= high and bx1 > bx0:
                    layer_nets.add(net)
                if axis == "y" and by0 <= value <= by1 and bx1 >= low and bx0 <= high and by1 > by0:
                    layer_nets.add(net)
            for net in layer_nets:
                crossing[net].add(layer.name)
            used = len(layer_nets) if demand is not None else int((layer.used[first:last + 1, column] & ~blocked).sum())
            print(f"  {layer.name:10s} {total:7d} {int(blocked.sum()):7d} {int(total - blocked.sum()):6d} "
                  f"{used:6d} {int(total - blocked.sum() - used):6d}")
        groups = collections.Counter(units_of_net(net) for net in crossing if net in nets)
        print(f"  {len(crossing)} nets cross it:")
        for group, count in groups.most_common():
            print(f"    {count:5d}  {group}")
        print()

    if arguments.picture:
        write_picture(arguments.picture, usage, arguments.gcell)


def read_guides(path, origin, gcell):
    """Nets a gcell for each layer, counted from guide boxes on the window's gcell grid"""
    demand = collections.defaultdict(collections.Counter)
    boxes = collections.defaultdict(list)
    units = 1000.0
    covered = set()
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                for layer, cell in covered:
                    demand[layer][cell] += 1
                covered = set()
                net = words[0]
            if len(words) != 5:
                continue
            bx0, by0, bx1, by1 = (int(v) / units for v in words[:4])
            boxes[words[4]].append((net, (bx0, by0, bx1, by1)))
            first_column = int(math.floor((bx0 - origin[0]) / gcell + 1e-6))
            last_column = int(math.ceil((bx1 - origin[0]) / gcell - 1e-6))
            first_row = int(math.floor((by0 - origin[1]) / gcell + 1e-6))
            last_row = int(math.ceil((by1 - origin[1]) / gcell - 1e-6))
            for column in range(first_column, last_column):
                for row in range(first_row, last_row):
                    covered.add((words[4], (column, row)))
    for layer, cell in covered:
        demand[layer][cell] += 1
    if not demand:
        fail(f"no guide read from {path}")
    return demand, boxes


def colour(value):
    if numpy.isnan(value):
        return (60, 60, 60)
    value = min(1.0, max(0.0, value))
    stops = [(0.0, (20, 30, 120)), (0.5, (40, 160, 80)), (0.8, (230, 210, 40)), (0.95, (240, 120, 30)), (1.0, (200, 0, 0))]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_picture(path, usage, gcell):
    """One panel a layer, north up, 4 pixels a gcell, grey where a layer is closed"""
    scale = 4
    panels = []
    for name, ratio in usage.items():
        rows, columns = ratio.shape
        image = numpy.zeros((rows * scale, columns * scale, 3), dtype=numpy.uint8)
        for row in range(rows):
            for column in range(columns):
                image[(rows - 1 - row) * scale:(rows - row) * scale, column * scale:(column + 1) * scale] = colour(ratio[row, column])
        panels.append(image)
    gap = numpy.full((6, panels[0].shape[1], 3), 255, dtype=numpy.uint8)
    picture = numpy.concatenate([part for panel in panels for part in (panel, gap)][:-1])
    height, width, _ = picture.shape
    raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
