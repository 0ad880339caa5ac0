First placement of both levels
==============================

The partition was synthesized, floorplanned, given its power grid, swapped
to scan flops, stitched and placed with ``make check-head abstract-head`` at
commit f3a0e85 (synthesis of commit c3a4177's RTL, 23,435 cells). Every stage
ran on eight threads. The top was then placed once around the partition's
abstract, as a trial only (see below).

Partition outline
-----------------

The outline comes from the expected standard-cell area: the synthesized
cells with their scan twins, times an allowance for port buffers and repair.
The first run took an allowance of 8% and a bank halo of 10 um. Placement then
needed less than that (546,666 um2 after repair, against 514,903 um2 before),
so the band came out at 60.2% and the partition 1,130.22 um tall. Four such
partitions put the top at 2,962.08 x 2,430.54 um, which is 7.20 mm2 and over
the specification's 7 mm2.

We set the allowance to 4.2%, as measured, and cut the halo on the banks' pin
edges to 3 um. The rows now stop 3.25 um short of each bank, which still
leaves the router room at the Metal2 pins and keeps ``rd_q`` close to them.
Row pieces under 20 um between the banks are dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8%, halo 10 um
     - 4.2%, halo 3 um
   * - Partition die (um)
     - 1,391.04 x 1,130.22
     - 1,391.04 x 1,088.64
   * - Band rows
     - 175
     - 168
   * - Utilization before the clock tree
     - 60.2%
     - 62.3%
   * - Top die (um, mm2)
     - 2,962.08 x 2,430.54, 7.20
     - 2,962.08 x 2,347.38, 6.95

The die now meets the limit by 0.7% only. Each band row of a partition
holds about 3,240 um2 of cells at 62% and adds two rows to the top's height,
so a partition that grows by more than about 6,500 um2 of placed cells (1.2%)
takes the top past 7 mm2 again.

Partition results
-----------------

``scripts/check_floorplan.py`` passes on the placed partition: 62.3%
utilization (546,294 um2 of cells on 877,270 um2 of rows), no cell within
3 um of a bank, every pin on its side, banks R0 on the north edge and MX on
the south edge, and routing up to Metal5 with supply pins on TopMetal1.
The check was also run once on a copy of the placed DEF with bank 0 turned
to MX, and failed on that bank alone. There are twelve chains, eleven of ``clk_core`` with 485 or 486 flops and one
of ``clk_ring`` with 112, none ending on a synchronizer's first flop.

Setup at the slow corner meets with ideal clocks (WNS 0, TNS 0). The worst
path is a bank read, as the specification expects::

    g_bank[0].u_bank.u_sram.u_macro/A_DOUT[23] (RM_IHPSG13_2P_512x32_c2_bm_bist)   6.894
    g_bank[0].u_bank.rd_q[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)                           6.894
    library setup time                                                              -0.332
    0.352   slack (MET)

Hold reads -0.588 ns at worst, into an SRAM data pin (``B_DIN``). With ideal
clocks this figure means little, and hold is repaired after the clock tree.

A trial global route of the placed partition ends with no overflow.
Metal2 is used to 37.5%, Metal3 to 32.9%, Metal4 to 22.7% and Metal5 to
12.4%, and the tightest gcell is at 92% of what detailed routing can fill.
Placement put 1,024 tie cells in, mostly for the banks' constant BIST
pins, and 247 port buffers.

Top trial
---------

The top's chains cannot be stitched: it has 5,525 flops, which need nine
chains of ``clk_core``, one of ``clk_pt`` and one of ``clk_ring``, but only
nine of its scan ports are its own (``TOP_SCAN_CHAINS``). The placement stage
stops there, as it should::

    Error: place.tcl, 18 scan: 11 chains needed, 9 scan ports

To see the rest, the top was placed once with the stitching step taken out
of a scratch copy of the placement script, which was not committed. That run
shows the top's own region to be too small for its logic. Its rows hold
658,869 um2, and the top's 18,500 synthesized cells grow to 558,781 um2
with scan flops and repair (84.8%, and 98% of the free area by the placer's
count). Global routing overflows on half the die, and the worst setup path
(-28.1 ns) runs through cells spread across the channels. The specification
plans the top near 45%, from 17,000 cells at 17 um2.

Open
----

- The top needs more room or less logic. At the top's measured area, a
  region near 60% would widen the spine by about 120 um and put the die
  near 7.2 mm2.
- ``TOP_SCAN_CHAINS`` must be at least 11.
- The clock tree, hold repair, detailed routing and sign-off were not run.
  The figures above rest on placement estimates with ideal clocks.
