Erne-PDE interface
==================

This page defines what is seen at the ports and registers of both levels,
exactly enough to write a checking model from. Arithmetic is on integers.
``floor`` rounds toward minus infinity, ``>>>`` is an arithmetic shift, and
``sat(x, lo, hi)`` clamps ``x`` into ``[lo, hi]``. Hexadecimal numbers carry
the prefix ``0x``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Frequency
     - Notes
   * - ``clk_core``
     - both
     - 128 MHz (7.8125 ns)
     - Partitions, top datapath, plane stream. The heads launch on it.
       It may run from 64 to 128 MHz, and the block and its reset widths
       hold over that range.
   * - ``clk_pt``
     - top
     - 150 MHz (6.6667 ns)
     - Pass-through pipe only.
   * - ``clk_ring``
     - both
     - 20 MHz (50 ns)
     - Configuration ring.
   * - ``rst_core_n``, ``rst_pt_n``, ``rst_ring_n``
     - as their clocks
     - asynchronous
     - Active low. Asserted asynchronously, released through a two-flop
       synchronizer in each domain of each level.

The three clocks are asynchronous to each other. Minimum reset pulse widths
are 250 ns (five ``clk_ring`` periods) for ``rst_core_n`` and ``rst_ring_n``,
and 30 ns (four ``clk_pt`` periods) for ``rst_pt_n``. A shorter pulse is
outside the specification.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Every ready, valid and state register of the core domain returns to
       its reset value. Shadow and active settings of that level return to
       their defaults, and ``STATUS.core_reset`` is set. Pixels, peaks and
       planes in flight are lost. A plane frame being streamed is cut off
       without ``pl_tlast``; the receiver recognizes the next frame by its
       header marker. After the release a partition clears its four banks
       (480 cycles), and ``hd_ready`` first rises within 490 core cycles of
       the release. The partition then drops every pair up to and including
       the next one with ``hd_last``.
   * - ``rst_ring_n``
     - The ring nodes' byte pipelines and request flops return to idle. A
       packet in flight is lost. The core settings keep their values. A write
       whose packet is cut by the ring reset is applied whole or not at all.
       A write whose handshake has not finished when the ring enters reset,
       even one already answered done, is applied or lost, so the host reads
       back after a ring reset. The host starts no ring packet in the first
       three ``clk_ring`` cycles after ``rst_ring_n`` rises.
   * - ``rst_pt_n``
     - The three pass-through stages return to zero.

No port accepts a transfer while the logic behind it is in reset: every ready
output is a register that resets to 0 (``hN_ready``, ``pk_ready`` and the
internal ready of the ring holding register), and ``pl_tvalid`` resets to 0.
A ring packet addressed to a node whose core is in reset returns with status
``IN_RESET``, from about three ``clk_ring`` cycles after ``rst_core_n`` falls
(see Configuration ring).

