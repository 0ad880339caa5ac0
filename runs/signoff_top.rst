Whole sign-off of the routed top
================================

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
------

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
-----------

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
-----------

The SRAMs' and the partitions' insides in DRC and LVS (checked in the
partition's own run for the partition), and metal density. The second run
wrote the top's figures into runs/signoff.csv, so its own ``record`` check
compared nothing; the next run compares against them.
