#!/usr/bin/env python3
"""A small routed DEF for extraction tests: three parallel wires on each routing layer."""

import argparse

from derive_kit import KitError, read, read_tech_lef


def routing_layers(path):
    """Name, direction and pitch in nm of every routing layer, bottom up."""
    text = read(path)
    _, routing, _ = read_tech_lef(text, path)
    names = [name for name, _ in routing]
    layers = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1] if words[1] in names else None
            direction = pitch = None
        elif layer and words[:1] == ["DIRECTION"]:
            direction = words[1].rstrip(";")
        elif layer and words[:1] == ["PITCH"]:
            pitch = round(float(words[1].rstrip(";")) * 1000)
        elif layer and words[:2] == ["END", layer]:
            if direction not in ("HORIZONTAL", "VERTICAL") or not pitch:
                raise KitError(f"{path}: {layer} has no direction or pitch")
            layers.append((layer, direction, pitch))
            layer = None
    if [name for name, _, _ in layers] != names:
        raise KitError(f"{path}: routing layers read as {[name for name, _, _ in layers]}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell", default="sg13g2_inv_2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Horizontal wires span the vertical ones, so that each layer has neighbours, layers above and
    # layers below. Each net is driven by one inverter and loads the next.
    routes = []
    for layer, direction, pitch in routing_layers(args.tech_lef):
        for track in range(3):
            if direction == "HORIZONTAL":
                routes.append(f"{layer} ( 10000 {30000 + track * pitch} ) ( 90000 * )")
            else:
                routes.append(f"{layer} ( {40000 + track * pitch} 10000 ) ( * 90000 )")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rcx_test ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", "",
             f"COMPONENTS {len(routes) + 1} ;"]
    lines += [f"- u{index} {args.cell} + PLACED ( {index * 1920} 0 ) N ;" for index in range(len(routes) + 1)]
    lines += ["END COMPONENTS", "", f"NETS {len(routes)} ;"]
    lines += [f"- n{index} ( u{index} Y ) ( u{index + 1} A ) + ROUTED {route} ;" for index, route in enumerate(routes)]
    lines += ["END NETS", "", "END DESIGN"]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"rcx_test_def: {args.out}: {len(routes)} nets")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        raise SystemExit(f"rcx_test_def: {error}")
