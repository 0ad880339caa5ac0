Hand-off views: crossings, corner parasitics and read-back
===========================================================

We read the hand-off views of all four databases as a chip team would and
compared them with sign-off. Every figure here comes from one run of
``make handoff``, ``make handoff-crossings``, ``make handoff-crossings-broken``
and ``make handoff-readback`` on the layouts of release 1.0 (commit 5f0eeb1,
DEF sha256 3ceb5c6c, bb48738d, f04c0d16 and 12059392), with the scripts of
commit a5fe601, against the sign-off runs of the release
(``build/signoff/LEVEL``). We call it the hand-off run below. ``make handoff``
took 10 min 52 s on three cores.

Crossing port paths
-------------------

The layout tool leaves out exceptions with ``-through`` or ``-to`` when it
writes a timing model, and in both levels those are the bounds and hold
exceptions between ``clk_ring`` and ``clk_core``. ``flow/handoff_crossings.tcl``
gives each direction a path group and lists the worst path to or from every
port in it, at slow and fast, for max and min delay.

The top has no port path between the two clocks. The partition has 22 at each
corner, all on the scan ports, because its SDC times every scan port against
both clocks while the stitching gives each chain one.

.. list-table::
   :header-rows: 1

   * - Database
     - Ring to core (max)
     - Core to ring (max)
     - Hold (min), either way
   * - ``erne_head``, ``erne_head_eco``
     - 11: ``scan_in[0]`` to ``[9]`` into the first flop of chains 0 to 9,
       ``scan_out[10]`` from the ring chain
     - 11: ``scan_in[10]`` into the ring chain, ``scan_out[0]`` to ``[9]``
     - 0
   * - ``erne_top``, ``erne_top_eco``
     - 0
     - 0
     - 0

From ``erne_head_crossings_source.txt`` at slow::

  slow max clk_ring -> clk_core: 11 port paths
    port_to_register scan_in[2] u_peak_engine.u_walk.peak_face[0]$_DFFE_PP0P_/SCD 0.890
    register_to_port u_ring_node.hold_data[1]$_DFFE_PP_/Q scan_out[10] 2.235
  slow max clk_core -> clk_ring: 11 port paths
    port_to_register scan_in[10] u_ring_reset.released$_DFF_PN0_/SCD 1.410
    register_to_port g_bank[0].u_bank.write_valid$_DFF_PP0_/Q scan_out[5] 2.731

The model is not the place for these exceptions. Its arcs on each scan port
name only the clock of the chain behind it (``scan_in[2]`` has setup and hold
against ``clk_core``, ``scan_out[10]`` its clock-to-output from ``clk_ring``),
and Liberty cannot hold a bound between two clocks. The shipped SDC
(``NAME_func.sdc``) carries both bounds and both hold exceptions as
``-from [get_clocks ...] -to [get_clocks ...]``. ``make handoff-crossings``
times the paths again with the shipped SDC in place of the level's own and
``scripts/check_crossings.py`` requires the same paths with the same slack.
It passed at all four databases (22, 22, 0 and 0 port paths at each corner).

The check was seen to fail on two bad inputs (``make
handoff-crossings-broken``). With the partition's shipped SDC less its bound
and hold exception from ``clk_ring`` to ``clk_core``, all 44 paths differed,
for example::

  FAIL slow max clk_ring clk_core: port_to_register scan_in[2] ...peak_face[0]$_DFFE_PP0P_/SCD
    slack 0.890 with the level's SDC, -4.296 with the shipped one
  FAIL fast min clk_ring clk_core: port_to_register scan_in[2] ...peak_face[0]$_DFFE_PP0P_/SCD
    appears with the shipped SDC only, slack 0.496

With the top's shipped SDC plus an input delay on ``ring_in_valid`` against
``clk_core``, two port paths into the ring node appeared that the top's own
SDC does not have.

Its first run failed on the partition too. That session read the SDC before
the parasitics, so the budgets' reference pins were chosen from unloaded
clock arrivals, and some scan-input paths of both partitions differed by
2 to 30 ps from the shipped SDC, whose reference pins were chosen with the
parasitics loaded. The script now reads the parasitics first, as the hand-off
step that writes the SDC does, and the run above passed.

