#!/usr/bin/env python3
"""The installed kit's views of the banned cells alone, so that the signed-off layouts, which hold
them, can still be read beside the derived kit."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import derive_kit  # noqa: E402


def retired_lef(path):
    lines = derive_kit.read(path).splitlines(keepends=True)
    blocks = derive_kit.macro_blocks(lines, path)
    kept = []
    for cell in derive_kit.BANNED:
        spans = [(start, end) for name, start, end in blocks if name == cell]
        if len(spans) != 1:
            derive_kit.fail(path, f"banned cell {cell} found {len(spans)} times")
        start, end = spans[0]
        kept += lines[start:end]
    header = ["VERSION 5.8 ;\n", "BUSBITCHARS \"[]\" ;\n", "DIVIDERCHAR \"/\" ;\n", "\n"]
    return "".join(header + kept) + "END LIBRARY\n"


def retired_liberty(path):
    text = derive_kit.read(path)
    cells = derive_kit.liberty_cells(text, path)
    first = min(start for _, start, _ in cells)
    header_end = text.rfind("\n", 0, first) + 1
    kept = [text[:header_end]]
    for cell in derive_kit.BANNED:
        spans = [(start, end) for name, start, end in cells if name == cell]
        if len(spans) != 1:
            derive_kit.fail(path, f"banned cell {cell} found {len(spans)} times")
        start, end = derive_kit.whole_lines(text, *spans[0], path)
        kept.append(text[start:end])
    return "".join(kept) + "}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="a cell Liberty file, once for each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        outputs = {"retired_cells.lef": retired_lef(args.cell_lef)}
        for path in args.lib:
            outputs["retired_" + os.path.basename(path).removeprefix("sg13g2_stdcell_")] = retired_liberty(path)
        for name, text in outputs.items():
            found = [cell for cell in derive_kit.BANNED if cell in text]
            if len(found) != len(derive_kit.BANNED):
                derive_kit.fail(name, f"holds {len(found)} of the {len(derive_kit.BANNED)} banned cells")
            with open(os.path.join(args.out, name), "w") as file:
                file.write(text)
    except derive_kit.KitError as error:
        print(f"retired_cells: error: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"retired_cells: {len(outputs)} files in {args.out}")


if __name__ == "__main__":
    main()
