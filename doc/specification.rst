Erne-PDE specification
======================

Erne-PDE finds planes in the depth images of a four-head structured-light
sensor. Every head delivers, for each pixel, the surface normal that faces the
camera and the plane's distance from the camera along it. We vote each pixel
into a small accumulator of normal directions and offsets, look for peaks in it
when the frame ends, turn every peak into a plane in the robot's frame, merge the
planes that two heads both see, and stream the planes out on AXI4-Stream.

The block is built on IHP SG13G2 in two levels. The partition ``erne_head``
serves one head and is hardened once. The top ``erne_top`` places four copies
of it (``g_head[0].u_head`` to ``g_head[3].u_head``) and holds its own logic in
a spine between them. What is seen at the ports and registers, the vote
arithmetic, the peak rule and the record formats are specified in
*Erne-PDE interface*. This page gives the implementation that meets it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Setup uncertainty (ns)
     - Contents
   * - ``clk_core``
     - 128 MHz
     - 7.8125
     - 0.234
     - every partition, the top's datapath and the plane stream
   * - ``clk_pt``
     - 150 MHz
     - 6.6667
     - 0.200
     - the pass-through pipe (top only)
   * - ``clk_ring``
     - 20 MHz
     - 50
     - 1.5
     - the configuration ring

The setup uncertainty is 3% of the period, and the hold uncertainty is 0.05 ns
on every clock. The three clocks are asynchronous to each other. The core clock
is the heads' 256 MHz pixel clock divided by two outside the block, and the heads
launch their pairs on it, so every head port is timed against ``clk_core`` at the
boundary. Every clock has its own reset, which is asserted asynchronously and
released through a two-flop synchronizer in each domain of each level.

The partition
-------------

A pair of pixels enters at ``hd_data`` through a two-entry skid buffer, goes
through ``LANES`` vote lanes in lockstep, and is turned by the pair arbiter into
0, 1 or 2 bank slots. Each slot carries one (word, weight) for each of the four
banks. The banks add the weights into their counts. When the frame's last pair
has been written, the peak engine walks the banks, sends the peaks on ``pk_*``
and clears the banks. The ring node takes settings from the configuration ring
into the core domain.

Vote lanes
~~~~~~~~~~

``LANES`` is a parameter of ``erne_head`` (2 planned, 1 to 2 accepted), and the
top never overrides it. With two lanes each pixel of a pair has its own lane.
With one lane the two pixels go through it on two cycles, which halves the
throughput. A lane folds the normal, picks the face, projects the two minor
components onto it with two pipelined dividers, and forms the clamped bilinear
footprint and the offset bin, following the steps in *Erne-PDE interface* (Votes).

Each divider finds one quotient bit a stage. A stage adds or subtracts the
divisor by the sign of the remainder that the stage before left, so no select
follows its adder, and the bits come out as a restoring divider's would. A
position has 12 quotient bits (eight cells of 256), so a divider takes 12
stages. With the fold and face choice ahead of it and the footprint, weights and
word addresses behind it, a lane takes 7 + 12 = 19 cycles. The lanes' registers
have no reset. Valid and frame marks travel beside them on reset flops, so a
lane's contents after reset never reach a bank.

Arbiter and skid buffer
~~~~~~~~~~~~~~~~~~~~~~~

The slot count of a pair is decided in the count stage and registered one stage
ahead of the slot stage. A split pair (two voting pixels whose words differ in
any bank) raises ``freeze`` for one cycle. The lanes and the count stage then
hold through their clock gate while pixel 1's slot goes out.

``hd_ready`` comes from a register, so the head sees a stall one cycle late and
can deliver exactly one more pair after the lanes have stopped. The skid buffer
holds that pair, which needs two entries: the head entry that drives the lanes
and the tail entry that catches the late pair. We rejected a credit FIFO behind
free-running lanes, because it would need the lane latency plus two entries,
21 pairs of 150 bits, about 3,000 flops. A line of 960 pairs with 140 splits
takes 820 + 2 x 140 = 1,100 cycles with the skid buffer, which is exactly the
line's budget, so the path from ``hd_valid`` to the banks must not lose a cycle
anywhere, at line and frame ends included. The testbench measures it as the
figure ``line_cycles``.

Accumulator map
~~~~~~~~~~~~~~~

The accumulator has 3 faces of 8 x 8 cells in 10 offset bins, 1,920 cells in
all. Cell (face f, column u, global row v, bin b) lies in bank
``2 * (v % 2) + (u % 2)`` at word ``((b * 3 + f) * 4 + v / 2) * 4 + u / 2``.
Each bank therefore holds 1,920 / 4 = 480 cells. The highest word is
((9 x 3 + 2) x 4 + 3) x 4 + 3 = 479, so 480 of the macro's 512 words are used and
words 480 to 511 are never written or read. A bilinear footprint covers two
adjacent columns and two adjacent rows, so it always has one cell of each
parity and writes exactly one word in each bank. Both half faces of faces 1 and 2
start on an even row (0 and 4), so clamping the footprint inside its half face
keeps this property.

