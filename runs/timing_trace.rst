Flow timing against sign-off
============================

The layout flow repairs timing on its own reports, and the flat check
(``flow/flat_timing.tcl``) is the only timing of paths between the partition
and the top. Until this change both read one nominal extraction of the layout
tool for the slow and the fast corner, while sign-off extracts with OpenROAD
and scales wire capacitance by 1.12 at slow and 0.88 at fast on the installed
kit. The flow's routed setup was 0.23 ns kinder than sign-off's at the top,
so repair stopped short of sign-off's margin there, and the flat figures were
not taken at sign-off's conditions.

We traced each level's worst sign-off paths on the layouts of release 1.0.1
(DEF sha256 3ceb5c6c, bb48738d, f04c0d16 and 12059392) against their sign-off
runs, then made the flow time what sign-off times and rebuilt all four levels
from scratch with it.

Per mode, not per level
-----------------------

A level's sign-off setup figure is the worst over both modes, and the flow
reports each mode apart. Compared mode by mode, the released levels read:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - ``erne_head`` func
     - +0.588
     - +0.570
     - +0.116
     - +0.118
   * - ``erne_head`` shift
     - +0.206
     - +0.259
     - +0.116
     - +0.118
   * - ``erne_top`` func
     - +0.409
     - +0.180
     - +0.093
     - +0.111
   * - ``erne_top`` shift
     - +20.571
     - +20.624
     - +0.114
     - +0.111
   * - ``erne_head_eco`` func
     - +0.431
     - +0.542
     - +0.126
     - +0.128
   * - ``erne_head_eco`` shift
     - +0.047
     - +0.166
     - +0.126
     - +0.128
   * - ``erne_top_eco`` func
     - +0.202
     - +0.326
     - +0.118
     - +0.117
   * - ``erne_top_eco`` shift
     - +20.442
     - +20.569
     - +0.118
     - +0.117

All in ns, the flow's from ``build/LEVEL/reports/6_final*_slack.rpt`` and
sign-off's from the runs' ``report.json`` (worst corner of the mode). The
partition's +0.588 and +0.259 ns were func against shift. Mode by mode, only
the top's func setup lay beyond 0.156 ns (2% of the period), and the ECO
levels read the other way by 0.11 to 0.13 ns.

How we traced
-------------

``make timing-trace-LEVEL TRACE_FROM=DIR`` picks sign-off's worst setup path
(slow) and hold path (fast) of each mode, and the flow's own worst, and times
the same pins again in the layout tool five ways, each with
``report_checks -format full_clock_expanded -fields {slew cap input_pins}``:

.. list-table::
   :header-rows: 1

   * - Name
     - Parasitics
     - Constraints
   * - flow
     - the layout tool's nominal extraction for both corners
     - the flow's, read before the wires (the released flow)
   * - nominal
     - sign-off's nominal file (``typ_1p20V_25C.spef``) for both corners
     - as flow
   * - corners
     - sign-off's slow and fast files, one a corner
     - as flow
   * - loaded
     - as corners
     - the flow's, read again on the loaded wires (the flow now)
   * - signoff
     - as corners
     - the SDC alone, read on the loaded wires

``scripts/path_trace.py compare`` sets the five side by side, split into
launch clock arrival, clock-to-output, data cell delay (output pins), data
wire delay (input pins), capture clock arrival, reconvergence pessimism,
uncertainty and the library check, with every data stage's load, slew and
delay. Derates are in every delay: all five read the same 5% late and early
derates from the SDC, so a derate contributes only its 5% of each change.
The reports and tables are in ``build/trace/LEVEL/``.

The timer itself was checked first: with the SDC alone on sign-off's corner
files, the layout tool gives the partition's func setup as +0.5688 ns against
sign-off's +0.5695 ns, and the top's as +0.1762 ns against +0.1800 ns.

Level by level
--------------

