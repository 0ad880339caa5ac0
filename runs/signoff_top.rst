Whole sign-off of the routed top
================================

Whole run on the installed kit's Liberty
----------------------------------------

From commit e72e81b the top's sign-off times the installed kit's cell Liberty
(revision 0.1.4), which the layout flow and the chip read, in place of the
router platform's copy (0.1.3). The whole run of the same layout with
``--record`` (16:40 to 17:17 on 2026-12-24, alone on the machine, after the
partition's run on the same Liberty) ended::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed, 2223 s
    PASS  lvs          12 of 12 items passed, 1187 s
    figures: ... cell_area_um2=6.084e+05 wire_length_um=2.7472e+06 power_mw=189.59
    period_ns=7.8125 setup_slack_ns=0.18002 hold_slack_ns=0.11118 ...
    SIGNOFF PASS erne_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup fell from +0.385 to +0.180 ns and hold from +0.133 to +0.111 ns, the
same figures as the hand-off views read back with the kit's Liberty
(``runs/handoff_views.rst``). Its DRC ran the kit's extra decks too, all
clean (``runs/drc_decks.rst``).

Release run
-----------

The release run of commit 1d44eba (release 1.0.1) signed this layout off on
the installed kit's Liberty with the release bars (``SIGNOFF PASS erne_top:
31 passed``; setup +0.180 ns, hold +0.111 ns). The paragraph below is release
1.0's.

The release run of commit 5f0eeb1 rebuilt this layout bit for bit from a
clean clone and signed it off with the release bars (``SIGNOFF PASS erne_top:
31 passed``; setup +0.385 ns, hold +0.133 ns, DRC 3 of 3 on the main rules,
LVS 12 of 12). The record and the other levels are in ``runs/release.rst``.

Runs on the layout of commit c79c3f7
------------------------------------

The top was laid out again with the band west of the spine at 0.8 of the
placement density (``runs/west_end.rst``), with the partition unchanged. Its
DEF (sha256 bb48738d) was built in the working tree and built again bit for
bit from the scripts of commit 855fce3. ``signoff run
signoff/erne_top.toml --record`` and the same for ``erne_top_eco`` were started
side by side before the partitions' runs of this work existed under
``build/signoff``. Every check that does not read the partition's run passed
at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Passed
     - Not passed
   * - ``erne_top``
     - lock, design, size, placement, structure, grid, antenna, bench, equiv,
       crossings, macros, parasitics, electrical, corners, slack (48 of 48),
       gatesim, coverage, power, routing, IR, mutants, exceptions, clocks,
       constrained, sdc, rtl
     - lvs: 12 of 13 items, the partition's item failing because no run of
       the partition stood under ``build/signoff``; DRC started at 23:27 and had not ended at 02:20, with one latch-up deck and the tiled deck still running
   * - ``erne_top_eco``
     - lock, design, size, placement, structure, grid, antenna, bench, equiv,
       frozen (4 of 4), crossings, macros, coverage, parasitics, electrical,
       slack (48 of 48, setup +0.344 ns, hold +0.079 ns), gatesim, corners,
       routing, mutants, rtl, exceptions, clocks, constrained, sdc, goals (7 of
       7: resized 10,087, moved 6,966, added 51, rerouted 21,694)
     - power, IR, DRC, LVS and levels stopped at once, because the partition
       ECO's run did not exist yet (``macro.report: there is no file
       build/signoff/erne_head_eco/report.json``)

The partitions' whole runs then passed on their unchanged layouts
(``erne_head``: SIGNOFF PASS, 29 checks; ``erne_head_eco``: SIGNOFF PASS, 30
checks), with the same figures as their rows in ``runs/signoff.csv``.
``signoff run signoff/erne_top_eco.toml --only power --record`` after them gave
192.39 mW, which counts the four partitions. A second whole run of
``erne_top_eco`` was started after the partitions' runs, but it was stopped
40 minutes in, since its DRC would have met the top's in memory (the top's DRC
alone held about 29 GB) and could not end within this work.

The top's DRC ran much longer than on the layout of commit 1497394 (15
minutes then). This run was started before the partitions' runs existed, so
sign-off drew the four partitions' layouts into the GDS that the top's decks
checked, and beside the top ECO's run the machine ran out of memory. The 12
Metal1 polygons of 4,000 to 5,800 points that this record once gave as a
possible cause are the two SRAMs' metal in sign-off's checked GDS, not shapes
of the flow's GDS, and they are the same in every run
(``runs/drc_decks.rst``).

