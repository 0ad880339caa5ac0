Base layouts rebuilt for the ring node, the grid and the ECO's corner wires
==========================================================================

The first layouts of release 1.1 (commit 81b98e4) had four faults that a
metal-only change could not mend in the databases that are handed over:

* the ring node dropped a read request cut by a core reset (design review
  RV-5), and only revision 1 kept it;
* the node's view of the core reset fell straight from the ``rst_core_n`` pin
  into its status logic (RV-6);
* the kit-update ECO levels timed every corner on one rules file, so the
  updated kit's slow wires were never seen (RV-7);
* the partition's grid had no Metal5 straps over its logic (RV-8).

The RTL of commit 4c57a21 carries the first two fixes, commit a4e70a0 the grid
and commit 2221223 the ECO's corner rules. Both base levels were laid out again
from synthesis, the kit-update ECO and the metal-only ECO were built on them,
and every level was signed off again. All layout runs used eight threads.

Metal5 straps over the partition's logic
----------------------------------------

The first try drew 1.8 um straps, one of each net every 52.92 um, each over a
rail of its own net. The grid builder stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 264.3800) - (1386.2400, 283.7200) on Metal1 for nets: VDD, VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

The channels lay around every strap pair, 19.34 um tall, at the same places
whatever the strap's offset, and moved with the pitch. A Metal5 strap near a
rail blocks that rail's stacked vias from Metal1 to TopMetal1, because the
via's Metal5 landing would come too close to the strap, and the rails there
were left without a via. Straps of 1 um, each in the gap between two rails,
leave every rail its vias, and the grid builds with 23 straps over the band
(12 VDD, 11 VSS) and 640 TopVia1 arrays to TopMetal1. At 3 um the channels
came back. The floorplan check now holds each net's straps across the band at
most 52.92 um apart, and fails without them (``make check-grid-broken``).

The new base
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layouts of 81b98e4: setup, hold (ns)
     - New base: setup, hold (ns)
     - Shift mode (ns)
     - Router violations
     - Global route
   * - ``erne_head``
     - +0.629, +0.108
     - +0.576, +0.118
     - +19.322, +0.118
     - 0
     - 2 congestion markers, none short (before: 2 tracks over on 2 edges)
   * - ``erne_top``
     - +0.301, +0.100
     - +0.347, +0.111
     - +19.262, +0.111
     - 0
     - 148 gcell edges 198 tracks over the adjusted capacity, all with free
       tracks (before: 200 tracks short on 200 edges)

These are the flow's routed figures at the slow corner (setup) and the fast
corner (hold). The partition keeps its 63.3% utilization. The top's tightest
global-route area is at (2,275, 1,166) um, at 169% of what detailed routing
can fill, and detailed routing ends with no violation.

The new base holds 4,735 banned instances among 26,668 placed standard cells
in the partition and 9,823 among 34,543 at the top (``runs/placed_cells.rst``),
so the ECO's bounds were derived again (specification, Kit update).

Kit-update ECO on the updated kit's own corner wires
----------------------------------------------------

With each corner's own derived rules (slow 1.2544, typical 1.12, fast 0.9856
times the installed nominal capacitance), the partition's ECO routes at
+0.571 ns setup and +0.102 ns hold, against +0.576 and +0.118 for its base.
The top's ECO took three runs.

1. It stopped at the partitions' clock pins: ``eco:
   g_head\[0\].u_head/clk_core arrives at 1.076481 ns, later than 1.044 ns``.
   The target was the old base's latest arrival. On the new base's final
   parasitics the partitions' ``clk_core`` pins arrive at 1.098 to 1.145 ns,
   so the target became 1.145 ns.
2. It routed at -0.255 ns setup (TNS -1.715 ns) on the merge unit's
   multiplier, from +0.256 ns before routing:

   .. code-block:: text

      Startpoint: u_core.u_rotate_merge.operand_a[7]$_DFF_PP0_
      Endpoint: u_core.u_rotate_merge.product[22]$_DFF_PP0_
        1    0.045    0.154    0.150    3.144 ^ rebuffer2956/Y (sg13g2_inv_2)
        1    0.286    0.398    0.388    3.532 ^ max_length22441/X (sg13g2_buf_4)
        1    0.135    0.353    0.811    4.343 v rebuffer2957/Y (sg13g2_inv_4)
        1    0.189    0.499    0.603    4.945 v max_length22448/X (sg13g2_buf_2)
      ...
                                        -0.255   slack (VIOLATED)

   In the base the same net is driven by an ``sg13g2_inv_8`` and an
   ``sg13g2_inv_16`` and reaches the multiplier 0.8 ns after the clock. The
   ECO's ``repair_design`` had taken the base's 600 um wire length limit,
   found 61 long wires among unchanged cells, split 75 nets and sized their
   drivers down. Sign-off bounds slew, capacitance and fanout, not length, so
   the ECO's repair now takes slew and capacitance alone (commit 498d026).
3. It routed at +0.341 ns setup and +0.133 ns hold in func mode, and
   +20.035 ns and +0.124 ns in shift mode, with no router violation. It
   rerouted 18,799 of its 19,013 changed nets in the first round. Sign-off
   then failed its electrical check on one pin:

   .. code-block:: text

      fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew10734/A 1.107 ns (at most 1)

   The net is unchanged from the base, an ``sg13g2_inv_2`` driving 512 um
   (0.29 pF) at the updated kit's slow wires. The repair round before the
   ECO's last route had seen it within the margin, and the flow's own final
   report showed it.
4. The ECO now extracts its routed wires and, while a slew is over the limit,
   repairs, legalizes and routes the changed nets again (commit 8e51999). One
   round found the pin and the next found none. The top's ECO routes at
   +0.341 ns setup and +0.133 ns hold in func mode, and +20.041 ns and
   +0.133 ns in shift mode, with no router violation and no slew over the
   limit.

The metal-only ECO now sets ``REVISION`` to 1 alone. In the partition it moves
one read-multiplexer input to a spare tie-high cell 41.6 um away, 29 metal and
via shapes, and at the top one 49.5 um away. Its timing is the kit ECO's.

Clock trees
-----------

The project's clock checks on the new base (``make flat-timing
clock-reports``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Layouts of 81b98e4
     - New base
   * - flat ``clk_ring`` spread at slow
     - 0.35 ns
     - 0.365 ns
     - 0.343 ns
   * - top ``clk_core`` registers, spread and latest at slow
     - 0.25 ns, 2.5 ns
     - 0.202 ns, within
     - 0.372 ns, 2.624 ns
   * - flat ``clk_core`` spread and latest at slow
     - 0.35 ns, 2.5 ns
     - 0.262 ns, 2.443 ns
     - 0.372 ns, 2.624 ns
   * - banks clocked ahead of their read-data flops
     - 0.3 to 0.5 ns
     - 0.505 to 0.521 ns on three banks
     - 0.558 and 0.533 ns on two banks, 0.348 and 0.382 on the others

The top's latest registers are the settings' shadow registers at the band's
east end (x 2,376 to 2,676 um, y 1,062 to 1,149 um), 85 of them over 2.5 ns.
Each shadow register group hangs behind its own clock gate, which the tree
builder reached at a leaf 1.8 ns from the root, and the gated net then took
another three levels (0.69 ns) across its registers. The earliest are the
multiplier's product registers at 2.252 ns. At placement estimates the spread
read 0.173 ns, so the flow's spread limit (``clock_spread_limit``) would not
have acted. These misses stay open.
