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

**Status.** The frozen design was laid out again at commit 1ed8a7d: the
partition's clock tree now keeps `clk_core` within 0.116 ns, and the top takes
the peak collector's fix for re-enabling a head (below). The partition
`erne_head` passes its whole sign-off (SIGNOFF PASS, 29 checks,
`runs/signoff_head.rst`), and so does the top `erne_top` (SIGNOFF PASS, 30
checks, `runs/signoff_top.rst`). The project's own checks pass on these
layouts except one: the top's `clk_core` spreads over 0.288 ns at the slow
corner against the plan's 0.25 ns (listed in `tb/pending` with two attempts).

**Kit-update ECO.** The kit is derived by script (`scripts/derive_kit.py`,
`runs/kit_update.rst`) and each level's ECO is a scripted stage on its
signed-off database (`eco/`, `make eco-head eco-top`). The partition's ECO
removes all 5,044 banned instances and passes its whole sign-off (SIGNOFF
PASS, 30 checks, `runs/eco_head.rst`). The top's ECO replaces all 10,024
banned instances and meets timing before routing, but the routing of the
changed nets has not closed in three attempts, all crowding the band's west end
(`runs/eco_top.rst`). So the ECO is not signed off at the top.

**Release 1.0 is not made.** It needs one `make signoff` run on a clean
checkout that gives SIGNOFF PASS at all four levels with every own check
passing; that run has not been made on the current commit (see What is open).

**RTL frozen at commit a76b0de for the top, dfbf3fb for the partition.** The
review of the design as built (`doc/design_review.rst`) found that enabling a
head again while the others run could stall them past the ready bound; commit
a76b0de changed only `rtl/erne_top_peak_collect.sv`, with the bench run
`+test=head_reenable` failing before and passing after. The partition's RTL is
unchanged since dfbf3fb, and the outline is unchanged.

## Targets and results

Figures come from the layouts of commit 1ed8a7d (partition DEF sha256
3ceb5c6c, top DEF sha256 4eed017b), the partition ECO of commit a8a245a (DEF
sha256 f04c0d16) and the sign-off and own-check runs on them. Flat timing,
clock, scan and equivalence figures come from the project's own checks
(`runs/own_checks.rst`).

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock, partition | 128 MHz at slow 1.08 V 125 C with 5% OCV | sign-off: setup +0.306 ns, hold +0.139 ns, both modes, all corners | met |
| Core and pass-through clocks, top | 128 and 150 MHz | sign-off: setup +0.154 ns, hold +0.122 ns, both modes, all corners | met |
| Flat timing across both levels | no negative slack | func: setup +0.303 ns, hold +0.118 ns; shift: setup +4.410 ns, hold +0.070 ns | met |
| Partition ECO, derived kit | sign-off passes, no banned cell | SIGNOFF PASS: setup +0.166 ns, hold +0.128 ns; 0 banned of 57,649 instances | met |
| ECO bounds, partition | resized 5,548, moved 5,044, added 262, rerouted 11,097 at most (specification, Kit update) | 5,051, 3,148, 9 and 7,887 | met |
| Line throughput | 1,920 pixels with 140 split pairs in 1,100 cycles | 1,100 (`bench_max_line_cycles`) | met |
| Frame end | at most 20,000 cycles | 15,592 (`bench_max_frame_end_cycles`) | met |
| Top frame work | within 20,000 cycles (plan) | 16,903 (bench `frame_end`), 18,356 by a unit test with a full list | met |
| Partition utilization | 62% | 62.3% placed (510,605 um2 on 819,829 um2, layout of commit 1497394; the placement is unchanged since) | met |
| Top utilization | 62% at each partition; the top's region is set by the spine's wiring (specification, Floorplan) | 58.0% placed at commit 1497394 (538,735 um2 on 928,262 um2); its area is what the 248 um spine, the 177.66 um band and the 15 um edge channels leave beside the partitions and the lists | met, routes clean |
| Outline | within 7 mm2 | 3,070.08 x 2,279.34 um = 6.998 mm2 | met |
| Partition outline | at most 1,457,000 um2 (locked at the freeze) | 1,391.04 x 1,047.06 um = 1,456,500 um2 | met |
| Plain channels | at most 40 um | 5 um and 15 um (`check_floorplan.py`) | met |
| Cells | about 137,000 and 18 SRAMs as placed | 136,428 placed with 18 SRAMs (4 x 26,169 + 31,752, layouts of commit 1ed8a7d, `runs/placed_cells.rst`); 102,036 after synthesis of the RTL of dfbf3fb (`runs/synth_cells.rst`), the top's collector change adding 126 | met |
| Scan chains | at most 600 flops, one domain each | partition 10 x 515 to 516 (core), 1 x 112 (ring); top 9 x 546 to 547 (core), 1 x 578 (pass-through), 1 x 96 (ring); all 55 chains shifted in simulation | met |
| Clock trees | registers within 0.25 ns at a level and 0.35 ns flat, banks 0.3 to 0.5 ns early | partition 0.116 ns; top 0.288 ns; flat 0.289 ns (clk_core), 0.340 ns (clk_ring); banks 0.445 to 0.475 ns early, lists 0.478 and 0.397 ns | top 38 ps over (listed) |
| Static IR drop | 3% per rail, 2.0% partition and 1.0% top | sum at the partitions' pins: VDD 0.079%, VSS 0.042% (partition 0.056% and 0.025%, top 0.024% and 0.017%; top worst 0.112%), ideal supplies on the top-metal pins | met |
| DRC, LVS, antennas | none | both frozen levels and the partition's ECO: the kit's DRC deck and LVS pass in sign-off, router DRC 0, antennas 0; metal density not checked | met |
| Mutants, coverage, gate-level simulation | sign-off's bars | both levels pass `mutants`, `coverage` and `gatesim` in their whole runs; the top's mutant group catches 28 of 30 at commit f6cebe6, the two survivors changing no port (`runs/head_reenable.rst`, `tb/pending`) | met |