That run ended with the session, its DRC unfinished. From its logs: the
tiled front-end deck (main rules, two threads) took 3,971 s and the back-end
deck was still running after 84 minutes; of the six extra decks, which the
run gave one thread each, ``LU.a`` ended clean in 5,728 s, ``LU.d`` in
11,283 s and the slot rules (``Slt``) in 4,459 s, while three others had
written nothing past reading the GDS. Over 10,000 cells a ``--release`` run
leaves the extra decks out (``signoff help decks``), so the release run below
checks the main rules only, and the extra rules stay unchecked on this
layout.

The top's figures were then written by ``signoff run signoff/erne_top.toml
--only`` with every group but lock, frozen, macros, drc, parasitics,
electrical, rebuilt, goals and faults, with ``--record``, after the
partitions' whole runs (eight cores, 1,435 s). All 24 groups run passed,
LVS now 12 of 12 with the partition's run in place::

    PASS  slack        48 of 48 items passed, 749 s
    PASS  power        5 of 5 items passed, 801 s
            note: each erne_head counts with the 42.31 mW of its own run
    PASS  ir           2 of 2 items passed, 996 s
    PASS  lvs          12 of 12 items passed, 1056 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6.084e+05 wire_length_um=2.7472e+06 power_mw=188.27
    period_ns=7.8125 setup_slack_ns=0.38519 hold_slack_ns=0.13331 timed_endpoints=41506 ...
    SIGNOFF PARTIAL erne_top (not signed off): 24 passed; not applicable: record; not run: lock, frozen, macros, drc, parasitics, electrical, rebuilt, goals, faults

Those figures are the top's row of ``runs/signoff.csv`` from commit 9387a1f.


Final run: layout of commit 1497394
-----------------------------------

``signoff run signoff/erne_top.toml --record`` ran whole (eight cores, about
40 minutes, DRC the last 15) on the top built with ``make gds-head views-head
gds-top`` at commit 1497394 (top DEF sha256 67c49010..., partition DEF
60d6541a...), after the partition's whole run on the same partition GDS had
passed (runs/signoff_head.rst). A CI run on a clean worktree of the same
commit rebuilt both DEFs bit for bit. The run ended::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       22 of 22 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=18592 die_area_um2=6.9978e+06 cell_area_um2=6.0614e+05
    power_mw=188.12 period_ns=7.8125 setup_slack_ns=0.45743 hold_slack_ns=0.12819
    SIGNOFF PASS erne_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The other passing checks are lock, design, size, structure, placement, grid,
equiv, parasitics, corners, coverage, bench, power, macros, routing, IR,
gatesim, exceptions, constrained, sdc, rtl and goals. With ``--record`` the
run rewrote the top's row of runs/signoff.csv, so ``record`` compared nothing.

