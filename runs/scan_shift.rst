Scan shift through the routed netlists
======================================

The layout swaps every flop for its scan twin after the floorplan and stitches
the chains by location after the first global placement (``flow/scan.tcl``).
The partition ``erne_head`` has 11 chains, ten on ``clk_core`` and one on
``clk_ring``. The top ``erne_top`` has 11 chains of its own (nine on
``clk_core``, one on ``clk_pt``, one on ``clk_ring``). Its ports
``scan_in[11]`` to ``scan_in[54]`` and the matching ``scan_out`` bits are
wired to the four partitions, eleven to each, with ``g_head[0]`` on 11 to 21.

How it is checked
-----------------

``scripts/scan_shift.py LEVEL`` reads the level's netlist, and at the top the
partition's netlist as the ``erne_head`` module. It traces every ``scan_in``
bit through ``SCD`` pins and ``Q`` outputs, buffers, delay cells and inverters
(and into a partition instance) until it reaches a ``scan_out`` bit. The run
fails on a line it cannot parse, a path that ends or forks, a loop, a
``scan_out`` that no chain reaches, or a scan flop that is on no chain. The
traced lengths go into a header for ``tb/scan_shift_tb.sv``, and the design's
ports into a second header, both generated under ``build/scan_shift/LEVEL``.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and every reset pin at 1,
and runs all clocks from one 20 MHz source. Each chain gets its own xorshift
pattern of ``2 * LONGEST + 64`` bits. From cycle ``L`` on, where ``L`` is the
chain's traced length, ``scan_out`` must equal the bit sent ``L`` cycles
earlier (inverted if the trace found an odd number of inverters), so each chain
is compared on at least ``LONGEST + 64`` bits. An ``x`` counts as a mismatch.
The script then passes only if the simulator exits 0, the log says
``SCAN-SHIFT PASS``, and every traced chain has its own passing line with the
expected length. A run that goes past the time limit (600 s) is stopped and
fails.

The simulator runs four-state from ``x`` with the kit's cell and SRAM models
and without specify blocks, so every cell has zero delay. The clock gate is the
kit's own ``sg13g2_slgcp_1`` model.

Commands (``CPUS=12-15 THREADS=4``)::

    make scan-shift-head      # needs build/erne_head/6_final.v
    make scan-shift-top       # needs build/erne_top/6_final.v as well
    make scan-shift-broken    # the two broken copies below; passes only if both fail on chain 3

The partition's layout scripts were being changed in the work tree during these
runs, so the make targets were called with ``-o build/erne_head/6_final.v``,
which keeps make from rebuilding the netlist from them.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - SHA-256 (first 12)
   * - ``erne_head``
     - ``build/erne_head/6_final.v``
     - ``f0a97a020a04``
   * - ``erne_top``
     - written by ``flow/netlist.tcl`` from a copy of
       ``build/erne_top/4_cts.odb`` (clock tree, chains stitched)
     - ``99c84d8fff9f``

The routed top (``build/erne_top/6_final.v``) did not exist yet, so the top was
run on its clock-tree netlist. Both netlists were built from a work tree on
commit c5e35ae whose layout scripts held changes not yet committed, so they are
named here by checksum.

Routed levels
-------------

