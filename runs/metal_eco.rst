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
     - a load pin moved to the nearest tie cell of that value that drives
       fewer than 8 pins, the revision cells left out
   * - ``set_revision VALUE``
     - each ``REVISION`` bit that differs has its readers moved to the
       nearest tie cell of the other value, and every reader is read back

A net left with its driver alone is removed, so a tie cell or spare whose last
load has moved keeps its place with its output open. Spares and the revision
cells are held against repair in the base flow, and the database refuses to
rewire a held cell, so the engine lifts the hold of a cell or net while it
moves a pin and sets it again afterwards. ``set_revision`` finds the readers
of each bit on its own tie cell's net. It therefore works on the
kit ECO's layout only, and every patch starts from there and holds all the
changes since. The patches set ``REVISION`` to 1 at both levels. The
functional fix of revision 1 is not in them yet.

Runs on the release layouts
---------------------------

The layouts of release 1.0.1 have neither spares nor a ``REVISION`` field, so
both levels' patches stop at once (``metal_eco: 0 revision cells, not 8``).
The engine was run on them with two other patches instead. The kit ECO
layouts were those of the release (partition DEF sha256 f04c0d16, top
12059392), copied from the release's build folder. ``make`` found them up to
date in this checkout once their stamps carried the checksum of the current
``tools/tools.mk``, whose one change since (commit 645652f) adds the hand-off
tools only. The runs used three threads on cores 8 to 10.

``eco/metal_trial.tcl`` (``make metal-eco-trial``) ties the data input of the
first scan flop with a data input tied low (by name) to the nearest tie-high
cell, as a revision bit is set. It then moves the second such flop's data
input to a tie-high cell and back to its own tie-low cell, whose net is made
anew. At the top the two flops shared one tie-low cell. The figures are those
of the scripts of commit 41155a3.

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
     - ``constant_tie_152``, 31.1 um
     - ``constant_tie_59``, 44.0 um
   * - nets touched, wires taken out
     - 3, 2
     - 2, 1
   * - ECO stage, wall time
     - 5 s
     - 8 s
   * - router markers at the end, antenna violations
     - 0, 0
     - 0 (1 in the first iteration), 0
   * - instances against the start (``check_instances.txt``)
     - 57,649, none changed
     - 67,417, none changed
   * - shapes changed (``gds_compare.txt``)
     - 32: Metal1 2, Via1 2, Metal2 14, Via2 5, Metal3 9
     - 58: Metal1 4, Via1 4, Metal2 21, Via2 8, Metal3 16, Via3 2,
       Metal4 3
   * - layers below Metal1 and others changed
     - none
     - none
   * - sign-off's ``frozen`` group, on a scratch copy of the configuration
       naming the trial's files and the base design
     - PASS in 71 s; cells added, removed, resized, moved 0; nets rerouted 4
     - PASS in 105 s; cells 0; nets rerouted 3
   * - flow slack, func setup and hold
     - +0.431 ns, +0.126 ns, as the kit ECO's
     - +0.202 ns, +0.118 ns, as the kit ECO's

The nearest tie-high cells of the first version of the engine were 19.7 um
and 32.0 um away. Those cells already drove 8 pins each, since the base
flow's repair lets one tie cell serve its neighbours' loads, so the engine now
passes over a tie cell at the fanout limit.

The trial changes what two constant registers hold, so its netlists are not
the design's and were not checked for equivalence or signed off whole.

``eco/metal_engine_test.tcl`` (``make metal-eco-engine-test``) renames eight
tie-low cells of the partition into a revision field and turns a NAND2 and a
scan flop into spares, in its own session, and then runs every step:
``set_revision 0xA5`` moved the readers of bits 0, 2, 5 and 7 (10 pins, since
the renamed cells had been shared ties) and read back 165. The NAND2 spare was
taken 2.4 um from the instance it was asked to be near, its inputs joined two
nets, a load moved to its output, and the spare flop, 1,113.8 um away, took
that output. A second NAND2 spare was then refused. 12 nets were touched, and
the detailed route ended with no marker and no antenna violation. Two broken
runs of the same patch stopped as they should. Without its set-up taken as the
start, the engine stopped with ``metal_eco: an instance changed``. With every
revision reader tied to the wrong value, the read-back stopped it with
``...bits[13]$_DFF_P_/D reads '0' for revision bit 0``.

The partition's patch on the revision RTL
-----------------------------------------

