The top's two surviving mutants
===============================

Sign-off's mutant group on the top catches 28 of its 30 drawn mutants. The
two survivors change clocks that no port of the design shows:

.. list-table::
   :header-rows: 1

   * - Number
     - Change (sign-off's ``mutants.csv``)
     - Effect
   * - 25
     - ``rtl/erne_sram_2p_512x32.sv:12``: the clock inverted at pin ``B_CLK``
       of ``g_head[1].u_head.g_bank[2].u_bank.u_sram.u_macro``
     - Every port-B write of that vote bank lands half a core cycle early.
       The only read that could tell is a port-A read of the same word at the
       original write's edge, and the bank replaces its data with the
       forwarded result.
   * - 26
     - ``rtl/erne_top_core.sv:118``: ``u_core.u_merge_gate.enable`` stuck at 1
     - The merge unit's registers are clocked while no frame work runs. Its
       state, valid, count and list registers hold by their own conditions,
       and the multiplier operands and the list's read register are loaded
       again under a valid before any output uses them.

Assertions
----------

Since neither mutant reaches a port and the bench may not look inside the
design, we put a concurrent assertion beside each clock in the RTL (commit
7c39971). No logic changed.

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
     - Fails when
   * - ``erne_sram_2p_512x32``
     - ``@(edge clk) u_macro.B_CLK == u_macro.A_CLK``
     - the macro's two clock pins differ at any edge of the core clock
   * - ``erne_top_core``
     - ``@(posedge clk) disable iff (!rst_n) !(frame_start || frame_active) |-> !u_merge_gate.enable``
     - the merge unit's clock gate is enabled in a cycle with no frame work

Both compare signals that settle together, so they give the same verdict
whether a simulator samples them before the clock edge, as the standard says,
or after it. In a small trial Verilator took a child instance's pin after the
edge and the clock itself before it, so an assertion that compared the clock
with its own copy at a pin failed on a correct circuit. Neither assertion
therefore uses ``clk`` as a value. The form used for the bank, two pins of the
child compared at each clock edge, passed on a correct circuit and failed on
an inverted pin in both Verilator and the simulator.

The bench's twelve runs pass with the assertions (``scripts/run_bench.sh``,
12 passed, 57.7 s on two cores), and so do they in the simulator. Each assertion was then seen to fail on a
copy of the RTL with its mutant made by hand, built in Verilator from the
bench's files (C++ at ``-O1``):

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - Runs
     - Result
   * - bank write clock
     - ``.B_CLK(~clk)`` in ``erne_sram_2p_512x32`` (all 16 banks, where
       sign-off inverts one)
     - ``+test=pass_through +seed=3``, ``+test=workload``
     - both fail at 4 ns: ``Assertion failed in
       erne_top_tb.dut.g_head[0].u_head.g_bank[0].u_bank.u_sram: port-B clock
       out of phase with port A``
   * - merge gate open
     - ``.enable (1'b1)`` on ``u_merge_gate``
     - ``+test=pass_through +seed=3``, ``+test=workload``
     - both fail at 20 ns, before the bench's first reset, once the core
       reset synchronizer reads high: ``Assertion failed in
       erne_top_tb.dut.u_core: merge clock gate open outside frame work``

Sign-off's bench group evaluates both assertions. On commit 4001081 it
passed with design 14 of 14, bench 17 of 17 (the runs 63 s together on two
cores) and coverage 99.341% of lines and 98.08% of branches
(``signoff run signoff/erne_top.toml --only design,bench,coverage``). On
exports of commit a9d78f4 with each hand edit, ``--only bench`` failed all
twelve runs, each on the assertion:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 80 s
           fail run/test=workload: %Error: erne_sram_2p_512x32.sv:52: Assertion failed in erne_top_tb.dut.g_head[0].u_head.g_bank[0].u_bank.u_sram: port-B clock out of phase with port A
   FAIL  bench        0 of 12 items passed, 80 s
           fail run/test=workload: %Error: erne_top_core.sv:125: Assertion failed in erne_top_tb.dut.u_core: merge clock gate open outside frame work

Sign-off's mutant group
-----------------------

The mutant group was run on an export of commit 7c39971
(``signoff run signoff/erne_top.toml --only mutants``, two cores, 2,371 s).
It drew the same 30 and 20 mutants as the last top run and gave each the same
verdict:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2371 s
           note: survivor 25 (all): rtl/erne_sram_2p_512x32.sv:12: g_head[0].u_head.g_bank[0].u_bank.u_clock_gate.clk inverted at pin B_CLK of g_head[1].u_head.g_bank[2].u_bank.u_sram.u_macro
           note: survivor 26 (all): rtl/erne_top_core.sv:118: u_core.u_merge_gate.enable stuck at 1

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Set aside
     - Survived
   * - all (30)
     - 28
     - 3
     - 1
     - 2 (numbers 25 and 26)
   * - control (20)
     - 20
     - 2
     - 0
     - 0

Every run of the bench passed with mutant 25 or 26 on, as before.

Sign-off cannot catch either mutant with these assertions. It reads the RTL
with assertions left out (``read_slang --ignore-assertions``), flattens it,
puts the mutants into that netlist (``mutated.v``, which holds no assertion)
and runs the bench on the netlist. The RTL's assertions therefore run only
where a bench runs on the RTL itself: sign-off's bench group,
``scripts/run_bench.sh`` and the four-state run. Both rows of ``tb/pending``
stay, with this reason.

The four-state run (``scripts/four_state.sh``, in the simulator) passes on
the RTL with the assertions. On the two hand copies it fails, since the
simulator exits 1 on a failed assertion: the bank's from 3.9 ns in all 16
banks, the merge gate's from 261.7 ns, the first core cycle after the core
reset (250 ns) has passed its synchronizer.

``scripts/clock_assertions.sh`` repeats this. It makes the two copies under
``build/clock_assertions``, runs the four-state run in each, and passes only
if each fails with its assertion's message. It passes on this branch (2
passed, 5 s) and fails on the RTL of commit 41a23a7, which has no assertion
(0 passed, 2 failed, each four-state run exiting 0), so without the assertions
the four-state run does not see either mutant. Continuous integration runs it
after the four-state run.

Other checks and what was not run
---------------------------------

* Synthesis read and linked the top's whole RTL with the assertions, with no
  message, but no netlist was made and the equivalence check was not run.
  Yosys read the RTL with ``read_slang`` as sign-off does, also with no
  message.
* The bank unit test runs in Icarus, which cannot run a concurrent assertion
  and refused to build the test after commit 7c39971. Since commit fa1dbb9 it
  passes over it (``-gsupported-assertions``), so that test checks the bank
  as before and not the assertion. It passes, and its five mutants are
  caught.
* The top unit test (``tests/units/top/run.sh``, Verilator) runs the merge
  gate's assertion and passes with it (43 plane frames). Neither unit test
  was run on a hand copy with a mutant.
* ``erne_sram_2p_512x32.sv`` belongs to the partition, so the partition's RTL
  changed (by the assertion alone). Sign-off's levels check of the top wants
  the partition's run on the same RTL, so both levels' sign-off runs must be
  made again before the next release.