Worst slack of the level in each of the five ways, in ns:

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - flow
     - nominal
     - corners
     - loaded
     - signoff
     - sign-off run
   * - ``erne_head`` func setup
     - +0.588
     - +0.658
     - +0.569
     - +0.569
     - +0.569
     - +0.570
   * - ``erne_head`` shift setup
     - +0.206
     - +0.226
     - +0.181
     - +0.209
     - +0.209
     - +0.259
   * - ``erne_head`` hold
     - +0.117
     - +0.112
     - +0.104
     - +0.104
     - +0.118
     - +0.118
   * - ``erne_top`` func setup
     - +0.410
     - +0.514
     - +0.176
     - +0.176
     - +0.176
     - +0.180
   * - ``erne_top`` shift setup
     - +20.571
     - +20.575
     - +20.490
     - +20.484
     - +20.484
     - +20.624
   * - ``erne_top`` hold
     - +0.093
     - +0.086
     - +0.076
     - +0.076
     - +0.111
     - +0.111
   * - ``erne_head_eco`` func setup
     - +0.431
     - +0.541
     - +0.541
     - +0.541
     - +0.541
     - +0.542
   * - ``erne_head_eco`` shift setup
     - +0.047
     - +0.063
     - +0.063
     - +0.090
     - +0.090
     - +0.166
   * - ``erne_head_eco`` hold
     - +0.126
     - +0.126
     - +0.126
     - +0.126
     - +0.127
     - +0.128
   * - ``erne_top_eco`` func setup
     - +0.202
     - +0.325
     - +0.325
     - +0.325
     - +0.325
     - +0.326
   * - ``erne_top_eco`` shift setup
     - +20.442
     - +20.435
     - +20.435
     - +20.430
     - +20.430
     - +20.569
   * - ``erne_top_eco`` hold
     - +0.118
     - +0.111
     - +0.111
     - +0.111
     - +0.118
     - +0.117

Causes and their shares
-----------------------

**Extractor.** The layout tool's own extraction is not sign-off's. On the
same layouts, against sign-off's nominal file, it reads 5.3% more total
wire capacitance at the partition (coupling 1.77 times, ground 0.80 times),
2.8% more at the top, 5.3% at the partition ECO and 2.9% at the top ECO,
with resistance within 0.6% (``scripts/spef_compare.py``). Where the nets are
short it is the larger capacitance that counts: it made the flow harsher, by
0.070 ns of the partition's func setup (+0.588 against +0.658), 0.105 ns of
the top's, 0.110 ns of the partition ECO's and 0.124 ns of the top ECO's. At
the two ECO levels that is the whole difference, since sign-off scales
nothing on the derived kit.

**Corner scaling.** The flow timed both corners on the nominal file, where
sign-off takes 1.12 times the capacitance at slow and 0.88 times at fast.
That alone costs the partition's func setup 0.089 ns and the top's 0.338 ns
(+0.514 against +0.176). At the top the two causes added to 0.233 ns kinder
than sign-off; at the partition they nearly cancelled, by chance.

**Port budgets read before the wires.** The flow read its SDC before any
parasitics, so the budgets that the SDC counts from the clocks' mean arrival
(``at_mean_arrival``) were taken on unloaded clock trees. Read again on the
loaded wires, the partition's shift setup, a path from ``rst_core_n`` to
``ring_out_data[2]``, gains 0.028 ns and the partition ECO's 0.027 ns. At
the two tops it moves the worst shift path by under 0.01 ns.

**The flow's own hold margins.** ``read_built_timing`` adds 0.1 ns of hold
uncertainty at the SRAMs' clock pins and 0.3 ns at the top's registers behind
the ring ports (``clock_balance``). These are margins that the flow keeps on
purpose, and they are the whole of the hold difference: the partition's
worst flow hold path, ``g_bank[3].u_bank.wr_q[28]`` into the bank's
``B_DIN[28]``, reads +0.105 ns with them and +0.205 ns without, and the top's
removal path into ``u_ring_node.stage1_data[3]`` +0.076 and +0.376 ns.

**Residual: port budgets of the helper.** With sign-off's files and the SDC
alone, the layout tool still gives shift-mode port paths 0.05 to 0.14 ns less
than sign-off: the partition's path to ``ring_out_data[2]`` +0.209 against
+0.259 ns, the partition ECO's +0.090 against +0.166 ns, the top's path to
``ring_out_data[5]`` +20.484 against +20.624 ns and the top ECO's to
``ring_out_data[1]`` +20.430 against +20.569 ns. The SDC's
``at_mean_arrival`` takes a register near the clock's mean as the budget's
reference pin, and its layout-tool form and its OpenSTA form choose
different registers: the partition's output budget on ``clk_ring`` counts
from a register at 0.611 ns in the layout tool and from one at 0.693 ns in
sign-off. It was the same with one corner loaded (+0.2093 ns). The flow is
the stricter here, and we have not changed it.

Path by path
------------

