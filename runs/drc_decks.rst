The kit's whole DRC deck at every level
=======================================

Sign-off's DRC runs the kit's KLayout decks on a GDS that it writes for the
purpose (``drc/checked.gds`` of the run). Three decks hold the main rules: the
front-end tables and the back-end rules, both tiled on two threads, and the
well rules. Six more hold the kit's extra rules (latch-up ``LU``, the slot,
filler and the remaining maximum rules). They run flat, one thread each, four
at a time. A ``--release`` run over 10,000 cells leaves the six extra decks
out, so a whole run without ``--release`` is what checks them.

Each table below comes from ``scripts/drc_decks.py`` on the run's ``drc``
folder. The main decks log each rule with a time stamp, so their slowest rules
are given. The extra decks print only each rule's marker count and their own
total time. ``drc_decks.py`` fails on a deck that has not ended, and it did so
on a folder whose decks were still running.

Partitions
----------

Both partitions ran whole, side by side, from 14:41 on 2026-12-24 (commit
47e0ba6, DEF sha256 3ceb5c6c and f04c0d16), with the sign-off configuration
of that commit. ``erne_head`` gave ``SIGNOFF PASS erne_head: 30 passed`` and
``erne_head_eco`` ``SIGNOFF PASS erne_head_eco: 31 passed``, each in about 35
minutes::

    PASS  drc          3 of 3 items passed, 2037 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The load average was 20 to 33 while both runs' benches and timing ran and 6
to 8 while their decks ran, with at most 19 GB in use of 47 GB.

.. list-table:: ``erne_head``, every deck
   :header-rows: 1

   * - Deck
     - Rules
     - Seconds
     - Peak GB
     - Markers
   * - front (tiled)
     - front-end tables
     - 219
     - 1.46
     - 0
   * - back (tiled)
     - 542 rules
     - 248
     - 1.24
     - 0
   * - wells
     - ``nwell``, ``nbulay``
     - 115
     - 0.81
     - 0
   * - extra0
     - 194 maximum rules
     - 1,178
     - 1.72
     - 0
   * - extra1
     - ``LU.a``
     - 330
     - 0.74
     - 0
   * - extra2
     - ``LU.d``
     - 673
     - 0.82
     - 0
   * - extra3
     - ``LU.d1``
     - 466
     - 0.95
     - 0
   * - extra4
     - ``LU.c``, ``LU.c1``
     - 680
     - 1.12
     - 0
   * - extra5
     - 93 rules, slots among them
     - 311
     - 1.31
     - 0

.. list-table:: ``erne_head_eco``, every deck
   :header-rows: 1

   * - Deck
     - Rules
     - Seconds
     - Peak GB
     - Markers
   * - front (tiled)
     - front-end tables
     - 207
     - 1.48
     - 0
   * - back (tiled)
     - 542 rules
     - 235
     - 1.29
     - 0
   * - wells
     - ``nwell``, ``nbulay``
     - 140
     - 0.79
     - 0
   * - extra0
     - 194 maximum rules
     - 1,447
     - 1.70
     - 0
   * - extra1
     - ``LU.a``
     - 302
     - 0.74
     - 0
   * - extra2
     - ``LU.d``
     - 580
     - 0.82
     - 0
   * - extra3
     - ``LU.d1``
     - 475
     - 0.99
     - 0
   * - extra4
     - ``LU.c``, ``LU.c1``
     - 632
     - 1.13
     - 0
   * - extra5
     - 93 rules, slots among them
     - 358
     - 1.32
     - 0

``erne_head`` ran whole once more from 16:00, with ``--record`` and the
installed kit's cell Liberty, pinned to five cores beside the top ECO's run
(``SIGNOFF PASS erne_head: 29 passed``, 40 minutes). Its decks came out clean
again, at 138 to 1,597 s each.

The slowest main rules were ``M1.i``, ``M1.e`` and ``M1.b`` (13 to 16 s each)
and ``GFil.d``, ``AFil.c`` and ``Cnt.g1`` (17 to 23 s each).

Why the top's decks ran for hours
---------------------------------

The top's DRC treats a partition as a black box only when the partition's own
run, with DRC and LVS passed on the same GDS file, stands under
``build/signoff``. Otherwise it draws the partition's whole layout into the
GDS that it checks. ``make signoff`` runs the partitions first for that
reason.

The first whole run of the new top (layout of commit c79c3f7, DEF sha256
bb48738d, ``runs/signoff_top.rst``) was started by hand at 23:27 on
2026-12-23, before the partitions' runs of that layout existed, and side by
side with the whole run of ``erne_top_eco``. So its decks checked the four
partitions' layouts with the top's, four times the partition's 56,000 cell
instances (fill included) and its four vote-bank SRAMs more on the same 7 mm2, and the report's LVS item for the partition
failed for the same missing run. Its tiled front-end deck took 3,971 s and
the back-end deck had not ended after 84 minutes. Of the extra decks,
``LU.a`` ended in 5,728 s, ``LU.d`` in 11,283 s and the slot deck in 4,459 s,
and three others wrote nothing after reading the GDS.