Partition ports (``erne_head``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``hd_data``
     - in
     - 128
     - core
     - Pixel pair. Pixel 0 is bits 63:0, pixel 1 bits 127:64.
   * - ``hd_valid``, ``hd_ready``
     - in, out
     - 1
     - core
     - Handshake. A pair transfers in a cycle with both high.
       ``hd_valid`` may fall and ``hd_data`` may change before a transfer.
   * - ``hd_last``
     - in
     - 1
     - core
     - Marks the last pair of a frame.
   * - ``hd_frame``
     - in
     - 4
     - core
     - Frame number, read with the pair that carries ``hd_last``.
   * - ``pk_data``
     - out
     - 64
     - core
     - Peak record or frame trailer.
   * - ``pk_valid``, ``pk_ready``
     - out, in
     - 1
     - core
     - Handshake.
   * - ``pk_last``
     - out
     - 1
     - core
     - High on the trailer, the frame's last record.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - Ring bytes from the previous node.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - Ring bytes to the next node.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - none
     - Shift enable, test mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``HEAD_SCAN_CHAINS``
     - as chain
     - Scan chains, stitched after synthesis.
   * - ``clk_core``, ``rst_core_n``, ``clk_ring``, ``rst_ring_n``
     - in
     - 1
     -
     - Clocks and resets.

Top ports (``erne_top``)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``hN_data``, ``hN_valid``, ``hN_last``, ``hN_frame`` (N = 0 to 3)
     - in
     - 128, 1, 1, 4
     - core
     - Head N, wired to partition N's ``hd_*``.
   * - ``hN_ready``
     - out
     - 1
     - core
     - Partition N's ``hd_ready``.
   * - ``pl_tdata``, ``pl_tvalid``, ``pl_tlast``
     - out
     - 64, 1, 1
     - core
     - Plane stream, AXI4-Stream.
   * - ``pl_tready``
     - in
     - 1
     - core
     - Plane stream ready.
   * - ``pt_in``, ``pt_out``
     - in, out
     - 192
     - pt
     - Pass-through pipe, exactly three ``clk_pt`` cycles.
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 8
     - ring
     - Ring from and back to the host.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - none
     - Shift enable, test mode, shared by every chain.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_CHAINS + 4 * HEAD_SCAN_CHAINS``
     - as chain
     - The top's own chains in the low bits, then partition 0 to 3.
   * - ``clk_core``, ``rst_core_n``, ``clk_pt``, ``rst_pt_n``, ``clk_ring``, ``rst_ring_n``
     - in
     - 1
     -
     - Clocks and resets.

Head pixels
-----------

A pixel is 64 bits: offset ``d`` in bits 15:0 (unsigned mm), normal
components ``x``, ``y``, ``z`` in bits 31:16, 47:32 and 63:48 (signed Q1.15).
The normal faces the camera and ``d`` is the plane's distance from the
camera's optical centre along it.

Votes
-----

Each pixel is handled alone as below. The result is either no vote or four
pairs (bank, word, weight), one pair for each bank.

1. Fold: ``z' = -z`` when ``z > 0``, else ``z' = z``. ``x``, ``y`` and ``d``
   are kept.
2. Magnitudes ``ax = |x|``, ``ay = |y|``, ``az = -z'`` (17 bits, so -32768
   gives 32768).
3. Face: face 0 when ``az >= ax`` and ``az >= ay``; else face 1 when
   ``ax >= ay``; else face 2. The major magnitude is ``a`` (``az``, ``ax`` or
   ``ay``).
4. The pixel casts no vote when ``d >= 4000`` or ``a < 16384``.
5. Face coordinates in 1/256 of a cell, with the two components ``p`` and
   ``q`` given by the face:

   ============  ========  =============================  =============================
   face          ``p``     position ``pu``                position ``pv``
   ============  ========  =============================  =============================
   0 (z major)   ``x``     ``floor(1024 * (p + a) / a)``  ``floor(1024 * (y + a) / a)``
   1 (x major)   ``y``     ``floor(1024 * (p + a) / a)``  ``floor(1024 * az / a)``
   2 (y major)   ``x``     ``floor(1024 * (p + a) / a)``  ``floor(1024 * az / a)``
   ============  ========  =============================  =============================

   ``pu`` lies in 0 to 2048 (eight cells). For face 0, ``pv`` lies in 0 to
   2048 as well. For faces 1 and 2, ``pv`` lies in 0 to 1024 (four rows) and
   the half is ``h = 1`` when the major component is negative (``x < 0`` for
   face 1, ``y < 0`` for face 2), else ``h = 0``. Local row 0 is at the fold
   seam (``az = 0``) and local row 3 next to face 0.
