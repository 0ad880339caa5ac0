# Erne-PDE

Erne-PDE is the plane detector of a four-head structured-light robot sensor.
Each head streams two pixels a cycle (a surface normal and a plane offset per
pixel). A partition `erne_head` votes every pixel into a cube accumulator of
three faces of 8 x 8 cells and ten 400 mm offset bins held in four two-port
SRAM banks, and at frame end reports the accumulator's peaks. The top
`erne_top` holds four hardened partitions, turns their peaks into unit normals
in the robot's frame, merges the planes that two heads both see, and streams
them out on a 64-bit AXI4-Stream. The design is built on IHP SG13G2 at 128 MHz.

![Routed partition erne_head: four vote banks on the north and south edges, the logic band between them](doc/layout_erne_head.png)

The routed top, with the four partitions as abstracts around the spine and the
lists at the band's ends, is in [doc/layout_erne_top.png](doc/layout_erne_top.png).

**Release 1.1 is in progress and not yet released.** Release 1.0.1 (commit
1d44eba) stands and still builds from its own commit: SIGNOFF PASS at all
four of its levels with the release bars (`runs/release.rst`). Release 1.1
adds spare cells to the base layers, a read-only `REVISION` register, a
metal-only ECO built on the spares, and a layout flow that times what
sign-off times. Its six levels are built and signed off level by level in
the working tree (`runs/release.rst`, Release 1.1). Five are SIGNOFF PASS
with the release bars; the top's kit-update ECO fails only its own bound on
rerouted nets. No clean-checkout release run has been made of them.

What changed since 1.0.1, and why:

* **The flow's timing is sign-off's.** Every stage from placement to the flat
  check reads sign-off's extractor, scaled per corner as sign-off scales it,
  and the SDC after the parasitics (`runs/timing_trace.rst`).
* **Spare cells.** Both base levels carry spare groups on a lattice over the
  partition's band and the top's band and spine, every register within
  150 um of a group (*Erne-PDE integration notes*, Spare cells).
* **Revision field.** `REVISION` (partition 0x04, top 0x06) reads the metal
  revision from tie cells kept through synthesis and layout. The base reads
  0 and the metal-only ECO sets 1 (`doc/interface.rst`).
* **Ring node across a core reset.** A ring read request cut by a core reset
  is answered after the reset, on every revision (RV-5 in
  `doc/design_review.rst`), and the node sees the core's reset state through a
  two-flop synchronizer on `clk_ring`, so its status changes only at ring
  edges (RV-6). The bench tests `read_reset` and `core_reset_ring` and a
  monitor of the ring outputs cover both, and each fails on the old RTL
  (`make bench-read-reset-broken bench-core-ready-broken`,
  `runs/ring_reset_bench.rst`).
* **The kit update's own corner wires.** Each ECO level times its slow,
  typical and fast corners on the updated kit's own wires, 1.2544, 1.12 and
  0.9856 times the installed nominal capacitance, in sign-off and in the flow
  (RV-7, `make kit-corners`).
* **Metal5 straps over the partition's logic** (RV-8), held by the floorplan
  check (`make check-grid-broken`, `runs/base_rebuild.rst`).
* **Metal-only ECO.** `eco/metal_eco.tcl` applies each level's patch
  (`eco/metal_erne_head.tcl`, `eco/metal_erne_top.tcl`) to the routed
  kit-updated databases by query. Revision 1 sets `REVISION` to 1 from the
  nearest spare tie cell, with no instance added, removed, moved or resized.
  The levels are `erne_head_metal_eco` and `erne_top_metal_eco`
  (`runs/metal_eco.rst`). The steps of an earlier metal fix of RV-5,
  `eco/metal_rv5_erne_head.tcl` and `eco/metal_rv5_erne_top.tcl`, ran at
  commit 8596d27 on the layouts of commit 81b98e4 and are read by no target.
* **Clock assertions.** The two surviving top mutants now each meet an RTL
  assertion, which the four-state check sees fail on each mutant
  (`runs/mutants_top.rst`). Sign-off's mutant runs read the RTL without
  assertions, so both still survive there (`tb/pending`).

**Frozen design.** The RTL freeze was reopened for the `REVISION` field, the
ring node's two fixes and the clock assertions. The outlines are unchanged.
Both base levels were laid out again from synthesis with the fixed RTL and
the partition's Metal5 straps (`runs/base_rebuild.rst`).