The machine's kernel log of that night shows why those three never ended. The
kernel ran out of memory three times and each time killed a deck::

    [Thu Dec 24 00:44:28 2026] Out of memory: Killed process 1498 (klayout.bin) total-vm:16049248kB, anon-rss:13681036kB
    [Thu Dec 24 00:49:13 2026] Out of memory: Killed process 1287 (klayout.bin) total-vm:12410900kB, anon-rss:10574604kB
    [Thu Dec 24 01:47:15 2026] Out of memory: Killed process 10691 (klayout.bin) total-vm:11011972kB, anon-rss:10063516kB

The machine has 47 GB and no swap. Two tops' decks, each drawing in the
partitions and holding 10 to 14 GB, with a layout build beside them, did not
fit. The CPU load of that night was not logged, only the kills.

We ran the same case again on a quiet machine. The layout of commit 1497394
was built again (DEF sha256 67c49010 and 60d6541a, bit for bit) in a checkout
of its own with no partition run, and ``signoff run signoff/erne_top.toml
--only drc`` ran from 15:13 on 2026-12-24, pinned to seven cores, with only
the partitions' own decks elsewhere on the machine for the first minutes.
Its checked GDS holds the four ``erne_head`` instances. After 42 minutes its
four extra decks (``LU.a``, ``LU.d``, ``LU.c`` and the 194 maximum rules)
were all still running at 3.6, 8.6, 6.8 and 14.3 GB, 33 GB together, and we
stopped the run. The same decks end in 5 to 24 minutes at under 2 GB on a
partition, and in 5 to 20 minutes on the top ECO with the partitions as black
boxes (below).

The whole run of commit 1497394 in ``runs/signoff_top.rst`` ran after the
partition's whole run on the same GDS had passed, so its partitions were
black boxes. Its record gives the DRC as the last 15 minutes of a run of
about 40.

The checked GDS
~~~~~~~~~~~~~~~

The earlier record gave 12 Metal1 polygons of 4,000 to 5,800 points at the
top level as a possible cause. They are in the GDS that sign-off writes for
its decks (``drc/checked.gds``), not in the flow's ``6_final.gds``, whose top
cell holds only paths, boxes and via cells. Sign-off draws the top's two
SRAMs, the kit's black boxes, into the top cell and merges their metal. The 12
polygons lie inside the peak list's ``RM_IHPSG13_1P_256x64_c2_bm_bist``
(x = 21.25 to 802.83 um, y = 1,104.72 to 1,147.32 um) and the plane list's
``RM_IHPSG13_1P_64x64_c2_bm_bist`` (x = 2,267.25 to 3,048.83 um), as do the
29 Metal3 polygons of over 100 points. They are the SRAMs' pin-side metal, on
no layer that the latch-up rules read, and they are the same in every run.

``scripts/gds_layers.py`` compares the top cells of two checked GDS files:
that of commit 1497394's layout from the run above, and that of the new
layout from the release run of commit 5f0eeb1, where the partitions were
black boxes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, 1497394
     - Shapes, c79c3f7
     - Polygons over 100 points, 1497394
     - Polygons over 100 points, c79c3f7
   * - Metal1
     - 114,177
     - 114,132
     - 12 (5,796 points at most)
     - 12 (5,796 points at most)
   * - Metal2
     - 421,131
     - 428,976
     - 5
     - 8
   * - Metal3
     - 288,333
     - 312,080
     - 28 (2,224 points at most)
     - 29 (2,224 points at most)
   * - Metal4
     - 118,109
     - 131,672
     - 0
     - 0
   * - Metal5
     - 67,076
     - 74,994
     - 0
     - 0
   * - TopMetal1
     - 11,542
     - 16,220
     - 0
     - 0
   * - TopMetal2 (drawing, pin)
     - 2,860, 45
     - 2,950, 135
     - 0
     - 0
   * - Via1 to Via4
     - 557,273
     - 569,856
     - 0
     - 0

The top cells are alike. Their standard-cell instances number 67,595 and
67,166 of the same cells, and neither holds a device layer of its own. The
new floorplan and the TopMetal2 straps added metal only, in layers that the
extra decks do not read. What differs is below the top cell: the file of
commit 1497394 holds 255 cells, among them ``erne_head`` placed four times
with its SRAMs' bit cells, and the release run's holds 62, none of them a
partition. The top ECO's whole run below wrote 58 cells and no partition.

We also cut the new layout's checked GDS and the top ECO's into three windows
(the band west of the spine, the band east of it, and the spine from edge to
edge) and ran the ``LU.a`` deck on each alone. Each window took 46 to 231 s on
either layout.

