Spare cells in the base levels
==============================

Both base levels now carry spare cells for changes in the metal layers alone
(*Erne-PDE specification*, Spare cells). ``flow/spares.tcl`` places them
after the first global placement and ``scripts/check_spares.py`` checks them
on the placed and the final DEF. Both levels were built from scratch in one
build folder (``make gds-head views-head gds-top``), and the kit-update ECO
ran on the new frozen databases (``make eco-head eco-views-head eco-top``).
The figures below come from that build, made with the flow of commit 91f8c78,
unless a row names another run. Slack is the flow's own, in ns, setup at the
slow corner and hold at the fast one.

Mix and size
------------

Each site holds a gate group and a register group, each with one
``sg13g2_tiehi`` and one ``sg13g2_tielo``. The register group carries a flop
for each clock whose registers lie near the site. Every tie cell drives at
most 7 pins, one under the fanout limit of 8, so that it can still take a
revision bit. One tie pair could not serve the whole mix, which needs 22 to 26
tied pins a site, so the site is split into two groups.

.. list-table::
   :header-rows: 1

   * - Level
     - Sites
     - Groups
     - Cells
     - Flops by clock
     - Area (um2)
   * - ``erne_head``
     - 39
     - 78
     - 624
     - 39 ``clk_core``, 39 ``clk_ring``
     - 8,987
   * - ``erne_top``
     - 81
     - 162
     - 1,319
     - 81 ``clk_core``, 50 ``clk_ring``, 54 ``clk_pt``
     - 19,792

Placed utilization, as the specification defines it, from
``scripts/check_floorplan.py`` (``make check-head check-top``) on the placed
DEFs:

.. list-table::
   :header-rows: 1

   * - Level
     - Placement area (um2)
     - Cells without spares (um2)
     - Without
     - With spares
   * - ``erne_head``
     - 819,829
     - 510,483
     - 62.3%
     - 63.4%
   * - ``erne_top``
     - 928,262
     - 541,548
     - 58.3%
     - 60.5%

The partition's outline is that of the floorplan, 1,391.04 x 1,047.06 um
(1,456,500 um2 against the locked 1,457,000 um2), because the floorplan sizes
the band from the netlist before the spares are added. The top stays at
3,070.08 x 2,279.34 um (6.998 mm2).

Reach check
-----------

Every register must find each spare gate kind and a spare flop of its own
clock within 150 um, centre to centre. The check also wants every input of a
spare tied to its own group's tie cells, every output open, at most 7 pins on
a tie cell, no banned cell, and no net named like an instance.

.. list-table::
   :header-rows: 1

   * - DEF
     - Registers
     - Farthest kind (um)
     - Result
   * - ``erne_head`` placed
     - 5,265
     - 125.0
     - PASS
   * - ``erne_head`` final
     - 5,265
     - 125.0
     - PASS
   * - ``erne_top`` placed
     - 5,589
     - 121.4
     - PASS
   * - ``erne_top`` final
     - 5,589
     - 121.4
     - PASS

``make check-spares-broken`` feeds the check two bad copies of the
partition's placed DEF. With the eight sites of the lattice's middle line
moved to the die's corner it fails on 8,565 register and kind pairs, and with
one spare output joined to a tie net it names that output. The first partition
built here also failed sign-off's power, IR and parasitics groups, because
each tie net had its tie cell's name and the Verilog reader refused the
netlist. The nets are now ``spare_gNNN_tie_high`` and ``_tie_low``, and the
check fails on the 324 such nets of the old top DEF (try 2 before the rename).

Global routing
--------------

The goal was a base whose global routing ends with no overflow at both
levels. We read the flow's congestion report after each try, and the places
of the spare sites in the placed DEF.

On the partition the first build ended 3 tracks over the adjusted capacity
on 3 vertical gcell edges (with free tracks left), all in the peak engine,
the nearest 16 um from a spare site. With a lower placement density 2 edges
were left, 14 and 57 um from the site at (1049.8, 582.1). We read that as the
fixed two-row sites gathering the displaced cells along their edges, so a
partial blockage of 15 um at 50% now surrounds each site during global
placement, and the route ends with no overflow.

.. list-table::
   :header-rows: 1

   * - Partition
     - First overflow
     - End of global routing
     - Tightest place
   * - release layout (commit 1ed8a7d)
     - 697
     - 0
     - (1094.4, 331.2), 92%
   * - spares
     - 403
     - 3 over, beside sites
     - (1008.0, 489.6), 90%
   * - spares, density 0.68
     - 682
     - 2 over, beside the site at (1049.8, 582.1)
     - (1036.8, 590.4), 95%
   * - spares with 15 um halos, kept
     - 634
     - 0
     - (964.8, 576.0), 92%

At the top the release layout already ended 4 tracks short at the spine's
corner with the band. The release rows of both tables come from the release
layouts' own logs in the main build folder (DEF sha256 3ceb5c6c and
bb48738d). Each try below ran from the floorplan to global
routing with nothing else changed:

.. list-table::
   :header-rows: 1

   * - Top
     - First overflow
     - End of global routing
     - Tightest place, share of the die over 100%
   * - release layout (commit c79c3f7)
     - 11,192
     - 4 short
     - (1641.6, 1267.2), 137%, 4.4%
   * - spares
     - 12,306
     - 1 short
     - (1641.6, 1224.0), 141%, 4.8%
   * - 1: halos as on the partition, sites 60 um from the corners
     - 16,168
     - failed (GRT-0116), 1,682 over
     - (28.8, 1008.0), 424%, 5.9%
   * - 2: sites 60 um from the corners, no halos
     - 12,475
     - 1 short
     - (1396.8, 1224.0), 139%, 4.9%
   * - 3: as 2, and the four corners at 0.6 of the density over 120 um
     - 12,808
     - 5 short
     - (1641.6, 1368.0), 140%, 5.6%

