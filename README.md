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
sign-off times. Its layouts are built and signed off level by level in the
working tree (`runs/release.rst`, Release 1.1), and the two kit-updated tops
miss sign-off's setup, so no clean-checkout release run has been made.

What changed since 1.0.1, and why:

* **The flow's timing is sign-off's.** The flow's routed and flat timing read
  one nominal extraction of the layout tool for both corners, which gave the
  released top 0.23 ns more setup than sign-off. Every stage from placement
  to the flat check now reads sign-off's extractor, scaled per corner as
  sign-off scales it, and the SDC after the parasitics. On the new layouts
  the flow's routed worst setup and hold lie within 2% of the period of
  sign-off's (`make signoff-slack`, `runs/timing_trace.rst`).
* **Spare cells.** Both base levels carry spare groups on a lattice over the
  partition's band and the top's band and spine: 624 cells (8,987 um2) in
  the partition and 1,317 (19,694 um2) at the top, every register within
  150 um of a group (`runs/spares.rst`, *Erne-PDE integration notes*, Spare
  cells).
* **Revision field.** `REVISION` (partition 0x04, top 0x06) reads the metal
  revision from tie cells kept through synthesis and layout. The base reads
  0 (`doc/interface.rst`).
* **A functional fault and its metal-only fix.** The review of release 1.0.1
  found that a ring read request cut by a core reset is dropped, and the next
  fetch returns the previous read's data with status done (RV-5 in
  `doc/design_review.rst`). Revision 1 keeps the request through the reset.
  The bench run `+also=read_reset` fails on revision 0 and passes on
  revision 1 (`runs/revision_bench.rst`). The base part keeps the fault.
* **Metal-only ECO.** `eco/metal_eco.tcl` applies each level's patch
  (`eco/metal_erne_head.tcl`, `eco/metal_erne_top.tcl`) to the routed
  kit-updated databases by query: `REVISION` set to 1 and the ring node's
  fix made from the nearest free spare multiplexer, with no instance added,
  removed, moved or resized. The levels are `erne_head_metal_eco` and
  `erne_top_metal_eco`, signed off against the revision-1 RTL with base
  layers frozen (`runs/metal_eco.rst`).
* **Clock assertions.** The two surviving top mutants now each meet an RTL
  assertion, which the four-state check sees fail on each mutant
  (`runs/mutants_top.rst`). Sign-off's mutant runs read the RTL without
  assertions, so both still survive there (`tb/pending`).

**Frozen design.** The RTL freeze was reopened for the `REVISION` field, the
ring node's revision-1 fix (revision 0 synthesizes to the same netlist as
before) and the clock assertions. The outlines are unchanged. The base
layouts were built again with spares at commit 81b98e4 (partition DEF sha256
fae35bfd, top 8e7d249a).

**Kit-update ECO.** The kit is derived by script (`scripts/derive_kit.py`,
`runs/kit_update.rst`) and each level's ECO is a scripted stage on its
base database (`eco/`, `make eco-head eco-top`). On the new base the
partition's ECO removes all 4,795 banned instances and the top's all 10,729.

## Targets and results