Parasitics at the corners
-------------------------

Sign-off writes its three SPEF files into ``build/signoff/LEVEL/parasitics``.
We compared them net by net with ``scripts/spef_compare.py``.

.. list-table::
   :header-rows: 1

   * - Comparison, ratio over all nets
     - ``erne_head``
     - ``erne_top``
     - ``erne_head_eco``
     - ``erne_top_eco``
   * - sign-off slow over sign-off typical, C and R
     - 1.1200, 1.0000
     - 1.1200, 1.0000
     - 1.0000, 1.0000
     - 1.0000, 1.0000
   * - sign-off fast over sign-off typical, C and R
     - 0.8800, 1.0000
     - 0.8800, 1.0000
     - 1.0000, 1.0000
     - 1.0000, 1.0000
   * - release 1.0 typical view over sign-off typical, C and R
     - 1.0527, 0.9957
     - 1.0275, 0.9945
     - 1.0531, 0.9957
     - 1.0285, 0.9941
   * - OpenROAD's extraction of the DEF over sign-off typical, C and R
     - 1.0000, 1.0000
     - 1.0000, 1.0000
     - 1.0000, 1.0000
     - 1.0000, 1.0000

On the installed kit sign-off holds one extraction and scales only the
capacitance, every net by the same 1.12 at slow and 0.88 at fast, in the
files' ``*C_UNIT`` line. Resistance is not scaled. On the derived kit it reads
the derived rules, which carry 12% more capacitance on every layer, at all
three corners and scales nothing: its three files there are the same bytes.

The hand-off views used to come from the layout tool's own extractor. Against
sign-off's nominal extraction of the same layout it gave the partition 5.3%
more capacitance (median net 9%), split differently (ground 0.80, coupling
1.77 times sign-off's), and resistance within 0.5%. The rules and via
resistance are the same, since the most common resistor in both is the
20 ohm pin via and resistance agrees. The engine differs. OpenROAD's
``extract_parasitics`` with the flow's rules, run from the DEF
(``flow/extract.tcl``), gave sign-off's nominal file value for value at all
four databases.

``make handoff`` now extracts once with OpenROAD and writes the three views
with ``scripts/spef_corner.py``, which scales the capacitance by 1.12 and
0.88 at slow and fast on the installed kit and by 1 on the derived kit, and
says so in a comment line under ``*SPEF``. Each view now equals sign-off's
file of its corner on every net of all four databases. Each timing model is
written from its own corner's view, so the slow model is that of sign-off's
slow corner.

Read-back
---------

``make handoff-readback`` times each database at slow and fast, in both
modes, in a fresh OpenSTA session with only its hand-off netlist, SPEF and
SDC, the kit's Liberty (the derived kit for the ECO) and, at the top, the
partition's hand-off models (``flow/handoff_readback.tcl``). Every net that
drives a load had parasitics; the 128 drivers left out are the vote banks'
unused ``B_DOUT`` pins. ``scripts/handoff_readback.py`` compares setup at
slow and hold at fast with the sign-off run's figures of the same mode and
corner, and fails a difference over 0.156 ns (2% of the core period).

.. list-table::
   :header-rows: 1

   * - Database
     - Corner, check
     - Hand-off (ns)
     - Sign-off (ns)
     - Difference (ns)
     - With sign-off's cell Liberty (ns)
   * - ``erne_head``
     - slow, setup
     - +0.259
     - +0.306
     - -0.047
     - +0.306
   * - ``erne_head``
     - fast, hold
     - +0.118
     - +0.139
     - -0.021
     - +0.139
   * - ``erne_top``
     - slow, setup
     - +0.180
     - +0.385
     - **-0.205**
     - +0.385
   * - ``erne_top``
     - fast, hold
     - +0.111
     - +0.133
     - -0.022
     - +0.133
   * - ``erne_head_eco``
     - slow, setup
     - +0.165
     - +0.166
     - -0.001
     - not run
   * - ``erne_head_eco``
     - fast, hold
     - +0.128
     - +0.128
     - 0.000
     - not run
   * - ``erne_top_eco``
     - slow, setup
     - +0.326
     - +0.326
     - 0.000
     - not run
   * - ``erne_top_eco``
     - fast, hold
     - +0.117
     - +0.117
     - 0.000
     - not run

Each row is the worse of the two modes, as sign-off's figures are. By mode,
the partition's functional setup read +0.570 against +0.674 and the top's
+0.180 against +0.385. The top's worst path runs inside the top, from
``u_core.u_normalizer.head_index[1]`` to ``A_DIN[13]`` of the peak list, and
passes no partition pin.

The ECO databases agree to the picosecond. The frozen ones do not, and the
cause is the cell Liberty. Sign-off times the installed kit's databases with
the router platform's copy of the standard cells
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3 of 13 June 2025),
while the kit in ``$PDK_ROOT`` holds revision 0.1.4 of 4 November 2025, which
the layout flow and a chip team read. With the platform's files in place of
the kit's (``READBACK_CELL_LIBS``) the read-back gave sign-off's figures at
both frozen levels, to the picosecond for the worst setup and hold. The ECO's
sign-off names the derived kit's Liberty, which is derived from revision
0.1.4, so it already times what the views are read with.

