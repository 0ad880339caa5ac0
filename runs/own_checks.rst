Floorplan and IR drop checks
============================

The release run of commit 5f0eeb1 ran every own check of both databases and
all passed (``runs/release.rst``). Its first run, on commit 9387a1f, failed two
of the ECO's: the flat ``clk_core`` insertion (2.546 ns against 2.5 ns), which
the top ECO now mends (``runs/eco_top.rst``), and the IR sum's own input check,
which wanted the frozen runs' names for the ECO's runs. ``scripts/ir_sum.py``
now takes each run's name (``--partition-run``, ``--top-run``) and also checks
the report's top cell. Given the top ECO's folder as the partition's, it fails
with ``is a run of cell erne_top, wants erne_head``.

The floorplan check (``scripts/check_floorplan.py``, run by ``make check-head``
and ``make check-top``) now gives the utilization of each level and of the die,
and measures every channel of the level it reads. ``scripts/ir_sum.py`` (``make
ir-sum``) adds the partition's and the top's static drop for each rail and
holds the sum to 3% of the supply. The limits are those of the specification
(Floorplan, and Power and layers).

The figures below come from commit c5e35ae. The placed DEFs were copied to
``build/irsum/place`` before the checks ran, because the top is being placed
again from a working tree whose floorplan edits are not yet committed (spine
248 um, band 177 um, the lists at the two ends of the band).

.. list-table::
   :header-rows: 1

   * - Database
     - File
     - sha256
   * - partition, placed
     - ``build/erne_head/4_place.def``
     - 7707c3e9dcd8
   * - top, placed
     - ``build/erne_top/4_place.def``
     - 659d8b966786
   * - top, placed again during this work
     - ``build/erne_top/4_place.def``
     - 26baec688f7c
   * - partition, routed (IR drop)
     - ``build/erne_head/6_final.def``
     - 12c85199aa91

Utilization
-----------

A level's utilization is its standard-cell area (fill, decap and antenna
diodes aside) over its placement area. The placement area is the rows, which
the floorplan cuts around every macro and its halo, less the row length under
hard placement blockages. The second part is new. The lists keep a 5 um halo
as a placement blockage on top of the 2 um row cut, and the rows under it
(7,143 um2) used to count as free. A partial blockage cannot be weighed this
way, so the check fails on one.

The die figure is read at the top. It takes the top's cells plus each
partition's placed cells, read from the partition's ``4_place.def`` (by default
the one beside the views folder), and divides by the die less the lists and
every partition's banks. The check fails when that DEF is missing or its
outline differs from the partition's abstract, because the figure would then
mix two layouts. The die area itself is held to 7 mm2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Target
   * - partition utilization
     - 62.2%
     - 62.2% (510,253 um2 on 819,829 um2)
     - 62% +/- 2%
   * - top utilization
     - 56.6% (rows only)
     - 57.0% (529,023 um2 on 928,262 um2)
     - none
   * - die utilization
     - 51.5% (the top's cells only, partitions counted as macros)
     - 57.8% (2,570,034 um2 on 4,443,684 um2)
     - none
   * - die area
     - printed only
     - 3,070.08 x 2,279.34 um, 6.998 mm2
     - at most 7 mm2

The top placed again during this work (26baec688f7c) gives 57.1% at the top
and 57.9% over the die, and passes every check.

Channels
--------

A channel is the space between two macros that face each other (partitions,
lists or banks) or between a macro and the core edge. The core is the die less
the margins in ``flow/settings``. Where a third macro stands in the space, its
span is taken out and the rest is still the channel. The width is measured
between macro outlines, so halos lie inside it. A channel holds logic when at
least one standard cell overlaps it. We call a channel without logic plain,
and a plain channel must be at most 40 um wide. The earlier check measured only the west and east gaps, from
the die edge.

On the top (659d8b966786) there are 16 channels and all pass:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Cells
   * - partitions 0 and 2, 1 and 3 (spine)
     - 248.40
     - 6,220 and 7,075
   * - partitions 1 and 0, 3 and 2 (band, east or west of the list)
     - 177.66
     - 3,107 and 4,247
   * - partition 1 and the peak list
     - 53.88
     - 437
   * - partition 3 and the plane list
     - 108.30
     - 2,863
   * - peak list and partition 0, plane list and partition 2
     - 5.00
     - none
   * - every partition and its edge of the core
     - 15.00
     - 158 to 160
   * - peak list and the west core edge, plane list and the east core edge
     - 15.00
     - none
   * - peak list and plane list, peak list and the east core edge (band)
     - 1,461.52 and 2,261.00
     - 3,167 and 4,435

In the partition the only channels are between the banks: 10.46 um without
logic between the banks of each row, and the 599.96 um logic band between the
rows.

IR drop
-------

The partition's drop comes from ``signoff run signoff/erne_head.toml --only ir
--out build/irsum/erne_head``, which took 299 s (it runs the power workload
first) and reported::

    PASS  ir           2 of 2 items passed, 298 s
            note: static, with ideal supplies: VDD over its 27 pin shapes on TopMetal1; VSS over its 28 pin shapes on TopMetal1

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition drop
     - Share of 1.20 V
     - Where
   * - VDD
     - 0.548 mV
     - 0.0457%
     - ``_25907_`` (22.078, 506.1)
   * - VSS
     - 0.430 mV
     - 0.0358%
     - ``clkbuf_5_3_0_clk_core`` (1010.84, 706.557)

``ir_sum.py`` reads each level's ``report.json`` (the ``drop/VDD`` and
``drop/VSS`` items of the ``ir`` check) and cross-checks every figure against
the same run's ``ir/RAIL.log``. The supply comes from the VDD log. For the top
it uses the drop at the partitions' pins when ``ir/RAIL.voltage.csv`` lists
them, and otherwise the top's worst drop, which can only be larger. The run
folders and the layout digest that each report names are printed. A missing
file, item, rail or log line, a line it cannot parse, a drop of exactly zero, a
run of the wrong level and two supplies that differ all fail.