**Kit-update ECO.** The kit is derived by script (`scripts/derive_kit.py`,
`runs/kit_update.rst`) and each level's ECO is a scripted stage on its
base database (`eco/`, `make eco-head eco-top`). On the new base the
partition's ECO removes all 4,735 banned instances and the top's all 9,823.

## Targets and results

Figures come from the working tree's layouts built from the files of commit
8e51999 (partition DEF sha256 b7013d0a, top a4eb2b96, partition ECO
8eff5c48, top ECO 8f8407ad) and sign-off's runs and the project's own checks
made on them (`runs/release.rst`, Release 1.1). Release 1.0.1's figures are in
`runs/release.rst`.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock, partition | 128 MHz at slow 1.08 V 125 C with 5% OCV | SIGNOFF PASS with the release bars: setup +0.576 ns, hold +0.118 ns, both modes, all corners; 43.62 mW | met |
| Core and pass-through clocks, top | 128 and 150 MHz | SIGNOFF PASS with the release bars: setup +0.349 ns, hold +0.127 ns, both modes, all corners; 196.80 mW | met |
| Flat timing across both levels | no negative slack | frozen: func setup +0.347 ns, hold +0.118 ns, shift +13.268 ns, +0.034 ns; kit-updated: func +0.341 ns, +0.123 ns, shift +14.437 ns, +0.049 ns | met |
| Flow timing against sign-off | routed worst setup and hold within 2% of the period (0.156 ns) of sign-off's, every level and mode | within 0.094 ns everywhere (`make signoff-slack`) | met |
| Partition ECO, updated kit's corner wires | sign-off passes, no banned cell | SIGNOFF PASS with the release bars: setup +0.571 ns, hold +0.123 ns; 44.05 mW; 0 banned of 57,633 instances | met |
| ECO bounds, partition | resized 5,209, moved 4,735, added 267, rerouted 10,417 at most (specification, Kit update) | 4,739, 2,797, 6 and 7,525 | met |
| Top ECO, updated kit's corner wires | sign-off passes, no banned cell | SIGNOFF FAIL with the release bars on one item of the ECO's own bounds (below), every other check passed (31 of 32): setup +0.343 ns, hold +0.133 ns; 199.69 mW; 0 banned of 66,523 instances | missed on the rerouted-net bound alone |
| ECO bounds, top | resized 10,806, moved 9,823, added 346, rerouted 21,611 at most | 9,905, 7,716, 50 and 24,024 | missed: 24,024 nets rerouted against 21,611 (`tb/pending`) |
| Metal-only ECO, partition | sign-off with base layers frozen, bench at gate level, GDS below Metal1 unchanged | SIGNOFF PASS with the release bars: setup +0.571 ns, hold +0.123 ns; frozen check (base layers, pins, pin order, outline) passes; the revision-1 bench with `read_reset` and `core_reset_ring` passes at gate level; 29 metal and via shapes changed, nothing below Metal1, no instance changed | met |
| Metal-only ECO, top | as the partition's | SIGNOFF PASS with the release bars, 32 passed: setup +0.343 ns, hold +0.133 ns; frozen check (base layers, pins, pin order, outline) passes; equivalence with revision 1 and gate-level simulation pass; 456 metal and via shapes changed, nothing below Metal1, no instance changed | met |
| Line throughput | 1,920 pixels with 140 split pairs in 1,100 cycles | 1,100 (`bench_line_cycles`) | met |
| Frame end | at most 20,000 cycles | 15,592 (`bench_max_frame_end_cycles`) | met |
| Top frame work | within 20,000 cycles (plan) | 16,903 (`bench_frame_work_cycles`) | met |
| Partition utilization | 62% | 63.3% placed with spares, 62.2% without (819,829 um2 of rows) | met |
| Spare cells | a group within reach of every register, none banned | 624 cells (8,987 um2) in the partition, 1,324 (20,036 um2) at the top, every register within 150 um (`make check-spares-head check-spares-top`) | met |
| Partition grid | Metal5 and TopMetal1 | 1 um Metal5 straps every 52.92 um across the logic, 2 um every 12.6 um over the banks, 4 um TopMetal1 every 50.4 um (`make check-head`) | met |
| Routing | no router violation; global route ends with no overflow (release 1.1) | detailed routing ends with no violation at every level; global routing ends with 2 congestion markers and none short in the partition, and 148 edges 198 tracks over the adjusted capacity, all with free tracks, at the top (`runs/base_rebuild.rst`) | detailed met, global over the adjusted capacity at the top |
| DRC with the kit's extra rules | no marker | 0 markers on erne_head, erne_top, both partition ECO levels and erne_top_metal_eco; not run on erne_top_eco, whose release run checked the main rules (0 markers) | met where run |
| Outline | within 7 mm2 | 3,070.08 x 2,279.34 um = 6.998 mm2 | met |
| Partition outline | at most 1,457,000 um2 (locked at the freeze) | 1,391.04 x 1,047.06 um = 1,456,500 um2 | met |
| Cells | about 137,000 and 18 SRAMs as placed | 141,215 placed with 18 SRAMs (4 x 26,668 + 34,543, spares included, `runs/placed_cells.rst`) | met |
| Clock trees | registers within 0.25 ns at a level and 0.35 ns flat, within 2.5 ns of the clock port, banks 0.3 to 0.5 ns early | partition 0.115 ns (1.460 to 1.574 ns); top `clk_core` 0.372 ns (2.252 to 2.624 ns); flat `clk_ring` 0.343 ns (ECO 0.355 ns); banks 0 and 2 0.558 and 0.533 ns early (`tb/pending`) | missed: the top's `clk_core`, the ECO's flat `clk_ring` and two banks |