Not checked: the SRAMs' and the partitions' insides in DRC and LVS (the
partition's in its own run), and metal density. The IR check feeds the top's
TopMetal2 pins as ideal supplies.

How the top got there
---------------------

The first whole runs, on the layout of commit eecb3c9 (below), failed setup by
0.117 ns and slew at 24 pins. The RTL change of commit dfbf3fb and the flow
changes recorded in runs/route_top.rst (runs 16 to 23) followed. Three more
whole runs decided something:

- Layout of commit 794af3f (run 20, the ring registers brought all the way to
  the core registers' arrival): SIGNOFF PASS, 30 checks, setup +0.269 ns, hold
  +0.129 ns. The project's flat timing then failed hold at the ring's input
  ports by 0.397 ns and the plan's flat clock spread for clk_ring (0.958 ns),
  so that layout was not kept.
- Layout of commit ca37bf8 (run 22, the ring's move bounded at 0.3 ns, the
  partitions' core pins 0.2 ns later): stopped after ``slack``, with two
  failures::

      FAIL  antenna      fail nets: 1 nets break an antenna rule: net11585 on Metal4
                         at g_head[1].u_head/scan_en (ratio 454.55, at most 200.00)
      FAIL  slack        fail setup/func/slow_1p08V_125C: -0.058686 ns (at least 0),
                         u_core.u_normalizer.counts[7]$_DFFE_PP0P_/Q to
                         u_core.u_peak_collect.u_peak_list.u_macro/A_DIN[0]

  The router's own antenna check had passed that net, which the slew pass had
  made new. Commit 1497394 puts a diode beside every partition input whose net
  has none. The normalizer's path into the peak list read +0.034 ns in the
  flow; in the final layout it is no longer among the flow's worst paths.
- Layout of commit 1497394: the final run above.

First runs: layout of commit eecb3c9
------------------------------------

``signoff run signoff/erne_top.toml`` ran whole on the top built with ``make
gds-head views-head gds-top`` at commit eecb3c9, after the partition's own
whole run on the same partition GDS had passed (runs/signoff_head.rst). The
run took about 40 minutes, 38 of them until DRC ended. It is the first whole run at
the top, so every class of check met the top here for the first time.

The first run read the pending list before the top's misses were added to it,
and ended::

    SIGNOFF FAIL erne_top (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

``record`` failed because runs/signoff.csv had no row for the top yet. A second
whole run on the same layout, with ``--record`` and the misses listed in
tb/pending, ended::

    OPEN  electrical   15 of 19 items passed
    OPEN  slack        47 of 48 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN erne_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

    figures: synth_cells=18535 die_area_um2=6.9978e+06 cell_area_um2=5.9951e+05
    power_mw=188.72 setup_slack_ns=-0.11731 hold_slack_ns=0.14394

Misses
~~~~~~

``slack``: setup -0.117 ns at the slow corner in func mode, at 12 of 11,946
endpoints, by 0.554 ns in all::

    fail setup/func/slow_1p08V_125C: -0.11731 ns (at least 0),
      u_core.u_rotate_merge.read_q[53]$_DFF_PP0_/Q to u_core.u_rotate_merge.product[28]$_DFF_PP0_/D

The plane list's read register feeds the merge unit's three 16 x 16
multipliers in the same cycle. The register stands beside the list at the
band's east end and the multipliers nearer the spine. A register stage
between them is the fix, an RTL change. Hold is met (+0.144 ns).

``electrical``: 24 pins over the 1.0 ns slew limit at the slow corner (worst
``rebuffer1073/A`` at 1.647 ns) and one at the typical corner (1.02 ns), in
both modes. They sit on nets of 1.6 to 2.5 mm between the spine and the
band's ends. The flow's own timing reads about a third of these slews on the
same nets, so its repair does not act on them (runs/route_top.rst).

Both stand in tb/pending with their figures.

What passed
~~~~~~~~~~~

Every other check passed: lock, design, size, placement, structure, grid,
antenna, equiv, bench, macros, coverage, crossings, gatesim, parasitics,
corners, power, routing, IR, mutants, exceptions, clocks, constrained, sdc, rtl
and LVS. LVS took the partitions as black boxes passed in their own run, and
the lists as the kit's black boxes. The IR check feeds the top's TopMetal2
pins as ideal supplies. Each partition counts in power with the 42.55 mW of
its own run. Static timing takes the partitions from their Liberty views. The
flat timing of both levels' netlists is the project's own check
(runs/own_checks.rst).

Not checked
~~~~~~~~~~~

The SRAMs' and the partitions' insides in DRC and LVS (checked in the
partition's own run for the partition), and metal density. The second run
wrote the top's figures into runs/signoff.csv, so its own ``record`` check
compared nothing; the next run compares against them.

make signoff on a clean checkout
--------------------------------

``make signoff`` ran end to end on a clean worktree of commit c0a8d78, whose
build folder held the CI build of commit 1497394 (the same flow and RTL, both
DEFs as above), in 80 minutes on cores 0 to 10. Both whole runs passed, the
top's now comparing its figures with runs/signoff.csv::

    SIGNOFF PASS erne_head: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS erne_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` was not applicable in that worktree; in the project it passes (2 of 2
items) and CI runs it. Routed slack, flat timing, scan shift, IR sum and
equivalence passed; the target failed on the one listed miss::

    FAIL build/erne_head/reports/6_final_clocks_slow.rpt: clk_core at slow, 5153 registers, skew 0.251 ns, at most 0.250
    make: *** [Makefile:235: signoff] Error 1

Layout of the collector change
------------------------------

The top was laid out again on the peak collector's fix (commit a76b0de) and the
partition of the clock-spread repair, with placement seed 2 and the post-route
setup repair (commit 1ed8a7d, DEF sha256 4eed017b; ``runs/route_top.rst``, runs
24 to 28). A first whole run on run 27's layout read setup -0.083 ns at one
endpoint, the merge unit's clock-gate enable
(``u_core.u_rotate_merge.strength_b[12]`` to ``g_entry[18].u_gate.u_gate/GATE``),
0.24 ns below the flow, which the 0.3 ns margin of the post-route repair then
closed. It also stopped LVS on the partition's missing run, since it was
started beside the partition's own. The whole run on the final layout, after
the partition's, ended::

    PASS  lvs          12 of 12 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 2042 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.15368 hold_slack_ns=0.12203 timed_endpoints=41507 ...
    SIGNOFF PASS erne_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make ir-sum`` on the two runs' folders: VDD 0.079% (0.949 mV) and VSS 0.042% (0.506 mV) of the
supply over both levels, against 3%.
