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
to 8 while their decks ran, with at most 22 GB in use of 47 GB.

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

The slowest main rules were ``M1.i``, ``M1.e`` and ``M1.b`` (13 to 16 s each)
and ``GFil.d``, ``AFil.c`` and ``Cnt.g1`` (17 to 23 s each).

Why the top's decks ran for hours
---------------------------------

The first whole run of the new top (layout of commit c79c3f7, DEF sha256
bb48738d, ``runs/signoff_top.rst``) started at 23:27 on 2026-12-23, side by
side with the whole run of ``erne_top_eco``, while layouts were being built.
Its tiled front-end deck took 3,971 s and the back-end deck had not ended
after 84 minutes. Of the extra decks, ``LU.a`` ended in 5,728 s, ``LU.d`` in
11,283 s and the slot deck in 4,459 s, and three others wrote nothing after
reading the GDS.

The machine's kernel log of that night shows why those three never ended. The
kernel ran out of memory three times and each time killed a deck::

    [Thu Dec 24 00:44:28 2026] Out of memory: Killed process 1498 (klayout.bin) total-vm:16049248kB, anon-rss:13681036kB
    [Thu Dec 24 00:49:13 2026] Out of memory: Killed process 1287 (klayout.bin) total-vm:12410900kB, anon-rss:10574604kB
    [Thu Dec 24 01:47:15 2026] Out of memory: Killed process 10691 (klayout.bin) total-vm:11011972kB, anon-rss:10063516kB

The machine has 47 GB and no swap. Two tops' decks, 10 to 14 GB each, with
a layout build beside them, did not fit. The same layout's main decks ran in
the release run of commit 5f0eeb1 with nothing else on the machine: 251 s for
the front-end deck and 335 s for the back-end deck (1.6 GB at most), against
3,971 s and over 5,000 s that night. The night's load therefore made the main
decks about 15 times slower and killed three extra decks. The CPU load of that
night was not logged, only the kills.

The checked GDS
~~~~~~~~~~~~~~~

The earlier record gave 12 Metal1 polygons of 4,000 to 5,800 points at the
top level as a possible cause. They are in the GDS that sign-off writes for
its decks, not in the flow's ``6_final.gds``, whose top cell holds only paths,
boxes and via cells. Sign-off flattens the two SRAMs of the top, which are the
kit's black boxes, into the top cell, and merges their metal. The 12 polygons
lie inside the peak list's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (x = 21.25 to
802.83 um, y = 1,104.72 to 1,147.32 um) and the plane list's
``RM_IHPSG13_1P_64x64_c2_bm_bist`` (x = 2,267.25 to 3,048.83 um), as do the 29
Metal3 polygons of over 100 points. They are the SRAMs' own pin-side metal.
They carry no front-end layer, which the latch-up rules read.

``scripts/gds_layers.py`` compares the checked GDS of the layout of commit
1497394, which took 15 minutes of DRC in its whole run, with that of the new
layout (the release run's). The top cell of each:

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

Instances in the top cell are 67,595 and 67,166, with the same cells: buffers,
delay cells and fill differ by a few hundred of each kind. Neither file holds
a device layer at the top level, so every front-end shape that the latch-up
rules read comes from the standard cells, whose count is the same within 1%.
The new floorplan and the TopMetal2 straps added metal only, in layers that
the extra decks do not read. Nothing in the GDS as the flow writes it explains
the run time, and nothing there was changed.

The extra decks on a quiet machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We built the layout of commit 1497394 again (DEF sha256 67c49010 and
60d6541a, bit for bit) and ran ``signoff run signoff/erne_top.toml --only
drc`` on it from 15:13, pinned to seven cores, with only the two partitions'
decks beside it for the first six minutes. After 42 minutes the four extra
decks that had started (``LU.a``, ``LU.d``, ``LU.c`` and the 194 maximum
rules) were all still running, on one core each, at 3.6, 8.6, 6.8 and 14.3 GB
(33 GB together); the load average was 4 to 5. We stopped the run there to
free the machine for the tops' own runs. The same decks end on a partition in
5 to 24 minutes at under 2 GB.

So on the sign-off command installed here the extra decks take far longer
than 15 minutes on the top, whichever of the two layouts it is. The whole run
of commit 1497394 was made on an earlier machine, and its record gives DRC
"3 of 3 items" in the last 15 minutes without naming the decks that ran, so
we cannot say whether it ran the extra decks at all. The decks' time follows
the die rather than the cells: the top has about as many cells as a partition
on 4.8 times the area, and the latch-up rules size the ties by 20 um and more
over all of it, flat, on one thread.
