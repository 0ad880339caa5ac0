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

After the merge unit's entry register
-------------------------------------

The layout of commit eecb3c9 missed setup by 0.117 ns at sign-off on the plane
list's read register into the merge multipliers, and slew at 24 pins. Commit
dfbf3fb reads each list entry a slot ahead and passes it through a second
register (``entry_q``) before the multipliers, with the ports' cycle timing
unchanged. These runs took the top from there to a layout that sign-off
passes. Each was ``make gds-top`` on eight threads from the stage that
changed; the whole route stage took two to four minutes, except run 19.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Notes
   * - 16
     - entry register (commit dfbf3fb); each list's read register fenced in three rows under its list
     - 883 (global route stopped)
     - the fence pushed about 300 cells into the west edge channel (837 cells there against 507); 130 nets then had to cross 72 tracks beside partition 1
   * - 17
     - read registers fixed under their data pins (no fence); slew pass with ``scan_mode``'s case analysis lifted too
     - 0
     - -1.521 ns at global route, under the floor: after setup repair the lifted slew pass cut 57 long wires with single-strength buffers, among them the normalizer's read enable into the peak list
   * - 18
     - lifted slew pass without length cuts (commit 599e34d)
     - 0
     - flow setup +0.356 ns, hold +0.125 ns; sign-off's slack group passed, one slew pin over (1.062 ns on a 1.2 mm net, flow 0.49 ns)
   * - 19
     - each cut layer's resistance from the kit's LEF (20 ohms a via, the platform had 2); slew and load repaired again after detailed routing
     - 0
     - that net's resistance read 3,821 ohms in the flow against 3,849 at sign-off (941 before); the second detailed route took 23 minutes and left 8 shorts for the shift stage's route to close; setup -0.131 ns on the ring-to-core crossing, behind 1.3 ns of shift-mode hold cells
   * - 20
     - top's ring registers brought to its core registers' arrival, seven buffers (commit 794af3f)
     - 0
     - flow setup +0.267 ns, hold +0.109 ns; whole sign-off SIGNOFF PASS (runs/signoff_top.rst); flat timing failed hold at the ring's input ports (-0.397 ns) and the flat spread of clk_ring (0.958 ns)
   * - 21
     - ring registers moved by at most 0.3 ns (two buffers); registers behind the ring's input ports keep 0.3 ns of hold in hand
     - 0
     - flow setup +0.528 ns, hold +0.111 ns; flat hold +0.111 ns, clk_ring flat spread 0.291 ns; clk_core flat spread 0.413 ns (partitions' registers 1.99 to 2.24 ns, the top's 2.22 to 2.46 ns)
   * - 22
     - partitions' clk_core pins driven 0.2 ns later, one buffer each
     - 0
     - flow setup +0.034 ns (the normalizer's read enable into the peak list), hold +0.108 ns; flat spreads clk_core 0.291 ns, clk_ring 0.297 ns; sign-off failed antenna (partition 1's scan_en net, ratio 455 against 200) and setup (-0.059 ns on the same normalizer path)
   * - 23
     - a diode beside every partition input whose net has none, after each repair (commit 1497394)
     - 0
     - 641 diodes; flow setup +0.342 ns, hold +0.109 ns; flat setup +0.342 ns, hold +0.102 ns; whole sign-off SIGNOFF PASS, setup +0.457 ns, hold +0.128 ns

Why the flow's slews were low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two causes, both now closed. Func mode holds ``scan_en`` and ``scan_mode``
at 0, and the timer gives a constant net no slew, so no repair saw the 1.65 ns
slews on ``scan_mode``'s long nets that sign-off reported; the slew pass after
setup repair now lifts both pins' case analysis. And the router platform's wire
values give each via 2 ohms, where the kit's technology LEF gives 20: on the
routed top's long nets, which change layers every few tracks, the flow read a
quarter of sign-off's resistance. The flow now takes each cut layer's
resistance from the LEF (flow/load.tcl).

