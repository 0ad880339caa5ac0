Routing the top
===============

The top placed around the routed partition's views overflowed its trial
global route by about 100,000 tracks (runs/place_top.rst). These runs took it
to a routed layout with no overflow and no router violation. Each was a
``make route-top`` on eight threads, which takes one to ten minutes, so we
judged each idea at global route and changed one thing a run.

Where the wires went
--------------------

The congestion report of the first run put the worst gcells at the band's far
ends (x 14 to 172 um and 2,786 to 2,937 um), and the nets there were the
merge unit's strength and head-mask registers and the settings' shadow and
active pose words. The placer had filled the spine and the band beside the
lists, and the free rows at the band's ends drew the two register arrays, so
all their wires ran back along the lists. Under the peak list the band keeps
only 31 um of rows, and the list closes Metal1 to Metal4 above it.

Moving the lists to the band's ends removed that traffic. The band beside the
spine now holds the logic that both lists and all four partitions' peak ports
share, and the lists' own read and write registers sit in the rows below
them. What was left crowded the spine's vertical tracks, because the
partitions close Metal1 to TopMetal1 over 80% of the die. The last steps
widened the spine to the 7 mm2 outline and let global routing count every
track, which the detailed router then closed.

The placer also put all three pass-through stages at the north end of the
spine. They now stand in regions at the north end, the middle and the south
end, as the plan has them, which costs some of the band's centre. We tried
regions for the two register arrays too, but this placer treats every region
as a fence, so the other cells were pushed into the band and the channels and
the clock tree and repair fell apart (worst slack -15.6 ns after the tree). We
dropped those regions.

Runs
----

Overflow is the trial global route's after placement for the first four runs
and the route stage's own after the clock tree from then on.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Notes
   * - 1
     - as in runs/place_top.rst (spine 224 um, lists beside the spine, density 0.60, Metal2 adjustment 0.65)
     - 101,899
     - Metal2 at 139% of its adjusted capacity
   * - 2
     - Metal2 and Metal3 adjustments 0.3
     - 68,837
     -
   * - 3
     - placement density 0.80
     - 25,759
     - wire 4.78 to 3.46 m
   * - 4
     - lists at the band's ends
     - 6,094
     - wire 2.98 m
   * - 5
     - route stage, band 162.5 um
     - 4,402
     - the router counted 324 tracks for 375 nets out of the strip under the peak list
   * - 6
     - band 177.66 um (the 601 rows that the die height already had)
     - 5,841
     - hot spot moved to the spine beside the band
   * - 7
     - adjustments 0.2 (Metal2, Metal3) and 0.1 above
     - 1,753
     -
   * - 8
     - pass-through stages in regions
     - 3,733
     - cells in the spine south of the band crowd the vertical tracks
   * - 9
     - regions for the two register arrays
     - not reached
     - other cells fenced out, -15.6 ns after the tree; dropped
   * - 10
     - spine 248 um (die 6.998 mm2), adjustments 0.1 and 0.05
     - 1,967
     - every crowded gcell edge still had free tracks
   * - 11
     - adjustments 0 (commit 493d00c)
     - 0
     - detailed route 0 violations, 0 antenna violations; func setup -0.120 ns at the scan ports
   * - 12
     - each scan port timed against its own chain's clock (commit 9204954)
     - 0
     - func setup +0.625 ns, hold +0.129 ns; sign-off (partial run) found the scan_en slew and four stale exceptions
   * - 13
     - scan_en slew repair, shift-mode hold stage on the routed layout, stale exceptions gone (commit f9c35a2)
     - 0 (2 in a rebuild with the reset budget of commit 89d14f2)
     - flow setup +0.290 ns; the rebuild at 89d14f2 read +0.063 ns in the flow but -0.245 ns and 47 slew misses (up to 1.72 ns) at sign-off
   * - 14
     - variant: setup margin 0.2 ns and slew margin 30% on top of run 15
     - not reached
     - -2.697 ns at global route (pl_tready and the merge unit); dropped
   * - 15
     - wires cut at 600 um in every repair (commit eecb3c9)
     - 0
     - see below

The partial sign-off run on the layout of commit 9204954 was stopped in DRC,
once it had shown what the next run had to change. It failed three checks:
``electrical`` (1.133 ns slew at the SCE pins of two of the peak collector's
clock gates, limit 1.0 ns), ``exceptions`` (the four clk_pt bounds matched no
path) and ``crossings`` (the partitions' static pk_data bits matched no
crossing). Its ``lvs`` stopped because the partition had no whole run on its
GDS yet. All other checks it reached passed, slack, coverage, mutants, IR and
routing among them.

Between runs 12 and 15 the flow's own slack moved by up to 0.5 ns from one
rebuild to the next, while sign-off's moved the other way on the longest nets.
On the layout of 89d14f2 a net of 2.49 mm (1.32 mm of it on Metal5, 0.48 mm on
TopMetal1) read 0.55 ns of slew in the flow's timing and 1.72 ns in sign-off's.
We did not find the cause of that gap in this pass. Cutting every wire at 600
um narrowed it but did not close it.

Result
------

The layout of commit eecb3c9 (``make gds-head views-head gds-top``, seven
threads; the partition's layout is that of f9c35a2):

.. list-table::
   :header-rows: 1

   * - Figure
     - erne_top
     - erne_head
   * - global route overflow
     - 0 tracks, wire 3.49 m
     - 0
   * - detailed route
     - 0 violations, 0 antenna violations
     - 0 violations, 0 antenna violations
   * - func setup / hold (flow's extraction)
     - -0.163 ns / +0.108 ns
     - +0.361 ns / +0.121 ns
   * - shift hold before and after the shift stage
     - -0.346 ns / +0.108 ns (24 hold cells)
     - +0.121 ns (3 hold cells)
   * - sign-off's slack and electrical groups
     - setup -0.117 ns (12 endpoints), hold +0.144 ns, 24 slew misses (worst 1.647 ns)
     - see runs/signoff_head.rst
   * - die
     - 3,070.08 x 2,279.34 um (6.998 mm2)
     -

The top's setup misses are the plane list's read register into the merge
unit's multipliers, which take the register's output in the same cycle. A
register stage there is an RTL change that these runs call for; it is listed
in tb/pending with the slew misses. The whole sign-off of this layout is in
runs/signoff_top.rst.