6. Footprint along each axis with ``n`` cells (8 for ``pu`` and for face 0's
   ``pv``, 4 for a half face's ``pv``): ``c = sat(pos - 128, 0, (n - 1) * 256)``,
   ``i = min(c >> 8, n - 2)``, ``f = c - 256 * i`` (0 to 256). This gives
   ``u0, fu`` and ``v0, fv``. For a half face the global row is
   ``v0 + 4 * h``.
7. Weights: ``p11 = (fu * fv + 128) >> 8``, then
   ``w(u0 + 1, v0 + 1) = p11``, ``w(u0 + 1, v0) = fu - p11``,
   ``w(u0, v0 + 1) = fv - p11`` and ``w(u0, v0) = 256 - fu - fv + p11``.
   Every weight lies in 0 to 256 and the four sum to exactly 256.
8. Bin: ``b = floor(d / 400)``, 0 to 9.
9. Cell (face ``f``, column ``u``, global row ``v``, bin ``b``) lies in bank
   ``2 * (v % 2) + (u % 2)`` at word ``((b * 3 + f) * 4 + v / 2) * 4 + u / 2``.

The four cells of a footprint lie in four different banks, so every voting
pixel sends one (word, weight) to each bank.

Pairs and bank updates
----------------------

A pair makes 0, 1 or 2 bank slots:

* no voting pixel: no slot;
* one voting pixel: one slot with its four (word, weight);
* two voting pixels whose words are equal in all four banks: one slot, with
  the two weights of each bank added (0 to 512);
* two voting pixels whose words differ in any bank: two slots, pixel 0 first.

A slot adds its weight to the 32-bit count at its word in each of the four
banks, saturating at ``2^32 - 1``. Back-to-back slots on one word give the
same counts as if each completed before the next began. A partition accepts
one pair a cycle while pairs make at most one slot, and loses exactly one
cycle for each two-slot pair, so a line of 960 pairs with 140 two-slot pairs
takes 1,100 cycles with ``hd_valid`` held high.

Peaks
-----

After the pair with ``hd_last`` has been accepted and its slots have been
written, the partition looks for peaks. The threshold is the active
``THRESHOLD`` register. Cell values are the 32-bit counts ``c``. The linear
index of a cell is ``((b * 3 + f) * 8 + v) * 8 + u``.

**Window.** The neighbours of cell (f, u, v, b) are the cells reached by steps
``du, dv, db`` in -1 to 1, not all zero. A step in bin outside 0 to 9 reaches
nothing. A spatial step is made in the face's local frame (column ``u`` 0 to
7, local row ``l``: ``v`` for face 0, ``v - 4h`` for a half face, 0 to 7 or 0
to 3). If both the new column and the new row lie outside their ranges, the
step reaches nothing. If one of them does, it is carried across a seam:

.. list-table::
   :header-rows: 1

   * - From
     - Leaves at
     - Reaches
   * - face 0
     - column -1
     - face 1, half 1, local row 3, column = row
   * - face 0
     - column 8
     - face 1, half 0, local row 3, column = row
   * - face 0
     - row -1
     - face 2, half 1, local row 3, column = column
   * - face 0
     - row 8
     - face 2, half 0, local row 3, column = column
   * - face 1, half h
     - local row 4
     - face 0, column ``h ? 0 : 7``, row = column
   * - face 2, half h
     - local row 4
     - face 0, row ``h ? 0 : 7``, column = column
   * - face 1, half h
     - column -1
     - face 2, half 1, same local row, column ``h ? 0 : 7``
   * - face 1, half h
     - column 8
     - face 2, half 0, same local row, column ``h ? 0 : 7``
   * - face 2, half h
     - column -1
     - face 1, half 1, same local row, column ``h ? 0 : 7``
   * - face 2, half h
     - column 8
     - face 1, half 0, same local row, column ``h ? 0 : 7``
   * - face 1 or 2
     - local row -1
     - nothing (the fold seam mirrors cells already in the window)

In the table "row" and "column" on the right are the source cell's stepped
coordinates (the one that stayed in range). Each step position counts once,
even where two positions reach the same cell.

**Peak rule.** A cell is a peak when ``c >= max(THRESHOLD, 1)`` and, for each
neighbour ``N``, ``c > c(N)``, or ``c == c(N)`` and the cell's linear index is
lower than N's.

**Order.** Cells are visited for bin 0 to 9, face 0 to 2, then for face 0 one
segment (rows 0 to 7), for faces 1 and 2 two segments (rows 0 to 3, then 4 to
7), column 0 to 7, row ascending within the segment. Peaks are sent in that
order. The first 64 are sent, and the rest are counted and dropped.

**Centroid.** With kernel ``k(s) = 2`` for ``s = 0`` and 1 otherwise, the
weight of a step is ``k(du) * k(dv) * k(db)``, and over the window, the cell
itself included and positions that reach nothing left out:
``S0 = sum(k * c)``, ``Su = sum(k * c * du)``, ``Sv = sum(k * c * dv)``,
``Sb = sum(k * c * db)``. With ``r(S, m) = sign(S) * floor((m * |S| + floor(S0 / 2)) / S0)``:

* ``pu = 256 * u + 128 + r(Su, 256)`` (signed 13 bits),
* ``pv = 256 * l + 128 + r(Sv, 256)`` with ``l`` the local row (signed 13 bits),
* ``offset = max(0, 400 * b + 200 + r(Sb, 400))`` in mm (16 bits),
* ``strength = min(c >> 8, 2^19 - 1)`` in votes.

Peak records
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Peak record (``pk_last`` low)
     - Trailer (``pk_last`` high)
   * - 63:62
     - face
     - 0
   * - 61
     - half (0 for face 0)
     - 0
   * - 60:48
     - ``pu``
     - 0
   * - 47:35
     - ``pv``
     - 0
   * - 34:19
     - offset (mm)
     - 0
   * - 18:0
     - strength
     - 18:8 peaks found (saturates at 2047), 7:4 0, 3:0 frame number

Every frame ends with exactly one trailer, also when no peak was found. After
the trailer has been taken, port B writes zero into all 480 words of every
bank, and ``hd_ready`` rises when the clear has finished.

The top
-------

**Collection.** Records from partition N are written in arrival order into
region N (entries ``64 * N`` to ``64 * N + 63``) of the peak list. On the
trailer the region is marked collected with the trailer's frame number, and
``pk_ready`` of N stays low until the frame work has read the region. With
``pl_tready`` held high and the enabled heads' last pairs of a frame coming
together, ``hN_ready`` therefore rises again at most 40,000 core cycles after a
frame's last pair: the partition's own frame end (at most 20,000) and, when the
peaks wait behind a region still being read, the top's frame work (at most
20,000). A head whose last pair comes earlier waits in addition until the last
of the others. While ``pl_tready`` is held low the wait grows by that stall.
A head whose region was collected by the trailer that ended its discard, after
the other heads' frame work had started, waits instead for the other heads'
trailers of the next frame. With the heads in phase this stays within the same
40,000 cycles.

**Head enable.** ``HEAD_ENABLE`` takes effect at once. Clearing a head's bit
clears its collected flag and its region, and while it is clear the top
accepts and discards that head's records. After a bit is set, the top
discards the head's records up to and including its next trailer. If another
enabled head is not discarding when that trailer is taken, the trailer marks
the head's region collected, empty, with the trailer's frame number.
Otherwise the trailer only ends the discard, so that no frame work starts on
discarded regions alone. A head whose discard ends in the same cycle still
counts as discarding. The head then collects normally.

**Frame start.** When every enabled head is either collected or discarding, and
at least one enabled head is collected, the frame numbers of the collected
heads are compared. If all are equal, the frame work starts. Otherwise every
collected region whose number is older than another collected region's number
is discarded (``A`` is older than ``B`` when ``(B - A) mod 16`` is 1 to 7),
its head's ``pk_ready`` rises, and the top waits again. When the numbers
differ but none is older than another (two numbers 8 apart), every collected
region is discarded. The heads taking part are the collected ones, and they
and their regions are fixed at the start. A head disabled during the frame
work still takes part in it. A head that is discarding does not hold back the
start and does not take part. Its trailer, when it comes after the start,
collects a region that is dropped as older once the other heads are collected
with the next frame. Whether a head whose discard ends close to the other
heads' last trailer takes part therefore depends on which trailer is taken
first. A trailer taken in the cycle in which the frame work starts counts as
taken after the start.

**Normal.** For each peak of heads 0 to 3 in turn, in region order, the face
vector is, with ``s = pu - 1024`` and ``t = pv - 1024``:

=====  ======================  ======================  =========
face   x                       y                       z
=====  ======================  ======================  =========
0      ``s``                   ``t``                   ``-1024``
1      ``h ? -1024 : 1024``    ``s``                   ``-pv``
2      ``s``                   ``h ? -1024 : 1024``    ``-pv``
=====  ======================  ======================  =========

``L2 = x^2 + y^2 + z^2``, ``r = floor(sqrt(L2 * 1024))``, and each component
is ``n = sign(c) * min(32767, floor(|c| * 2^20 / r))`` (Q1.15).

