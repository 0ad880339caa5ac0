Whole sign-off of the routed partition
======================================

``signoff run signoff/erne_head.toml`` ran once on the partition built with
``make gds-head views-head`` at commit 54f39c7 (seven threads, about 31
minutes, most of it in DRC). An earlier attempt on the layout of commit
0ab509a stopped in six checks, because the final netlist declared
``constant_tie_1`` both as a net and as a cell; the flow now names the new tie
nets ``constant_net_N`` and the banks' clock buffer nets ``*_clock_net``.

The partition's latest whole runs, with the kit's extra DRC rules and, from
commit e72e81b, the installed kit's cell Liberty (setup +0.259 ns, hold
+0.118 ns, 42.61 mW), are in ``runs/drc_decks.rst``, and its release run in
``runs/release.rst``. The runs below are the earlier ones.

26 checks passed, among them::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: bench_line_cycles=1100 bench_frame_end_cycles=14066 synth_cells=20861
    die_area_um2=1.4565e+06 cell_area_um2=5.3808e+05 power_mw=42.543
    setup_slack_ns=0.50235 hold_slack_ns=0.10689

Three failed::

    FAIL  structure    fail listed: 3 [[allow]] names that match no finding:
                       constant_output pk_data[32], pk_data[33], pk_data[34]
    FAIL  crossings    fail unlisted/func: 562 crossings with no [[crossing]] entry:
                       u_ring_node.hold_address[7] (clk_ring) to u_settings.threshold_shadow[9] ...
    ERROR record       runs/signoff.csv has no row for erne_head

The crossing entries named the holding register by its RTL port names
(``reg_address``, ``reg_wdata``), and the netlist keeps the registers'
own names (``u_ring_node.hold_address``, ``hold_data``), so the entries now
use those, with the settings' ``u_settings.commit_pending`` for the
synchronizer. The allowance for constant offset bits went: the bits are 0 by
arithmetic, but synthesis keeps their logic. A run of ``--only
crossings,structure`` on the same layout then passed both (10 of 10 and 6 of
6). A second whole run, with ``--record``, on the same layout and the mended
configuration (commit e1f384c) ended::

    SIGNOFF PASS erne_head: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. In its work tree ``lock`` had nothing to compare;
``signoff run signoff/erne_head.toml --only lock`` in the project passes
(2 of 2 items), and CI runs it at every landing.

Not checked in this run: ``lock`` (the run was made in a separate work tree
without the locked files beside it; CI runs it), the SRAMs' insides in DRC
(black boxes), and metal density. The static IR drop is with ideal supplies on
the partition's TopMetal1 pins, which is its share of the budget only.

Whole run on the layout of commit f9c35a2
-----------------------------------------

The route stage gained a slew pass for ``scan_en`` and a shift-mode hold stage
(runs/route_top.rst), which moved the partition's routing a little (setup
+0.361 ns and hold +0.121 ns in the flow's own timing, against +0.528 ns and
+0.120 ns before). ``signoff run signoff/erne_head.toml`` ran whole on that
layout (``make gds-head views-head`` at commit f9c35a2, about 27 minutes, DRC
alone 18) and ended::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS erne_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's own figures: setup +0.505 ns (shift mode, slow corner) and hold
+0.107 ns (fast corner), 538,311 um2 of cells, 42.5 mW. Its ``record`` check
found every main figure within 2% of runs/signoff.csv.

Whole run on the layout with the kit's via resistance
-----------------------------------------------------

The flow now reads each cut layer's resistance from the kit's technology LEF
(20 ohms a via on Via1 to Via4) in place of the router platform's tenth of it,
and its slew pass after setup repair also lifts ``scan_mode``'s case analysis
(runs/route_top.rst). The partition's layout moved with both: flow setup
+0.545 ns, hold +0.118 ns, shift setup +0.234 ns, no router or antenna
violation (DEF sha256 60d6541a..., built at commit 794af3f and unchanged
through commit 1497394, whose CI rebuilt it bit for bit). ``signoff run
signoff/erne_head.toml --record`` ran whole on it (seven cores, about 28 minutes) and ended::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=20861 die_area_um2=1.4565e+06 cell_area_um2=5.3925e+05
    power_mw=42.296 setup_slack_ns=0.33998 hold_slack_ns=0.14458
    SIGNOFF PASS erne_head: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's setup figure (+0.340 ns) is the shift mode's at the slow corner;
func mode has more. With ``--record`` the run rewrote the partition's row of
runs/signoff.csv and so compared nothing; the next run compares against it.

Layout of the clock-spread repair
---------------------------------

The partition was laid out again with the clock tree's spread repair (commit
3b7e7e9; the layout is unchanged through commit 1ed8a7d, DEF sha256 3ceb5c6c).
One size step on the west branch took the routed spread of ``clk_core`` at the
slow corner from 0.251 ns to 0.116 ns. The whole sign-off run on it
(``signoff run signoff/erne_head.toml --record``) ended::

    SIGNOFF PASS erne_head: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.30583 hold_slack_ns=0.13872 timed_endpoints=28798 ...

Setup went from +0.340 ns to +0.306 ns and hold from +0.145 ns to +0.139 ns.
DRC took 1,671 s of the run.