For example, a point at column 2.6 and row 5.3 of face 0 in bin 3 lies between
the cell centres 2.5 and 3.5 and between 4.5 and 5.5, so its footprint is
u0 = 2, v0 = 4. Its cells (2, 4), (3, 4), (2, 5) and (3, 5) lie in banks 0, 1, 2
and 3, all at word ((3 x 3 + 0) x 4 + 2) x 4 + 1 = 153. Moving the point to row
6.3 gives v0 = 5, and then banks 2 and 3 take word 153 while banks 0 and 1 take
word 157 (row 6).

Banks
~~~~~

Each bank is one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind the wrapper
``erne_sram_2p_512x32``, read on port A and written on port B, with A_DLY and
B_DLY tied to 1 and the BIST pins held inactive. A bank accepts one update a
cycle in a four-stage pipeline:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Registers at its end
   * - 0
     - read issue (address and enable to port A)
     - macro read latch, ``access_word``
   * - 1
     - macro access, forward decision
     - ``rd_q`` (the only load on the read-data pins), forward selects
   * - 2
     - forward select, 32-bit add, saturation at 2^32 - 1, write mux
     - ``wr_q``
   * - 3
     - write on port B
     - ``forward1_q``, then ``forward2_q``

The macro returns to a read only what was written before the read's cycle.
When an update reaches its add stage, the three updates just ahead of it are in
``wr_q``, in ``forward1_q`` and in ``forward2_q``, and the last of them was
written in the same cycle as this update's read. So we forward three results,
newest first. The datasheet leaves a read and a write of one word in one cycle
undefined, and that read data is never used, because the third forward replaces
it. The loop from ``wr_q``
through forward select, add, saturation and write mux back to ``wr_q`` closes in
one cycle. It runs along the macro's 685 um pin edge, so the adder and the
saturation sit at the middle of the edge and only the registers spread along it.

Peak engine and frame end
~~~~~~~~~~~~~~~~~~~~~~~~~

The peak engine starts when the last slot of the frame has left the banks. It
walks every line (bin, face, segment, column) and reads each new row of the
3 x 3 x 3 window once: three columns by up to three bins, mapped across the face
and fold seams. Two of the three columns always share a bank, so a row takes two
phases of one cycle a bin, that is 6 cycles in bins 1 to 8 and 4 cycles in bins
0 and 9, where one bin of the window is missing. A line has 10 rows on face 0
(rows -1 to 8, the outer two from faces 1 and 2) and 5 rows in each half face
(rows 0 to 4, row 4 from face 0), so a bin has 8 x 10 + 2 x 2 x 8 x 5 = 240 rows.
Each of the first 64 peaks pauses the walk for a re-read of its 27 cells, one a
cycle, for the centroid. The records go out in visiting order, then the
trailer, and then port B writes zero into all 480 words of every bank.

.. list-table::
   :header-rows: 1

   * - Frame-end step
     - Cycles
   * - walk, 240 rows in each of 8 inner bins at 6 cycles
     - 11,520
   * - walk, 240 rows in each of 2 outer bins at 4 cycles
     - 1,920
   * - centroid re-reads, 64 peaks at 27 cycles
     - 1,728
   * - clear, 480 words
     - 480
   * - total before pipeline and handshake overheads
     - 15,648
   * - budget, last pair accepted to ``hd_ready`` high
     - 20,000

About 4,350 cycles (22%) remain for the pipeline latencies, the centroid
divisions that do not overlap the walk, and the records' handshake with the top,
which takes peaks at full rate. These are planning estimates from the
sequencer as written. The figure ``frame_end_cycles`` from the testbench's
``+test=frame_end`` run, in which every cell exceeds the threshold and every
head sends 64 peaks, will replace them.

The same clear runs after every release of the core reset, before ``hd_ready``
first rises, because the macros power up and leave scan test with random
contents.

Ring node
~~~~~~~~~

Each level has one ring node in the ``clk_ring`` domain. Every ring byte passes
through two registers, so a node adds two ring cycles. A write or read request
addressed to the node goes into a holding register (address, data and the read
flag, without reset) and raises ``request``. The core sees ``request`` through a
two-flop synchronizer, samples the holding register in its strobe cycle and
answers with ``acknowledge``, which returns through another two-flop synchronizer.
The holding register is written at least one ring cycle before ``request``
rises and not again until ``acknowledge`` has fallen, so its bits are stable
whenever the core can sample them. The read data go the other way in
``read_capture``, which the core loads before raising ``acknowledge`` and the ring
side copies once it sees the synchronized ``acknowledge``. The node also sees
``commit_pending`` through a two-flop synchronizer, and the core's reset state
as the core domain's synchronized reset through another on ``clk_ring``
(``u_core_ready``), which the ring's reset clears. Both edges of that state
therefore arrive at ring edges, so the status that the node sends and the
flops that take its packets never see it change within a ring cycle.

The settings follow *Erne-PDE interface* (Registers and Commit). Writes to shadowed
registers are refused while a commit is pending, so a rotation can never be
applied half changed.

The ``REVISION`` register reads eight tie cells, one a bit (``sg13g2_tielo``
for 0, ``sg13g2_tiehi`` for 1), in the wrapper ``erne_revision`` inside each
level's settings. The Verilog define ``ERNE_REVISION`` gives their values (0
when it is not defined), and a metal revision changes only this value.
Synthesis keeps each cell as instantiated, with its output on one input of the
read multiplexer, and the layout must keep the cells and their
nets, so that a metal-only change can move a bit's reader to a spare tie cell
of the other value.

