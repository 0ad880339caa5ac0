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