**Rotation.** With the head's active rotation ``R`` (Q1.15, row-major) and
translation ``T`` (signed mm):
``m_i = sat((sum_j R_ij * n_j + 2^14) >>> 15, -32768, 32767)``, and
``e = sat(d - ((sum_i m_i * T_i + 2^14) >>> 15), -32768, 32767)``.

**Merge.** Entry ``E`` of the plane list (normal ``E.m``, offset ``E.e``,
strength ``E.s``, head mask ``E.heads``) matches when head N is not in
``E.heads``, ``sum_i m_i * E.m_i >= MERGE_COS * 2^15`` and
``|e - E.e| <= MERGE_DISTANCE``. The lowest matching entry takes the peak:
its normal and offset become the peak's when the peak's strength is greater
than ``E.s``, ``E.s = min(E.s + s, 2^19 - 1)`` and N joins ``E.heads``.
Without a match the peak is appended while the list holds fewer than 64
entries. A full list replaces its weakest entry (lowest strength, then lowest
index) when the peak is stronger and counts one drop; otherwise the peak is
the drop. The drop count saturates at 65,535.

**Plane stream.** One frame is a header beat, then one beat for each entry in
list order. ``pl_tlast`` is high on the last beat (the header when the list is
empty).

.. list-table::
   :header-rows: 1

   * - Bits
     - Header
     - Plane
   * - 63:48
     - marker ``0x504C``
     - ``m_x``
   * - 47:36
     - plane frames sent since the core reset, before this one (12 bits, wraps)
     - ``m_y`` (47:32)
   * - 35:32
     - heads' frame number
     -
   * - 31:24
     - plane count (0 to 64)
     - ``m_z`` (31:16)
   * - 23:8
     - drop count
     -
   * - 7:4
     - heads that took part
     - ``e`` (15:0)
   * - 3:0
     - 0
     -

The pass-through pipe
---------------------

``pt_out`` shows ``pt_in`` exactly three ``clk_pt`` rising edges later. Its
stages reset to zero on ``rst_pt_n``.

Configuration ring
------------------