Figures come from the working tree's layouts of commit 81b98e4 (partition
DEF sha256 fae35bfd, top 8e7d249a) and the levels built on them, with
sign-off's runs and the project's own checks made there
(`runs/release.rst`, Release 1.1). No clean-checkout release run has been
made of them. Release 1.0.1's figures are in `runs/release.rst`.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock, partition | 128 MHz at slow 1.08 V 125 C with 5% OCV | SIGNOFF PASS with the release bars: setup +0.629 ns, hold +0.111 ns, both modes, all corners | met |
| Core and pass-through clocks, top | 128 and 150 MHz | setup +0.302 ns, hold +0.108 ns, sign-off's slack check passed; its whole run did not finish (`runs/release.rst`) | met in timing, sign-off not finished |
| Flat timing across both levels | no negative slack | frozen: func setup +0.301 ns, hold +0.031 ns, shift +4.580 ns, +0.031 ns; kit-updated: func setup -0.289 ns, hold +0.033 ns | frozen met, kit-updated missed |
| Flow timing against sign-off | routed worst setup and hold within 2% of the period (0.156 ns) of sign-off's, every level and mode | within 0.093 ns at the partition and its ECOs and in the top's func mode; the top's shift-mode setup reads 0.157 ns below sign-off (`make signoff-slack`, `runs/timing_trace.rst`) | met but for the top's shift setup, 1 ps over on the strict side |
| Partition ECO, derived kit | sign-off passes, no banned cell | SIGNOFF PASS with the release bars: setup +0.628 ns, hold +0.127 ns; 0 banned of 57,339 instances | met |
| ECO bounds, partition | resized 5,275, moved 4,795, added 267, rerouted 10,549 at most (specification, Kit update) | 4,796, 3,175, 2 and 7,369 | met |
| Top ECO, derived kit | sign-off passes, no banned cell | sign-off's slack check fails: setup -0.289 ns on the merge unit's multiplier; 0 banned of 68,443 instances | missed |
| Metal-only ECO, partition | sign-off with base layers frozen, bench test at gate level, GDS below Metal1 unchanged | SIGNOFF PASS with the release bars: setup +0.628 ns, hold +0.127 ns; frozen check (base layers, pins, pin order, outline) passes; the revision-1 bench with `read_reset` passes at gate level; 149 metal and via shapes changed, nothing below Metal1 | met |
| Metal-only ECO, top | as the partition's | 1,004 metal and via shapes changed, nothing below Metal1, no instance changed; sign-off's frozen check (base layers, pins, pin order, outline), equivalence with revision 1 and gate-level simulation pass; setup -0.289 ns, the kit-update ECO's miss | missed (setup) |
| Line throughput | 1,920 pixels with 140 split pairs in 1,100 cycles | 1,100 (`bench_max_line_cycles`) | met |
| Frame end | at most 20,000 cycles | 15,592 (`bench_max_frame_end_cycles`) | met |
| Top frame work | within 20,000 cycles (plan) | 16,903 (bench `frame_end`) | met |
| Partition utilization | 62% | 63.3% placed with spares, 62.2% without (519,047 um2 on 819,829 um2) | met |
| Spare cells | a group within reach of every register, none banned | 624 cells (8,987 um2) in the partition, 1,317 (19,694 um2) at the top, every register within 150 um (`make check-spares-head check-spares-top`) | met |
| Routing | no router violation; global route ends with no overflow (release 1.1) | detailed routing ends with no violation at every level; global routing ends 2 tracks over the adjusted capacity (none short) in the partition and 200 short at the top's spine corner with the band (`runs/spares.rst`) | detailed met, global missed at the top |
| Outline | within 7 mm2 | 3,070.08 x 2,279.34 um = 6.998 mm2 | met |
| Partition outline | at most 1,457,000 um2 (locked at the freeze) | 1,391.04 x 1,047.06 um = 1,456,500 um2 | met |
| Cells | about 137,000 and 18 SRAMs as placed | 141,576 placed with 18 SRAMs (4 x 26,647 + 34,988, spares included, `runs/placed_cells.rst`) | met |
| Clock trees | registers within 0.25 ns at a level and 0.35 ns flat, within 2.5 ns of the clock port, banks 0.3 to 0.5 ns early | partition 0.053 ns; top 0.202 ns; flat `clk_core` 0.262 ns (2.181 to 2.443 ns), `clk_ring` 0.365 ns; three of the partition's four banks 0.505 to 0.521 ns early | missed: flat `clk_ring` and the banks |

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

* **Release 1.1 is not made.** The top's kit-update ECO misses setup by
  0.289 ns on the merge unit's multiplier after rerouting 20,654 nets on the
  crowded base, and the top's metal-only ECO, which starts from it, misses
  the same. A trial of sizing on the routed layout reached -0.067 ns and then
  stopped, so the fix has to come from the base layout or the ECO's placement
  (`runs/release.rst`). No clean-checkout release run was made.
* The top's global routing ends 200 tracks short at the spine's corner with
  the band, so a metal change there relies on detailed routing, which closed
  every layout with no violation (`runs/spares.rst`).
* The flat `clk_ring` spread at slow is 0.365 ns against 0.35 ns, from the
  top's ring balance for shift mode, and three of the partition's four banks
  are clocked 0.505 to 0.521 ns ahead of their read-data flops against 0.5 ns.
  Both came with the corner parasitics and need a new base layout.
* The top's shift-mode setup in the flow reads 0.157 ns below sign-off's, 1 ps
  over the 2% bar, on the strict side (`runs/timing_trace.rst`).
* The kit's extra DRC rules were not run on the new layouts: the whole runs
  were stopped after an hour on a busy machine, and the level runs used the
  release bars, which leave them out (`runs/release.rst`).
* Metal density is not checked at any level.
* Two mutants of the top's RTL survive sign-off's mutant check, which reads
  the RTL without the assertions that catch them (`tb/pending`,
  `runs/mutants_top.rst`).
* The hand-off views of the new databases were not built or read back.
  The manifest of release 1.0.1 is `runs/handoff_manifest.txt`.
* The bench's twelve runs take 49 to 63 s together on this machine, over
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
failed`. Besides those checks, CI derives the kit, checks its bad inputs, runs
the partition's ECO and checks that no banned cell is left in it and that the
floorplan check fails on a moved macro, and runs the top's ECO up to the global
route of its changed nets (`make eco-top-global`). For the metal-only ECO it
checks that the instance check and the GDS comparison fail on a moved cell
(`make metal-eco-checks-broken`) and runs both levels' patches up to their
global route (`make metal-eco-head-global metal-eco-top-global`). The top
ECO's two detailed routes, its final files and its shift-mode step take about
8 minutes more on eight threads, which would take CI from about 31 to about 40
minutes, so they run in `make signoff` and not in CI. A run on a clean clone of commit
3a8f9fc with an empty HOME ended `27 passed, 0 failed` in 31 minutes, and rebuilt both DEFs
bit for bit (3ceb5c6c and bb48738d).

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