``make scan-shift-head scan-shift-top`` ran again on the routed netlists of the
layouts of commit eecb3c9 (the partition's is that of f9c35a2)::

    SCAN-SHIFT PASS: 11 chains, 1096 cycles      (erne_head, 5 s)
    SCAN-SHIFT PASS: 55 chains, 1220 cycles      (erne_top with four erne_head, 11 s)

The chain lengths are those below.

Chain lengths
-------------

No chain has an inverter in its path or a lock-up latch. The lengths equal the
``scan: chain N`` lines that the stitching printed in each level's
``logs/4_place.log`` for the same build.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops
   * - ``erne_head``
     - 0, 1, 2, 4, 5, 7, 8
     - ``clk_core``
     - 515
   * - ``erne_head``
     - 3, 6, 9
     - ``clk_core``
     - 516
   * - ``erne_head``
     - 10
     - ``clk_ring``
     - 112
   * - ``erne_top``
     - 0 to 8
     - ``clk_core``
     - 539
   * - ``erne_top``
     - 9
     - ``clk_pt``
     - 578
   * - ``erne_top``
     - 10
     - ``clk_ring``
     - 96
   * - ``erne_top``
     - 11 + 11h + j (partition h, its chain j)
     - as in the partition
     - as the partition's chain j

That is 5,265 scan flops in the partition and 5,525 + 4 x 5,265 = 26,585 at
the top, every one of them on a chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Cycles
     - Bits compared
     - Result
     - Wall time
   * - ``make scan-shift-head``
     - 11
     - 1,096
     - 6,791
     - pass
     - 5 s
   * - top on the clock-tree netlist
     - 55
     - 1,220
     - 40,515
     - pass
     - 14 s
   * - partition, ``SCD`` tied low
     - 11
     - not run
     - none
     - fails in the trace, chain 3
     - 9 s
   * - partition, ``SCE`` tied low
     - 11
     - 1,096
     - 6,791
     - fails, chain 3
     - 10 s
   * - top, ``SCE`` tied low
     - 55
     - 1,220
     - 40,515
     - fails, chain 9
     - 22 s

From the passing runs::

    chain 3: 516 flops, 580 bits compared, 0 mismatches, PASS (scan_in[3] to scan_out[3])
    chain 10: 112 flops, 984 bits compared, 0 mismatches, PASS (scan_in[10] to scan_out[10])
    SCAN-SHIFT PASS: 11 chains, 1096 cycles

    chain 9: 578 flops, 642 bits compared, 0 mismatches, PASS (scan_in[9] to scan_out[9])
    chain 21: 112 flops, 1108 bits compared, 0 mismatches, PASS (scan_in[21] to scan_out[21])
    SCAN-SHIFT PASS: 55 chains, 1220 cycles

Broken chains
-------------

The broken copies are made under ``build/scan_shift`` by ``--break``, which
ties one pin of the middle flop of the chosen chain to ``1'b0``. With the scan
input of ``u_front.g_two_lanes.g_lane[1].u_lane.u_divider_v.remainder[101]``
tied low, the trace stops on chain 3 before any simulation::

    scan-shift erne_head: scan_in[3]: 258 stages in, after \u_front.g_two_lanes.g_lane[1].u_lane.u_divider_v.remainder[100]$_DFF_P_, the scan path reaches nothing

With the scan enable of the same flop tied low instead, the trace still holds
but the flop loads its functional input, and the simulation fails on chain 3
alone::

    chain 3: 516 flops, 580 bits compared, 327 mismatches, FAIL (scan_in[3] to scan_out[3])
      first mismatch before edge 517: expected 1, scan_out[3] was x
    SCAN-SHIFT FAIL: 1 of 11 chains

At the top the scan enable of ``u_pass_through.middle_stage[81]`` was tied low
in a copy of the clock-tree netlist, and chain 9 failed on all 642 of its bits.

The script's own guards were tried once each on copies of the partition's
netlist. A line replaced by ``wire foo bar;`` failed as unparsed, a netlist
without ``assign scan_out[0]`` failed in the trace of chain 0, and a time limit
of 0.5 s stopped the simulation and failed. A copy with the input buffer of
``scan_in[2]`` turned into an inverter was traced as inverted and passed, which
shows the inverted comparison at work.

Not checked
-----------

- Timing of the shift. The cells have zero delay here, so hold on the scan
  paths and clock skew are left to the shift-mode timing of the layout
  (``6_final_shift``). A flop whose clock arrives many buffer stages later
  than its neighbour's could let data race through at zero delay, which would
  show as a failure here, never as a pass. None was seen.
- Skew between clocks. All clocks come from one source and are in phase.
- Capture. ``scan_en`` never falls, no reset is pulsed during the test, and
  no test patterns are applied.
- Chain order. The order comes from the netlist itself, because the flow
  writes no chain description beyond the per-chain counts in its log, so only
  the lengths were compared with that log.
- Lock-up latches. None were found. The testbench does not model them, and the
  script fails if the trace meets one.
