#!/usr/bin/env python3
"""Compares a GDS with its start's, layer by layer, for a metal-only change (run with the klayout module).

Only the metal and via layers from Metal1 up may differ. Every other layer of the kit, the front end
below Metal1 first of all, must hold the same shapes in the same places.
"""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_LAYERS = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}


def kit_layer_names(path):
    """(layer, datatype) to the name that the kit's layer properties give it, such as Activ.drawing."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].strip().split("/")
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name.strip()
    if not names:
        sys.exit(f"gds_compare: no layers read from {path}")
    return names


def shape_key(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    return None


def instance_key(layout, instance):
    key = f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}"
    if instance.is_regular_array():
        key += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


class Side:
    """One GDS: per cell its own shapes by layer, its instances, and its flat shape counts."""

    def __init__(self, path, names):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds_compare: {path} has {len(tops)} top cells")
        self.top = tops[0].name
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            if key not in names:
                sys.exit(f"gds_compare: {path}: layer {key[0]}/{key[1]} is not one of the kit's layers")
            self.layers[index] = key
        self.shapes = {}
        self.instances = {}
        self.flat = {}
        for cell in self.layout.each_cell():
            own = {}
            for index, key in self.layers.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                found = Counter()
                for shape in shapes.each():
                    shape_text = shape_key(shape)
                    if shape_text is None:
                        sys.exit(f"gds_compare: {path}: cell {cell.name}, layer {key[0]}/{key[1]}: "
                                 f"cannot read shape {shape}")
                    found[shape_text] += 1
                own[key] = found
            self.shapes[cell.name] = own
            self.instances[cell.name] = Counter(instance_key(self.layout, instance)
                                                for instance in cell.each_inst())

    def flat_counts(self, name):
        """Shapes by layer in a cell and everything below it."""
        if name in self.flat:
            return self.flat[name]
        counts = Counter({key: sum(found.values()) for key, found in self.shapes[name].items()})
        cell = self.layout.cell(name)
        for instance in cell.each_inst():
            child = self.layout.cell(instance.cell_index).name
            for key, count in self.flat_counts(child).items():
                counts[key] += count * instance.size()
        self.flat[name] = counts
        return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS at the start of the change")
    parser.add_argument("final", help="GDS after the change")
    parser.add_argument("--layers", help="the kit's KLayout layer properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    names = kit_layer_names(args.layers)
    start = Side(args.start, names)
    final = Side(args.final, names)
    if start.top != final.top:
        sys.exit(f"gds_compare: top cells {start.top} and {final.top} differ")

    # How often each cell stands in the top cell, flat
    def uses(side):
        counts = Counter({side.top: 1})
        for cell_index in side.layout.each_cell_top_down():
            cell = side.layout.cell(cell_index)
            if counts[cell.name] == 0:
                continue
            for instance in cell.each_inst():
                counts[side.layout.cell(instance.cell_index).name] += counts[cell.name] * instance.size()
        return counts

    # Shapes that differ by layer, counted flat from the top cell down: each cell's own shapes, and
    # the whole content of an instance that was added or removed. A cell that the final layout no
    # longer uses counts as often as the start used it.
    changed = Counter()
    final_uses = uses(final)
    start_uses = uses(start)

    cells = set(start.shapes) | set(final.shapes)
    for name in sorted(cells):
        times = final_uses[name] or start_uses[name]
        if times == 0:
            continue
        before = start.shapes.get(name, {})
        after = final.shapes.get(name, {})
        for key in set(before) | set(after):
            a = before.get(key, Counter())
            b = after.get(key, Counter())
            difference = sum(((a - b) + (b - a)).values())
            changed[key] += difference * times
        a = start.instances.get(name, Counter())
        b = final.instances.get(name, Counter())
        for side, extra in ((start, a - b), (final, b - a)):
            for instance, count in extra.items():
                child = instance.split(" ", 1)[0]
                for key, shapes in side.flat_counts(child).items():
                    changed[key] += shapes * count * times

    start_total = start.flat_counts(start.top)
    final_total = final.flat_counts(final.top)
    failures = 0
    print(f"start {args.start}, final {args.final}, top cell {final.top}")
    print(f"{'layer':<24} {'GDS':>7} {'start':>10} {'final':>10} {'changed':>9}")
    for key in sorted(set(start_total) | set(final_total) | set(changed)):
        name = names[key]
        metal = name.split(".")[0] in METAL_LAYERS
        print(f"{name:<24} {key[0]:>3}/{key[1]:<3} {start_total[key]:>10} {final_total[key]:>10} {changed[key]:>9}"
              f"{'' if metal else '  must not change'}")
        if changed[key] and not metal:
            failures += 1
    for key in sorted(changed):
        name = names[key]
        if changed[key] and name.split(".")[0] not in METAL_LAYERS:
            print(f"FAIL {name} {key[0]}/{key[1]}: {changed[key]} shapes changed below or beside the metal stack")
    metal_changes = sum(count for key, count in changed.items() if names[key].split(".")[0] in METAL_LAYERS)
    if failures:
        print(f"FAIL {failures} layers outside Metal1 to TopMetal2 changed")
        return 1
    print(f"PASS only metal and via layers changed, {metal_changes} shapes in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
