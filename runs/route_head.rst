First clock tree and routing of the partition
=============================================

The partition was taken from its placement through the clock tree, routing,
extraction, GDS and its routed views with
``make gds-head views-head doc/layout_erne_head.png`` on eight threads (flow at
commit e131537, RTL as at commit 59559b3). The routed layout was then timed by
``signoff run signoff/erne_head.toml --only slack,electrical,clocks``. The
first routing below ran an earlier form of the same scripts on the RTL of
commit 5b3e1bb.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
   * - Synthesis, floorplan, power grid, placement
     - 17
   * - Clock tree (func, then shift)
     - 11 + 6
   * - Routing
     - 9
   * - Final netlist, DEF and SPEF (func, then shift)
     - 3 + 2
   * - GDS
     - 6
   * - Views (slow, typical, fast)
     - 2 + 2 + 2
   * - Picture
     - 23
   * - Sign-off slack, electrical and clocks
     - 122

Clock tree
----------

The tree is built with the four SRAMs' clock pins taken off it. Each bank then
gets a buffer of its own at its clock pins, fed from the tree net and in the
size that put the macro's clock closest to 0.4 ns before the mean clock of its
read-data flops (``rd_q``). Only nets behind the same gating as the macro's
own clock are taken, and none whose driver lies over 600 um away. After
routing the banks are clocked this far ahead (slow corner,
``reports/6_final_macro_clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - Bank
     - SRAM clock (ns)
     - ``rd_q`` mean (ns)
     - Advance (ns)
   * - 0
     - 1.041
     - 1.482
     - 0.441
   * - 1
     - 1.186
     - 1.513
     - 0.327
   * - 2
     - 1.043
     - 1.509
     - 0.466
   * - 3
     - 1.065
     - 1.505
     - 0.440

The choice is made on placement estimates, so the advance lands within about
0.1 ns of its aim. The read path keeps 0.53 ns after routing, against 0.35 ns
at placement with ideal clocks::

    1.186    1.186   clock network delay (propagated)
    6.909    8.095 ^ g_bank[1].u_bank.u_sram.u_macro/A_DOUT[18] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    1.325    9.137   clock network delay (propagated)
             0.530   slack (MET)

The paths into the SRAMs give the time up, and keep over 4 ns. The core
clock's latency is 1.46 ns at the slow corner (sign-off's mean), with 0.14 ns
of skew between registers.

``scan_en`` reaches the 5,265 scan flops and the six clock gates through
964 buffers, inverters and hold delay cells, at most 8 loads on any net. Each
clock gate's enable has one load.

Hold into the SRAMs is repaired with 0.1 ns more uncertainty on their clock
pins than the SDC's 50 ps. Placement estimates put those short paths about
0.2 ns slower than extraction does, so hold is repaired once more on the
extracted routes and the touched nets are routed again.

Sign-off electrical: slew on constant nets
------------------------------------------

The first routed layout passed slack and clocks, and failed electrical::

    FAIL  electrical   17 of 19 items passed, 81 s
        fail slew/func/slow_1p08V_125C: 26 pins over; worst g_bank[0].u_bank.rd_q[1]$_DFF_P_/RESET_B 1.132 ns (at most 1), ...

The reset pins of flops without a reset are tied high. Placement's repair had
strung the tie cells' outputs through chains of ``sg13g2_buf_1`` and
``sg13g2_inv_1`` across a bank's width (one net of 0.19 pF spanned 700 um).
The layout tool takes a constant net to have no transition (0.024 ns on that
pin), so its repair never saw the slew. Keeping a fifth of the slew limit in
hand did not help (45 pins, up to 1.327 ns), since those nets stay invisible.
The clock tree script now removes the buffers and inverters behind tie cells
(779 of them) and ties each of the 4,342 loads anew. Repair then merges ties
only with near neighbours, and sign-off passes.

A hold miss in shift mode also showed up once (-0.034 ns from a ring scan
flop to ``scan_out[10]``, which the SDC times against ``clk_core`` too).
Shift-mode hold is repaired before routing only, so it now keeps 0.15 ns in
hand.