The top
-------

Records from the four partitions are written as they arrive into the peak list
(``RM_IHPSG13_1P_256x64_c2_bm_bist``), one 64-entry region a head, through a
one-entry buffer each, which takes a record every second cycle. A trailer marks its region collected with the frame
number, and the frame work starts once every enabled head is collected with one
frame number, as *Erne-PDE interface* (The top) says. A head that is still
discarding its records after being enabled again does not hold the start back.
The trailer that ends its discard collects an empty region with that trailer's
frame number, which is compared like any other, so when the head is a frame
ahead of the others their older regions are discarded. The normalizer then
reads each peak, builds its face vector and scales it to a Q1.15 unit normal (a square
root, one bit a cycle, then three divisions side by side), about 42 cycles a
peak. One unit of three multipliers rotates the normal into the robot's frame
and then compares it with one plane-list entry a cycle. Each entry is read from
the list one slot ahead of its own and passes from the list's read register to
a second register before the multipliers, so the wire from the list at the
band's end and the multiplication take a cycle each, and the slot count stays
as below. The normalizer prepares
the next peak while the current one is merged. With 35 or more entries in the
list a merge takes at least 42 cycles, and the normalizer adds only its first
peak's 42 cycles to the frame work. With fewer entries its 42 cycles a peak set
the pace.

