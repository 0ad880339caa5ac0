Bench checks of REVISION
========================

Each level's register map gains a read-only ``REVISION`` register, at 0x04
on a partition (nodes 1 to 4) and at 0x06 on the top (node 0). Bits 7:0 hold
the metal revision, which the Verilog define ``ERNE_REVISION`` gives (0 when
it is not defined), and bits 31:8 read 0.

The bench
---------

The ring run (``+test=ring``) reads ``REVISION`` at all five nodes, each by a
read request and a fetch, and expects ``ERNE_REVISION`` in bits 7:0 and 0
above. It then writes the complement of that value to each node's
``REVISION`` and reads it again, with the complement also in the read
request's data bytes, and expects the same value. The run's unknown-address
checks had used 0x06 on the top and 0x04 on node 2, so they moved to 0x07 and
0x05. The run takes 120,138 core cycles, against 117,098 in the top's last
sign-off run.

A run may carry a second test after its main one, named by ``+also=NAME``.
The only name so far is ``revision``, the check above. An unknown or empty
name fails the run before its main test starts. The twelve runs of each
design's list are unchanged.

Runs
----

The bench of commit 8fa69b5 was built in Verilator from the files and
options of ``scripts/run_bench.sh``, with the C++ compiled at ``-O1``, and in
the simulator where the table says so. The REVISION RTL is commit d70aa81, applied to a copy of this branch.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ERNE_REVISION``
     - Runs
     - Result
   * - base
     - not defined
     - the twelve runs, in Verilator and in the simulator
     - 12 of 12 pass in each (33 s together in the simulator)
   * - base
     - not defined
     - ``+test=pass_through +seed=3`` with ``+also=revision``
     - BENCH PASS
   * - base
     - not defined
     - ``+also=bogus`` and ``+also=`` after the same run
     - BENCH FAIL: ``unknown second test bogus``
   * - base
     - 1
     - ``+test=ring``, in Verilator and in the simulator
     - BENCH FAIL: ``revision: node 0 register 0x06 reads 0x00000000,
       expected 0x00000001``
   * - REVISION
     - not defined, and 1
     - the twelve runs
     - 12 of 12 pass at each value
   * - REVISION
     - not defined, and 1
     - ``+test=ring`` in the simulator
     - BENCH PASS at each value
   * - REVISION, partition's register made writable in a copy
     - not defined
     - ``+test=ring``
     - BENCH FAIL: ``revision kept through a write: node 1 register 0x04
       reads 0x000000ff, expected 0x00000000``

Sign-off's design, bench and coverage groups pass with this bench on the
base RTL (commit 4001081, the same bench as 8fa69b5), its ring run reading 0
at every node.

On the base RTL the check passes with ``ERNE_REVISION`` undefined, since an
unknown address also reads 0 and ignores writes. Only a revision other than
0 tells whether the register is there.

Sign-off was not run on the revision-1 design (``designs/erne_top_rev1.json``
of the REVISION RTL). Its twelve runs, with the define given to the RTL and
the bench, are those that passed above.

Read request cut by a core reset
--------------------------------

The interface's configuration ring section says that a read request whose
handshake has not finished when the core enters reset is answered before the
reset or after it, and that the base part drops it instead (RV-5 of the
design review). The bench test ``read_reset`` checks that behaviour. It runs
as a second test after a main one, by ``+also=read_reset``, and ``+also`` now
takes a comma-separated list of names.

For each of node 0 (the top) and node 4 (partition 3) the test takes 24
steps. Each step clears ``STATUS`` bit 0, reads ``STATUS`` and keeps its
value, and reads ``ID``, so that the node's read data hold ``ID``. It then
sends a read request for ``STATUS`` and holds ``rst_core_n`` low for 250 ns,
starting ``100 * node + 25 * step`` ns after the ring clock edge that sends
the request's first byte. A step whose read request comes back with a status
other than 1 is skipped. Otherwise the test fetches until the status is
neither 2 nor 3, at most 20 times, and expects status 1 with either the kept
``STATUS`` value or ``0x00000001``, the value after the reset. Any other value
fails the run, and ``ID`` is named in the message. The run also fails when no
step was answered before the reset or none after it, since the steps would
then miss the handshake.