## Hand-off views

`make handoff` writes the views of each database (`erne_head`, `erne_top`,
`erne_head_eco`, `erne_top_eco`, `erne_head_metal_eco`, `erne_top_metal_eco`)
under `build/handoff/`, with a manifest of their sha256 and the commit:

| View | Files |
|---|---|
| layout | `NAME.gds`, `NAME.lef` (abstract) |
| netlist | `NAME.v` |
| timing | `NAME_slow.lib`, `NAME_typical.lib`, `NAME_fast.lib`, one corner loaded for each |
| parasitics | `NAME_slow.spef`, `NAME_typical.spef`, `NAME_fast.spef`, each as sign-off times that corner |
| constraints | `NAME_func.sdc`, `NAME_shift.sdc`, carrying the bounds between `clk_ring` and `clk_core` that the models cannot |

`make handoff-crossings` checks that the shipped SDCs bound every port path
between `clk_ring` and `clk_core` as the levels' own SDCs do, and
`make handoff-readback` times each database from its views alone against its
sign-off run. The manifest of release 1.0.1 is `runs/handoff_manifest.txt`.

## What is open

* **Release 1.1 is not made.** Its levels are signed off one by one in the
  working tree (`runs/release.rst`), and no clean-checkout release run has
  been made.
* The top's kit-update ECO reroutes 24,024 nets against the specification's
  bound of 21,611 (2.2 times its 9,823 banned instances), because legalization
  at the top shifts overlapped neighbours and each repair round after routing
  reroutes the nets it changes. Sign-off's `goals` check fails on it and every
  other check of that run passed; the row stands in `tb/pending`.
* The top's `clk_core` registers spread 0.372 ns at slow and the latest
  arrive 2.624 ns after the port (2.690 ns in the ECO), against 0.25 ns and
  2.5 ns. The kit-update ECO's flat `clk_ring` spread is 0.355 ns against
  0.35 ns, and banks 0 and 2 are clocked 0.558 and 0.533 ns ahead of their
  read-data flops against 0.5 ns. All three come from the rebuilt base's
  trees, and each stands in `tb/pending` with its figure
  (`runs/base_rebuild.rst`).
* The top's global routing ends with 148 gcell edges 198 tracks over the
  adjusted capacity, all with free tracks, so a metal change there relies on
  detailed routing, which closed every layout with no violation.
* The bench's monitor of the ring outputs sees only the top's ports, which
  carry node 4. The top's own node feeds partition 0's input flops, so the
  top's half of the ring node's synchronizer change is covered by sign-off's
  crossing check alone (`runs/ring_reset_bench.rst`).
* Metal density is not checked at any level.
* The GDS writer puts the date into the file, and an ECO level's GDS follows
  its DEF's date rather than its content. A rerun of the partition's ECO
  stage with an identical DEF gave it a new GDS, so its sign-off run no
  longer matched its files and was made again.
* Two mutants of the top's RTL survive sign-off's mutant check, which reads
  the RTL without the assertions that catch them (`tb/pending`,
  `runs/mutants_top.rst`).
* The hand-off views of the rebuilt databases were not built or read back.
  The manifest of release 1.0.1 is `runs/handoff_manifest.txt`.
* The bench's twelve runs take 43 s or more together on this machine, over
  sign-off's 40 s guideline, which sign-off gives as a note.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact reference model (Python) and scene builders |