The top has no sign-off run yet, so we tried the top's side on a hand-made
copy of the partition's run, renamed ``erne_top``, in ``build/irsum/fake``.
With the partition's figures standing in for the top, the sum is 1.096 mV
(0.0913%) on VDD and 0.860 mV (0.0717%) on VSS, and the check passes. These
are no figures of the chip. Another copy with partition pins added to its
voltage files passed with the drop at those pins (30.0 mV on VDD, 7.0 mV on
VSS).

The sum on the chip's layouts (``make ir-sum`` after the whole runs of both
levels; partition layout of commit f9c35a2, top of eecb3c9) reads the top's
drop at the partitions' pins::

    PASS VDD partition 0.548 mV + top 0.284 mV = 0.832 mV, 0.0693% of the supply, at most 3.0%
    PASS VSS partition 0.430 mV + top 0.206 mV = 0.636 mV, 0.0530% of the supply, at most 3.0%

The top's worst drop is 1.730 mV on VDD and 1.510 mV on VSS, in the spine. Both
levels feed their top-metal pins as ideal supplies (the partition's TopMetal1,
the top's TopMetal2), so the figures leave out the package and any bump
pattern.

Failing runs on bad inputs
--------------------------

Each bad input is a copy under ``build/irsum`` with its output beside it.
Every run ended with exit status 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - partition utilization
     - the partition's DEF with every sixth row removed
     - ``FAIL utilization 74.6% within 2% of 62%``
   * - die area
     - the top's DEF with the die 3 um taller
     - ``FAIL die area 7.007 mm2, at most 7 mm2``
   * - die utilization
     - no placed partition at the path given
     - ``FAIL die utilization: no placed partition at build/irsum/bad/no_such_partition.def``
   * - channels
     - the top's DEF with the plane list 50 um west
     - see below
   * - IR sum
     - the top's VDD drop raised to 35.6 mV in report and log
     - see below
   * - IR sum
     - the ``drop/VSS`` item removed
     - ``FAIL build/irsum/fake/top_vss_removed/report.json has no drop/VSS item``
   * - IR sum
     - the colon taken out of the VSS log's worst-drop line
     - ``FAIL build/irsum/fake/top_vss_log_mangled/ir/VSS.log:10: unparsed line in the IR report: 'Worstcase IR drop 4.30e-04 V'``
   * - IR sum
     - no top run folder
     - ``FAIL build/irsum/fake/no_such_run/report.json is missing``

The moved plane list leaves a 65 um channel without logic to the east core
edge, and it now lies over band cells::

    FAIL no standard cell within 2.0 um of a macro (170 found, first ('_16682_', 'u_core.u_rotate_merge.u_plane_list.u_macro'))
    FAIL channel u_core.u_rotate_merge.u_plane_list.u_macro to east core edge: 65.00 um wide over 64.36 um, plain (a plain channel at most 40 um)
    FAILED: 2 failures

The raised drop takes the VDD sum just over 3%::

    INFO VDD partition 0.548 mV (0.0457%) at _25907_ (22.078, 506.1)
    INFO VDD top worst 35.600 mV (2.9667%) at _25907_ (22.078, 506.1)
    FAIL VDD partition 0.548 mV + top 35.600 mV = 36.148 mV, 3.0123% of the supply, at most 3.0%
    PASS VSS partition 0.430 mV + top 0.430 mV = 0.860 mV, 0.0717% of the supply, at most 3.0%
    FAILED: 1 failures

Not checked
-----------

- The sum of the two levels' drops is still open. There is no sign-off run of
  the top, and ``make ir-sum`` fails until ``build/signoff/erne_top`` exists.
- The partition's voltage files list only Metal1 pins of standard cells, not
  the banks. If the top's files likewise leave out the partitions' pins, the
  sum uses the top's worst drop. The drop at the partitions' pins was tried
  only on hand-made rows.
- The top's and the die's utilization have no target in the specification.
  They are printed and not judged.
- The stamp of the top's floorplan check does not list the partition's
  ``4_place.def``. A partition placed again without new views and a new top
  placement leaves the top's die figure stale.
- ``make check-head`` and ``make check-top`` were not run, because they write
  into the levels' own folders. The script ran on the copies with the same
  arguments.

Flat timing and clock trees
---------------------------

``make flat-timing`` times the top's routed netlist with the four partitions'
own netlists and parasitics (``flow/flat_timing.tcl``; the partition's SPEF is
read once for each copy with ``read_spef -path``), one corner and one mode a
session, and judges the slack reports with ``check_slack.py``. It then holds
each clock's arrival at all 26,585 registers of both levels to the
specification's flat bound. ``make clock-reports`` does the same for each level
alone, with the SRAMs' lead over their read-data flops
(``scripts/check_clocks.py``). The figures below are from the layouts of
commit eecb3c9 (the partition's is that of f9c35a2); each flat session took
two to seven minutes on three or four threads.

.. list-table::
   :header-rows: 1

   * - Flat run
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - -0.163 (listed)
     - +0.368
   * - func, fast
     - +2.403
     - +0.125
   * - shift, slow
     - +4.875
     - +0.368
   * - shift, fast
     - +7.002
     - +0.125

The func miss is the top's own plane-list read into the merge multipliers,
which the top's own timing shows as well. The first flat run, on the layouts of
commit f9c35a2, found a miss that neither level's timing could show: with
``scan_mode`` the core reset reaches the partitions' ring outputs past the
synchronizers, and in shift mode that path missed by 0.260 ns. The shift-mode
reset budget went from 20 to 15 ns (commit 89d14f2), and the path now has
4.875 ns in hand.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - erne_head registers
     - erne_top registers
     - Flat registers
   * - clk_core skew (insertion)
     - 0.120 ns (1.442 to 1.562)
     - 0.238 ns (2.1 to 2.4)
     - 0.301 ns (2.157 to 2.458)
   * - clk_pt
     -
     - 0.050 ns
     - 0.050 ns (1.151 to 1.201)
   * - clk_ring
     - 0.015 ns (0.629 to 0.644)
     - 0.019 ns
     - 0.046 ns (1.269 to 1.315)

The banks' clock pins lead their read-data flops by 0.329 to 0.471 ns, the
peak list's by 0.471 ns and the plane list's by 0.185 ns. Every figure is
within its bound (registers 0.25 ns at a level and 0.35 ns flat, insertion
2.5 ns). The fast corner's skews are about half these.

Both checks were seen to fail. The first flat run failed on the reset path
above (``FAIL flat flat_shift_slow: setup slack -0.260 ns, not listed``), and
its first version, which printed the timer's slack in seconds, was caught
passing with ``+0.000`` everywhere before it was committed. The clock check
failed on a copy of the partition's report with one clock's latest arrival
raised to 3.1 ns::

    FAIL build/bad/clocks_slow.rpt: clk_core at slow, 5153 registers, skew 1.700 ns, at most 0.250
    FAIL build/bad/clocks_slow.rpt: clk_core at slow, 5153 registers, insertion 1.444 to 3.100 ns, at most 2.500

and on a copy with a cut line (``FAIL ...: unparsed line``, then ``FAIL ...: no
clock reaches a register``).

Not checked by these: the SRAMs' and the partitions' internal clock pins are
reported apart and only the SRAMs' lead is judged; the flat run uses the flow's
nominal extraction, not sign-off's corner scaling.

Figures on the final layouts (commit 1497394)
---------------------------------------------

Every own check ran on the layouts of commit 1497394 (top DEF sha256
67c49010..., partition 60d6541a...): ``make flat-timing clock-reports
scan-shift-head scan-shift-top equivalence-head equivalence-top
EQ_STAGE=6_final`` on seven threads in a copy of the working tree of that
commit, and ``make ir-sum`` on the folders of the two whole sign-off runs.
Outputs, in short::

    PASS flat flat_func_slow: setup slack +0.342 ns
    PASS flat flat_func_fast: hold slack +0.102 ns
    PASS flat flat_shift_slow: setup slack +4.696 ns
    PASS flat flat_shift_fast: hold slack +0.102 ns
    PASS ...flat_func_slow_clocks.rpt: clk_core at slow, 25527 registers, skew 0.296 ns, at most 0.350
    PASS ...flat_func_slow_clocks.rpt: clk_ring at slow, 544 registers, skew 0.287 ns, at most 0.350
    PASS ...flat_func_slow_clocks.rpt: clk_pt at slow, 578 registers, skew 0.083 ns, at most 0.350
    FAIL build/erne_head/reports/6_final_clocks_slow.rpt: clk_core at slow, 5153 registers, skew 0.251 ns, at most 0.250
    PASS build/erne_top/reports/6_final_clocks_slow.rpt: clk_core at slow, 4915 registers, skew 0.216 ns, at most 0.250
    PASS ...6_final_macro_clocks.rpt: g_bank[0..3] clocked 0.356 to 0.458 ns ahead of their read-data flops
    PASS ...6_final_macro_clocks.rpt: peak list 0.484 ns, plane list 0.340 ns ahead
    SCAN-SHIFT PASS: 11 chains, 1096 cycles        (partition)
    SCAN-SHIFT PASS: 55 chains, 1220 cycles        (top with four partitions)
    Verdict: EQUIVALENT (exit 0)                   (partition and top, routed netlists)
    PASS VDD partition 0.348 mV + top 0.282 mV = 0.630 mV, 0.0525% of the supply, at most 3.0%
    PASS VSS partition 0.300 mV + top 0.205 mV = 0.505 mV, 0.0421% of the supply, at most 3.0%

One check fails: the partition's clk_core spreads over 0.251 ns at the slow
corner, 1 ps over the plan's 0.25 ns. The spread grew from 0.120 ns when the
flow began to read the kit's via resistance (runs/route_top.rst, run 19), which
changed the partition's tree. Sign-off's clocks check passes on that layout,
and flat hold is met (+0.102 ns), so the spread costs no hold; the miss stands
in tb/pending as erne_head_clocks_slow_skew, and ``make clock-reports`` and
``make signoff`` fail on it until the partition's tree is rebuilt.

The utilization figures of this layout (``make check-head check-top``):
partition 510,605 um2 of cells on 819,829 um2 of rows (62.3%), top 538,735 um2
on 928,262 um2 (58.0%), die 2,581,155 um2 of cells on 4,443,684 um2 of die less
its 18 macros (58.1%).

Figures on the layouts of commit 1ed8a7d
----------------------------------------

The partition was laid out again with the clock tree's spread repair (DEF
sha256 3ceb5c6c) and the top with the collector change (DEF sha256 4eed017b).
``make -k flat-timing clock-reports scan-shift-head scan-shift-top
equivalence-head equivalence-top EQ_STAGE=6_final`` on seven threads in the
working tree of commit 1ed8a7d gave::

    PASS flat flat_func_slow: setup slack +0.303 ns
    PASS flat flat_func_fast: hold slack +0.118 ns
    PASS flat flat_shift_slow: setup slack +4.410 ns
    PASS flat flat_shift_fast: hold slack +0.070 ns
    PASS ...flat_func_slow_clocks.rpt: clk_core at slow, 25527 registers, skew 0.289 ns, at most 0.350
    PASS ...flat_func_slow_clocks.rpt: clk_ring at slow, 544 registers, skew 0.340 ns, at most 0.350
    PASS build/erne_head/reports/6_final_clocks_slow.rpt: clk_core at slow, 5153 registers, skew 0.116 ns, at most 0.250
    FAIL build/erne_top/reports/6_final_clocks_slow.rpt: clk_core at slow, 4915 registers, skew 0.288 ns, at most 0.250
    PASS ...6_final_macro_clocks.rpt: g_bank[0..3] clocked 0.445 to 0.475 ns ahead of their read-data flops
    PASS ...6_final_macro_clocks.rpt: peak list 0.478 ns, plane list 0.397 ns ahead
    SCAN-SHIFT PASS: 11 chains, 1096 cycles        (partition)
    SCAN-SHIFT PASS: 55 chains, 1220 cycles        (top with four partitions)
    Verdict: EQUIVALENT (exit 0)                   (partition and top, routed netlists)

The partition's spread now passes. The top's fails by 38 ps: its latest
registers are the peak list's read registers under the list, and the spread
repair did not reach them (``runs/route_top.rst``, runs 24 to 28). The miss
stands in ``tb/pending`` as ``erne_top_clocks_slow_skew``.

On the partition's ECO layout (DEF sha256 f04c0d16, derived kit) the clock
check (0.123 ns at the slow corner, banks 0.442 to 0.475 ns early), the scan
shift of all 11 chains and equivalence with the RTL pass, and no banned cell is
left (``scripts/count_banned.py``). Flat timing, the top's scan shift and the
IR sum of the ECO need the top's ECO layout, which does not route yet
(``runs/eco_top.rst``), so they were not run.

On the new top
--------------

The top of commit c79c3f7 (DEF sha256 bb48738d, the band west of the spine at
0.8 of the density, ``runs/west_end.rst``) with the unchanged partition (DEF
sha256 3ceb5c6c). ``make flat-timing clock-reports scan-shift-top
equivalence-top EQ_STAGE=6_final`` on four threads in the working tree of
commit 78d3065 gave::

    PASS flat flat_func_slow: setup slack +0.409 ns
    PASS flat flat_func_fast: hold slack +0.072 ns
    PASS flat flat_shift_slow: setup slack +3.932 ns
    PASS flat flat_shift_fast: hold slack +0.072 ns
    PASS ...flat_func_slow_clocks.rpt: clk_core at slow, 25527 registers, skew 0.282 ns, at most 0.350
    PASS ...flat_func_slow_clocks.rpt: clk_ring at slow, 544 registers, skew 0.331 ns, at most 0.350
    PASS build/erne_top/reports/6_final_clocks_slow.rpt: clk_core at slow, 4915 registers, skew 0.193 ns, at most 0.250
    PASS build/erne_top/reports/6_final_clocks_slow.rpt: clk_ring at slow, 96 registers, skew 0.040 ns, at most 0.250
    PASS ...6_final_macro_clocks.rpt: peak list 0.450 ns, plane list 0.351 ns ahead
    SCAN-SHIFT PASS: 55 chains, 1220 cycles        (top with four partitions)
    Verdict: EQUIVALENT (exit 0)                   (top, routed netlist)

The top's ``clk_core`` now passes, and its row in ``tb/pending`` is gone. The
ring registers sit on two branches of their tree in this placement, and each
took a chain of two buffers (``flow/cts.tcl``). The partition's checks were not
run again, since its layout is the same file. Flat timing, the scan shift and
the IR sum on the top's ECO, and both IR sums, were not run in this work; they
run in ``make signoff``.
