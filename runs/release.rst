Release 1.0.1: make signoff on a clean checkout
===============================================

A release run is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
the release commit, with ``build/`` a link to an empty cache folder. It builds
all four levels from RTL to GDS (the partition, the top, and both ECOs on the
derived kit), runs the whole sign-off of each level with the release bars
(``signoff run --release``), runs each database's own checks beside its top's
run, and ends with the IR sums of both levels. Over 10,000 cells a release run
leaves the kit's extra DRC rules out (``signoff help decks``), so only the main
rules are checked at every level. The layout runs were pinned to cores 0 to 7
with eight threads.

Release 1.1 on the rebuilt base: the working tree, not released
----------------------------------------------------------------

The base levels were laid out again for the ring node's two fixes and the
partition's Metal5 grid, and the ECO levels were built on them with the
updated kit's own corner wires (``runs/base_rebuild.rst``). The layouts were
built in the working tree from the files of commit 8e51999, with eight
threads; later commits change documents and records only. Each level was
first run with the groups that give the recorded figures and ``--record``,
and then whole with ``--release``, the partitions first and each top after
its partition's run. The tops ran side by side on four to seven cores each.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (``--release``)
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - DRC, LVS
   * - ``erne_head``
     - SIGNOFF PASS, 30 passed
     - +0.576
     - +0.118
     - 43.62
     - 3 of 3, 10 of 10
   * - ``erne_head_eco``
     - SIGNOFF PASS, 31 passed
     - +0.571
     - +0.123
     - 44.05
     - 3 of 3, 10 of 10
   * - ``erne_head_metal_eco``
     - SIGNOFF PASS, 31 passed
     - +0.571
     - +0.123
     - 44.05
     - 3 of 3, 10 of 10
   * - ``erne_top``
     - SIGNOFF PASS, 31 passed
     - +0.349
     - +0.127
     - 196.80
     - 3 of 3, 12 of 12
   * - ``erne_top_eco``
     - SIGNOFF FAIL, 31 passed; ``goals`` fails on ``nets_rerouted`` (24,024 against 21,611)
     - +0.343
     - +0.133
     - 199.69
     - 3 of 3, 12 of 12
   * - ``erne_top_metal_eco``
     - SIGNOFF PASS, 32 passed
     - +0.343
     - +0.133
     - 199.69
     - 3 of 3, 12 of 12

Setup is the worst of both modes at slow and hold the worst at fast. Each
report says ``release: true`` and ``not_run: []``, and the record check
passed. The partition's kit-update ECO resized 4,739, moved 2,797, added 6
and rerouted 7,525 against its bounds of 5,209, 4,735, 267 and 10,417. The
partition's metal-only ECO passed the ``frozen`` check with ``base_layers``,
``pins``, ``pin_order`` and ``outline`` (0 changes each), with no cell
resized, moved or added and 2 nets rerouted. Sign-off counts one cell removed
there, the revision tie cell of bit 0, whose output the patch leaves open.
Its gate-level simulation ran the revision-1 bench list, with
``+also=read_reset,core_reset_ring``, on the synthesized and the final
netlist. The top's kit-update ECO resized 9,905, moved 7,716, added 50 and rerouted 24,024 against its bounds of 10,806, 9,823, 346 and 21,611, so its ``goals`` check fails on the rerouted nets and the row stands in ``tb/pending``. The top's metal-only ECO passed ``frozen`` with 0 changes on each kept item, no cell resized, moved or added and 14 nets rerouted, with one cell counted removed as at the partition.

The partition ECO's GDS was written again, with a new date, when a change of
``eco/eco.tcl`` reran its ECO stage, which gave the same DEF (8eff5c48). Its
first run with the release bars then no longer matched its files, and the top
ECO's record run read the partition's power as 0 (23.49 mW for the whole), so
the partition ECO was signed off again on the new GDS before the top ECO's
runs, with the same figures.

A first run of the top's kit-update ECO with the release bars failed
``electrical`` on one pin (``load_slew10734/A``, 1.107 ns against 1 ns) and
was stopped. The ECO's slew rounds on the routed wires followed
(``runs/base_rebuild.rst``), and the figures above come from the layout that
they made.

Over 10,000 cells a ``--release`` run leaves the kit's extra DRC rules out,
so DRC and LVS were also run without the release bars (``--only decks``),
which runs the main and the extra rules (862 rules):