Nothing in the GDS as the flow writes it explains the run time, and nothing
in the flow was changed. What we changed is the order of the runs: each top
now runs alone, after its partition's whole run on the same GDS has passed.

The tops, each alone
--------------------

Each top ran whole, without ``--release``, alone on the machine but for the
partition's second run noted above and short probes named below, after the partitions' whole runs had
passed, and with ``patience = 5`` in its configuration.

``erne_top_eco`` (DEF sha256 12059392) ran with ``--record`` from 15:59 to
16:37 on 2026-12-24 and gave ``SIGNOFF PASS erne_top_eco: 31 passed``, with
its new row in ``runs/signoff.csv`` (setup +0.326 ns, hold +0.117 ns,
192.41 mW)::

    PASS  drc          3 of 3 items passed, 2238 s
            note: black boxes, not checked inside: erne_head (passed in build/signoff/erne_head_eco/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table:: ``erne_top_eco``, every deck
   :header-rows: 1

   * - Deck
     - Rules
     - Seconds
     - Peak GB
     - Markers
   * - front (tiled)
     - front-end tables
     - 327
     - 1.64
     - 0
   * - back (tiled)
     - 542 rules
     - 382
     - 1.36
     - 0
   * - wells
     - ``nwell``, ``nbulay``
     - 261
     - 0.91
     - 0
   * - extra0
     - 194 maximum rules
     - 1,207
     - 1.96
     - 0
   * - extra1
     - ``LU.a``
     - 294
     - 0.80
     - 0
   * - extra2
     - ``LU.d``
     - 614
     - 0.98
     - 0
   * - extra3
     - ``LU.d1``
     - 594
     - 1.11
     - 0
   * - extra4
     - ``LU.c``, ``LU.c1``
     - 561
     - 1.41
     - 0
   * - extra5
     - 93 rules, slots among them
     - 464
     - 1.51
     - 0

Its load average stayed under 22 and at most 20 GB of the 47 GB were in
use. The window runs of ``LU.a`` above ran in its last four minutes, on six
cores of their own, beside its last three decks (extra0, front and back).

``erne_top`` (DEF sha256 bb48738d) ran with ``--record`` from 16:40 to 17:17,
after the partition's second run, on the installed kit's cell Liberty, and
gave ``SIGNOFF PASS erne_top: 30 passed`` (setup +0.180 ns, hold +0.111 ns,
189.59 mW), with a load average under 15 and at most 11 GB in use::

    PASS  drc          3 of 3 items passed, 2223 s
            note: black boxes, not checked inside: erne_head (passed in /var/cache/erne-build/signoff/erne_head/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table:: ``erne_top``, every deck
   :header-rows: 1

   * - Deck
     - Rules
     - Seconds
     - Peak GB
     - Markers
   * - front (tiled)
     - front-end tables
     - 292
     - 1.57
     - 0
   * - back (tiled)
     - 542 rules
     - 335
     - 1.40
     - 0
   * - wells
     - ``nwell``, ``nbulay``
     - 292
     - 0.89
     - 0
   * - extra0
     - 194 maximum rules
     - 1,322
     - 1.89
     - 0
   * - extra1
     - ``LU.a``
     - 307
     - 0.80
     - 0
   * - extra2
     - ``LU.d``
     - 728
     - 0.89
     - 0
   * - extra3
     - ``LU.d1``
     - 748
     - 1.10
     - 0
   * - extra4
     - ``LU.c``, ``LU.c1``
     - 659
     - 1.22
     - 0
   * - extra5
     - 93 rules, slots among them
     - 527
     - 1.46
     - 0

Summary
-------

.. list-table::
   :header-rows: 1

   * - Level
     - GDS (DEF sha256)
     - Whole run
     - DRC
     - Longest deck
     - Markers
   * - ``erne_head``
     - 3ceb5c6c
     - 14:41 and 16:00, SIGNOFF PASS
     - 2,037 s and 2,163 s
     - 194 maximum rules, 1,178 s and 1,597 s
     - 0
   * - ``erne_head_eco``
     - f04c0d16
     - 14:41, SIGNOFF PASS
     - 2,117 s
     - 194 maximum rules, 1,447 s
     - 0
   * - ``erne_top``
     - bb48738d
     - 16:40, SIGNOFF PASS
     - 2,223 s
     - 194 maximum rules, 1,322 s
     - 0
   * - ``erne_top_eco``
     - 12059392
     - 15:59, SIGNOFF PASS
     - 2,238 s
     - 194 maximum rules, 1,207 s
     - 0

Every deck of the kit's main and extra rules ended clean at all four levels.
The SRAMs are the kit's black boxes everywhere, and at the tops the
partitions are black boxes that their own runs check. Metal density was not
checked at any level.