## What is open

* Release 1.0: `make signoff` on a clean checkout of the release commit, which
  rebuilds all four levels and runs every whole sign-off and own check, has
  not been run on the current commit.
* The top's `clk_core` spread, 0.288 ns against 0.25 ns (`tb/pending`).
* The top's ECO: no routed database, so no `erne_top_eco` sign-off, ECO views
  or own checks at the top (`tb/pending`, `runs/eco_top.rst`).
* Hand-off views: `make handoff-erne_head handoff-erne_top
  handoff-erne_head_eco` built GDS, LEF, Liberty at three corners, netlist,
  SPEF at three corners and both modes' SDC of those three databases on the
  layouts of commit 1ed8a7d (1 minute 44 seconds). `make handoff`, which also
  needs the top's ECO and writes the manifest, fails until that routes.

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
make signoff                       # whole sign-off of all four levels and the project's own checks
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
failed`. A run on a clean worktree of commit 21be6ad with an empty HOME
ended `26 passed, 0 failed` in 31 minutes and rebuilt both DEFs bit for bit
(3ceb5c6c and 4eed017b). Besides the checks above, CI derives the kit, checks its bad
inputs, runs the partition's ECO (the top's is left out while it does not route) and checks that no banned cell is left in it and
that the floorplan check fails on a moved macro. `make signoff` rebuilds both
levels and their ECOs, runs the whole sign-off of `erne_head`, `erne_head_eco`,
`erne_top` and `erne_top_eco` (the partition's two side by side, then the
top's two), the count-saturation bench run, and then the project's own checks
on the frozen and the ECO layouts: routed slack, flat timing across both levels at both corners in
both modes (`flow/flat_timing.tcl`), clock insertion and skew
(`scripts/check_clocks.py`), the scan-shift simulation of every chain
(`scripts/scan_shift.py`), the two levels' IR drop added per rail
(`scripts/ir_sum.py`) and equivalence. It runs outside CI.

The tools that run each step, and their versions, are listed in
`tools/README.rst`.

Build results go under `build/`, which should be a link to a cache folder.