.. list-table::
   :header-rows: 1

   * - Level
     - DRC (main and extra rules)
     - LVS
     - Time
   * - ``erne_head``
     - pass, 0 markers
     - 10 of 10
     - 852 s and 363 s
   * - ``erne_head_eco``
     - pass, 0 markers, on the same DEF before its GDS was written again
       with a new date
     - 10 of 10
     - 2,469 s and 361 s
   * - ``erne_head_metal_eco``
     - pass, 0 markers
     - 10 of 10
     - 2,441 s and 550 s
   * - ``erne_top``
     - pass, 0 markers, partitions as black boxes
     - 12 of 12
     - 1,168 s and 1,012 s
   * - ``erne_top_eco``
     - not run
     - not run (main rules in its ``--release`` run)
     - none
   * - ``erne_top_metal_eco``
     - pass, 0 markers, partitions as black boxes
     - 12 of 12
     - 1,456 s and 1,108 s

Metal density was not checked (``[decks] density`` is not set, and the
layouts carry no metal fill).

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routed slack (``check_slack.py``)
     - passes at every level in both modes
   * - flat timing, frozen
     - func setup +0.347 ns, hold +0.118 ns; shift +13.268 ns, +0.034 ns
   * - flat timing, kit-updated
     - func setup +0.341 ns, hold +0.123 ns; shift +14.415 ns, +0.049 ns
   * - clocks, levels
     - the partition passes (0.115 ns, 1.460 to 1.574 ns) but for banks 0
       and 2, 0.558 and 0.533 ns ahead of their read-data flops against
       0.5 ns (0.574 and 0.538 ns in the ECO); the top's ``clk_core`` fails,
       0.372 ns and 2.252 to 2.624 ns against 0.25 ns and 2.5 ns (0.372 ns and 2.318 to 2.690 ns in the ECO)
   * - clocks, flat
     - ``clk_core`` 0.372 ns and up to 2.624 ns fail against 0.35 and
       2.5 ns; ``clk_ring`` 0.343 ns passes (0.355 ns, which fails in the ECO)
   * - scan shift
     - 11 and 55 chains shift at every level (frozen, kit ECO, metal ECO)
   * - equivalence
     - EQUIVALENT at the partition and the top, frozen and kit ECO
   * - banned cells
     - 0 of 57,633 and 0 of 66,523
   * - metal ECO instance check and GDS comparison
     - pass at both levels; 29 and 456 metal and via shapes changed, nothing
       below Metal1
   * - IR drop, levels added
     - frozen VDD 0.652 mV, VSS 0.613 mV (0.054% and 0.051% of the
       supply) ; kit and metal ECO VDD 0.668 mV, VSS 0.616 mV (0.056% and 0.051%)
   * - flow against sign-off (``make signoff-slack``)
     - passes at every level and mode, the largest difference 0.094 ns (the top ECO's shift-mode setup) against 0.156 ns

Release 1.1, first layouts: the working tree of commit 81b98e4
---------------------------------------------------------------

Release 1.1 adds spare cells, the ``REVISION`` field, the ring node's
revision-1 fix as a metal-only ECO, and a flow that times at sign-off's
conditions. Its six levels were built in the working tree from the layouts
of commit 81b98e4 (partition DEF sha256 fae35bfd, top 8e7d249a). Later
commits changed documents, the sign-off record, the ECO bounds in the
configurations, the ``make signoff`` order and the metal-ECO patches' fix
steps, which were in place when the metal-ECO layouts were built. Each level
was first run with the groups that give the recorded figures and
``--record``, and then whole with ``--release``, the partitions side by side
and each top after its partition's run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (``--release``)
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - DRC, LVS
   * - ``erne_head``
     - SIGNOFF PASS, 30 passed
     - +0.629
     - +0.111
     - 43.84
     - 3 of 3, 10 of 10
   * - ``erne_head_eco``
     - SIGNOFF PASS, 31 passed
     - +0.628
     - +0.127
     - 44.25
     - 3 of 3, 10 of 10
   * - ``erne_head_metal_eco``
     - SIGNOFF PASS, 31 passed
     - +0.628
     - +0.127
     - 44.25
     - 3 of 3, 10 of 10
   * - ``erne_top``
     - not finished (19 checks passed, none failed, when stopped)
     - +0.302
     - +0.108
     - 196.81
     - not reached
   * - ``erne_top_eco``
     - only the recorded groups: ``slack`` fails
     - -0.289
     - +0.115
     - 199.61
     - not run
   * - ``erne_top_metal_eco``
     - not finished: ``slack`` fails (20 checks passed when stopped)
     - -0.289
     - +0.115
     - as the kit ECO
     - not reached

The tops' runs with ``--release`` started at 02:13 and were stopped
unfinished when this work was handed in. By then, ``erne_top`` had passed 19
checks with none failed (lock, design, size, placement, structure, grid,
antenna, equiv, bench, coverage, parasitics, electrical, corners, slack,
crossings, macros, gatesim, routing, power), while mutants, rtl, ir, drc, lvs,
levels and the rest had not reported. ``erne_top_metal_eco`` had passed 20,
among them ``frozen`` (base layers, pins, pin order and outline), ``equiv``
against the revision-1 netlist and ``gatesim`` with the ``read_reset`` run,
and failed ``slack``, the same -0.289 ns as its start. The tops' figures for the record
come from runs of the recorded groups (``--only design,bench,size,placement,
routing,power,slack,constrained,exceptions --record``). In those runs sign-off
read -0.28881 ns on ``u_core.u_rotate_merge.operand_b[1]`` to ``product[25]``
at the top ECO (6 of 12,079 endpoints miss). A first run of that kind on the
top gave 21.47 mW, because the partitions' runs had not yet written their
reports. It was run again after them (196.81 mW).

The partitions' runs took 28 minutes side by side on a machine shared with
the project's own checks. Each report says ``release: true`` and
``not_run: []``, and the record check passed. The partition's kit-update ECO
resized 4,796, moved 3,175, added 2 and rerouted 7,369 against its bounds of
5,275, 4,795, 267 and 10,549. The partition's metal-only ECO passed the
``frozen`` check with ``base_layers``, ``pins``, ``pin_order`` and
``outline`` (0 changes each), with 0 cells resized, moved or added and 6 nets
rerouted. Sign-off counts one cell removed there: the revision tie cell of
bit 0, whose output the patch left open, which the netlist no longer shows as
a driver. Its gate-level simulation ran the revision-1 bench list, with
``+also=read_reset``, on the synthesized and the final netlist (24 of 24).

The kit's extra DRC rules were not run on these layouts. Whole runs without
``--release`` were started for the three partition levels and stopped after
an hour, with the latch-up deck still running on a machine shared with other
runs.

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routed slack (``check_slack.py``)
     - passes at the partition levels and the top; fails at the top's kit and
       metal ECOs (setup -0.289 ns)
   * - flat timing, frozen
     - func setup +0.301 ns, hold +0.031 ns; shift +4.580 ns, +0.031 ns
   * - flat timing, kit-updated
     - func setup -0.289 ns, hold +0.033 ns (fails)
   * - clocks, levels
     - pass but for three of the partition's banks, 0.505 to 0.521 ns ahead
       of their read-data flops against 0.5 ns (0.504 to 0.526 ns in the ECO)
   * - clocks, flat
     - ``clk_core`` 0.262 ns and 2.181 to 2.443 ns pass; ``clk_ring`` 0.365
       ns fails against 0.35 ns (kit-updated: 0.348 ns, passes)
   * - scan shift
     - 11 and 55 chains shift at every level (frozen, kit ECO, metal ECO)
   * - equivalence
     - EQUIVALENT at the partition and the top, frozen and kit ECO
   * - banned cells
     - 0 of 57,339 and 0 of 68,443
   * - metal ECO instance check and GDS comparison
     - pass at both levels (``runs/metal_eco.rst``)
   * - flow against sign-off (``make signoff-slack``)
     - passes but for the top's shift-mode setup, 0.157 ns against 0.156 ns
       (``runs/timing_trace.rst``)

Why the top's kit-update ECO misses
...................................

The ECO replaced 10,729 banned instances and took the wires of 20,654 nets
out for routing again. Before routing its setup read +0.403 ns; after the
incremental route it read -0.541 ns, and the repair round after routing
brought it to -0.289 ns on the merge unit's multiplier
(``u_core.u_rotate_merge.operand_b[1]`` to ``product[25]``). A trial session
on the routed database sized 29 cells and reached -0.067 ns, and the layout
tool then found that further steps cost more area than they gained. The
integrated base's own global route already ended 200 tracks short, so the
rerouted nets detour. The fix needs a base layout with routing room at the
band or a multiplier with more slack, and was not made here. With two levels
failing, no clean-checkout release run was made.

Release 1.0.1: commit 1d44eba
-----------------------------

The clone of commit 1d44eba started at 17:20 on 2026-12-24 with an empty
build folder, and ``make signoff SIGNOFF_ARGS=--release`` ended with exit
status 0 at 18:51, after 90 minutes: the builds took 25 minutes, the
partitions' runs 18 (side by side), the top's 20 and the top ECO's 27, each
top beside its database's own checks. All four layouts came out as in release
1.0: DEF sha256 3ceb5c6c, bb48738d, f04c0d16 and 12059392. Each report says
``release: true`` and ``not_run: []``, and the record check passed at every
level (18 of 18 figures)::

    SIGNOFF PASS erne_head_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS erne_head: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS erne_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS erne_top_eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - DRC
     - LVS
   * - ``erne_head``
     - +0.259
     - +0.118
     - 42.61
     - 3 of 3
     - 10 of 10
   * - ``erne_head_eco``
     - +0.166
     - +0.128
     - 43.01
     - 3 of 3
     - 10 of 10
   * - ``erne_top``
     - +0.180
     - +0.111
     - 189.59
     - 3 of 3
     - 12 of 12
   * - ``erne_top_eco``
     - +0.326
     - +0.117
     - 192.41
     - 3 of 3
     - 12 of 12

The frozen levels' setup and hold are lower than in release 1.0 because their
sign-off now times the installed kit's cell Liberty (``runs/handoff_views.rst``).
The ECO levels are unchanged. The release run checks the kit's main DRC rules
only. The whole deck, extra rules in, ran on the same four GDS files in whole
runs without ``--release`` (``runs/drc_decks.rst``), every deck clean.

Every own check passed in the same run, as in release 1.0: routed slack,
flat timing (frozen func setup +0.409 ns, hold +0.072 ns), clock reports,
scan shift, equivalence, the count-saturation bench, the banned-cell count,
the floorplan check and both IR sums (VDD 0.0801% and 0.0812%, VSS 0.0426%
and 0.0446%, frozen and ECO; the frozen sums moved from 0.0791% and 0.0422%
with the partition's power on the kit's Liberty).

``make handoff`` on the same clone then built all 44 views of the four
databases (``runs/handoff_manifest.txt``, commit 1d44eba, no uncommitted
change), and ``make handoff-crossings handoff-crossings-broken
handoff-readback`` passed. The shipped SDCs bound the same port paths as the
levels' own (44 at each partition over both corners, none at the tops), the
crossing check failed on both bad SDCs as it should, and every database read
back from its views within 0.001 ns of its sign-off run in the worst setup
and hold (``runs/handoff_views.rst``). The whole hand-off and its checks took
26 minutes, 18:51 to 19:17.

The project's own routed and flat timing reads the same kit Liberty as
sign-off now does, yet gives the top +0.409 ns where sign-off gives
+0.180 ns. The two differ in extractor (the layout tool's own, against
sign-off's) and may differ in the worst path. We have not traced it, so the
own timing checks are not a stand-in for sign-off's figure.

Release 1.0, second run: commit 5f0eeb1
---------------------------------------

The clone of commit 5f0eeb1 started at 06:06 and ``make signoff`` ended with
exit status 0 at 07:31, after 85 minutes: the builds took 24 minutes, the
partitions' runs 18 (side by side), the top's 19 and the top ECO's 23, each
top beside its database's own checks. All four layouts came out as in the
working tree: DEF sha256 3ceb5c6c (partition), bb48738d (top), f04c0d16
(partition ECO) and 12059392 (top ECO). Each run's report says ``release:
true`` and ``not_run: []``::

    SIGNOFF PASS erne_head: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS erne_head_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS erne_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS erne_top_eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - DRC
     - LVS
     - Run time
   * - ``erne_head``
     - +0.306
     - +0.139
     - 42.31
     - 3 of 3
     - 10 of 10
     - 18 min
   * - ``erne_head_eco``
     - +0.166
     - +0.128
     - 43.01
     - 3 of 3
     - 10 of 10
     - 18 min
   * - ``erne_top``
     - +0.385
     - +0.133
     - 188.27
     - 3 of 3
     - 12 of 12
     - 19 min
   * - ``erne_top_eco``
     - +0.326
     - +0.117
     - 192.41
     - 3 of 3
     - 12 of 12
     - 23 min

``record`` passed at every level (18 of 18), so each level's figures lie
within 2% of ``runs/signoff.csv`` at that commit (for a slack, 2% of the
period). The top ECO's row there still holds the figures of attempt 5 (setup
+0.344 ns, hold +0.079 ns, 192.39 mW), since a run that records must be a run
of its own and a whole run of the top outside a release also runs the extra
DRC rules, which took hours. An ``--only`` run to record it counted no
partition power (20.38 mW), so its figures were not committed. The top ECO's goals passed
(7 of 7): resized 10,092, moved 6,968, added 45 and rerouted 21,679, against
11,060, 10,055, 319 and 22,121.

Every own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO
   * - routed slack, func mode (partition, top)
     - +0.588/+0.116, +0.409/+0.093
     - +0.431/+0.126, +0.202/+0.118
   * - flat timing, func mode, setup at slow and hold at fast
     - +0.409, +0.072
     - +0.202, +0.116
   * - flat timing, shift mode
     - +3.932, +0.072
     - +3.828, +0.116
   * - flat ``clk_core`` at slow, spread and insertion
     - 0.282, 2.171 to 2.454
     - 0.201, 2.237 to 2.439
   * - scan shift
     - 11 chains (partition), 55 chains (top)
     - 11 chains, 55 chains
   * - equivalence, routed netlists against the RTL
     - equivalent at both levels
     - equivalent at both levels
   * - other
     - count-saturation bench passed
     - 0 banned of 57,649 and 67,417 instances
   * - IR sum, VDD and VSS
     - 0.0791%, 0.0422%
     - 0.0812%, 0.0446%

Each figure is in ns unless given as a share of the 1.2 V supply (against 3%).
The extra DRC rules were not run at any level (see above).

``make handoff`` on the same clone, started once the partitions' runs had
begun (cores 8 to 14), built every view of the four databases: GDS, LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of
both modes. Each timing view is written with one corner loaded. Its manifest
(44 files with their sha256, commit 5f0eeb1, no uncommitted change) is
committed as ``runs/handoff_manifest.txt``.

Release 1.0, first run: commit 9387a1f
--------------------------------------

The clone of commit 9387a1f started at 03:48 and ``make signoff`` ended at
05:17, after 89 minutes. The layouts came out bit for bit as before: DEF sha256
3ceb5c6c (partition), bb48738d (top), f04c0d16 (partition ECO) and 62501d33
(top ECO). Every level passed its whole sign-off with the release bars::

    SIGNOFF PASS erne_head: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS erne_head_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1176 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS erne_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS erne_top_eco: 32 passed; not applicable: rebuilt, faults

The frozen design's own checks all passed (routed slack, flat timing, clocks,
scan shift of all 55 chains, equivalence, the count-saturation bench, IR sum).
Two own checks of the ECO failed, so the target failed:

* Flat clocks of the ECO: ``clk_core at slow, 25527 registers, insertion
  2.242 to 2.546 ns, at most 2.500``. The derived wire values made the
  partitions' clock later. The top's ECO now brings the partitions' clock pins
  back to the frozen top's arrival (``runs/eco_top.rst``).
* The ECO's IR sum stopped on its own input check: ``build/signoff/
  erne_top_eco/report.json is the run of erne_top_eco, wants erne_top``, and
  the same for the partition ECO. The script had only been run on the frozen
  runs, and wanted their names. It now takes each run's name and checks the
  report's top cell too. Run again by hand on that run's folders it passed
  (VDD 0.974 mV, 0.0812%; VSS 0.535 mV, 0.0446% of the supply), and given the
  top ECO's run as the partition's it fails (``is a run of cell erne_top,
  wants erne_head``).

``make handoff`` on the same checkout, beside the partitions' runs, built every
view of the four databases (GDS, LEF, netlist, Liberty and SPEF at the slow,
typical and fast corners, and the SDC of both modes) and wrote the manifest of
44 files with their sha256 for commit 9387a1f. That run's build folder was
cleared for the second run, so only the lines quoted here remain of it.