The worst frame has 256 peaks against a full list of 64 planes. The rotation
and merge unit takes seven slots a peak (three matrix rows, three cycles in
which the last row's result comes back, and the translation) plus one for
each list entry. The plane stream sends a header and then one beat every two
cycles, because its buffer holds two list words, half of what full rate would
need:

.. list-table::
   :header-rows: 1

   * - Frame-work step
     - Cycles
   * - first normalization
     - 42
   * - rotation and merge, 256 x (7 + 64)
     - 18,176
   * - last write-back, header and 64 plane beats
     - about 135
   * - total, last ``pk_last`` to last beat
     - about 18,355
   * - budget
     - 20,000

The top's unit testbench (``tests/units/top/run.sh``, seed 1, commit f51cbf1)
measures 18,356 cycles on a copy of the RTL whose list count starts each frame
at 64, so the worst case stays 1,644 cycles (8%) inside the budget. The
collection and the frame start add the few cycles over the table's sum.

The list fills from empty in every frame, so a real frame compares against
fewer entries than this bound. With 256 distinct peaks the first 35 merges find
fewer than 35 entries and the normalizer paces them at 42 cycles. The next 29
take 42 to 70 cycles and the last 192 take 71, which gives
42 + 35 x 42 + 1,624 + 192 x 71 + 135 = 16,903 cycles. The same unit testbench
measures 16,906 on the RTL as it stands. The top-level testbench's
``frame_end`` run in the whole sign-off of commit 1497394's layouts measures
16,903 (``bench_frame_work_cycles``).

The pass-through pipe is three flop stages from ``pt_in`` to ``pt_out``, exactly
three ``clk_pt`` cycles, never retimed, merged or clock gated, and cleared by
``rst_pt_n``. Its stages stand at the north end, the middle and the south end of
the spine, so each hop covers about 1.1 mm in 6.67 ns.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clock to read data, slow corner (ns)
   * - vote banks
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 16
     - 685.49 x 219.77
     - 6.56
   * - peak list
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 784.48 x 118.78
     - 5.15
   * - plane list
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - 5.15

Every pin of these macros lies on one long edge, and each macro blocks Metal1 to
Metal4 over its whole area, so the logic that serves a macro sits along that
edge.

Floorplan
---------

Utilization is the placed standard-cell area after timing repair and before the
clock tree (fill, decap and taps aside), divided by the level's placement area,
which is its core less its macros and their halos. Each partition is held to
62%. The partition's derivation below is the plan's, with 17 um2 a placed
cell. The top's figures are those of the layout as built.

Partition
~~~~~~~~~

Two banks sit side by side against the north edge (R0, pins facing south) and
two against the south edge (MX, pins facing north), 10 um apart. The logic band
between them holds, from west to east, the lanes, the arbiter and the peak
engine, with each bank's logic under its macro's pin edge and ``rd_q`` next to
the read-data pins.

The width follows from the banks: 2 x 685.49 + 10 = 1,381 um, plus the core
margins, about 1,390 um. The band must hold 30,000 cells of 17 um2 at 62%, that
is 30,000 x 17 / 0.62 = 822,600 um2, which over 1,381 um is a band of about
596 um. With two banks of 219.77 um, a 10 um halo on the band's side of each and
the core margins, the height is about 596 + 2 x 219.77 + 2 x 10 + 8 = 1,064 um,
so the partition is about 1,390 x 1,060 um.

The ``hd_*`` and scan pins are on the west edge and ``pk_*``, ring, clock and
reset pins on the east edge at its south end, all within the band's span. A head
port has 135 pins (128 data, valid, last, four frame bits and ready) and the
scan ports 24 more. On the horizontal pin layer (Metal3, 0.42 um pitch) the
band's 596 um offer about 1,400 tracks, so every pin can sit on every other
track with room to spare.

Top
~~~

Heads 0 and 1 are on the west side (head 0 north in R0, head 1 south in MX),
heads 2 and 3 on the east side (head 2 north in MY, head 3 south in R180), so
every partition's east-edge pins face the die's centre. A vertical spine of
248 um separates the columns (the plan had 140 um; see below). A band of
177.66 um between the two rows holds the peak list at its west end and the
plane list at its east end (R0, pins facing south, with their logic below
them). The lists cannot be turned to fit the spine, because turning them would
put their Metal2 pins and Metal4 supply pins against the layers' directions.
Channels of 15 um along the west and east edges hold the buffers of the head
ports and of the partitions' scan ports. The pass-through's three stages stand
in regions of 70 um at the north end, the middle and the south end of the spine.
Each list's read register stands in the two rows under the list, each bit below
its own data pin, so that the list's read path stays short however far its loads
lie.

The outline follows from the partitions, the spine, the band and the
channels. ``flow/settings/erne_top.tcl`` asks for a spine of 248 um, a band of
177 um and channels of 15 um, with core margins of 4.8 um at the sides and
3.78 um at the ends. ``flow/floorplan_erne_top.tcl`` rounds the core up to
whole sites (0.48 um) and rows (3.78 um), which makes the spine 248.40 um and
the band 177.66 um. The final DEF's DIEAREA matches:

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - die width
     - 4.8 + 15 + 1,391.04 + 248.40 + 1,391.04 + 15 + 4.8
     - 3,070.08
   * - die height
     - 3.78 + 1,047.06 + 177.66 + 1,047.06 + 3.78
     - 2,279.34
   * - die area
     - 3,070.08 x 2,279.34
     - 6.998 mm2

The die stays 0.002 mm2 (0.03%) inside the 7 mm2 outline, so the spine could
grow by about 1 um at most. The top has no utilization target of its own,
because its area is what the partitions, the spine and the band leave. Its
cells sit in the spine, in the band less the lists and in the channels. On the
layout of commit 1497394 (``make check-top``) that is 928,262 um2 of placement
area (935,405 um2 of rows less 7,143 um2 under the lists' halos), and the
placed cells take 538,735 um2, that is 58.0%. The partitions reach 62.3%
(510,605 um2 on 819,829 um2), and the whole die 58.1% (2,581,155 um2 of cells
on the 4,443,684 um2 of die less its 18 macros). The 62% target is held at
each partition, where about three quarters of the placed cells are.

The plan had a 140 um spine and a die of 2,950 x 2,280 um. The first synthesis
and placement changed it (``runs/place_top.rst`` and ``runs/route_top.rst``).
The top's own logic came out at 18,400 cells but 394,000 um2, because
registers take most of its area, and with a 140 um spine its cells filled 98%
of the rows after repair. With the lists beside the spine, as planned, the
band's free ends drew the merge unit's and the settings' register arrays away
from their logic, and the trial global route overflowed by about 100,000
tracks. The lists therefore moved to the band's ends, so that the band beside
the spine holds the logic that both lists and all four partitions' peak ports
share. The spine's vertical tracks are then the top's shortest resource, so
the spine was widened to 248 um. Global routing of the top does not close on
its own. On the layout of commit c79c3f7 the first global route overflowed by
11,192 tracks, with 4.4% of the gcells over 100%, and it ended 4 tracks short
at the spine's corner with the band, at (1,641.6, 1,267.2) um and 137% of
capacity. Detailed routing closed them with no router violation
(``runs/west_end.rst``).

The band west of the spine holds the peak list, its 330 pins and the frame
work's wires to the spine. At the full placement density its rows came out
80% full east of the list and 85% under it, and the kit-update ECO found no
room there. A partial blockage over that part of the band, and the west
channel beside it, lets global placement fill it to 0.8 of the density that it
gives elsewhere (``west_band_density``). It is removed before legalization.
The rows then come out 67% and 68% full, and the spine takes the cells at 64%
(``runs/west_end.rst``).

Spine tracks and pins
~~~~~~~~~~~~~~~~~~~~~

The spine's width is set by its wiring. At its busiest section, beside the band,
it carries:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - pass-through, one stage to the next
     - 192
   * - plane stream (64 data, valid, last, ready)
     - 67
   * - ring hops, clocks, resets, scan enable and mode, the top's own chains
     - about 20
   * - total
     - about 280

On the planned 140 um, Metal2 and Metal4 (0.48 um pitch) give 291 vertical
tracks each and TopMetal1 (3.28 um pitch) about 40 between its supply straps.
The 280 nets would use less than half of the 582 Metal2 and Metal4 tracks,
which leaves the rest to the spine's own logic. As built, the spine's
248.40 um hold 517 tracks on each of Metal2 and Metal4, 1,034 in all.

The spine's ports stand on Metal2 and Metal4 at its two ends. The north edge
carries the 192 pass-through inputs. The south edge carries 307 pins:

.. list-table::
   :header-rows: 1

   * - Pins on the south edge
     - Count
   * - pass-through outputs
     - 192
   * - plane stream (64 data, valid, last, ready)
     - 67
   * - ring (valid and 8 data bits in each direction)
     - 18
   * - clocks and resets
     - 6
   * - scan enable and scan mode
     - 2
   * - the top's own scan chains, 11 in and 11 out
     - 22
   * - total
     - 307

In the final DEF of commit 1497394, 246 of them are on Metal2 and 61 on
Metal4, so they take about 30% of the 1,034 tracks. The partitions' 88 scan
pins at the top sit on Metal3 beside the head ports in the west and east
channels, not here.

Power and layers
~~~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1. The TopMetal1 straps (4 um at a 50.4 um pitch) are vertical and
are the partition's supply pins. The Metal5 straps are horizontal. Over the
logic they are 1 um wide, one of each net every 52.92 um (14 rows), each in the
gap between two rails, because a strap that comes near a rail blocks that
rail's stacked vias to TopMetal1. They cost the logic about 5% of its Metal5
tracks. Over the banks they are 2 um wide at a 12.6 um pitch, so that every
piece of a bank's split Metal4 supply pins meets a strap of its net. The top routes
signals up to TopMetal1 and adds horizontal TopMetal2 straps, the chip's power,
which feed the partitions through TopVia2.

The static drop of each rail must stay within 3% of the supply. The partition
and the top drops add, so we give 2.0% to the partition, measured from its
TopMetal1 pins, and 1.0% to the top, measured from its TopMetal2 pins to the
partitions' pins. At the typical corner's 1.20 V these are 24 mV and 12 mV.

Clock tree
----------

The binding path is a bank's read. The macro's clock to read data is 6.56 to
6.62 ns at the slow corner, about 6.96 ns with the 5% derate. The scan flop's
setup at ``rd_q``, the 0.234 ns uncertainty and the wire leave only about
0.3 ns of the 7.8125 ns period. The clock tree therefore delivers the banks'
clock pins about 0.4 ns before the bank flops. The paths into a macro give that
up from their slack (the address has about 5 ns to spare), and hold into the
macros gets easier by the same amount. The top's lists (5.15 ns) are clocked the
same way.

In the partition, ``clk_core`` drives one tree for the flops and clock gates and
an early branch for the eight macro clock pins. The kit's fanout limit of 8
holds for the tree too, so a leaf buffer drives at most eight sinks. Clock gates
(``sg13g2_slgcp_1`` behind ``erne_clock_gate``) serve the lanes, each bank and
the peak engine. ``clk_ring`` has a small tree of its own. At the top,
``clk_core`` reaches the four partitions' clock pins, the top's flops and the
lists. The top's tree allows for the insertion delay that the partition's
timing view gives, so that the ``pk_*`` registers on both sides see the clock
within the skew of a flop-to-flop path. The tree builder balances each
partition's pin against the view's latest register, which left the partitions'
registers about 0.23 ns ahead of the top's on nominal wires, so buffers ahead
of each partition's ``clk_core`` pin move them 0.1 ns later. The delay is
smaller than that lead because the partitions' own trees come out longer on
the slow corner's wires, where 0.2 ns took their registers past the 2.5 ns
insertion bound. ``clk_pt`` runs along the spine to the pass-through stages and
is never gated.

The tree builder's own partition tree reached the head stream's skid buffer, at
the west edge, over long wires from ``sg13g2_buf_4`` cells, and those registers
saw ``clk_core`` about 0.15 ns after the rest (0.251 ns of spread, routed, at the
slow corner). After the tree is built we therefore resize one tree buffer at a
time on the path to the latest or the earliest register, whichever lowers the
spread most, until the spread at placement estimates is within 0.15 ns. On the
first layout one step (``sg13g2_buf_4`` to ``sg13g2_buf_8`` at the third level of
the west branch) took the routed spread to 0.116 ns, and the banks stayed 0.45
to 0.48 ns early.

In shift mode one source drives every clock, so the paths between two clocks
are timed there with both trees' insertion delays. The top's ring registers sit
about 1.1 ns ahead of its core registers, and the hold cells that the
ring-to-core crossing then needs in shift mode come out of its func-mode bound
of one core period. A chain of buffers ahead of the top's ring registers moves
them 0.3 ns towards the core registers, as far as the 0.35 ns that one clock
may spread over both levels allows, and the registers behind the ring's input
ports keep those 0.3 ns in hand for hold, since the ports' budgets count from
the ring's mean arrival over both levels.

The project's clock check holds each routed level to these figures at both
corners: the registers of one clock see it within 0.25 ns of each other and
within 2.5 ns of the clock port, the banks' clock pins lead the mean arrival at
their read-data flops by 0.3 to 0.5 ns, and the lists' pins lead theirs by 0 to
0.5 ns, since a list's read has 1.4 ns more room than a bank's. Over both
levels together (flat), the registers of one clock lie within 0.35 ns, and the
flat timing's hold figures judge what that spread costs.

Port budgets
------------

Port budgets count from the mean clock arrival at the level's registers, so
they hold before and after the clock tree. The head, plane-stream,
pass-through and ring budgets at the top are the specification's limits. The
partition's follow from the top's:

* The head ports get the top's 3.5 ns plus the top's port buffer and the wire
  from the die's west edge to the partition's, across the 15 um channel. A
  ``sg13g2_buf_4`` with its short wire takes about 0.25 ns at the slow corner
  with derate. We round this up to 0.4 ns, which also leaves room for a hold
  buffer, so the partition sees 3.9 ns outside.
* The ``pk_*`` ports join the partition to the top's one-entry buffers at the
  spine, less than 200 um away. We split the core period evenly: 3.5 ns outside
  on each side.
* The ring keeps the top's 25 ns on every hop.

.. list-table::
   :header-rows: 1

   * - Level
     - Interface
     - Clock
     - Outside (ns)
     - Inside (ns)
   * - top
     - head streams
     - ``clk_core``
     - 3.5
     - 4.08
   * - top
     - plane stream
     - ``clk_core``
     - 3.1
     - 4.48
   * - top
     - pass-through
     - ``clk_pt``
     - 3.0
     - 3.47
   * - top
     - ring
     - ``clk_ring``
     - 25
     - 23.5
   * - partition
     - head stream
     - ``clk_core``
     - 3.9
     - 3.68
   * - partition
     - peaks to the top
     - ``clk_core``
     - 3.5
     - 4.08
   * - partition
     - ring
     - ``clk_ring``
     - 25
     - 23.5

Inside is the period less the outside budget and the setup uncertainty. Every
input is driven by a ``sg13g2_buf_4``. A partition output sees the top's buffer
beside the pin and up to 50 um of wire, 10 fF. A top output sees the chip's
receiving buffer and about 100 um of its wire, 20 fF. The slew limit is 1.0 ns
and the fanout limit 8 at both levels.

Crossings between ``clk_ring`` and ``clk_core`` are bounded to one core period
without clock latency and carry no hold check. That keeps every bit of the
holding register and of ``read_capture`` ahead of the synchronized request or
acknowledge that qualifies it. The reset pins are bounded from the pin to their
synchronizers: one core period for ``rst_core_n`` at the top, of which 4 ns are
the partition's, 5 ns for ``rst_pt_n``, and 25 ns for ``rst_ring_n``, of which
20 ns are the partition's. No clock group or full false path is used.

Resets
------

What a reset of one domain alone does, and that no port accepts a transfer while
the logic behind it is in reset, is specified in *Erne-PDE interface* (Clocks and
resets). The minimum lengths given there are derived here.

``rst_core_n``, 250 ns (five ring periods)
   The core's flops clear at once, because the assertion is asynchronous, and
   the banks are cleared after the release. The pulse must be long enough for
   the ring side to notice it. The core domain's synchronized reset, which
   falls with the pin, reaches the ring node through a two-flop synchronizer
   on ``clk_ring``. That takes up to three ring periods from an arbitrary
   phase (150 ns), and the node drops a pending write's ``request`` at the
   next ring edge (200 ns). If the core left reset earlier, its request
   synchronizer could still see the old ``request`` and apply a write after
   the reset. The fifth period is margin. Until the node sees the reset it
   still takes packets, and a write taken then never reaches the core. A
   read's ``request`` stays up through the reset, and the core answers it once
   it has left reset, since a read changes nothing. The release reaches the
   node two core edges plus up to three ring periods after the pin rises.

``rst_ring_n``, 250 ns
   The ring's flops clear at once and ``request`` falls with them. The core must
   see the fall (two core edges) and drop ``acknowledge`` (one more), about
   24 ns, before the ring node can leave reset, which it does two ring edges
   after the pin's release. We use the core reset's length, so that one tester
   pulse serves both.

``rst_pt_n``, 30 ns (four pass-through periods)
   The three stages clear at once. The synchronized release comes two
   ``clk_pt`` edges after the pin, and the pulse covers one more period for the
   pin's own skew across the spine.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - as in Clocks
     - 0 (case analysis)
     - 0 (case analysis)
     - functional paths, crossings bounded
   * - ``shift``
     - all at 50 ns
     - 1 (case analysis)
     - free
     - shift and capture paths at the tester's rate

Each level has one SDC for both modes, which reads the mode from
``SIGNOFF_MODE`` (``func`` when it is not set). In shift mode the tester drives
every clock from one source, so the clocks are timed together, and the reset
pins and ``scan_en`` are timed against them with 20 ns outside at the top and
21 ns at the partition. In func mode the scan ports carry nothing and take the
smallest functional budget of the level (3.0 ns at the top, 3.5 ns at the
partition).

Scan
----

Every functional flop is a mux-D scan flop (``sg13g2_sdfrbpq_1`` or a larger twin), swapped in after the
floorplan and stitched by location by the project's own database scripts.
Scan ports are declared in the RTL, with the outputs tied low until the chains
are stitched. A chain holds at most 600 flops of one clock domain, so no lockup
latch is needed, and the flops of a domain are shared evenly among its chains.
No chain ends on a synchronizer's first stage. In scan mode the reset synchronizers pass
the pin's reset, and every clock gate is opened by ``scan_en``. Spare flops
(see Spare cells) are plain ``sg13g2_dfrbpq_1`` cells held in reset and stay
off the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domains
   * - partition
     - 11 (``HEAD_SCAN_CHAINS``)
     - ten ``clk_core`` chains of 515 or 516 flops, one ``clk_ring`` chain of
       112
   * - top, own
     - 11 (``TOP_SCAN_CHAINS``)
     - nine ``clk_core`` chains of 546 or 547 flops, one ``clk_pt`` chain of
       578 (576 pipe flops and the synchronizer), one ``clk_ring`` chain of 96
   * - top, ports
     - 11 + 4 x 11 = 55
     - the top's own chains in the low bits, then partitions 0 to 3

``erne_pkg`` sets both chain counts from the first synthesis's flop count. The
stitching (``flow/scan.tcl``) gives each domain as many chains as the 600-flop
limit needs and the spare ports to the domain with the longest chains. The
partition's 5,153 core flops need nine chains and its ring flops one, so the
spare port makes a tenth core chain. The top's 4,915 core flops need nine, and
with the pass-through and ring chains they take all eleven ports. Ten core
chains leave room for 6,000 flops in a partition and nine for 5,400 at the top.
The lengths above are those of the final DEFs of commit 1497394, in which every
scan flop lies on exactly one chain.

Size
----

The block is sized at about 137,000 cells and 18 SRAMs as placed. The plan
split the cells into 30,000 a partition (two lanes of 11,500
and 7,000 for the rest) and 17,000 at the top. Two generated tables count the
design as built:

* ``runs/synth_cells.rst`` (``make synth-cells``) counts the standard cells of
  the synthesized netlists, buffers and tie cells included. The SRAM macros are
  not counted, and the top's count leaves out its partitions. The run
  synthesized commit f51cbf1, whose ``rtl/`` equals that of the frozen commit
  dfbf3fb. Its flat netlists are the ones that the layouts of commit 1497394
  start from (SHA-256 ``508ff4b8`` and ``b1544982``).
* ``runs/placed_cells.rst`` (``make placed-cells``) counts the standard cells
  in each level's final DEF of commit 1497394 (partition ``60d6541a``, top
  ``67c49010``). Fill and decap are left out, and the kit has no tap cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Synthesis (cells)
     - Placed (cells)
   * - vote lane (each of 2)
     - 11,500
     - about 4,800
     -
   * - skid buffer and arbiter
     - 800
     - about 1,900
     -
   * - four banks
     - 2,400
     - about 2,300
     -
   * - peak engine
     - 2,600
     - about 6,600
     -
   * - partition
     - 30,000
     - 20,861
     - 26,197
   * - top's own logic
     - 17,000
     - 18,592
     - 31,987
   * - die, 4 x partition + top
     - 137,000
     - 102,036
     - 136,775
   * - SRAM macros
     - 18
     - 18
     - 18

The units are counted in the synthesis that keeps every module, and the levels
in the flat netlists. Sign-off records the same flat counts as ``synth_cells``
(``runs/signoff_head.rst``, ``runs/signoff_top.rst``).

As placed, the die holds 136,775 standard cells and 18 SRAMs, which meets the
size. Layout adds about 34,700 cells to the
102,036 of synthesis, and they are all buffers, inverters, delay cells, tie
cells and antenna diodes. The port buffers, the repairs and the clock trees
add about 18,200 buffers and 5,600 inverters, hold repair adds 3,506 delay
cells, and the 10 tie cells of synthesis become 6,967, because the layout
gives every tied pin a tie cell of its own. The top also gets 644 antenna
diodes. Registers and the other logic cells stay within 0.3% of their
synthesized counts.

The plan's unit figures did not hold. The lanes are small, because each
divider stage finds one quotient bit with one adder, and the peak engine is
large, because of its centroid divisions and the suppression registers of its
window. ``LANES`` stays at 2, the top of its accepted range. One lane would
remove about 4,800 cells from each partition after synthesis and halve the
throughput. The design is neither padded nor cut to reach a planned figure.
After synthesis the top's own logic is 9% over its cell budget but 38% over
its area budget (398,123 um2 against 17,000 x 17 = 289,000 um2), because
registers take about 70% of its area.

Spare cells
-----------

Both base levels carry spare cells, so that a later change can be made in the
metal layers alone. They are placed on sites, and each site holds two groups
one above the other, each with its own ``sg13g2_tiehi`` and ``sg13g2_tielo``.
None of them is a cell that the kit update bans.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Tied pins
   * - gate group
     - ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, two ``inv_2``,
       ``buf_2``, ``tiehi``, ``tielo``
     - 13
   * - register group
     - ``mux2_1``, ``xor2_1``, ``xnor2_1``, one ``dfrbpq_1`` for each clock
       of the site, ``tiehi``, ``tielo``
     - 7 and 2 a flop

The gates cover what a fix in this logic is made of. NAND, NOR, AOI and OAI
gates and inverters rebuild a missed term of a compare or a state decode, a
buffer mends a long net, a multiplexer adds a select to a settings or window
register, and XOR and XNOR mend a count, a parity or a sign. A spare flop
delays a signal by a cycle or adds a status bit. The partition's sites carry a
``clk_core`` and a ``clk_ring`` flop, because the ring's reset synchronizer
ends up at the band's far west corner, away from the ring node. At the top the
spine's sites carry a flop of all three clocks, since the ring and the
pass-through run in the spine, and a band site carries a ``clk_ring`` or
``clk_pt`` flop only where such registers lie within the reach below, with
100 um for the moves after the first placement.

Every gate input and the flops' data and reset pins are tied to their group's
tie cells, and every output is left open. A flop's reset is tied low, so it
holds 0 until a change takes it into use, and its clock pin is on its clock's
net, so that the tree builder clocks it. The fanout limit of 8 holds on tie
nets too, so a tie cell ties at most 7 pins and keeps one load free for a
revision bit (see *Erne-PDE integration notes*, Spare cells). Gates and tie
cells are held with ``dont_touch``, which keeps repair away from them. Flops
are not held, because the tree builder stops at a held flop. Instances are
named ``spare_gNNN_KIND_N``, tie cells ``spare_gNNN_high`` and
``spare_gNNN_low``, and their nets ``spare_gNNN_tie_high`` and
``spare_gNNN_tie_low``, since a Verilog reader keeps one namespace for cells
and nets.

Reach
~~~~~

A change through one spare gate runs a wire from the source to the group and
from the group to the register it feeds. We allow such a stage a tenth of the
core period, 0.78 ns, at the slow corner (1.08 V, 125 C), with an input slew of
0.2 ns. The wire values are the router platform's for signal wires, which the
flow's estimates use: 2.07 ohm/um and 0.173 fF/um. The slowest spare output is
the ``o21ai_1`` rising, and the source is taken as a ``nand2_1`` that drives
the new wire besides its local load. Each drives a wire of the reach D and one
pin of 5 fF:

.. list-table::
   :header-rows: 1

   * - D (um)
     - Wire (fF)
     - Source's added delay (ns)
     - Spare ``o21ai_1`` with its wire (ns)
     - Stage (ns)
     - Spare's output slew (ns)
   * - 140
     - 24.2
     - 0.242
     - 0.484
     - 0.726
     - 0.484
   * - 150
     - 26.0
     - 0.255
     - 0.503
     - 0.757
     - 0.509
   * - 160
     - 27.7
     - 0.268
     - 0.522
     - 0.789
     - 0.534
   * - 200
     - 34.6
     - 0.318
     - 0.598
     - 0.916
     - 0.634

The delays are the kit's slow Liberty tables with the wire's Elmore delay
added. The reach is therefore 150 um, measured centre to centre in Manhattan
distance, and the output slew there stays within the flow's 0.8 ns. Every
register of a level must find each spare gate kind and a spare flop of its own
clock within it.

Sites stand on a checkerboard lattice, whose diamonds cover the plane, over
the partition's band and over the top's band and spine, found from the macros
that bound them. The lattice's radius is the reach less half the widest group
and one row: 125.1 um in the partition and 118.6 um at the top, where a
register group holds three flops. Sample points every 10 um along every other
row show where the lattice leaves a gap, which gets a site of its own, and a
site whose points all have another is dropped. Each site is legalized and
fixed, and at the top kept 60 um from the corners where the spine meets the
band. In the partition a partial blockage of 15 um at 50% around each site
steers the first placement's cells away from it, and is removed before
legalization with the others. The top has none, since under the peak list
they pushed the band's west end into the west channel. The spares are added after the floorplan has sized the partition's band, so
the outline stays 1,391.04 x 1,047.06 um and the placed utilization rises
from 62.3% to 63.4%. ``make
check-spares-head`` and ``make check-spares-top`` check the placed and final
DEFs, and ``make check-spares-broken`` sees the check fail on two bad copies.
The sizes and results are in ``runs/spares.rst``.

Kit update
----------

After sign-off the kit bans ``sg13g2_buf_1``, ``sg13g2_inv_1``, the tri-state
buffers ``sg13g2_ebufn_*`` and ``sg13g2_dlygate4sd1_1``, and raises wire
capacitance by 12% on Metal1 to TopMetal1. The ECO replaces every banned cell in
place by an allowed one and moves no macro, pin or partition, so the frozen design leaves room
beside drive-1 cells and setup slack for the higher capacitance.

The ECO is timed and signed off with the updated kit's own corner wires. Its
capacitance on Metal1 to TopMetal1 is 1.2544 times nominal at the slow corner,
1.12 at typical and 0.9856 at fast, which is the 12% increase on top of
sign-off's corner factors of 1.12 and 0.88. Wire resistance is not scaled.

The ECO runs on each level's signed-off database, the partition first. Each
banned cell takes the next drive (``sg13g2_buf_2``, ``sg13g2_inv_2``) or, for the
delay cell, the next longer delay (``sg13g2_dlygate4sd2_1``), so hold paths keep
their margin. The design holds no tri-state buffer. Only the replaced cells and
the few that repair adds or resizes are legalized, with every other cell held
in place, and only their nets are routed again.

We bound each level's ECO by its count of banned instances B and of placed
standard cells C. Every banned instance is resized once, and repair may resize
a tenth more, so at most 1.1 B cells are resized. Only replaced or repaired
cells may move, so at most B cells move. Repair adds at most 1% of C. A
replaced buffer or inverter has one input and one output net, so at most 2.2 B
nets are routed again.

.. list-table::
   :header-rows: 1

   * - Level
     - B
     - C
     - Resized
     - Moved
     - Added
     - Rerouted
   * - ``erne_head``
     - 4,735
     - 26,668
     - 5,209
     - 4,735
     - 267
     - 10,417
   * - ``erne_top``
     - 9,823
     - 34,543
     - 10,806
     - 9,823
     - 346
     - 21,611

The counts B are those of the base levels (``make eco-head eco-top``,
``reports/eco_banned_before.txt``), and C their placed standard cells, spares
included, counted by ``scripts/placed_cells.py`` on the same final DEFs
(``runs/placed_cells.rst``).