The top's worst func path, from ``u_core.u_normalizer.head_index[1]`` into
the peak list's ``A_DIN[13]``, in ns (``build/trace/erne_top/func.txt``):

.. list-table::
   :header-rows: 1

   * - Part
     - flow
     - nominal
     - signoff
     - Change
   * - launch clock arrival
     - 2.197
     - 2.189
     - 2.259
     - +0.062
   * - clock to output
     - 0.460
     - 0.458
     - 0.462
     - +0.003
   * - data cell delay
     - 6.868
     - 6.764
     - 7.069
     - +0.202
   * - data wire delay
     - 0.195
     - 0.196
     - 0.213
     - +0.019
   * - capture clock arrival
     - 1.652
     - 1.644
     - 1.712
     - +0.060
   * - library setup time
     - 0.804
     - 0.806
     - 0.793
     - -0.011
   * - slack
     - +0.410
     - +0.514
     - +0.176
     - -0.233

Cell delay carries 0.20 of the 0.23 ns, through the larger loads. Of its 34
stages, the six that drive the longest wires near the list give 0.17 ns.
``rebuffer13398/Y`` drives 54 fF in the flow and 59 fF at sign-off's slow
corner, its output slew goes from 0.329 to 0.364 ns and its delay from 0.438
to 0.478 ns. The clock trees grow by the
same share at both ends, so the skew of the path moves by 0.002 ns only.
At the partition the worst func path, in ``u_peak_engine.u_centroid``, lost
0.018 ns to cell delay and 0.039 ns to a later launch clock, and won back
0.036 ns by a later capture clock, 0.020 ns in all.

The change
----------

The flow now reads what sign-off reads, from placement through the flat
check:

* Estimates before routing take the platform's per-layer values scaled per
  corner as sign-off scales its extraction (``set_layer_rc -corner``,
  ``set_wire_rc -corner``), with the cut resistances of the kit's LEF.
* Each routed stage (``flow/route.tcl``, ``flow/route_shift.tcl``,
  ``eco/eco.tcl``, ``eco/eco_shift.tcl``) and the final one
  (``flow/final.tcl``) write the DEF, extract it with OpenROAD and the kit's
  rules (``flow/extract.tcl``, the extraction that sign-off and the hand-off
  views use), scale each corner's copy with ``scripts/spef_corner.py`` and
  read it for that corner only.
* After the parasitics the SDC is read again, and the parasitics after it,
  so that port budgets count from the loaded trees.
* The partition's timing views, the clock reports and the flat check read
  the final stage's corner files (``build/LEVEL/parasitics/6_final_CORNER.spef``).

The factors are sign-off's own: its parasitics of the installed kit carry
``*C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast, and those of the derived
kit ``1 PF`` at every corner (``build/signoff/erne_top/parasitics`` and
``build/signoff/erne_top_eco/parasitics`` of release 1.0.1). They are set per
kit in ``flow/settings/kit.tcl`` and hold for any layout. The SDCs are
unchanged, as are the flow's margins.

One step was added. On the corner wire values the top's first repair at
global route reached +0.380 ns, and legalizing its 445 hold cells took the
path from ``u_core.u_rotate_merge.final_entry[3]`` to -0.200 ns, under the
floor of -0.1 ns. A layout that misses setup there now gets a second round of
setup and hold repair; the top came out at +0.120 ns.

Rebuilt layouts
---------------