Clocking the ring at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode one source drives every clock, so the ring-to-core crossing is
timed for hold there with both trees' insertion delays. The top's ring
registers stood 1.1 ns before its core registers, and the hold cells that the
shift stage put on the crossing's capture register broke its func-mode bound
of one core period. Moving the ring registers all the way to the core
registers closed that but left them 0.95 ns after the partitions' ring
registers; flat timing then counted the ring ports' budgets from a mean that
lay well ahead of the top's ring registers. The move is therefore bounded at
0.3 ns, within the 0.35 ns that the plan allows one clock over both levels,
and the registers behind the ring's input ports keep that 0.3 ns in hand for
hold in the flow.

Result
------

The layout of commit 1497394 (``make gds-head views-head gds-top``, eight
threads; a CI run on a clean worktree rebuilt both DEFs bit for bit):

.. list-table::
   :header-rows: 1

   * - Figure
     - erne_top
     - erne_head
   * - DEF sha256
     - 67c49010...
     - 60d6541a...
   * - global route overflow
     - 0 tracks
     - 0
   * - detailed route
     - 0 violations, 0 antenna violations
     - 0 violations, 0 antenna violations
   * - func setup / hold (flow's extraction)
     - +0.342 ns / +0.109 ns
     - +0.545 ns / +0.118 ns
   * - shift setup / hold (flow's extraction)
     - +19.5 ns / +0.109 ns
     - +0.234 ns / +0.118 ns
   * - sign-off, whole run
     - SIGNOFF PASS, setup +0.457 ns, hold +0.128 ns (runs/signoff_top.rst)
     - SIGNOFF PASS, setup +0.340 ns, hold +0.145 ns (runs/signoff_head.rst)
   * - standard cells placed, utilization
     - 538,735 um2 on 928,262 um2, 58.0%
     - 510,605 um2 on 819,829 um2, 62.3%
   * - die
     - 3,070.08 x 2,279.34 um (6.998 mm2), 58.1% over both levels
     - 1,391.04 x 1,047.06 um

The first layout's result, for comparison (commit eecb3c9): flow setup
-0.163 ns and hold +0.108 ns at the top, sign-off setup -0.117 ns at 12
endpoints and 24 slew misses (runs/signoff_top.rst).

Runs 24 to 28: the collector change
-----------------------------------

The peak collector's fix for re-enabling a head (commit a76b0de) added 126
cells to the top's netlist, and the layout was built again on the partition of
the clock-spread repair (DEF sha256 3ceb5c6c).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - HPWL after placement
     - Result
   * - 24
     - none (seed 1, density 0.75)
     - 2.60 M um
     - global route overflow at the band's west end (GRT-0116)
   * - 25
     - density 0.80
     - 2.52 M um
     - the same overflow
   * - 26
     - seed 2
     - 2.33 M um
     - routed, setup -0.115 ns (normalizer to peak list ``A_DIN``)
   * - 27
     - post-route setup repair, margin 0
     - 2.33 M um
     - setup +0.162 ns; sign-off -0.083 ns at one clock-gate enable
   * - 28
     - post-route setup margin 0.3 ns at the top
     - 2.33 M um
     - setup +0.303 ns, hold +0.118 ns, 0 router violations (DEF sha256 4eed017b)

With seed 1 the placer put the normalizer at the spine's north end (its
registers' mean at y = 1,729 um against 1,207 um before) and the merge unit
south of the band, away from the peak list that both read, so the wires grew by
12% and global routing overflowed where the band meets the west channel. A
denser placement did not bring them back, and seed 2 did. Run 26 then missed
setup on the normalizer's write into the peak list, a long wire of
single-strength buffers that read 0.1 ns worse routed than at global route,
so the routed wires now get a setup repair beside the hold repair. Sign-off
read the merge unit's clock-gate enable path 0.24 ns below the flow, so the
top repairs every path within 0.3 ns there.

Two later runs tried to bring the top's ``clk_core`` spread, 0.288 ns routed
at the slow corner, under the plan's 0.25 ns with the tree's spread repair. The
latest registers are the peak list's read registers under the list, which the
placement estimate puts only 0.127 ns apart from the earliest, so a limit of
0.15 ns changed nothing. A limit of 0.08 ns resized three tree buffers and
ended detailed routing with 439 violations, so run 28 stands and the spread is
listed in ``tb/pending``.
