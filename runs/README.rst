Runs
====

One row for each run that decided something. Slack is in ns at the slow
corner for setup and the fast corner for hold; placement timing uses ideal
clocks, so its hold figure is not judged (hold is repaired after the clock
tree). Overflow is the trial global route's after placement, in tracks, and
for routed runs the route's own. Area is the placed standard-cell area, and for
routed runs the routed one.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - erne_head
     - f3a0e85
     - placement
     - 0 (+0.352)
     - 0
     - -0.588
     - 0
     - not run
     - 546,294
     - place_first.rst
   * - trial, spine 140 um
     - erne_top
     - f3a0e85
     - placement
     - -28 (trial)
     - not recorded
     - not recorded
     - about half the die
     - not run
     - 558,781 (85% of rows)
     - place_first.rst
   * - placement, LANES = 2
     - erne_head
     - 73574b5
     - placement
     - 0 (+0.351)
     - 0
     - -0.584
     - 4
     - not run
     - 515,620 (62.1%)
     - place_top.rst
   * - spine 140 um
     - erne_top
     - 73574b5
     - placement (stopped in global route)
     - not reached
     - not reached
     - not reached
     - 466,368
     - not run
     - 98.2% of rows after repair
     - place_top.rst
   * - spine 224 um
     - erne_top
     - e3ed4c9
     - placement
     - 0 (+0.920)
     - 0
     - -0.559
     - 99,551
     - not run
     - 553,751 (66.0%)
     - place_top.rst
   * - clock tree and route, first
     - erne_head
     - 5b3e1bb (earlier flow)
     - detailed route, sign-off timing
     - 0 (+0.526)
     - 0
     - +0.021
     - 0
     - 0
     - 542,241
     - route_head.rst
   * - clock tree and route, constant nets tied anew
     - erne_head
     - e131537
     - GDS and views, sign-off timing
     - 0 (+0.457)
     - 0
     - +0.101
     - 0
     - 0
     - 538,905 (65.7%)
     - route_head.rst
   * - whole sign-off
     - erne_head
     - 54f39c7
     - GDS, whole sign-off (SIGNOFF PASS with the mended configuration)
     - 0 (+0.502)
     - 0
     - +0.107
     - 0
     - 0
     - 538,080
     - signoff_head.rst
   * - placement around routed views
     - erne_top
     - 3c98da9
     - placement
     - -0.071
     - -0.284
     - -0.716 (ideal clocks)
     - 100,814
     - not run
     - about 554,000 (66%)
     - place_top.rst
   * - route, lists at the band's ends, spine 248 um
     - erne_top
     - 493d00c
     - detailed route and GDS
     - -0.120 (scan ports)
     - -0.459
     - +0.094
     - 0
     - 0
     - about 537,000
     - route_top.rst
   * - scan ports on their chain's clock
     - erne_top
     - 9204954
     - GDS, sign-off stopped in DRC
     - 0 (+0.625)
     - 0
     - +0.129
     - 0
     - 0
     - about 537,000
     - route_top.rst
   * - scan_en slew, shift hold stage
     - erne_head
     - f9c35a2
     - GDS and views, whole sign-off
     - 0 (+0.361)
     - 0
     - +0.121
     - 0
     - 0
     - 510,253 (62.2%)
     - signoff_head.rst
   * - scan_en slew, shift hold stage, reset budget
     - erne_top
     - 89d14f2
     - GDS, sign-off's slack and electrical groups
     - -0.245 (sign-off; flow +0.063)
     - -0.653 (sign-off)
     - +0.119
     - 2
     - 0
     - about 540,000
     - route_top.rst
   * - wires cut at 600 um
     - erne_top
     - eecb3c9
     - GDS, whole sign-off
     - -0.117 (sign-off; flow -0.163)
     - -0.554 (sign-off)
     - +0.144 (sign-off)
     - 0
     - 0
     - 536,681 placed (57.8%)
     - route_top.rst, signoff_top.rst
   * - merge unit's entry register, read registers under their lists, test pins' slew
     - erne_top
     - 599e34d
     - GDS, sign-off's slack, electrical and clocks groups
     - 0 (+0.356)
     - 0
     - +0.125
     - 0
     - 0
     - about 539,000
     - route_top.rst (run 18)
   * - kit's via resistance, scan_mode slew
     - erne_head
     - 794af3f
     - GDS and views, whole sign-off (SIGNOFF PASS)
     - 0 (+0.545; sign-off +0.340 in shift mode)
     - 0
     - +0.118 (sign-off +0.145)
     - 0
     - 0
     - 510,605 (62.3%)
     - signoff_head.rst
   * - ring registers at the core registers' arrival
     - erne_top
     - 794af3f
     - GDS, whole sign-off (SIGNOFF PASS), flat timing
     - 0 (+0.267; sign-off +0.269)
     - 0
     - +0.109 (sign-off +0.129)
     - 0
     - 0
     - about 539,000
     - route_top.rst (run 20), signoff_top.rst
   * - ring registers moved 0.3 ns, partitions' core pins 0.2 ns later
     - erne_top
     - ca37bf8
     - GDS, flat timing, whole sign-off (antenna failed)
     - 0 (+0.034)
     - 0
     - +0.108
     - 0
     - 0
     - 538,735 placed (58.0%)
     - route_top.rst (run 22), signoff_top.rst
   * - partition clock-spread repair
     - erne_head
     - 3b7e7e9 (layout unchanged to 1ed8a7d)
     - GDS, whole sign-off (SIGNOFF PASS)
     - 0 (+0.588; sign-off +0.306)
     - 0
     - +0.116 (sign-off +0.139)
     - 0
     - 0
     - 538,870 routed
     - signoff_head.rst, own_checks.rst
   * - collector change, seed 1
     - erne_top
     - a76b0de
     - global route (overflow)
     - 
     - 
     - 
     - overflow at the band's west end
     - 
     - 
     - route_top.rst (run 24)
   * - collector change, seed 2, post-route setup margin 0.3
     - erne_top
     - 1ed8a7d
     - GDS, whole sign-off, flat timing
     - 0 (+0.303)
     - 0
     - +0.118
     - 0
     - 0
     - 
     - route_top.rst (run 28), signoff_top.rst
   * - kit-update ECO, partition
     - erne_head_eco
     - a8a245a
     - GDS, whole sign-off (SIGNOFF PASS)
     - 0 (+0.431; sign-off +0.166)
     - 0
     - +0.126 (sign-off +0.128)
     - 0
     - 0
     - 548,090 routed
     - eco_head.rst
   * - kit-update ECO, top, three attempts
     - erne_top_eco
     - 1ed8a7d
     - routing (not closed)
     - 
     - 
     - 
     - 4,562 incremental; 298 full reroute
     - 431 (attempt 2)
     - 
     - eco_top.rst
   * - lists moved, padding of drive-1 cells (four layouts)
     - erne_top
     - 81377eb
     - global route
     - -0.376 (lists at the spine)
     - 
     - 
     - 12,925 to 40,569 first route
     - 
     - 
     - west_end.rst
   * - band west of the spine at 0.8 of the density
     - erne_top
     - c79c3f7
     - GDS, own checks
     - 0 (+0.409)
     - 0
     - +0.093
     - 11,192 first route, 4 at the end
     - 0
     - 
     - west_end.rst
   * - the same, placement seed 3
     - erne_top
     - c79c3f7
     - final
     - 0 (+0.475)
     - 0
     - +0.118
     - 8,336 first route, 4 at the end
     - 0
     - 
     - west_end.rst
   * - kit-update ECO, top, attempt 5
     - erne_top_eco
     - 78d3065
     - GDS
     - 0 (+0.223)
     - 0
     - +0.107
     - 0
     - 0
     - 626,467 (sign-off)
     - eco_top.rst
   * - kit-update ECO, top, attempt 6
     - erne_top_eco
     - 5f0eeb1
     - GDS
     - 0 (+0.202)
     - 0
     - +0.118
     - 0
     - 0
     - 626,489 (sign-off)
     - eco_top.rst
   * - release 1.0, make signoff --release, clean clone
     - all four
     - 5f0eeb1
     - sign-off
     - 0 (top +0.385, top ECO +0.326)
     - 0
     - +0.133, +0.117
     - 0
     - 0
     - 
     - release.rst
   * - whole deck, partitions side by side
     - erne_head, erne_head_eco
     - 47e0ba6
     - sign-off, extra DRC rules in
     - 0 (+0.306, +0.166)
     - 0
     - +0.139, +0.128
     - 
     - 0
     - 538,868 and 548,090 (sign-off)
     - drc_decks.rst
   * - top of commit 1497394 built again, DRC alone with no partition run, stopped
     - erne_top
     - 1497394
     - DRC, 4 extra decks unended after 42 min
     - 
     - 
     - 
     - 
     - not ended
     - 
     - drc_decks.rst
   * - top ECO, whole deck, record
     - erne_top_eco
     - f07335f
     - sign-off, extra DRC rules in
     - 0 (+0.326)
     - 0
     - +0.117
     - 
     - 0
     - 626,489 (sign-off)
     - drc_decks.rst
   * - partition on the kit's Liberty, whole deck, record
     - erne_head
     - f07335f
     - sign-off, extra DRC rules in
     - 0 (+0.259)
     - 0
     - +0.118
     - 
     - 0
     - 538,868 (sign-off)
     - drc_decks.rst
   * - top on the kit's Liberty, whole deck, record
     - erne_top
     - f07335f
     - sign-off, extra DRC rules in
     - 0 (+0.180)
     - 0
     - +0.111
     - 
     - 0
     - 608,399 (sign-off)
     - signoff_top.rst, drc_decks.rst
   * - timing trace of release 1.0.1, five ways
     - all four
     - aaa7951
     - routed, timed again on sign-off's files
     - top func +0.176 on sign-off's files (flow +0.409)
     - 
     - +0.111 (SDC alone)
     - 
     - 
     - 
     - timing_trace.rst
   * - rebuilt on sign-off's parasitics, sign-off timing only
     - erne_head
     - 7d33250
     - sign-off, timing group
     - 0 (+0.569 flow, +0.570 sign-off)
     - 0
     - +0.116 (+0.130 sign-off)
     - 
     - 0 (router)
     - 1,144,195 (design area, SRAMs in)
     - timing_trace.rst
   * - rebuilt on sign-off's parasitics, sign-off timing only
     - erne_top
     - 7d33250
     - sign-off, timing group; electrical failed (slew)
     - 0 (+0.374 flow, +0.374 sign-off)
     - 0
     - +0.121 (+0.121 sign-off)
     - 
     - 0 (router)
     - 6,596,701 (design area, macros in)
     - timing_trace.rst
   * - rebuilt on sign-off's parasitics, sign-off timing only
     - erne_head_eco
     - 7d33250
     - sign-off, timing group
     - 0 (+0.500 flow, +0.567 sign-off, shift)
     - 0
     - +0.113 (+0.144 sign-off)
     - 
     - 0 (router)
     - 1,153,224 (design area, SRAMs in)
     - timing_trace.rst
   * - rebuilt on sign-off's parasitics, sign-off timing only
     - erne_top_eco
     - 7d33250
     - sign-off, timing group; slack failed (func setup)
     - -0.142 flow, -0.140 sign-off
     - -0.142 (flow)
     - +0.119 (+0.112 sign-off)
     - 
     - 0 (router)
     - 6,616,103 (design area, macros in)
     - timing_trace.rst
   * - metal ECO, trial patch
     - erne_head, kit ECO layout
     - 41155a3
     - GDS, sign-off ``frozen`` group
     - 0 (+0.431)
     - 0
     - +0.126
     - not reported
     - 0
     - as the kit ECO
     - metal_eco.rst
   * - metal ECO, trial patch
     - erne_top, kit ECO layout
     - 41155a3
     - GDS, sign-off ``frozen`` group
     - 0 (+0.202)
     - 0
     - +0.118
     - not reported
     - 0
     - as the kit ECO
     - metal_eco.rst
   * - metal ECO, revision 1, scratch merge with the revision RTL and spares
     - erne_head_metal_eco
     - d75f6a6 with d04b0b9's engine, e678247, 49e971d
     - GDS, abstract; sign-off's logic groups, which pass with the ring
       node's fix as a scratch patch
     - 0 (+0.646)
     - 0
     - +0.113
     - not reported
     - 0
     - as its kit ECO
     - metal_eco.rst
   * - integrated base (spares, revision field, corner timing)
     - erne_head
     - 81b98e4
     - routed; sign-off record groups
     - 0 (+0.629 flow, +0.629 sign-off)
     - 0
     - +0.108 (+0.111 sign-off)
     - 2 over, none short
     - 0 (router)
     - 550,052
     - spares.rst
   * - integrated base (spares, revision field, corner timing)
     - erne_top
     - 81b98e4
     - routed; sign-off record groups
     - 0 (+0.301 flow, +0.302 sign-off)
     - 0
     - +0.100 (+0.108 sign-off)
     - 200 short
     - 0 (router)
     - 643,854
     - spares.rst
   * - kit-update ECO on the integrated base
     - erne_head_eco
     - 81b98e4
     - routed; sign-off record groups
     - 0 (+0.628 flow, +0.628 sign-off)
     - 0
     - +0.107 (+0.127 sign-off)
     - not recorded
     - 0 (router)
     - 558,799
     - release.rst
   * - kit-update ECO on the integrated base
     - erne_top_eco
     - 81b98e4
     - routed; setup missed
     - -0.289 (flow), -0.289 (sign-off)
     - -0.615
     - +0.113
     - not recorded
     - 0 (router)
     - not recorded
     - release.rst
   * - metal-only ECO, revision 1
     - erne_head_metal_eco
     - 81b98e4
     - routed; sign-off record groups
     - 0 (+0.628 flow, +0.628 sign-off)
     - 0
     - +0.107 (+0.127 sign-off)
     - not recorded
     - 0 (router)
     - 558,799
     - metal_eco.rst
   * - metal-only ECO, revision 1
     - erne_top_metal_eco
     - 81b98e4
     - routed; setup missed (as its start)
     - -0.289 (flow)
     - -0.615
     - +0.113
     - not recorded
     - 0 (router)
     - as its kit ECO
     - metal_eco.rst
   * - rebuilt base, ring node and Metal5 grid
     - erne_head
     - a4e70a0
     - routed; SIGNOFF PASS (release bars)
     - 0 (+0.576 flow, +0.576 sign-off)
     - 0
     - +0.118 (+0.118 sign-off)
     - 2 markers, none short
     - 0 (router), 0 (sign-off, extra rules too)
     - 549,215
     - base_rebuild.rst
   * - rebuilt base
     - erne_top
     - a4e70a0
     - routed; SIGNOFF PASS (release bars)
     - 0 (+0.347 flow, +0.349 sign-off)
     - 0
     - +0.111 (+0.127 sign-off)
     - 198 over the adjusted capacity, none short
     - 0 (router), 0 (sign-off, extra rules too)
     - 651,146
     - base_rebuild.rst
   * - kit-update ECO, own corner wires
     - erne_head_eco
     - 2221223
     - routed; SIGNOFF PASS (release bars)
     - 0 (+0.571 flow, +0.571 sign-off)
     - 0
     - +0.102 (+0.123 sign-off)
     - not recorded
     - 0 (router), 0 (sign-off, extra rules too)
     - 557,890
     - base_rebuild.rst
   * - kit-update ECO, old clock pin target
     - erne_top_eco
     - 007a61c
     - stopped at the partitions' clock pins (1.076 ns against 1.044 ns)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - base_rebuild.rst
   * - kit-update ECO, repair with the wire length limit
     - erne_top_eco
     - 5c4ee0a
     - detailed route, stopped
     - -0.255 (flow)
     - -1.715
     - +0.114
     - 1,441 over the adjusted capacity, none short
     - 0 (router)
     - not recorded
     - base_rebuild.rst
   * - kit-update ECO, slew and capacitance repair
     - erne_top_eco
     - 498d026
     - routed; sign-off's electrical check fails (one pin at 1.107 ns slew)
     - 0 (+0.341 flow, +0.343 sign-off)
     - 0
     - +0.133 (+0.133 sign-off)
     - not recorded
     - 0 (router)
     - 668,115
     - base_rebuild.rst
   * - kit-update ECO, slew rounds on the routed wires
     - erne_top_eco
     - 8e51999
     - routed; sign-off fails only its rerouted-net bound (24,024 against 21,611)
     - 0 (+0.341 flow, +0.343 sign-off)
     - 0
     - +0.133 (+0.133 sign-off)
     - not recorded
     - 0 (router)
     - 668,144
     - base_rebuild.rst
   * - metal-only ECO, revision 1 alone
     - erne_head_metal_eco
     - 346d948
     - routed; SIGNOFF PASS (release bars)
     - 0 (+0.571 flow, +0.571 sign-off)
     - 0
     - +0.102 (+0.123 sign-off)
     - not recorded
     - 0 (router), 0 (sign-off, extra rules too)
     - 557,890
     - base_rebuild.rst
   * - metal-only ECO, revision 1 alone
     - erne_top_metal_eco
     - 8e51999
     - routed; SIGNOFF PASS (release bars)
     - 0 (+0.341 flow, +0.343 sign-off)
     - 0
     - +0.133 (+0.133 sign-off)
     - not recorded
     - 0 (router)
     - 668,144
     - base_rebuild.rst