All four levels were built from scratch in a clean build folder with the flow
of commit 7d33250 (``make gds-head views-head gds-top eco-head eco-views-head
eco-top``, cores 0 to 3, four threads; the stages took 3.5 minutes for the
partition, 22 for the top, 6 for the partition ECO and 37 for the top
ECO on a loaded machine), and each was timed
by ``signoff run signoff/LEVEL.toml --only timing --out
build/so_timing_LEVEL``, the partitions' runs before the tops'. Worst slack
in ns, flow against sign-off, with the difference:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup before
     - Setup now
     - Hold before
     - Hold now
   * - ``erne_head`` func
     - +0.588 / +0.570 (+0.018)
     - +0.569 / +0.570 (-0.001)
     - +0.116 / +0.118 (-0.002)
     - +0.116 / +0.130 (-0.014)
   * - ``erne_head`` shift
     - +0.206 / +0.259 (-0.053)
     - +0.604 / +0.648 (-0.044)
     - +0.116 / +0.118 (-0.002)
     - +0.116 / +0.130 (-0.014)
   * - ``erne_top`` func
     - +0.409 / +0.180 (+0.229)
     - +0.374 / +0.374 (+0.000)
     - +0.093 / +0.111 (-0.018)
     - +0.121 / +0.121 (-0.000)
   * - ``erne_top`` shift
     - +20.571 / +20.624 (-0.053)
     - +17.515 / +17.582 (-0.067)
     - +0.114 / +0.111 (+0.003)
     - +0.121 / +0.121 (-0.000)
   * - ``erne_head_eco`` func
     - +0.431 / +0.542 (-0.111)
     - +0.570 / +0.571 (-0.001)
     - +0.126 / +0.128 (-0.002)
     - +0.113 / +0.144 (-0.031)
   * - ``erne_head_eco`` shift
     - +0.047 / +0.166 (-0.119)
     - +0.500 / +0.567 (-0.067)
     - +0.126 / +0.128 (-0.002)
     - +0.113 / +0.144 (-0.031)
   * - ``erne_top_eco`` func
     - +0.202 / +0.326 (-0.124)
     - -0.142 / -0.140 (-0.002)
     - +0.118 / +0.117 (+0.001)
     - +0.119 / +0.112 (+0.007)
   * - ``erne_top_eco`` shift
     - +20.442 / +20.569 (-0.127)
     - +18.781 / +18.849 (-0.068)
     - +0.118 / +0.117 (+0.001)
     - +0.119 / +0.112 (+0.007)

"Before" is the released layout and its sign-off run, "now" the rebuilt one
and its ``--only timing`` run. ``make signoff-slack-LEVEL
SIGNOFF_SLACK_PREFIX=build/so_timing_`` passed at all four levels: every
difference is within 0.156 ns, the largest 0.068 ns. What is left is in shift
mode, the port budgets above, and in hold, where the flow keeps its own hold
margin at the partitions (the top ECO's +0.007 ns is the one hold the flow
reads kinder).

Sign-off's timing group passed at the partition and the partition ECO (8 of
8 checks each). At the top its electrical check failed on five slew misses at
slow, and at the top ECO its slack check on the setup miss of -0.140 ns; the
other checks passed at both (see below). Sign-off and the flow agree on both
tops' func setup to 0.002 ns, so the flow now sees the misses that sign-off
sees.

The flat check was run again on the new files (``make flat-timing``,
``make eco-flat-timing``), each corner and mode in a session of its own:

.. list-table::
   :header-rows: 1

   * - Hierarchy, mode
     - Setup (slow)
     - Hold (fast)
     - Setup before
     - Hold before
   * - frozen, func
     - +0.374
     - +0.109
     - +0.409
     - +0.072
   * - frozen, shift
     - +4.627
     - +0.023
     - +3.932
     - +0.072
   * - kit update, func
     - -0.142
     - +0.102
     - +0.202
     - +0.116
   * - kit update, shift
     - +4.547
     - +0.040
     - +3.828
     - +0.116

The frozen hierarchy's flat check passed on slack, the kit-updated one's
failed on the top ECO's func setup (the miss above, the same path). The clock
spread failed at slow in both (below).

To tell the new conditions from the new layouts, the released frozen
hierarchy was timed flat at func slow on sign-off's own corner files of
release 1.0.1 (``build/flat_release``): setup +0.176 ns where the flow had
reported +0.409 ns, and ``clk_core`` inserted 2.237 to 2.537 ns, over the
specification's 2.5 ns. Its spread, 0.299 ns, stayed within 0.35 ns.

Margins
-------

Three of the flow's margins were set to make up for the kind timing, and all
three are kept as they were. The slew and load margins of 20% were for
sign-off's 11% more wire RC at slow, which the flow now reads itself. The top's
setup margin of 0.3 ns after routing was for sign-off reading the merge
unit's clock-gate enable path 0.24 ns below the flow, and its 600 um wire
limit for sign-off reading 0.3 ns less on nets of 1.6 to 2.5 mm. The trace
puts both down to the corner scaling. All three now sit on top of sign-off's
own parasitics. Lowering them changes the layouts, so it is left to the
rebuild with spare cells, where each can be judged on a run. The slew margin
should stay, since the rebuilt top misses slew even with it.

What failed or is unchecked
---------------------------