Results
-------

Flow figures are for both corners loaded at once (setup worst at slow, hold
worst at fast) with nominal extraction, and hold includes the 0.1 ns extra on
the SRAM pins. Sign-off's figures are its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst (ns)
     - Setup TNS
     - Hold worst (ns)
   * - Clock tree, func, placement estimates
     - +0.520
     - 0
     - +0.050
   * - Clock tree, shift
     - +0.217
     - 0
     - +0.150
   * - Global route after repair, func
     - +0.506
     - 0
     - +0.097
   * - Detailed route, extracted, func
     - +0.531
     - 0
     - +0.092
   * - Final, extracted, func
     - +0.530
     - 0
     - +0.124
   * - Final, extracted, shift
     - +0.329
     - 0
     - +0.124
   * - Sign-off, slow / fast, func
     - +0.560 / +2.901
     - 0
     - +0.339 / +0.101
   * - Sign-off, slow / fast, shift
     - +0.457 / +1.648
     - 0
     - +0.339 / +0.101

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Electrical
     - Slack
     - Clocks
     - Setup (ns)
     - Hold (ns)
   * - first routing
     - fail, 26 pins up to 1.132 ns
     - pass
     - pass
     - +0.526
     - +0.021
   * - slew margin 20%
     - fail, 45 pins up to 1.327 ns
     - pass
     - not recorded
     - not recorded
     - not recorded
   * - constant nets tied anew
     - pass (19 of 19)
     - pass (42 of 42)
     - pass (16 of 16)
     - +0.457
     - +0.101

Global routing ends with no overflow against the layers' capacity. One gcell
edge on Metal4 is one track over the adjusted capacity, with free tracks
(``GRT-9010``), and the tightest gcell is at 92% of what detailed routing can
fill. Detailed routing leaves 0 violations (156 after its first pass), and
``check_antennas`` finds none. Standard cells take 538,905 um2 (65.7% of the
rows, against 62.1% placed), because of the tree, hold buffers and ties.

The sign-off summary line of the last run::

    figures: period_ns=7.8125 setup_slack_ns=0.45659 hold_slack_ns=0.10129
    SIGNOFF PARTIAL erne_head (not signed off): 3 passed; not run: ...

The same layout also passes sign-off's layout checks (``--only
placement,macros,grid,routing,antenna``, 158 s)::

    PASS  placement    3 of 3 items passed, 8 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  macros       7 of 7 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 25 s
    PASS  routing      6 of 6 items passed, 156 s
    figures: die_area_um2=1.4565e+06 core_area_um2=8.1983e+05 cell_area_um2=5.389e+05 wire_length_um=1.058e+06

Its GDS passes sign-off's DRC with the kit's main and extra rules
(``--only drc``, 1,343 s). The SRAMs are the kit's black boxes, and density
was not checked::

    PASS  drc          3 of 3 items passed, 1343 s

LVS passes too (``--only lvs``, 275 s), with the SRAMs as black boxes::

    PASS  lvs          10 of 10 items passed, 275 s

Not run or not checked
----------------------

- Sign-off beyond the ten groups above: power, IR drop, the bench, coverage,
  equivalence, crossings, the SDC checks and the rest.
- The next commit also removes the tie cells that this rework leaves without
  loads (2 on the partition). Its layout was only timed by the flow (final
  setup +0.528 ns, hold +0.120 ns in func, +0.362 and +0.120 in shift), not by
  sign-off.
- The flow's extraction is nominal. Sign-off's slow corner takes wire RC about
  11% higher, which the 0.46 ns of setup slack covers here.
- ``write_verilog`` renames one internal net ``scan_out[0]`` to
  ``net_scan_out_0_``, so the netlist differs from the DEF and SPEF in that
  name.
- The top was not taken past placement. Placed again around the routed
  partition's views (``make place-top``, 42 s), its trial global route still
  overflows by 100,814 tracks, with 12% of the die over what detailed routing
  can fill (``runs/place_top.rst``).