The top's difference of -0.205 ns is over the 0.156 ns bar, so the read-back
check failed in this run. Its cause was not in the hand-off views, which time
as sign-off does once the same Liberty is read, but in the sign-off
configurations of the two frozen levels, which named no cell Liberty and so
got the platform's revision.

Fix and second read-back
------------------------

From commit e72e81b ``signoff/erne_head.toml`` and ``signoff/erne_top.toml``
name the installed kit's Liberty for each corner, as the ECO's configurations
name the derived kit's. Both levels were signed off again with ``--record``
(``runs/drc_decks.rst``): the partition at setup +0.259 ns and hold
+0.118 ns, the top at +0.180 ns and +0.111 ns, equal to this read-back.
The layouts are unchanged.

The release run of commit 1d44eba then ran ``make handoff``, ``make
handoff-crossings``, ``make handoff-crossings-broken`` and ``make
handoff-readback`` on its clean clone, against its own sign-off runs. All
passed. From ``build/handoff/readback/summary.txt``::

    database        corner mode   check   hand-off  sign-off difference
    erne_head       worst  both   setup      0.259     0.259     +0.000
    erne_head       worst  both   hold       0.118     0.118     -0.000
    erne_top        slow   shift  setup     20.574    20.624     -0.050
    erne_top        worst  both   setup      0.180     0.180     -0.000
    erne_top        worst  both   hold       0.111     0.111     -0.000
    erne_head_eco   worst  both   setup      0.165     0.166     -0.001
    erne_head_eco   worst  both   hold       0.128     0.128     +0.000
    erne_top_eco    slow   shift  setup     20.600    20.569     +0.031
    erne_top_eco    worst  both   setup      0.326     0.326     -0.000
    erne_top_eco    worst  both   hold       0.117     0.117     -0.000
    handoff readback: PASS, limit 0.156 ns

The tops' shift-mode setup, with over 20 ns of slack, is the only figure that
differs by more than a picosecond. We did not trace it.

Bad inputs
----------

The read-back check failed, as it should, on the views of release 1.0, whose
SDCs name the slow library in ``set_driving_cell``: both fast sessions of the
partition stopped with ``library 'sg13g2_stdcell_slow_1p08V_125C' not found``,
and the check reported the missing reports. ``make handoff`` now writes the
SDCs without that name. The crossing check's bad inputs are above.

What was not checked
--------------------

* The read-back with sign-off's Liberty was run for the frozen databases only.
  For the ECO it would replace the derived kit's cells and means nothing.
* The top's shift-mode setup at slow differs by -0.050 ns with either
  Liberty. Its slack is +20.6 ns of a 50 ns period, and the partition's
  models are of the functional mode only, so we did not trace it.
* No chip flow read the views, and the typical corner was not read back.
* The release run of commit 1d44eba rebuilt the views with these scripts
  (``runs/handoff_manifest.txt``).