* The rebuilt top fails sign-off's electrical check (17 of 19): five pins
  are over the 1.0 ns slew limit at slow, the worst ``load_slew25143/A`` at
  1.084 ns, and the flow's own final report lists the same five. The route
  stage repairs slew on the extracted wires before its last detailed route,
  and those nets came out slower after it. A slew repair on the final wires,
  as ``eco/eco.tcl`` makes, is the fix to try in the rebuild. The top's
  slack checks passed (48 of 48).
* The rebuilt top ECO misses setup, so sign-off's slack check fails there
  (47 of 48): the flow reads -0.142 ns and sign-off -0.140 ns at func slow,
  from ``u_core.u_normalizer.state[1]`` into the peak list's ``A_DIN[25]``.
  It read -0.144 ns after the ECO's detailed route, and the ECO's round on
  the routed wires repairs hold only. The top's own route stage repairs setup
  there with 0.3 ns in hand, and the ECO's round wants the same.
* The flat clock check fails on the rebuilt frozen hierarchy at slow:
  ``clk_core`` spreads 0.383 ns (bound 0.35 ns) and reaches 2.536 ns (bound
  2.5 ns), and ``clk_ring`` spreads 0.352 ns. The released hierarchy misses
  the insertion bound as well once timed on sign-off's files. The partitions'
  clock-pin delay of 0.2 ns (``block_clock_delay``) was set on the old flat
  figures and has to be set again. On the kit-updated hierarchy
  ``clk_ring`` spreads 0.402 ns at slow, and ``clk_core`` passes (0.313 ns,
  up to 2.467 ns).
* The shift-mode port budgets differ between the layout tool's and OpenSTA's
  form of ``at_mean_arrival`` by up to 0.14 ns. We did not trace which
  registers each form counts. Nor did we trace why the top ECO's hold reads
  0.007 ns kinder in the flow than at sign-off.
* Only sign-off's timing group ran on the rebuilt layouts. Its other groups,
  CI, equivalence, scan shift and the hand-off views were not run on them.
* The hand-off views keep their own copy of the corner factors
  (``flow/handoff.mk``), with the same values as ``flow/settings/kit.tcl``.
* The trace compared whole paths on the released layouts only. On the
  rebuilt ones we compared the worst slacks of each level and mode.

On the integrated base
----------------------

The base and its ECOs were built again with spare cells and the revision
field on this flow (commit 81b98e4), and sign-off ran on each layout with the
groups that give the recorded figures (``--only design,bench,size,placement,
routing,power,slack,constrained,exceptions --record``). ``make signoff-slack``
read the flow's final reports against those runs (bound 0.156 ns, 2% of the
core period):

.. list-table::
   :header-rows: 1

   * - Level
     - Func setup, flow / sign-off
     - Func hold
     - Shift setup
     - Shift hold
   * - ``erne_head``
     - +0.629 / +0.629
     - +0.108 / +0.112
     - +0.748 / +0.832
     - +0.108 / +0.111
   * - ``erne_head_eco``
     - +0.628 / +0.628
     - +0.107 / +0.127
     - +0.747 / +0.840
     - +0.107 / +0.127
   * - ``erne_head_metal_eco``
     - +0.628 / +0.628
     - +0.107 / +0.127
     - +0.747 / +0.840
     - +0.107 / +0.127
   * - ``erne_top``
     - +0.301 / +0.302
     - +0.100 / +0.108
     - +20.961 / +21.118 (FAIL, 0.157 ns)
     - +0.102 / +0.108
   * - ``erne_top_eco``
     - -0.289 / -0.289
     - +0.113 / +0.115
     - +21.028 / +21.163
     - +0.113 / +0.115

Every figure lies within the bound except the top's shift-mode setup, where
the flow reads 0.157 ns below sign-off, 1 ps over. It is the shift-mode port
budget difference traced above: the flow is the stricter of the two, with 21 ns
of slack on a 50 ns shift period. The check stays as written and fails there.

Flat timing of the frozen hierarchy on this base, at the corner parasitics
(``make flat-timing``): func setup +0.301 ns at slow, hold +0.031 ns at fast.
The flat clock check passes ``clk_core`` (2.181 to 2.443 ns at slow, 0.262 ns
of spread) after the partitions' clock-pin delay went from 0.2 to 0.1 ns, and
fails ``clk_ring``, whose registers spread 0.365 ns at slow against 0.35 ns:
the partitions' ring registers arrive at 1.594 to 1.653 ns and the top's at
1.889 to 1.959 ns, which the top's ring balance (``clock_balance``, 0.3 ns)
puts late for shift mode.
