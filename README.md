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

**Status: both levels signed off.** On the layouts of commit 1497394
(`make gds-head views-head gds-top`), the whole sign-off runs end SIGNOFF PASS
at the partition `erne_head` (29 checks, `runs/signoff_head.rst`) and at the
top `erne_top` (30 checks, `runs/signoff_top.rst`). The project's own checks
pass on the same layouts except one: the partition's `clk_core` spreads over
0.251 ns at the slow corner against the plan's 0.25 ns (listed in
`tb/pending`; sign-off's clocks check and flat hold pass). Known misses of the
testbench stand in `tb/pending` too.

**RTL frozen at commit dfbf3fb.** That commit made the last RTL change, which
the top's first whole sign-off asked for: the merge unit reads each plane-list
entry a slot ahead and passes it through a second register before its
multipliers (`runs/signoff_top.rst`). No later run asked for another. A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the layouts of commit 1497394 and the whole sign-off runs on
them (partition: layout DEF sha256 60d6541a, unchanged since commit 794af3f;
top: DEF sha256 67c49010). Flat timing, clock, scan and IR figures come from
the project's own checks on the same layouts (`runs/own_checks.rst`). The
testbench figures are sign-off's bench figures.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock, partition | 128 MHz at slow 1.08 V 125 C with 5% OCV | sign-off: setup +0.340 ns (shift mode; func more), hold +0.145 ns, all corners | met |
| Core and pass-through clocks, top | 128 and 150 MHz | sign-off: setup +0.457 ns, hold +0.128 ns, both modes, all corners | met |
| Flat timing across both levels | no negative slack | func: setup +0.342 ns, hold +0.102 ns; shift: setup +4.696 ns, hold +0.102 ns | met |
| Line throughput | 1,920 pixels with 140 split pairs in 1,100 cycles | 1,100 (`bench_max_line_cycles`) | met |
| Frame end | at most 20,000 cycles | 15,592 (`bench_max_frame_end_cycles`) | met |
| Top frame work | within 20,000 cycles (plan) | 16,903 at least (bench `frame_end`), 18,356 by a unit test with a full list | met |
| Partition utilization | 62% | 62.3% placed (510,605 um2 on 819,829 um2) | met |
| Top utilization | 62% at each partition; the top's region is set by the spine's wiring (specification, Floorplan) | 58.0% placed (538,735 um2 on 928,262 um2, layout of commit 1497394, `make check-top`); its area is what the 248 um spine, the 177.66 um band and the 15 um edge channels leave beside the partitions and the lists | met, routes clean |
| Die utilization | near 57% (plan) | 58.1% (both levels' cells over the die less its 18 macros) | met |
| Outline | within 7 mm2 | 3,070.08 x 2,279.34 um = 6.998 mm2 | met |
| Partition outline | about 1,390 x 1,060 um | 1,391.04 x 1,047.06 um | met |
| Plain channels | at most 40 um | 5 um and 15 um (`check_floorplan.py`) | met |
| Cells | about 137,000 and 18 SRAMs as placed | 136,775 placed with 18 SRAMs (4 x 26,197 + 31,987, final DEFs of commit 1497394, `runs/placed_cells.rst`); 102,036 after synthesis of the frozen RTL (`runs/synth_cells.rst`); `LANES` = 2 | met |
| Scan chains | at most 600 flops, one domain each | partition 10 x 515 to 516 (core), 1 x 112 (ring); top 9 x 539 (core), 1 x 578 (pass-through), 1 x 96 (ring); all 55 chains shifted in simulation | met |
| Clock trees | registers within 0.25 ns at a level and 0.35 ns flat, banks 0.3 to 0.5 ns early | top 0.216 ns, flat 0.296 ns (clk_core), 0.287 ns (clk_ring); banks 0.356 to 0.458 ns early, lists 0.484 and 0.340 ns; partition 0.251 ns | partition 1 ps over (listed) |
| Static IR drop | 3% per rail, 2.0% partition and 1.0% top | sum at the partitions' pins: VDD 0.053%, VSS 0.042% (partition 0.029% and 0.025%, top 0.024% and 0.017%; top worst 0.120%), ideal supplies on the top-metal pins | met |
| DRC, LVS, antennas | none | both levels: the kit's DRC deck and LVS pass in sign-off, router DRC 0, antennas 0; metal density not checked | met |
| Mutants, coverage, gate-level simulation | sign-off's bars | both levels pass `mutants`, `coverage` and `gatesim` in their whole runs; two top mutants cannot be seen at any port (`tb/pending`) | met |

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
make signoff                       # whole sign-off of both levels and the project's own checks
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
failed`. A run on a clean worktree of commit 1497394 with an empty HOME
ended `22 passed, 0 failed` in 38 minutes, while a whole sign-off run shared
the machine for part of it. `make signoff`
rebuilds both levels, runs the whole sign-off at each, and then the project's
own checks: routed slack, flat timing across both levels at both corners in
both modes (`flow/flat_timing.tcl`), clock insertion and skew
(`scripts/check_clocks.py`), the scan-shift simulation of every chain
(`scripts/scan_shift.py`), the two levels' IR drop added per rail
(`scripts/ir_sum.py`) and equivalence. It runs outside CI.

The tools that run each step, and their versions, are listed in
`tools/README.rst`.

Build results go under `build/`, which should be a link to a cache folder.
