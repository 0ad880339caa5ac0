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

The placed top, with the four partitions as abstracts around the spine, is in
[doc/layout_erne_top.png](doc/layout_erne_top.png).

**Status: not signed off.** The partition `erne_head` gives SIGNOFF PASS in a
whole sign-off run (`runs/signoff_head.rst`). The top is placed around the routed partition's
views, but its global route overflows, so it has no routing, GDS or whole
sign-off yet. Known misses stand in `tb/pending`.

## Targets and results

Partition figures come from the whole sign-off run of the routed partition
(`signoff run signoff/erne_head.toml --record`, layout of commit 54f39c7,
configuration of commit e1f384c, SIGNOFF PASS) and the runs in
`runs/route_head.rst`. Top figures come from its placement at commit 3c98da9
(`runs/place_top.rst`), with ideal clocks. The testbench figures are sign-off's
bench figures at the same commit.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock, partition | 128 MHz at slow 1.08 V 125 C with 5% OCV | routed, sign-off: setup +0.50 ns, hold +0.11 ns, both modes, all corners | met |
| Core and pass-through clocks, top | 128 and 150 MHz | placed: -0.071 ns on the partitions' scan outputs in `func`, listed in `tb/pending` | open |
| Placed slack before RTL freeze | within 5% of the period | partition +0.35 ns, top -0.071 ns (0.9%) | met |
| Line throughput | 1,920 pixels with 140 split pairs in 1,100 cycles | 1,100 (`bench_max_line_cycles`) | met |
| Frame end | at most 20,000 cycles | 15,592 (`bench_max_frame_end_cycles`) | met |
| Top frame work | within 20,000 cycles (plan) | 16,903 at least (bench `frame_end`), 18,356 by a unit test with a full list | met |
| Partition utilization | 62% | 62.1% placed (515,620 um2 on 830,273 um2), 65.7% routed | met |
| Top utilization | near 45% (plan) | 66.0% (553,751 um2 on 838,692 um2) | over the plan, routing overflows |
| Outline | within 7 mm2 | 3,046.08 x 2,279.34 um = 6.94 mm2 | met |
| Partition outline | about 1,390 x 1,060 um | 1,391.04 x 1,054.62 um | met |
| Cells | about 137,000 placed | about 103,000 after synthesis, `LANES` = 2 (specification, Size) | planned size corrected |
| Scan chains | at most 600 flops, one domain each | partition 10 x 519 to 520 (core) and 1 x 112 (ring) | met |
| Static IR drop | 2.0% in the partition, 1.0% in the top | partition passes sign-off's `ir`; top not run | partly met |
| DRC, LVS, antennas | none | partition: kit DRC (with its extra rules), LVS and antennas pass, router DRC 0; top not routed | partition met |
| Mutants, coverage, gate-level simulation | sign-off's bars | partition passes all three; top mutants 28 of 30 (bar 26), coverage and gate-level simulation not run at the top | mutants met |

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
make place-head abstract-head place-top   # synthesis and placement of both levels
scripts/ci.sh                             # the test command: tests, sign-off groups, flow, checks
```

`scripts/ci.sh` runs the model tests, the unit testbenches, `signoff run
--only lock,design,bench,mutants` at both levels, the four-state check, the
partition through routing (with its routed slack in both modes, router DRC and
antennas) and the top through placement, `signoff run --early` on each placed
DEF, and the equivalence check of each level's last netlist against its RTL.
It ends with a line `N passed, N failed`. `make signoff` rebuilds both levels
and runs the whole sign-off at each; it runs outside CI.

The tools that run each step, and their versions, are listed in
`tools/README.rst`.

Build results go under `build/`, which should be a link to a cache folder.