The ring is byte-wide. A packet is six consecutive bytes with ``valid`` high;
packets are separated by at least one idle cycle, and a byte after an idle
cycle starts a packet. Each node passes every byte to its output two
``clk_ring`` cycles later. It changes only the status of its own packets and
bytes 2 to 5 of a fetch that it takes, and it decides byte 0's status once it
holds byte 1, the address. The host sends into the top's ``ring_in_*``, the
packet visits the top's node (node 0), then partitions 0 to 3 (nodes 1 to 4),
and comes back on the top's ``ring_out_*``.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7:5
     - node (0 top, 1 to 4 partition 0 to 3)
   * - 0
     - 4:3
     - operation: 0 write, 1 read request, 2 fetch, 3 none (changes
       nothing and returns status 1, or 2 while the node's core is in reset)
   * - 0
     - 2:1
     - status, sent as 0 and set by the node: 1 done, 2 core in reset,
       3 busy
   * - 0
     - 0
     - 0
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 
     - data, most significant byte first

A node takes its own packet when its status is 0. A write is refused with
status 2 while the node's core is in reset, and with status 3 while its
holding register still carries an earlier request, or while a commit is
pending and the address is a shadowed register. Otherwise status 1 is
returned, the data are taken into the holding register, and the write
reaches the core through a request and acknowledge handshake. A read request
moves the register's value into the node's read-data register by the same
handshake. A fetch returns that register's value in bytes 2 to 5, with status
3 while a read request is still in progress. A write or read request is
refused with status 3 when it reaches its node before the handshake of the
node's previous request has finished. At the specified clocks that is the case
for a write or read request sent to the same node with at most four idle ring
cycles after a write, and for none after a read request. A slower core clock
widens the window. The host repeats a refused request.

The node decides status 2 on a copy of the core's reset state that follows
both edges of ``rst_core_n`` by up to about three ``clk_ring`` cycles. A packet
whose header reaches the node within that time after ``rst_core_n`` falls can
still be answered 1. A write taken then is lost with the reset, which clears
every setting anyway, and a read request taken then is answered after the
reset.

A write whose handshake has not finished when the core enters reset is either
applied before the reset or lost; in both cases ``STATUS.core_reset`` is then
set and the settings hold their defaults.

A read request whose handshake has not finished when the core enters reset is
answered either before the reset or after it, with the register's value at
that time. Until the answer is in, a fetch returns status 2 while the core is
in reset and status 3 after it.

Registers
---------

Reads return the shadow value of a shadowed register. Unknown addresses read
as 0 and ignore writes.

Partition (nodes 1 to 4):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x45524E48
     -
   * - 0x01
     - ``STATUS``
     - read, bit 0 write 1 to clear
     - 0x00000001
     - bit 0 core reset seen, bit 1 commit pending, 15:8 peaks dropped in
       the last frame (saturates at 255)
   * - 0x02
     - ``COMMIT``
     - write
     - 0
     - any write requests a commit, reads 0
   * - 0x03
     - ``THRESHOLD``
     - shadowed
     - 0x00002000
     - bits 31:0, peak threshold in counts (256 counts a vote)
   * - 0x04
     - ``REVISION``
     - read
     - metal revision
     - bits 7:0 metal revision (0 on the base part), 31:8 read 0

Top (node 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x45524E54
     -
   * - 0x01
     - ``STATUS``
     - read, bit 0 write 1 to clear
     - 0x00000001
     - bit 0 core reset seen, bit 1 commit pending, 31:16 plane frames sent
   * - 0x02
     - ``COMMIT``
     - write
     - 0
     - any write requests a commit, reads 0
   * - 0x03
     - ``HEAD_ENABLE``
     - read, write (immediate)
     - 0xF
     - bits 3:0, one a head, 31:4 read 0 and ignore writes
   * - 0x04
     - ``MERGE_COS``
     - shadowed
     - 32643
     - bits 15:0, Q1.15 cosine of the merge angle
   * - 0x05
     - ``MERGE_DISTANCE``
     - shadowed
     - 100
     - bits 15:0, offset difference in mm
   * - 0x06
     - ``REVISION``
     - read
     - metal revision
     - bits 7:0 metal revision (0 on the base part), 31:8 read 0
   * - 0x40 + 16 N + i
     - ``POSE_N_i``
     - shadowed
     - identity
     - head N: i = 0 to 8 the rotation row-major (Q1.15, diagonal reset to
       32767, others 0), i = 9 to 11 the translation x, y, z (signed mm,
       reset 0); bits 15:0, sign-extended on read

**Revision.** ``REVISION`` tells the metal revision of the part at each
level. The base part reads 0 and the first metal revision reads 1. Every bit
comes from a tie cell of its own, so a metal-only change sets the value by
moving the read logic's input from a bit's tie cell to one of the other value.
The register is not shadowed, and writes to it are ignored as at an unknown
address.

**Commit.** A write to ``COMMIT`` sets commit pending. At the next frame
boundary every shadow register is copied into its active register and commit
pending clears. The partition's frame boundary is the acceptance of a pair
with ``hd_last``, so that frame's peak search uses the new values. The top's
is the start of a frame work. While a commit is pending, writes to shadowed
registers are refused with status 3; writes to ``STATUS``, ``COMMIT`` and
``HEAD_ENABLE`` are still taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both pixels of a pair on the same four words
     - One slot with the weights added.
   * - Back-to-back slots on one word
     - Each sees the result of every earlier slot (forwarding).
   * - Read and write of one word in one cycle on a bank macro
     - Never used: the read data of that cycle are replaced by the forwarded
       result.
   * - Ring write during a frame
     - Lands in the shadow register; the active value changes only at a
       frame boundary after a commit.
   * - Commit during a frame
     - Takes effect at the next frame boundary.
   * - Write while the core is in reset
     - Refused with status 2. One taken in the reset's first ring cycles is
       lost.
   * - Shadow write while a commit is pending
     - Refused with status 3.
   * - A peak arriving while its head's region is being merged
     - Not possible: that head's ``pk_ready`` is low until the merge has
       read the region.
   * - Plane frame while ``pl_tready`` is low
     - The frame waits; the heads keep voting, and each head's ``pk_ready``
       stays low once it has a collected region that is not yet read.
