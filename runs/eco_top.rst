Kit-update ECO of the top
=========================

The top's ECO (``make eco-top``) starts from the top's layout of commit 1ed8a7d
(DEF sha256 4eed017b) with the partition ECO's views (``runs/eco_head.rst``).
It holds 10,024 banned instances: 6,189 ``sg13g2_buf_1``, 3,292
``sg13g2_inv_1`` and 543 ``sg13g2_dlygate4sd1_1``, and no tri-state buffer.
The swap and the repair work as in the partition. After the constraints were
moved behind the swap (commit a8a245a), repair found no setup miss left on the
derived kit, and hold repair added 8 cells. The routing of the changed nets
did not close in three attempts, so the top's ECO has no routed database and
no sign-off run yet. It stays open, and no release is made.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Legalization
     - Routing
     - Result
   * - 1
     - every unchanged cell locked
     - wires of the 15,892 nets on changed cells taken out, incremental global
       route
     - 377 replaced cells went over 12 rows (up to 219 um) to a free place, and
       the incremental route stopped with an overflow of 4,562 tracks near
       (14.4, 1008.0) um (GRT-0232)
   * - 2
     - neighbours that a replacement overlaps may shift
     - wires of the 18,519 nets on changed cells taken out, incremental global
       route, detailed route
     - global route closed; detailed routing ran 47 minutes and ended with
       431 violations, and extraction then refused the layout (147 shorts)
   * - 3
     - as attempt 2
     - every signal wire taken out, full global route
     - global routing ended with 298 tracks of overflow on 180 gcell edges
       (GRT-0116)

Attempt 2 ran on the top of run 27 (``runs/route_top.rst``, 10,030 banned
instances), attempts 1 and 3 on that of commit 1ed8a7d.

All three crowd the same place: the band's west end, where the peak list, the
frame-work units that read it and the west edge channel meet. The frozen
layout is already at its limit there (its own first global route overflows by
11,644 tracks and closes only after rip-up), and each replacement is wider
than the cell it replaces (``sg13g2_inv_2`` 1.92 um against 1.44 um,
``sg13g2_buf_2`` 2.40 um against 1.92 um), so the cells there either move far
or push their neighbours into the channel. What could close it without moving
a macro or pin is more room at the band's west end in the frozen layout
itself, for example a lower placement density there, which the ECO cannot
change.

Not run: the top's ECO views, its sign-off run and its own checks. The
partition's ECO is signed off on its own (SIGNOFF PASS).