The partition's own patch was run on a scratch clone of commit d75f6a6 (the
engine as in commit d04b0b9) with the ``REVISION`` RTL and the ring node's
fix of commit e678247 and the spare cells of commit 49e971d merged in, on
cores 8 to 10. The merge was clean. The base flow of that merge does not hold
the revision cells, and in a first build the partition's placement repair
removed seven of the eight and gave their readers to the eighth (bit 3).
``set_revision`` would stop on such a layout, since it finds one revision
cell and not eight. For the runs below the scratch clone's floorplan step
held every ``*u_revision.*`` instance against repair. The partition, its kit
ECO and its metal ECO then ran through, with 624 spare cells and 156 spare
tie cells in the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``erne_head_metal_eco`` (scratch)
   * - change
     - ``_15961_/A2``, the reader of bit 0, from ``_00543_`` to the tie-high
       ``constant_tie_4099``, 56.0 um away; revision read back as 1
   * - nets touched, wires taken out
     - 1, 1 (the old net removed with its cell's output left open)
   * - router markers, antenna violations
     - 0, 0
   * - instances against the start
     - 57,573, none changed
   * - shapes changed
     - 40: Metal1 1, Via1 1, Metal2 14, Via2 5, Metal3 12, Via3 2, Metal4 5
   * - flow slack, func setup and hold
     - +0.646 ns, +0.113 ns, as its kit ECO's
   * - abstract against the kit ECO's
     - equal (``diff``)
   * - sign-off, ``--only design,size,frozen,equiv,rtl,structure,crossings``
     - design, size, structure, crossings PASS; frozen PASS (base layers,
       pins, pin order and outline 0 changes; figures cells removed 1, nets
       rerouted 2); equiv and rtl FAIL on one register,
       ``u_ring_node.request``

The equivalence checks find every register but one as revision 1 has it, the
``REVISION`` bits included. The one is the ring node's request, whose fix is
not in the patch yet, so they fail as they should. The frozen check counts one
cell as removed while its base-layer comparison finds no change; we take it to
be the revision cell whose output is now open, but did not trace it.

We then tried the ring node's fix on the same scratch layout, with these
steps added to its copy of the partition's patch. The names are those of that
layout (the request flop's clear gate ``_30696_`` and its clear term
``net5815``), so the steps are not in the committed patch:

::

   set keep [take_spare sg13g2_mux2_1 _30696_]
   connect_input $keep A0 net5815
   connect_input $keep S u_ring_node.hold_read
   if {[tie_value [[find_pin $keep/A1] getNet]] ne "0"} {
     tie_input $keep/A1 0
   }
   move_loads {_30696_/A} $keep X

The spare ``spare_g025_mux2_0``, 45.1 um from the gate, passes the clear term
only while no read is held. Five nets were touched, the route ended with no
marker and no antenna violation, no instance changed, and 205 metal and via
shapes changed (Metal1 10, Via1 10, Metal2 69, Via2 27, Metal3 72, Via3 6,
Metal4 11). Sign-off's ``design``, ``size``, ``structure``, ``equiv``,
``crossings``, ``frozen`` and ``rtl`` groups all passed against revision 1
(nets rerouted 6). The flow's func slack stayed at +0.646 ns and +0.113 ns,
and its shift-mode hold went from +0.113 ns to +0.061 ns. A second sign-off
run of the same layout with the layout groups passed ``placement``,
``antenna``, ``grid``, ``macros``, ``lvs``, ``parasitics``, ``electrical``,
``slack``, ``corners``, ``routing``, ``power``, ``exceptions``, ``clocks``,
``constrained``, ``sdc``, ``ir`` and ``drc`` (42 minutes on three cores, the
SRAMs as the kit's black boxes, density not checked), with setup +0.639 ns and
hold +0.058 ns. The bench, coverage, mutant and gate-level groups were not run
on it, and no whole run has signed it off.

Earlier runs of the same kind found two faults that are now mended. The first
stopped when the database refused to disconnect the held revision cell,
which the engine now handles as described above. The second, before the
fanout guard, took a tie-high cell 32.3 um away that already drove 8 pins. A
whole sign-off run of that layout, with the spare cells of commit fb6c779,
failed ``size`` on banned cells of the revision-1 netlist, since the
configuration did not yet read the installed kit's views of the banned cells,
and could not run ``rtl``, ``structure``, ``equiv``, ``crossings``,
``gatesim`` and ``frozen``, because each spare group's tie-high cell and its
net shared one name, which sign-off's netlist reader refused. Both are
mended, here and in the spare cells' commit 49e971d.

The top of the same merge did not pass its global route: 3,060 tracks of
overflow, the tightest gcell at (3024.0, 1008.0) um at the band's east end
(344 tracks at the west end in a build without the top's spares). The top's
patch was therefore not run on the revision RTL.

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

The comparison also stops on a copy of the partition's GDS with one box on
layer 255/0, which the kit does not name::

   gds_compare: build/metal_eco_broken/unknown_layer.gds: layer 255/0 is not one of the kit's layers

The comparison counts shapes flat from the top cell down. It reads both GDS
files cell by cell, so the partition took 23 s.

What is open
------------

* The base flow must hold the revision cells against repair from the
  floorplan on, as it holds the spares. Without that the partition keeps one
  of the eight.
* The patches hold no functional fix yet. The ring node's fix passed
  sign-off's equivalence checks only as a scratch patch with that layout's
  gate and net names.
* Neither metal ECO level has been built from this repository alone or
  signed off. Sign-off's logic groups ran on the scratch partition only, and
  its ``frozen`` group also on the trial layouts. The top's patch has not run
  on a layout with a ``REVISION`` field.
* The levels' own checks in ``make signoff`` are routed slack, the instance
  check, the GDS comparison and scan shift. Equivalence with the revision-1
  RTL is left to sign-off's ``equiv`` and ``rtl`` groups, and flat timing
  across both levels and the clock reports were not set up for the metal ECO.
* The detailed router warns that 2 nets of the partition (25 at the top) keep
  their non-default rule only as a taper near pins. The kit ECO's log has the
  same warning for the partition, so it was not traced further.

Revision 1 on the integrated base
---------------------------------

The levels were built on the kit-updated layouts of the integrated base
(commit 81b98e4 and later, ``runs/spares.rst``), where the revision tie cells
are held from placement on. Each patch sets ``REVISION`` to 1 and makes the
ring node's fix (design review RV-5) by query: the data gate of register
``u_ring_node.request``, its one input whose fan-in reaches
``u_core_ready.released``, and the nearest free spare ``sg13g2_mux2_1``, whose
``A0`` takes that input's net, ``S`` takes ``u_ring_node.hold_read`` and
``A1`` stays on its group's tie-low. The steps as logged::

    erne_head:
    metal_eco: _15961_/A2 tied to 1 by constant_tie_4340, 83.1 um away
    metal_eco: revision from 0 to 1
    metal_eco: spare spare_g025_mux2_0 (sg13g2_mux2_1) taken, 52.3 um from _30696_
    metal_eco: _30696_/A from net5893 to spare_g025_mux2_0_X
    metal_eco: 5 nets touched, 4 wires taken out

    erne_top:
    metal_eco: _15328_/A2 tied to 1 by spare_g025_high, 85.1 um away
    metal_eco: revision from 0 to 1
    metal_eco: spare spare_g017_mux2_0 (sg13g2_mux2_1) taken, 28.0 um from _26656_
    metal_eco: _26656_/B from net7151 to spare_g017_mux2_0_X
    metal_eco: 5 nets touched, 4 wires taken out

At both levels the found gate and pin are the ones that the equivalence proof
of the fix had named on the synthesized netlist. Detailed routing ended with
no violation and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances (start = final)
     - Changed metal and via shapes
     - Layers below Metal1
     - Flow setup, hold (ns)
   * - ``erne_head_metal_eco``
     - 57,339
     - 149 (Metal1 2, Via1 2, Metal2 56, Via2 25, Metal3 54, Via3 4, Metal4 6)
     - unchanged
     - +0.628, +0.107
   * - ``erne_top_metal_eco``
     - 68,443
     - 1,004 (Metal1 18, Via1 18, Metal2 342, Via2 150, Metal3 350, Via3 25,
       Metal4 66, Via4 13, Metal5 22)
     - unchanged
     - -0.289, +0.113

``check_instances.py`` passed at both levels, and ``gds_compare.py`` found
only metal and via layers changed. The partition's abstract LEF equals the
kit ECO's, antenna lines aside. The top's setup miss is the kit-update ECO's
(its start layout reads the same -0.289 ns on the merge unit's multiplier),
not the patch's. The sign-off runs are in ``runs/release.rst``.
