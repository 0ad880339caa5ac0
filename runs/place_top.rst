Top placement and the spine width
=================================

The top was placed around the placed partition's abstract (commit 73574b5,
``make place-head abstract-head place-top`` on eight threads). Synthesis gave
the top 18,423 cells and 5,525 registers, 394,451 um2 of standard cells once
the two lists' 143,670 um2 are taken off. The plan had 17,000 cells at about
17 um2 each (289,000 um2). The cell count is close to the plan, but registers
are about 60% of the area, so the area is a third over it.

Spine of 140 um
---------------

With the planned spine of 140 um the rows of the spine, the band and the edge
channels hold 658,869 um2. Scan flops and repair took the cells to 98.2% of
that (``DPL-0009 Utilization: 98.2%``), and the trial global route stopped
with 466,368 tracks of overflow on 194,421 gcell edges. We stopped the run in
global routing. The layout picture showed standard cells filling the spine
and the band to their edges.

Spine of 224 um
---------------

The die may grow to 7 mm2. At 2,279 um of height that leaves room for 84 um more
spine, so the spine went to 224 um and the die to 3,046.08 x 2,279.34 um
(6.94 mm2). The rows now hold 838,692 um2, and the placed cells 553,751 um2
(66.0%). Setup at the slow corner is met with ideal clocks::

    wns max 0.000
    tns max 0.000
    worst slack max 0.920
    worst slack min -0.559

The trial global route still overflows, by 99,551 tracks::

    Metal2    69223   95007   137.25%
    Metal3   139988  119158    85.12%
    [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill,
    up to 381% near (1252.8, 1094.4) um.

The tightest region lies in the band just west of the spine, where the peak
list's pins and the rotation and merge unit meet. The congestion report names
the merge unit's strength and head-mask registers (64 entries) and the pose
settings in nearly every crowded gcell. Metal2 is the short layer because the
partitions block Metal1 to Metal5 over 80% of the die, so the top's vertical
wiring has only the spine and the band.

What follows
------------

The top cannot grow further in width: the die is at 6.94 mm2. The next run
has to take area and wires out of the top's logic: the 64 strengths and head
masks and the 96 pose words (shadow and active, 1,536 flops) are the largest
register arrays, and the merge unit's weakest-entry search reads all of them
each cycle. Until the overflow is gone the top is not taken to detailed
routing. The partition's trial route has 4 tracks of overflow and is ready for
its clock tree and routing.

Not checked in these runs: clock trees, hold repair, routing, parasitics,
sign-off beyond ``--early``.