Both revision-1 designs now run ``+test=pass_through +seed=3
+also=read_reset``. The base designs keep their twelve runs as they were,
because revision 0 has the fault. ``make bench-read-reset-base`` builds the
base bench, runs the same plusargs and passes only when the run fails with
``ID`` in the message. The CI test lane runs it as ``read_reset_base``.
``scripts/run_bench.sh`` now reads the design description named by
``BENCH_DESIGN`` (default ``designs/erne_top.json``) and passes its defines
to the bench build.

The runs below used the bench of commit aead080. Verilator builds came from
``scripts/run_bench.sh`` (``-O3``), and simulator runs from a file list of
the same sources with ``-DFUNCTIONAL``.

.. list-table::
   :header-rows: 1

   * - ``ERNE_REVISION``
     - Tool
     - Result of ``+test=pass_through +seed=3 +also=read_reset``
   * - not defined
     - Verilator and the simulator
     - BENCH FAIL: ``node 0 read of STATUS with a core reset 150.0 ns into
       the transfer returned 0x45524e54 (ID)``, at core cycle 8,347 in both
   * - not defined, nodes 4 and 2 in a scratch copy of the bench
     - the simulator
     - BENCH FAIL: ``node 4 read of STATUS with a core reset 550.0 ns into
       the transfer returned 0x45524e48 (ID)``
   * - 1
     - Verilator (2.98 s) and the simulator
     - BENCH PASS: ``48 reads of STATUS met a core reset: 28 answered before
       it, 8 after it, 12 refused in reset``, 42,787 and 42,788 core cycles

   * - 1, ``+read_reset_steps=4`` (starts 0 to 75 ns only)
     - the simulator
     - BENCH FAIL: ``reads cut by a core reset were answered 0 times before
       it and 0 after it, so the steps miss the handshake``
   * - 1, ``+also=revision,read_reset``
     - the simulator
     - BENCH PASS, with both tests' checks
   * - 1, ``+also=read_reset,bogus``
     - the simulator
     - BENCH FAIL: ``unknown second test bogus``

At revision 1 both tools gave the same value at every step. The node
answered after the reset for starts 150 to 225 ns after the request reached
it (two ring cycles a node), and before the reset from 250 ns on. Starts
before 150 ns found the core in reset when the request arrived and were
refused with status 2. On the base part the first step inside that window
already returned ``ID``.

``make bench-read-reset-base`` passed on the base design of commit 662f46e,
its run failing with ``returned 0x45524e54 (ID)`` at core cycle 8,347. With
``BENCH_DESIGN=designs/erne_top_rev1.json`` the same target failed, since the
run passed there.

Sign-off's design and bench groups passed on the top's revision-1 design,
from a scratch copy of ``signoff/erne_top.toml`` whose design is
``designs/erne_top_rev1.json``, with ``+also=read_reset`` in its pass-through
run (``48 reads of STATUS met a core reset: 28 answered before it, 8 after
it, 12 refused in reset``). Sign-off noted that the runs took 52 s in all, on
two cores. The same groups on the base design took 57 s, with a bench build
running beside them, so neither figure can be held against the 40 s budget.
Sign-off was not run on ``designs/erne_head_rev1.json``, whose run list
gained the same plusargs.

The test adds about 2.6 s of Verilator time to the pass-through run, since
only 8 of its 48 steps land in the handshake and the rest check the two
sides of it. The twelve runs' 40 s budget is therefore tighter on the
revision-1 designs. The 25 ns step samples the handshake at four starts a
node, and the phase of the core clock at each start is whatever the run
gives, not swept on its own.

Two of the test's checks were not seen to fail: the bound of 20 fetches while
the status is 2 or 3, and the setup's check that ``STATUS`` bit 0 reads 0
after it was cleared. The steps that the test counts as refused in reset are
all those whose request came back with a status other than 1, and their
status was not printed.