| `tb/` | self-checking top-level testbench and its pending list |
| `tests/` | unit testbenches (`tests/units/`), model tests, generated cases (`tests/cases/`) |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement and view scripts (OpenROAD Tcl) |
| `tools/` | the tool-specific make include, synthesis script and notes; see `tools/README.rst` |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Building and testing

The flow needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, Verilator,
Icarus Verilog, Python 3 and the tools named in `tools/README.rst`. The sign-off
command `signoff` is the project's sign-off and must be installed on the
machine; only its SIGNOFF PASS counts as signed off.

```
make gds-head views-head gds-top   # both levels from synthesis to GDS
scripts/ci.sh                      # the test command: tests, sign-off groups, flow, checks
make eco-head eco-views-head eco-top  # the kit-update ECO of both levels on the derived kit
make metal-eco-head metal-eco-views-head metal-eco-top  # the metal-only ECO on the kit ECO's layouts
make signoff                       # whole sign-off of all six levels and the project's own checks
make handoff                       # GDS, LEF, Liberty, netlist, SPEF and SDC of every database
```

`scripts/ci.sh` runs the model tests, the unit testbenches, `signoff run
--only lock,design,bench,coverage,mutants` at both levels, the four-state
check, both levels through detailed routing and GDS (with their routed slack in
both modes against `tb/pending`, router DRC and antennas), `signoff run
--early` on each placed DEF, sign-off's layout and constraint groups
(placement, macros, grid, routing, antenna, constrained, exceptions) on both
routed levels, and the equivalence check of each level's routed netlist
against its RTL. It runs in two lanes side by side, the layout flow on cores
0 to 7 and the tests on cores 8 to 14, and ends with a line `N passed, N
failed`. Besides those checks, CI runs the bench on the ring node's two old
faults and wants it to fail (`make bench-read-reset-broken
bench-core-ready-broken`), wants the floorplan check to fail on the partition
without its Metal5 straps (`make check-grid-broken`), derives the kit, checks
its bad inputs and the ECO levels' corner wires (`make kit-corners
kit-corners-broken`), runs the partition's ECO and checks that no banned cell
is left in it and that the floorplan check fails on a moved macro, and runs
the top's ECO up to the global
route of its changed nets (`make eco-top-global`). For the metal-only ECO it
checks that the instance check and the GDS comparison fail on a moved cell
(`make metal-eco-checks-broken`) and runs both levels' patches up to their
global route (`make metal-eco-head-global metal-eco-top-global`), which
starts from the top's whole kit-update ECO, so CI builds that too. A run on a clean clone of commit
8e51999 with an empty HOME ended `36 passed, 0 failed` in 62 minutes, on a machine shared with
sign-off runs, and rebuilt both base DEFs bit for bit (b7013d0a and a4eb2b96).

`make signoff` rebuilds both levels, their kit-update ECOs and their
metal-only ECOs, runs the whole sign-off of `erne_head`, `erne_head_eco` and
`erne_head_metal_eco` side by side, then `erne_top`, `erne_top_eco` and
`erne_top_metal_eco`, one at a time. A top's run
needs its partition's run in place, or its DRC checks the partitions' layouts too and takes hours and over
30 GB (`runs/drc_decks.rst`). Beside each top's run it runs the project's own checks of that
database: routed slack, flat timing across both levels at both corners in both
modes (`flow/flat_timing.tcl`), clock insertion and skew
(`scripts/check_clocks.py`), the scan-shift simulation of every chain
(`scripts/scan_shift.py`), equivalence, and for the frozen design the
count-saturation bench run and for the ECO the banned count and the floorplan
check against the start. The metal-only ECO's own checks are routed slack,
scan shift, and the instance check and GDS comparison against the kit ECO's
layouts (`runs/metal_eco.rst`). The two levels' IR drop added per rail
(`scripts/ir_sum.py`) and `make signoff-slack`, the flow's routed slack of
every level against its sign-off run, come last. `make signoff SIGNOFF_ARGS=--release` gives
every level's run the release bars, which leave the kit's extra DRC rules
out; a run without `SIGNOFF_ARGS` checks them too. It runs outside CI, and
took 90 minutes from an empty build folder for release 1.0.1. After it,
`make handoff` writes the hand-off views, and `make handoff-crossings
handoff-crossings-broken handoff-readback` checks them (26 minutes together).

The tools that run each step, and their versions, are listed in
`tools/README.rst`.

Build results go under `build/`, which should be a link to a cache folder.
