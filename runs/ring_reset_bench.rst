Bench checks of the ring node across a core reset
=================================================

Commit 4c57a21 changed the ring node in two ways. A read request cut by a
core reset is now kept on both revisions and answered after the reset. The
node's view of the core reset (``core_ready_ring``) now comes from the core's
synchronized reset through a two-flop synchronizer on ``clk_ring``, so the
status bits that the node puts into byte 0 change only at ring edges. Before,
the flag was cleared straight from the ``rst_core_n`` pin, and from node 4
the status bits reached ``ring_out_data[2:1]`` at any moment of the ring
cycle. The bench was extended to check both changes.

A race in the bench
-------------------

With the new RTL, ``+test=pass_through +seed=3 +also=read_reset`` failed:

.. code-block:: text

   BENCH FAIL pass_through: h0_ready high during core reset (core cycle 30562, 238754250)

``rst_core_n`` fell at 238,754.250 ns, the time step of a ``clk_core``
rising edge (the 3.90625 ns half period rounds to 3.906 ns at 1 ps). We
traced the step with a scratch copy of the bench. The head check at the
clock edge saw ``h0_ready`` at 1, and later in the same step the partition's
synchronized core reset and ``h0_ready`` both fell, so the design reset the
ready as the interface asks. This was a bench race. Every reset edge that the
bench drives, at power-on and in ``pulse_resets``, is now held at least
0.25 ns away from both edges of its own clock, and the power-on release is
timed from the actual fall, so no pulse gets shorter than its minimum. The
check itself is unchanged.

Ring output timing and core_reset_ring
--------------------------------------

A monitor in every run fails when ``ring_out_valid`` or ``ring_out_data``
changes more than 10 ns after the last ``clk_ring`` rising edge, unless
``rst_ring_n`` fell within the last 10 ns. The window lies inside the
constraints' 25 ns output budget and leaves room for the cell delays of a
netlist run.

The test ``core_reset_ring`` (``+also=core_reset_ring``) sends a write, a
read request and a fetch to node 4 and starts a 1,500 ns core reset at eleven
phases, from 160 ns before to 75 ns after the start of the ring cycle in
which node 4 decides the packet's status (ten ring cycles after the edge that
sends byte 0). Each taken read request is fetched until answered. The checks
are these:

* A status decided at or before the pin's fall is 1. A status decided more
  than three ring cycles after the fall and before the release is 2.
  Status 2 is never returned once the release has passed both synchronizers.
* A fetch answered 1 carries the read data, never its own filler bytes. A
  fetch answered 2 carries its own bytes.
* A taken read request is answered with ``THRESHOLD`` from before the reset
  or its default after it (``ID`` in the read data beforehand shows a drop).
* After a write, ``THRESHOLD`` holds its default and ``STATUS.core_reset``
  is set, so a cut write never lands after the reset.
* Both status 1 and status 2 were seen, so the phases span the decision.

The test follows ``read_reset`` in the pass-through run of all four designs
(``+test=pass_through +seed=3 +also=read_reset,core_reset_ring``). The base
designs had not run ``read_reset`` before, since revision 0 dropped the
request.

Checks on patched RTL
---------------------

``make bench-read-reset-broken`` and ``make bench-core-ready-broken`` copy
``rtl/`` under ``build/``, apply a patch from ``tests/cases/broken`` and run
the bench on the copy. Each passes only when the run fails with the check's
own message. They replace ``bench-read-reset-base``, which ran the base part
and no longer finds the fault. The results below came from commit 78e646c,
where both targets passed in 148 s and 144 s, most of it the bench build.

.. list-table::
   :header-rows: 1

   * - Target and patch
     - Run
     - Failure
   * - ``bench-read-reset-broken``, ``ring_node_drop_read.patch``
       (``request_dropped = !core_ready_ring``)
     - ``+also=read_reset``
     - ``node 0 read of STATUS with a core reset 50.0 ns into the transfer
       returned 0x45524e54 (ID)``, core cycle 5,428
   * - ``bench-core-ready-broken``, ``core_ready_unsynchronized.patch``
       (``erne_reset_sync`` cleared by the pin, in ``erne_head`` and
       ``erne_top``)
     - ``+also=core_reset_ring``
     - ``ring outputs changed from valid 1 data 0x82 to valid 1 data 0x84
       12.900 ns after a clk_ring rising edge``, the write with the reset
       12.5 ns into node 4's decision cycle

On the drop patch, ``core_reset_ring`` fails too, with a read request
answered ``0x45524e48 (ID)``. On the pin patch, the ``ring``, ``resets`` and
``reset_sweep`` runs pass with the monitor on, so ``core_reset_ring`` is the
only run that shows the old timing. At zero delay the old node's answers all
meet the interface, because its flops and the host both sample the changed
status at the next edge. Only the monitor tells the two designs apart.

Runs
----

The bench of commit 082b276 was built by ``scripts/run_bench.sh`` on four
cores of a shared machine, so the times are loaded ones.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Time
   * - ``erne_top.json``, all twelve runs
     - 12 passed
     - 43.0 s (``heads`` 10.4 s, pass-through run 3.1 s)
   * - ``erne_top_rev1.json``, pass-through run
     - passed
     - 3.6 s

In the base pass-through run, ``read_reset`` gave ``48 reads of STATUS met a
core reset: 28 answered before it, 16 after it, 4 refused in reset``, and
``core_reset_ring`` gave ``33 packets to node 4 met a core reset around its
decision: 9 refused in reset, 24 taken, read requests answered 0 before it
and 8 after it``. The two tests add 27,739 core cycles and about 1 s to the
run. The twelve runs took 43.0 s against the 40 s guideline. An earlier
build with the monitor, before the pass-through run had its two tests, ran
the twelve runs four at a time in 0.1 s to 8.8 s each and 32.5 s in sum, so
the machine's load decides whether the guideline is met. The figures
``frame_end_cycles`` (15,592) and ``frame_work_cycles`` (16,903) did not
change.

Sign-off's bench group on the top, run at commit 78e646c on the same four
cores, passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 106 s
   figures: bench_line_cycles=1100 bench_frame_end_cycles=14066 bench_frame_work_cycles=16903
   SIGNOFF PARTIAL erne_top (not signed off): 1 passed; not run: lock, design, ...

Only the bench group was run. The partition's and the revision-1 designs'
bench groups were not.

Not covered
-----------

* The monitor watches the top's ports, which carry node 4 only. Node 0 and
  partitions 0 to 2 drive the next node's input flops, where a change between
  edges is a timing question that a zero-delay run cannot show. The
  partition's sign-off places its netlist at node 1, so there the monitor
  sees an RTL partition.
* No taken read request in ``core_reset_ring`` was answered before the
  reset. ``read_reset`` covers that case.
* The bench was not run from ``erne_head.json`` or ``erne_head_rev1.json``.
  They build the same sources in another order and have the tops' run lists.