With spares alone, a site stood in the tightest gcell at the east corner, so
try 1 kept sites away from the corners. Its halos also took half the room of
the two sites under the peak list, where the band's west end is already held
at 0.8 of the density. Global placement then put 241 cells into the west
channel beside the band (128 before), and routing failed there. Try 2 left
the halos out at the top. The shortfall moved to the spine's west corner,
with no site near it: it is the band's wiring that turns into the spine's
vertical tracks there. Try 3 lowered the placement density at all four
corners.

Try 2 is the base built here. Its global routing ends 1 track short at the
spine's west corner with the band, against 4 on the release layout, and
detailed routing ends with no violation, as it did before (the log of
``5_route``). The goal of no overflow at the end of global routing is met in
the partition and missed at the top, where it stays open after three tries.
Try 3 moved the shortfall 140 um north along the spine's east edge and left 5
tracks short, so it was not kept. Both corners are crowded by the band's
wiring into the spine rather than by the spares, and the spine cannot widen,
since the die is 0.002 mm2 inside its 7 mm2 outline.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``erne_head`` setup, hold
     - ``erne_top`` setup, hold
   * - placement (ideal clocks)
     - +0.345, not judged
     - -4.479, not judged
   * - after the tree
     - +0.521, +0.051
     - -0.082, +0.050
   * - global route
     - +0.594, +0.088
     - +0.059, +0.069
   * - final
     - +0.601, +0.113
     - +0.328, +0.106
   * - kit-update ECO, final
     - +0.595, +0.112
     - +0.081, +0.095

The kit-update ECO removed all 5,059 banned instances of the partition and
all 10,049 of the top, left every spare tied, open and within reach
(``check_spares.py`` passes on both ECO DEFs, read with the derived kit's
views), and ended detailed routing
with no violation at both levels. ``check_frozen`` passed at both. At the top
its incremental global route left 1,007 gcell edges over the adjusted
capacity by 1,299 tracks, all with free tracks, against 16 edges and 19 tracks
on the release layout. Its first detailed route ended with 7 violations,
which the layout tool's mending step cleared.

The flow's figures come from the logs and reports of this build
(``reports/*_slack.rpt``). Sign-off's layout and timing groups then ran on
both new base levels, the partition first, each into its own folder
(``signoff run signoff/erne_head.toml --only layout,timing --out
build/so_head``, and the top's with ``build/so_top``, with the partition's run
in place under ``build/signoff/erne_head``). The partition passed all 15 checks
that ran, with setup +0.593 ns, hold +0.107 ns and 43.69 mW, and SIGNOFF
PARTIAL for the groups left out. The top's run passed all 15 as well, with
setup +0.187 ns and hold +0.108 ns (SIGNOFF PARTIAL). The release's whole
runs read +0.259 ns and +0.118 ns for the partition and +0.180 ns and
+0.111 ns for the top.

Integrated base
---------------

The released base was built again with the revision field, the held
revision tie cells and the flow's timing on sign-off's corner parasitics
(``runs/timing_trace.rst``), at commit 81b98e4. Timing-driven placement on the
corner wire values moved more of the band's logic into the edge channels
beside the partitions (192 cells in the west channel south of the band and
230 in the east, against 166 and 162 on the release layout), and global
routing failed in the west channel, whose 72 vertical tracks could not carry
the 101 nets back to the band. The channels beside the partitions are now
held at 0.3 of the placement density during global placement, and the top's
routing floor at global route is -0.5 ns (``flow/settings/erne_top.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Sites, groups, cells
     - Spare area (um2)
     - Utilization without, with spares
     - First overflow
     - End of global routing
   * - ``erne_head``
     - 39, 78, 624
     - 8,987
     - 62.2%, 63.3%
     - 576
     - 2 tracks over the adjusted capacity on 2 edges, none short
   * - ``erne_top``
     - 81, 162, 1,317
     - 19,694
     - 58.8%, 61.0%
     - 13,918
     - 200 tracks short on 200 edges, tightest at (1641.6, 979.2) um, the
       spine's corner with the band (141%, 3.7% of the die over 100%)

``check-spares-head`` and ``check-spares-top`` pass on the placed and the
final DEFs (0 faults, reach 150 um). Detailed routing ends with no violation
and no antenna violation at both levels. The flow's final slack on this base
is +0.629 ns and +0.108 ns at the partition and +0.301 ns and +0.100 ns at
the top (func, setup at slow and hold at fast, on the corner parasitics).
The top's end of global routing is worse than on the release layout (200
short against 4), so the goal of no overflow at global route stays open at
the top, after the three tries above and this build.

What is open
------------

* The top's global routing ends 200 tracks short at the spine's corner with
  the band on the integrated base, and 1 short on try 2 above, so the goal of
  no overflow at global route is missed at the top. The partition ends 2
  tracks over the adjusted capacity with none short. Detailed routing closes
  both with no violation.
* ``check_spares.py`` reads the DEF, which carries no ``dont_touch`` flag, so
  the hold on gates and tie cells is set by ``flow/spares.tcl`` and not
  checked on the layout.
* Spare flops are not scan flops, so a test program cannot reach them until
  a change takes them into use.
* The sign-off runs of the integrated base and of the levels built on it are
  in ``runs/release.rst``.
