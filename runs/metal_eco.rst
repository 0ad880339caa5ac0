Metal-only ECO
==============

The metal-only ECO (``make metal-eco-head metal-eco-views-head
metal-eco-top``) starts from each level's kit-updated layout,
``build/erne_head_eco/6_final.odb`` and ``build/erne_top_eco/6_final.odb``,
on the derived kit. ``eco/metal_eco.tcl`` opens an incremental global route,
runs the level's patch (``eco/metal_erne_head.tcl``,
``eco/metal_erne_top.tcl``), takes out the wires of every net whose pins the
patch moved, closes the global route and routes those nets in detail. No
instance is added, removed, moved or resized, and the fill cells stay where
they are. The stage stops if any instance differs from the start in master,
place, orientation or status, and so does ``reports/check_instances.txt``,
which compares the two DEF files. ``reports/gds_compare.txt`` compares the two
GDS files layer by layer and fails on any change outside Metal1 to TopMetal2
and their vias.

A patch is a list of steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Effect
   * - ``take_spare MASTER NEAR``
     - the nearest spare (name ``spare_*``) of that master whose inputs are
       all still on tie nets, clock pins aside, to a pin or instance
   * - ``connect_input SPARE PIN NET``
     - the spare's input moved from its tie net to an existing net
   * - ``move_loads LOADS INSTANCE PIN``
     - load pins moved to the net of an output, which is made if the output
       is open
   * - ``tie_input LOAD VALUE``
     - a load pin moved to the nearest tie cell of that value, the revision
       cells left out
   * - ``set_revision VALUE``
     - each ``REVISION`` bit that differs has its readers moved to the
       nearest tie cell of the other value, and every reader is read back

A net left with its driver alone is removed, so a tie cell or spare whose last
load has moved keeps its place with its output open. ``set_revision`` finds
the readers of each bit on its own tie cell's net. It therefore works on the
kit ECO's layout only, and every patch starts from there and holds all the
changes since. The patches set ``REVISION`` to 1 at both levels. The
functional fix of revision 1 is not in them yet.

Runs on the release layouts
---------------------------

The layouts of release 1.0.1 have neither spares nor a ``REVISION`` field, so
both levels' patches stop at once (``metal_eco: 0 revision cells, not 8``).
The engine was run on them with two other patches instead. The kit ECO
layouts were those of the release (partition DEF sha256 f04c0d16, top
12059392), which ``make`` found up to date in this checkout. The runs used
three threads on cores 8 to 10.

``eco/metal_trial.tcl`` (``make metal-eco-trial``) ties the data input of the
first scan flop with a data input tied low (by name) to the nearest tie-high
cell, as a revision bit is set. It then moves the second such flop's data
input to a tie-high cell and back to its own tie-low cell, whose net is made
anew. At the top the two flops shared one tie-low cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``erne_head``
     - ``erne_top``
   * - flops tied anew
     - ``u_front.g_two_lanes.g_lane[0].u_lane.u_divider_u.bits[13]``,
       ``bits[14]``
     - ``u_ring_node.node_q[0]``, ``node_q[1]``
   * - tie-high cell taken, distance
     - ``constant_tie_159``, 19.7 um
     - ``constant_tie_62``, 32.0 um
   * - nets touched, wires taken out
     - 4, 3
     - 2, 1
   * - ECO stage, wall time
     - 3 s
     - 6 s
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - instances against the start (``check_instances.txt``)
     - 57,649, none changed
     - 67,417, none changed
   * - shapes changed (``gds_compare.txt``)
     - 88: Metal1 2, Via1 2, Metal2 36, Via2 17, Metal3 31
     - 143: Metal1 4, Via1 4, Metal2 65, Via2 24, Metal3 41, Via3 2,
       Metal4 3
   * - layers below Metal1 and others changed
     - none
     - none
   * - sign-off's ``frozen`` group, on a scratch copy of the configuration
       naming the trial's files and the base design
     - PASS in 65 s; cells added, removed, resized, moved 0; nets rerouted 5
     - PASS in 91 s; cells 0; nets rerouted 3
   * - flow slack, func setup and hold
     - +0.431 ns, +0.126 ns, as the kit ECO's
     -

The trial changes what two constant registers hold, so its netlists are not
the design's and were not checked for equivalence or signed off whole.

``eco/metal_engine_test.tcl`` (``make metal-eco-engine-test``) renames eight
tie-low cells of the partition into a revision field and turns a NAND2 and a
scan flop into spares, in its own session, and then runs every step:
``set_revision 0xA5`` moved the readers of bits 0, 2, 5 and 7 (10 pins, since the
renamed cells had been shared ties) and read back 165. The NAND2 spare was
taken 2.4 um from the instance it was asked to be near, its inputs joined two
nets, a load moved to its output, and the spare flop, 1,113.8 um away, took
that output. A second
NAND2 spare was then refused. 13 nets were touched, and the detailed route
ended with no marker and no antenna violation. The same patch without taking
its set-up as the start stopped the engine with ``metal_eco: an instance
changed``.

The checks fail on a bad input
------------------------------

``make metal-eco-checks-broken`` moves ``_15846_`` (``sg13g2_nand2_1``) by one
site in a copy of the partition's kit ECO DEF and streams it as the flow does.
Both checks fail on it:

::

   changed _15846_: sg13g2_nand2_1 PLACED (1344480 476280) S -> sg13g2_nand2_1 PLACED (1344960 476280) S
   FAIL 1 instances differ in master, place, orientation or status

   FAIL Activ.drawing 1/0: 8 shapes changed below or beside the metal stack
   FAIL GatPoly.drawing 5/0: 4 shapes changed below or beside the metal stack
   FAIL Cont.drawing 6/0: 62 shapes changed below or beside the metal stack
   FAIL pSD.drawing 14/0: 4 shapes changed below or beside the metal stack
   FAIL NWell.drawing 31/0: 2 shapes changed below or beside the metal stack
   FAIL prBoundary.boundary 189/4: 2 shapes changed below or beside the metal stack

The comparison counts shapes flat from the top cell down. It reads both GDS
files cell by cell, so the partition took 23 s.

What is open
------------

* The layouts have no spares yet, so the patches hold no functional fix, and
  ``take_spare`` and ``connect_input`` were run only on the engine test's
  made-up spares.
* Neither metal ECO level has been signed off, since its layout needs the
  ``REVISION`` field in the base layers. Sign-off's ``frozen`` group ran on
  the trial layouts only.
* The levels' own checks in ``make signoff`` are routed slack, the instance
  check, the GDS comparison and scan shift. Equivalence with the revision-1
  RTL is left to sign-off's ``equiv`` and ``rtl`` groups, and flat timing
  across both levels and the clock reports were not set up for the metal ECO.
* The detailed router warns that 2 nets of the partition (25 at the top)
  keep their non-default rule only as a taper near pins. The kit ECO's log
  has the same warning for the partition, so it was not traced further.
