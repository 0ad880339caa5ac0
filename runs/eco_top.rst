Kit-update ECO of the top
=========================

The top's ECO (``make eco-top``, ``eco/eco.tcl`` then ``eco/eco_shift.tcl``)
starts from the top's signed-off layout and reads the partition ECO's views
(``runs/eco_head.rst``) and the derived kit. Every banned cell is swapped in
place, the constraints are read again, and repair, legalization of the changed
cells and their neighbours, and routing of the changed nets follow. On the
layout of commit 1ed8a7d it did not route in three attempts. After the band
west of the spine was placed at a lower density (``runs/west_end.rst``), it
routed at the first attempt.

The figures below come from the top's layout of commit c79c3f7 (DEF sha256
bb48738d), which commit 778f722 signs off, and its ECO built by the scripts of
commit 78d3065.

Banned instances
----------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - ``sg13g2_buf_1``
     - 6,133
     - 0
   * - ``sg13g2_inv_1``
     - 3,390
     - 0
   * - ``sg13g2_dlygate4sd1_1``
     - 532
     - 0
   * - tri-state buffers
     - 0
     - 0

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Frozen top
     - Legalization and routing
     - Result
   * - 1
     - commit 1ed8a7d
     - every unchanged cell locked; wires of the 15,892 nets on changed
       cells taken out, incremental global route
     - 377 replaced cells went over 12 rows (up to 219 um) to a free place,
       and the incremental route stopped with an overflow of 4,562 tracks near
       (14.4, 1008.0) um
   * - 2
     - run 27 of ``runs/route_top.rst``
     - neighbours that a replacement overlaps may shift; wires of 18,519 nets
       taken out, incremental global route, detailed route
     - global route closed; detailed routing ran 47 minutes and ended with
       431 violations, and extraction then refused the layout (147 shorts)
   * - 3
     - commit 1ed8a7d
     - as attempt 2, with every signal wire taken out and a full global
       route
     - global routing ended with 298 tracks of overflow on 180 gcell edges
   * - 4
     - commit 1ed8a7d, built again at f7b28a8
     - as attempt 2
     - detailed routing still had 198 to 482 violations in its eighth
       iteration after 24 minutes, and the run was stopped
   * - 5
     - commit c79c3f7 (band west of the spine at 0.8)
     - as attempt 2; wires of 17,901 of 17,938 nets taken out
     - global route closed, both detailed routes ended with no violation,
       and the ECO stage took 358 s on 8 threads

The same ECO on the layout of placement seed 3 (the second seed of
``runs/west_end.rst``) also ended its first detailed route with no violation
in 465 s before that run was stopped to free its cores.

Timing in the flow
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - frozen top, installed kit
     - +0.409
     - +0.093
   * - swapped, derived kit, extracted, before repair
     - +0.145
     - +0.024
   * - detailed route, extracted
     - +0.222
     - +0.106
   * - final, func mode
     - +0.223
     - +0.107

Repair resized 33 cells and added 16 hold buffers in its two rounds, and the
shift-mode step added 8 hold buffers.

Sign-off and own checks
-----------------------

The first whole run of ``erne_top_eco`` passed 26 checks, among them frozen
(4 of 4), slack (48 of 48, setup +0.344 ns, hold +0.079 ns) and the goals
(resized 10,087, moved 6,966, added 51, rerouted 21,694, all within the
bounds of the specification). It stopped at power, IR, DRC, LVS and levels,
which read the partition ECO's run, not yet made then (``runs/signoff_top.rst``).
So the top's ECO is not signed off. ``scripts/count_banned.py`` finds 0 banned
of 67,423 instances, and the floorplan check against the start passes
(``reports/check_frozen.txt``). ``make eco-own-checks`` on the same layouts
passed the routed slack of both ECO levels in both modes (top: +0.223 ns and
+0.107 ns in func mode). Its flat timing, clock reports, scan shift and
equivalence had not ended when this record was written, and the IR sum of the
ECO was not run.
