#!/usr/bin/env python3
"""Top-cell shapes by layer and instances by cell of two GDS files, side by side (run with the klayout module)."""

import argparse
import sys
from collections import Counter

import klayout.db as db

NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (8, 0): "Metal1",
    (10, 0): "Metal2", (14, 0): "pSD", (19, 0): "Via1", (25, 0): "TEXT", (29, 0): "Via2",
    (30, 0): "Metal3", (31, 0): "NWell", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4",
    (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2",
    (134, 0): "TopMetal2", (189, 4): "prBoundary",
}


def summary(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_layers: no cell {top_name} in {path}")

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        count = 0
        most = 0
        large = 0
        for shape in shapes.each():
            count += 1
            if shape.is_polygon() or shape.is_simple_polygon() or shape.is_box():
                points = shape.polygon.num_points()
            elif shape.is_path():
                points = shape.path.num_points()
            else:
                points = 0
            most = max(most, points)
            large += points > 100
        layers[(info.layer, info.datatype)] = (count, most, large)

    cells = Counter()
    for instance in top.each_inst():
        cells[layout.cell(instance.cell_index).name] += instance.size()
    return layout.dbu, layers, cells, layout.cells()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", type=int, default=12, help="cells to list, by the largest change")
    args = parser.parse_args()

    _, first_layers, first_cells, first_count = summary(args.first, args.top)
    _, second_layers, second_cells, second_count = summary(args.second, args.top)

    print("| Layer | Shapes | Shapes | Most points | Most points | Over 100 points | Over 100 points |")
    print("|---|---|---|---|---|---|---|")
    for key in sorted(set(first_layers) | set(second_layers)):
        name = NAMES.get(key, "")
        label = f"{key[0]}/{key[1]} {name}".strip()
        a = first_layers.get(key, (0, 0, 0))
        b = second_layers.get(key, (0, 0, 0))
        print(f"| {label} | {a[0]} | {b[0]} | {a[1]} | {b[1]} | {a[2]} | {b[2]} |")

    print()
    print(f"cells in the file: {first_count} and {second_count}; "
          f"instances in {args.top}: {sum(first_cells.values())} and {sum(second_cells.values())}")
    print()
    print("| Cell | Instances | Instances |")
    print("|---|---|---|")
    names = set(first_cells) | set(second_cells)
    for name in sorted(names, key=lambda n: -abs(first_cells[n] - second_cells[n]))[:args.cells]:
        print(f"| {name} | {first_cells[name]} | {second_cells[name]} |")


if __name__ == "__main__":
    main()
