Erne-PDE integration notes
==========================

The chip places ``erne_top`` as one hard block of 3,070.08 x 2,279.34 um
(6.998 mm2) on IHP SG13G2. It holds the four ``erne_head`` partitions, two on
each side of a 248.40 um spine, and needs nothing from the chip but its pins,
its supplies on TopMetal2 and the clocks and resets below. What the ports carry
is specified in *Erne-PDE interface*, and how the block is built in
*Erne-PDE specification*. The figures on this page come from the frozen
layouts of commit 1497394 (top DEF sha256 67c49010, partition 60d6541a) unless
a row names another run.

Pins
----

Signal pins sit on the die's edges, Metal3 on the west and east edges and
Metal2 or Metal4 on the north and south edges, where the spine meets them
(x = 1,411 to 1,659 um). Each head's stream enters beside its own partition.
The table gives the positions in the routed DEF, in um from the die's lower
left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``h0_*`` (head 0, partition 0 in the north)
     - 135
     - Metal3
     - y = 1,633 to 1,991
   * - west
     - ``h1_*`` (head 1, partition 1 in the south)
     - 135
     - Metal3
     - y = 289 to 646
   * - west
     - ``scan_in``, ``scan_out`` 11 to 32 (partitions 0 and 1)
     - 44
     - Metal3
     - y = 231 to 2,049
   * - east
     - ``h2_*`` (partition 2, north) and ``h3_*`` (partition 3, south)
     - 270
     - Metal3
     - as ``h0_*`` and ``h1_*``
   * - east
     - ``scan_in``, ``scan_out`` 33 to 54 (partitions 2 and 3)
     - 44
     - Metal3
     - y = 231 to 2,049
   * - north
     - ``pt_in``
     - 192
     - Metal2 (94), Metal4 (98)
     - x = 1,411 to 1,569
   * - south
     - ``pt_out``
     - 192
     - Metal2 (164), Metal4 (28)
     - x = 1,427 to 1,597
   * - south
     - ``pl_tdata``, ``pl_tvalid``, ``pl_tlast``, ``pl_tready``
     - 67
     - Metal2 and Metal4
     - x = 1,582 to 1,659
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 18
     - Metal2 and Metal4
     - x = 1,449 to 1,471 (in), 1,652 to 1,654 (out)
   * - south
     - clocks, resets, ``scan_en``, ``scan_mode``
     - 8
     - Metal2, ``clk_ring`` on Metal4
     - x = 1,411 to 1,550
   * - south
     - ``scan_in``, ``scan_out`` 0 to 10 (the top's own chains)
     - 22
     - Metal2 and Metal4
     - x = 1,411 to 1,555

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, so the chip routes nothing across the block and reaches each pin from
outside its edge.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``, at 1.08 to 1.32 V over the
three corners of its timing models. Its supply pins are the top's horizontal
TopMetal2 straps, 10 um wide at a pitch of 100.8 um for each net, with ``VDD``
and ``VSS`` 50.4 um apart. There are 22 ``VDD`` and 23 ``VSS`` straps, and each
runs the die's full width (x = 0 to 3,070.08 um), so the chip's grid can join
it in line at the west or east edge. The chip's grid must join every strap.
The abstract gives each strap as one pin shape over the full width and two
2 um shapes at its ends, and blocks TopMetal2 over the outline as it does every
other layer (read from the LEF that ``make handoff`` wrote for the layout of
commit c79c3f7).
Below
TopMetal2 the top's own grid has vertical TopMetal1 straps, 4 um wide at
50.4 um, down to the Metal1 rails.
Each partition brings its grid up to TopMetal1 straps of its own, which are
its supply pins, and the top's TopMetal2 straps feed them through TopVia2
(``flow/pdn.tcl``).

The static drop of each rail must stay within 3% of the supply, of which the
partition takes 2.0% from its TopMetal1 pins and the top 1.0% from its
TopMetal2 pins to the partitions' pins. Both levels were analysed with ideal
supplies on their top-metal pins, so the chip's own grid, package and bumps
are outside this budget and must be budgeted by the chip.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (budget 24 mV)
     - Top to the partitions' pins (budget 12 mV)
     - Sum (budget 36 mV, 3%)
   * - ``VDD``
     - 0.348 mV (0.029%)
     - 0.282 mV (0.024%)
     - 0.630 mV (0.053%)
   * - ``VSS``
     - 0.300 mV (0.025%)
     - 0.205 mV (0.017%)
     - 0.505 mV (0.042%)

These are the whole sign-off runs of both levels on the layouts of commit
1497394, added by ``make ir-sum`` (``runs/own_checks.rst``), at the typical
corner's 1.20 V. The top's worst drop anywhere is 0.120%.

Clocks and resets
-----------------

Every clock and reset enters on the south edge at the spine. The three clocks
are asynchronous to each other, and each reset is asserted asynchronously and
released through a two-flop synchronizer in each domain of each level, so in
functional mode the chip needs only to meet the minimum pulse widths.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Minimum reset pulse
   * - ``clk_core``, ``rst_core_n``
     - 128 MHz (7.8125 ns)
     - the heads' 256 MHz pixel clock divided by two outside the block
     - 250 ns
   * - ``clk_pt``, ``rst_pt_n``
     - 150 MHz (6.6667 ns)
     - outside the block
     - 30 ns
   * - ``clk_ring``, ``rst_ring_n``
     - 20 MHz (50 ns)
     - outside the block
     - 250 ns

The heads launch their pixel pairs on ``clk_core``, so the divider that makes
it must feed both the heads and the block. The head-stream budgets below count
from ``clk_core`` at the block's registers, and any skew between the heads'
launch and that arrival comes out of the 3.5 ns outside the block. Each
clock's insertion delay in the block is in the timing models.

In functional mode the reset pins are bounded to their synchronizers without
clock latency: one core period for ``rst_core_n``, 5 ns for ``rst_pt_n`` and
25 ns for ``rst_ring_n``. They have no hold check.

Port budgets
------------

A budget is the time taken outside the block, counted from the mean arrival of
the port's clock at the block's registers. It applies to inputs and outputs
alike, and the minimum delay is 0 ns on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Outside (ns)
   * - ``hN_*`` (head streams)
     - ``clk_core``
     - both
     - 3.5
   * - ``pl_*`` (plane stream)
     - ``clk_core``
     - both
     - 3.1
   * - ``pt_in``, ``pt_out``
     - ``clk_pt``
     - both
     - 3.0
   * - ``ring_*``
     - ``clk_ring``
     - both
     - 25
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - func
     - 3.0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - the chain's clock, every clock for ``scan_en``
     - shift
     - 20
   * - ``rst_core_n``, ``rst_pt_n``, ``rst_ring_n`` (inputs)
     - their own clocks
     - shift
     - 15

Each input is driven by a ``sg13g2_buf_4``, and each output sees 20 fF (the
chip's receiving buffer and about 100 um of wire). The slew limit is 1.0 ns and
the fanout limit 8. The SDC is ``constraints/erne_top.sdc`` and the limits
``signoff/erne_top.limits.toml``.

Scan
----

The block has 55 scan chains, each of one clock domain and at most 600 flops,
with no lock-up latch. The chains' lengths are given in *Erne-PDE
specification* (Scan), and the domains below were traced in the routed
netlists.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - 0 to 8
     - the top's own
     - ``clk_core``
   * - 9
     - the top's pass-through pipe
     - ``clk_pt``
   * - 10
     - the top's ring node
     - ``clk_ring``
   * - 11 + 11h + j
     - partition h (0 to 3), its chain j (0 to 9 on ``clk_core``, 10 on
       ``clk_ring``)
     - as in the partition

In functional mode the chip must hold ``scan_mode`` and ``scan_en`` at 0. In
shift mode the tester holds ``scan_mode`` at 1, which opens every clock gate
to ``scan_en`` and passes the reset pins past the synchronizers, and drives
all three clocks from one 20 MHz source. The tester has 20 ns on each side of
the block for the scan data and ``scan_en``, and it moves the reset pins 15 ns
after its clock edge. Every chain of both routed netlists was shifted in
simulation, 55 chains over 1,220 cycles (``runs/own_checks.rst``, layouts of
commit 1497394).

Hand-off views
--------------

``make handoff`` writes the views of each database below into
``build/handoff/DATABASE/`` and lists every file with its sha256 and the
commit in ``build/handoff/manifest.txt`` (``flow/handoff.mk``,
``flow/handoff.tcl``).

.. list-table::
   :header-rows: 1

   * - Database
     - Layout
     - Kit
   * - ``erne_head``
     - frozen partition, ``build/erne_head``
     - installed
   * - ``erne_top``
     - frozen top, ``build/erne_top``, with the partition's views from
       ``build/erne_head/abstract``
     - installed
   * - ``erne_head_eco``
     - partition after the kit update, ``build/erne_head_eco``
     - derived, ``build/kit_eco``, SRAMs as installed
   * - ``erne_top_eco``
     - top after the kit update, ``build/erne_top_eco``, with the partition's
       views from ``build/erne_head_eco/abstract``
     - derived, ``build/kit_eco``, SRAMs as installed
   * - ``erne_head_metal_eco``
     - partition after a metal-only ECO on ``erne_head_eco``,
       ``build/erne_head_metal_eco``
     - derived, as ``erne_head_eco``
   * - ``erne_top_metal_eco``
     - top after a metal-only ECO on ``erne_top_eco``,
       ``build/erne_top_metal_eco``, with the partition's views from
       ``build/erne_head_metal_eco/abstract``
     - derived, as ``erne_top_eco``

Only ``erne_top``, ``erne_top_eco`` or ``erne_top_metal_eco`` goes to the chip. The partition's views
serve flat timing and simulation, since the top's netlist instantiates
``erne_head`` four times. The frozen databases are read as they stand and are
never rebuilt by ``make handoff``. The ECO's come from the targets
``eco-head`` and ``eco-top``. The views of release 1.0 (commit 5f0eeb1) were
built by ``make handoff`` on a clean clone, and ``runs/handoff_manifest.txt``
lists them with their sha256.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``DESIGN.gds``
     - copy of the level's ``6_final.gds``, the top's with the partitions'
       layout merged
   * - ``DESIGN.v``
     - copy of the level's final netlist ``6_final.v``
   * - ``DESIGN.lef``
     - abstract with pins, supply straps and every routing layer blocked over
       the outline
   * - ``DESIGN_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C, written from the SDC without its input drivers and from
       the SPEF view of the same corner
   * - ``DESIGN_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one extraction with the database's rules, by the extractor that
       sign-off uses, scaled to each corner as sign-off scales it
       (``scripts/spef_corner.py``)
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - the level's SDC as read with ``SIGNOFF_MODE`` set, on the built clock
       trees, written out flat, with each corner's own driving cell

The hand-off of the two frozen databases took 6 min 56 s on one thread, of
which the top's five sessions took 5 min 12 s. The run used the scripts of
commit 52274f0. An earlier trial with the same script wrote the same views
byte for byte. We checked the files as follows:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - GDS and netlists against the levels' own files
     - identical
   * - partition's LEF and timing models against ``build/erne_head/abstract``,
       which the top was built with
     - LEF identical, clock to output within 0.14 ps
   * - each Liberty file's name and operating point
     - as its corner at both levels
   * - clock to output at the smallest slew and load, fast below typical
       below slow
     - on all 87 partition and 326 top outputs. At the top the worst is on
       ``clk_core``, 4.367, 2.788 and 1.879 ns.
   * - each SDC read back on the routed database against the source SDC
     - same clocks and worst setup and hold slack in both modes at both
       levels
   * - the ECO path (kit and block views from their folders) on stand-in
       files
     - the same views as the frozen partition's

The Liberty check failed, as it should, on a copy whose fast file held the
slow view, and the SDC read-back failed on a copy with ``clk_core`` at 7 ns.
These checks ran by hand and are not part of ``make handoff``.

The views were then changed and read back as a chip team would read them
(``runs/handoff_views.rst``, the hand-off run on the layouts of release 1.0
with the scripts of commit a5fe601). Sign-off scales the installed
kit's nominal extraction by 1.12 in capacitance at slow and 0.88 at fast and
leaves resistance as it is. On the derived kit it reads the derived rules
unscaled at all three corners. The SPEF views now carry exactly that, and
each equals sign-off's file of its corner on every net. The three models are
written from them. The SDCs no longer name the slow library, which had
stopped a fast-corner session from reading them.

``make handoff-readback`` times each database from its own netlist, SPEF and
SDC with the kit's Liberty and, at the top, the partition's hand-off models,
and compares the worst setup at slow and hold at fast with sign-off's. The
table gives the release run of commit 1d44eba (``runs/release.rst``), with
release 1.0's sign-off figures, timed on the router platform's Liberty, in
parentheses.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at slow, hand-off and sign-off (ns)
     - Hold at fast, hand-off and sign-off (ns)
   * - ``erne_head``
     - +0.259, +0.259 (+0.306)
     - +0.118, +0.118 (+0.139)
   * - ``erne_top``
     - +0.180, +0.180 (+0.385)
     - +0.111, +0.111 (+0.133)
   * - ``erne_head_eco``
     - +0.165, +0.166
     - +0.128, +0.128
   * - ``erne_top_eco``
     - +0.326, +0.326
     - +0.117, +0.117

The frozen levels differed because sign-off timed them with the router
platform's copy of the cell Liberty (revision 0.1.3), while the kit holds
revision 0.1.4, which the layout flow reads. With the platform's files the
read-back gave sign-off's figures at both frozen levels. Sign-off of the
frozen levels now names the kit's Liberty (commit e72e81b), and both were
signed off again at setup +0.259 ns and +0.180 ns and hold +0.118 ns and
+0.111 ns, the read-back's figures. The ECO's sign-off already read the
derived kit, made from revision 0.1.4.

The bounds and hold exceptions between ``clk_ring`` and ``clk_core`` reach
ports of the partition only, through its scan ports, which its SDC times
against both clocks: 22 port paths at each corner, and none at the top
(``make handoff-crossings``). The timing models cannot carry these
exceptions, and each scan port's arcs name only its own chain's clock. The
shipped SDC carries them.

Revision field
--------------

Software tells the parts apart by the ring register ``REVISION``, at address
0x04 of each partition's node and 0x06 of the top's node (*Erne-PDE
interface*, Registers). Bits 7:0 give the metal revision and bits 31:8 read
0. Each bit comes from a tie cell of its own, which synthesis keeps and the
layout holds, so a change in metal alone sets the value.

.. list-table::
   :header-rows: 1

   * - Revision
     - Databases
     - Change
   * - 0
     - ``erne_head``, ``erne_top`` and their kit-update ECOs
     - the base part
   * - 1
     - ``erne_head_metal_eco``, ``erne_top_metal_eco``
     - ``REVISION`` reads 1, and the logic is that of revision 0

Both revisions build from one checkout. The define ``ERNE_REVISION`` selects
the field's value, and ``designs/erne_head_rev1.json`` and
``designs/erne_top_rev1.json`` describe revision 1. A chip that reads its
heads' and its top's ``REVISION`` should see the same value at all five
nodes.

Spare cells
-----------

Both levels carry spare cells for changes in the metal layers alone. Each
site holds a gate group (``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
two ``inv_2`` and a ``buf_2``) and a register group (``mux2_1``, ``xor2_1``,
``xnor2_1`` and a ``dfrbpq_1`` for each clock nearby), and each group has one
``sg13g2_tiehi`` and one ``sg13g2_tielo``. Sites stand on a lattice over the
partition's band and over the top's band and spine, so that every register
finds each kind within 150 um (*Erne-PDE specification*, Spare cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Sites
     - Groups
     - Cells
     - Area (um2)
   * - ``erne_head``
     - 39
     - 78
     - 624
     - 8,987
   * - ``erne_top``
     - 81
     - 162
     - 1,324
     - 20,036

The figures are those of ``make check-spares-head check-spares-top`` on the
final DEFs of the base layouts (``runs/base_rebuild.rst``). The top's count
of spare flops follows the placement of each clock's registers.

A metal change finds its cells by name: ``spare_gNNN_KIND_N``, with
``spare_gNNN_high`` and ``spare_gNNN_low`` as the group's tie cells. To take
a gate into use, its input pins are moved from the tie nets to the change's
nets and its open output is joined to the load, and the nets so changed are
routed again. A spare flop is already on its clock's tree; its data and reset
pins move from the tie cells in the same way. Each tie cell drives at most 7
pins, so it can take one more load within the fanout limit of 8. That is how a
bit of the RTL's read-only revision field is changed: its read input moves to
a tie cell of the other value in the nearest group. The gates and tie cells
are held against repair, and an ECO that takes one into use must lift that
hold first.

Metal-only ECO
--------------

A change after the base layers are made goes into the metal and via layers
of the kit-updated layouts alone. Each level's change is written as steps in
``eco/metal_erne_head.tcl`` and ``eco/metal_erne_top.tcl``, read by
``eco/metal_eco.tcl`` on ``build/erne_head_eco`` and ``build/erne_top_eco``
(``runs/metal_eco.rst`` lists the steps). Revision 1 sets ``REVISION`` alone.
``eco/metal_rv5_erne_head.tcl`` and ``eco/metal_rv5_erne_top.tcl`` hold the
steps of an earlier fix of RV-5 (*Erne-PDE design review*) from a spare
multiplexer, which ran at commit 8596d27 on the layouts of commit 81b98e4.
The RTL now carries that fix, so no target reads them. A patch always starts from the kit
ECO's layout and holds every change since, with ``set_revision N`` for the
revision that it makes. The eight tie cells of each ``REVISION`` field must be
held against repair in the base flow, as the spares are, or the partition's
placement repair keeps only one of them. The procedure is as follows:

#. The revision's RTL is described in ``designs/erne_head_rev1.json`` and
   ``designs/erne_top_rev1.json``, the base descriptions with the define
   ``ERNE_REVISION``. ``make synth-head-rev1 synth-top-rev1`` synthesizes it
   into ``build/erne_head_rev1`` and ``build/erne_top_rev1`` for sign-off's
   equivalence check.
#. Each gate of the change is taken from the nearest free spare of its kind
   (``take_spare``), its inputs are joined to existing nets, and the loads
   that it drives are moved to its output. A constant input is moved to the
   nearest tie cell of the other value.
#. ``make metal-eco-head metal-eco-views-head metal-eco-top`` runs the
   patches, writes the final files, the GDS and the partition's views, and
   fails if an instance changed, if a layer outside Metal1 to TopMetal2 and
   their vias changed, or if the partition's LEF differs from the kit ECO's.
#. ``make signoff`` signs off ``erne_head_metal_eco`` and then
   ``erne_top_metal_eco`` after the other four levels. Their ``frozen``
   check keeps the base layers, fill included, the pins, their order and
   the outline of the kit ECO's DEF.
#. ``make handoff`` writes the views of both databases. The top's GDS
   differs from ``erne_top_eco``'s in metal and via layers only, so the
   chip's masks up to Cont stay as they were.

Known limits
------------

The hand-off views have these limits:

* The manifest names the checkout's commit when it is written, and says which
  tracked files differ from it. It cannot tell whether the checkout changed
  while the views were being written.
* The timing models are of the functional mode only, and the layout tool
  leaves out path exceptions with ``-through`` or ``-to`` when it writes them.
  The only port paths those exceptions cover are the partition's scan ports
  timed against the other clock. The shipped SDC carries their bounds, and a
  chip that drives a partition's scan port from the other clock must apply
  them itself.
* The written SDCs' port budgets refer to register clock pins inside the
  block, so they serve timing of the block's own netlist.
* The read-back ran in OpenSTA at slow and fast only. No view has been read
  by a chip flow.
* The views of release 1.0.1 in ``runs/handoff_manifest.txt`` were written
  by its release run, and read back there against that run's sign-off.

These items of ``tb/pending`` are open on both databases:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - ``mutant=top:bank_write_clock_edge``, ``mutant=top:merge_clock_gate_open``
     - Two mutants change no port. An assertion in the RTL fails on each in
       the bench's runs on the RTL, but sign-off's mutant runs leave
       assertions out, so they survive there (``runs/mutants_top.rst``).

The top's routing is tight at the spine's corner with the band. On the layout
of commit c79c3f7 the first global route overflowed by 11,192 tracks, with
4.4% of the gcells over 100%, and global routing ended 4 tracks short there
(137% of capacity). Detailed routing closed them with no violation
(``runs/west_end.rst``). The base with spare cells ends global routing 1
track short at the spine's west corner with the band (139%), and detailed
routing closes it (``runs/spares.rst``). A chip-level change to the block's
routing, such as a metal ECO, starts from that margin.

Every level passed the kit's whole DRC deck, main and extra rules, in whole
sign-off runs on the released GDS files (``runs/drc_decks.rst``). The SRAMs
are the kit's black boxes there, and the top's runs take the partitions as
black boxes that the partitions' own runs check. A release run checks the
main rules only.

Metal density was not checked at either level (``README.md``), so the chip's
density check is the first to see the block's layers.
