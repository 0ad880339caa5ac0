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
bb48738d) and its ECO built by the scripts of commit 5f0eeb1 (DEF sha256
12059392), unless a row names attempt 5, the ECO of commit 78d3065 (DEF sha256
62501d33).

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

   * - 6
     - commit c79c3f7
     - as attempt 5, with the partitions' clock delay chains resized and a
       last slew repair after the hold round (below)
     - both detailed routes and the last one ended with no violation; the ECO
       stage took 541 s on 8 threads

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
     - +0.201
     - +0.110
   * - final, func mode
     - +0.202
     - +0.118
   * - detailed route, extracted, attempt 5
     - +0.222
     - +0.106
   * - final, func mode, attempt 5
     - +0.223
     - +0.107

Repair resized 51 cells and added 24 buffers and 10 hold buffers in its three
rounds, and the shift-mode step resized 4 cells and added 11 hold buffers.

Clock arrival at the partitions
-------------------------------

The first release run (below) found the flat ``clk_core`` insertion of
attempt 5 at 2.242 to 2.546 ns at the slow corner, against the 2.5 ns that
the project's clock check allows. The derived wire values bring each
partition's ``clk_core`` pin 0.045 ns later and lengthen the partition's own
tree by 0.056 ns (1.574 ns at its latest register, 1.518 ns frozen). The
partitions' registers are the latest ones flat, and each partition pin is
driven through one ``sg13g2_buf_4`` that the frozen top's tree step adds to
move the partitions later (``runs/own_checks.rst``). The ECO now resizes that
buffer to ``sg13g2_buf_8``, and to ``sg13g2_buf_16`` if needed, until each pin
is back at the frozen top's latest arrival of 1.044 ns. The delay buffers keep
their ``dont_touch`` after the swap.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Frozen top
     - Attempt 5
     - Attempt 6
   * - partitions' ``clk_core`` pins (ns)
     - 1.032 to 1.044
     - 1.075 to 1.091
     - 0.997 to 1.012
   * - flat ``clk_core`` insertion (ns)
     - 2.171 to 2.454
     - 2.242 to 2.546
     - 2.237 to 2.439
   * - flat ``clk_core`` spread (ns)
     - 0.282
     - 0.303
     - 0.201
   * - flat hold, func mode, fast (ns)
     - +0.072
     - +0.079
     - +0.116

A first build with the resized buffers only passed the flow's checks but not
sign-off's electrical check: the hold round's route took one ``sg13g2_a22oi_1``
net from 208 um to 448 um (slew 1.48 ns, against 1 ns), after the last repair
that could see it. The ECO now ends with one more slew repair on the extracted
wires and a route of what it changes. It buffered that net (now 17.6 um from
its driver), and the flow's electrical report is empty.

Sign-off and own checks
-----------------------

The release run of commit 5f0eeb1 (``runs/release.rst``) built the ECO from a
clean clone (DEF sha256 12059392, as in the working tree) and signed it off
with the release bars::

    PASS  electrical   19 of 19 items passed, 348 s
    PASS  slack        48 of 48 items passed, 353 s
    PASS  frozen       4 of 4 items passed, 399 s
    PASS  lvs          12 of 12 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1121 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cell_area_um2=6.2649e+05 wire_length_um=2.7686e+06 power_mw=192.41
    period_ns=7.8125 setup_slack_ns=0.32621 hold_slack_ns=0.11744 ...
    SIGNOFF PASS erne_top_eco: 32 passed; not applicable: rebuilt, faults

The goals are resized 10,092, moved 6,968, added 45 and rerouted 21,679, all
within the bounds of the specification (11,060, 10,055, 319 and 22,121).
Beside it, every own check of the ECO passed: routed slack of both ECO levels
in both modes, flat timing (func +0.202 ns setup, +0.116 ns hold; shift
+3.828 ns, +0.116 ns), the clock reports (flat ``clk_core`` 0.201 ns, insertion
at most 2.439 ns), the scan shift of the partition's 11 and the top's 55
chains, equivalence of both routed netlists, 0 banned of 67,417 instances at
the top, the floorplan check against the start, and the IR sum (VDD 0.0812%,
VSS 0.0446% of the supply over both levels). The first release run had passed
sign-off on attempt 5 too, but failed the flat insertion bound and the IR sum's
input check (``runs/release.rst``).

Attempt 5's whole runs are in ``runs/signoff_top.rst``. The kit's extra DRC
rules, which a release run over 10,000 cells leaves out, were not run on the
ECO.
