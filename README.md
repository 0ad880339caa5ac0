# Erne-PDE

Erne-PDE is the plane detector of a four-head structured-light robot sensor.
Each head streams two pixels a cycle (a surface normal and a plane offset per
pixel). A partition `erne_head` votes every pixel into a cube accumulator of
three faces of 8 x 8 cells and ten 400 mm offset bins held in four two-port
SRAM banks, and at frame end reports the accumulator's peaks. The top
`erne_top` holds four hardened partitions, turns their peaks into unit normals
in the robot's frame, merges the planes that two heads both see, and streams
them out on a 64-bit AXI4-Stream. The design is built on IHP SG13G2 at 128 MHz.

![Placed partition erne_head: four vote banks on the north and south edges, the logic band between them](doc/layout_erne_head.png)

The placed top, with the four partitions as abstracts around the spine, is in
[doc/layout_erne_top.png](doc/layout_erne_top.png).

**Status: not signed off.** Both levels are synthesized and placed at full size
on the designed floorplan. Clock trees, routing, GDS and the whole sign-off run
are still open, and so are the testbench runs listed in `tb/pending`.

## Targets and results

Figures come from the placement runs recorded in `runs/` (commit 73574b5 for
the partition and e3ed4c9 for the top) and from the sign-off testbench run of
`signoff run signoff/erne_top.toml --only lock,design,bench` at commit e3ed4c9.
Placed timing is with ideal clocks at the slow corner (1.08 V, 125 C) with 5%
derates and the 3% setup uncertainty.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Core clock | 128 MHz (7.8125 ns) | partition placed WNS 0, worst slack +0.35 ns; top +0.92 ns | met at placement |
| Pass-through clock | 150 MHz | within the top's +0.92 ns | met at placement |
| Placed slack before RTL freeze | within 5% of the period | met at both levels | met |
| Line throughput | 1,920 pixels with 140 split pairs in 1,100 cycles | 1,100 cycles (front-end unit test) | see `tb/pending` for the top-level run |
| Frame end | at most 20,000 cycles | 15,591 (bench run `frame_end`), 15,802 worst in the peak engine's unit test | met |
| Partition utilization | 62% | 62.1% (515,620 um2 on 830,273 um2 of rows) | met |
| Top utilization | near 45% (plan) | 66.0% (553,751 um2 on 838,692 um2) | over the plan, see runs |
| Outline | within 7 mm2 | 3,046 x 2,279 um = 6.94 mm2 | met |
| Partition outline | about 1,390 x 1,060 um | 1,391.04 x 1,054.62 um | met |
| Cells | about 137,000 placed | about 21,200 a partition and 18,400 at the top after synthesis (about 103,000) | below the plan, `LANES` = 2 |
| Scan chains | at most 600 flops | partition 10 x 519 to 520 (core) and 1 x 112 (ring) | met |
| Static IR drop | 3% a rail (2.0% + 1.0%) | not run | open |
| Hold, DRC, LVS, antennas | no violation | not run | open |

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
--only lock,design,bench` at both levels, the four-state check, the flow of both
levels through placement with `signoff run --early` on each placed DEF, the
placed-slack check and the equivalence check of each level's last netlist
against its RTL. It ends with a line `N passed, N failed`.

Build results go under `build/`, which should be a link to a cache folder.
