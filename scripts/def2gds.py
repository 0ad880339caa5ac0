# Streams a routed DEF to GDS with the layouts of its cells, SRAMs and blocks merged in
#
# klayout -zz -rd def=D.def -rd out=D.gds -rd lefs="A.lef B.lef" -rd layouts="A.gds B.gds" -r def2gds.py

import os
import sys

import pya

kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")

technology = pya.Technology()
technology.load(os.path.join(kit_tech, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit_tech, "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
# Every macro stays an empty cell until its own layout is read below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# A cell that several layouts hold (a block's standard cells) is taken from the first
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts.split():
    layout.read(path, merge)

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    print(f"def2gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(out)
print(f"def2gds: {out}, top cell {top.name}, {layout.cells()} cells")
