Design review
=============

The plan was reviewed before any design work by working concrete cases through
it against the requirements: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every finding was fixed in the plan before the RTL was
written. Bench runs are named by their plusargs (``+test=NAME``), model tests by
their names in ``tests/model/test_model.py``, and unit benches by their folder
under ``tests/units``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A non-voting pixel (offset of 4,000 mm or more) still took a bank slot,
       so a line with 140 split pairs and one such pair took 1,101 cycles, and a
       line of far background up to 1,920.
     - serious
     - A pair takes 0, 1 or 2 slots by its voting pixels and whether their
       words differ.
     - ``+test=workload`` (far pixels in lines of 140 splits, ``line_cycles``
       at most 1,100); ``test_line_cycles``, ``test_one_and_no_voting_pixel``
   * - DR-2
     - A point at row 3.8 of face 1 put 0.3 of its vote into row 4, which
       belongs to the other half face, at least 70 degrees away.
     - serious
     - The footprint is clamped inside its half face. Both halves start on an
       even row, so each bank still gets one word.
     - ``test_half_face_edges``; ``+test=scenes``
   * - DR-3
     - After power-up, a core reset in mid-frame or scan test, the banks held
       random or partial counts and the next frame reported false peaks. An
       empty FIFO also raised ``hd_ready`` during reset.
     - serious
     - Every ready is a register that resets to 0. A 480-cycle clear runs after
       every core reset before ``hd_ready`` rises, and pairs are dropped up to
       the next ``hd_last``.
     - ``+test=resets`` (reset in mid-frame, access in the first cycle after);
       ``test_frame_after_reset_is_dropped``, ``test_clear``; the four-state
       simulation
   * - DR-4
     - Weights formed as products of two 8-bit fractions made a vote 65,536
       counts, so a count saturated after 65,536 votes (34 lines of a floor)
       and shifted the centroid by up to half a cell.
     - serious
     - Weights are rounded to 8 bits and sum to 256, so a 32-bit count holds
       16.7 million votes.
     - ``test_accumulate_and_saturate``; ``tests/units/bank`` (saturation at
       2^32 - 1); ``+test=backpressure`` (strength saturation)
   * - DR-5
     - Folding by negating the whole normal kept the unsigned offset, so floor
       pixels with z noise above 0 voted for a ceiling at the same distance.
     - serious
     - The fold reflects the normal in the image plane (z to -z) and keeps x, y
       and the offset. Clamping z to 0 was not taken, because it piles such
       normals onto one row.
     - ``test_fold_of_z``; ``+test=scenes`` (floor and walls with z noise of
       both signs)
   * - DR-6
     - A head that stopped mid-frame, a frame shorter than the top's merge, or
       a stalled plane stream made the top wait for ever or overwrite unmerged
       peaks, and then all four heads stopped.
     - serious
     - Peaks are written to the peak list on arrival. A collected flag holds
       only that head's ``pk_ready`` until its region is read, and the
       head-enable mask acts at once.
     - ``+test=heads`` (silent head, disabled over the ring);
       ``+test=frame_end`` (one-line frame); ``+test=backpressure`` (long
       ``pl_tready`` stall)
   * - DR-7
     - A rotation takes twelve ring writes (at least 1,840 core cycles), and a
       frame starting among them was rotated by a torn matrix. A ring reset
       during the holding register's capture applied a mixed word.
     - serious
     - Shadow registers with a commit applied at the next frame boundary. The
       holding register's data have no reset, only its request flop has one.
     - ``+test=ring`` (frame start during a twelve-write update);
       ``+test=reset_sweep`` (ring reset in each cycle of a transfer)
   * - DR-8
     - A core reset alone silently restored the default settings, and a ring
       write during it was lost or overwrote the previous one.
     - serious
     - A core reset restores the defaults and sets a sticky status bit. The
       node refuses and reports writes while its core is in reset or busy.
     - ``+test=ring`` (core reset with settings loaded, status read back);
       ``+test=resets`` (writes during the reset)
   * - DR-9
     - The cell table summed to 33,500 a partition (151,000 in all) against a
       band sized for 30,000, and a credit FIFO behind free-running lanes needed
       about 2,000 flops that no budget held.
     - serious
     - The budget was summed again to 30,000. Lanes stall through their clock
       gates behind a two-entry skid buffer, and units are budgeted in um2 as
       well as cells.
     - first synthesis, cells and um2 per unit in ``runs/``
   * - DR-10
     - A 60 um spine gave 268 vertical pin tracks against 293 to 360 south-edge
       pins and about 420 vertical nets, and had no room for the top's logic.
     - serious
     - The spine is about 140 um. The partitions' scan pins moved to their head
       side, and the specification keeps a spine track and pin budget.
     - floorplan run and ``scripts/check_floorplan.py``; global-route
       overflow of the top in ``runs/``
   * - DR-11
     - Negating a Q1.15 component of -1.0 overflowed back to -1.0.
     - minor
     - No longer arises, because the fold negates only a positive z.
     - ``test_minus_one_x``, ``test_plus_one_x``,
       ``test_minus_one_on_two_axes``; ``+test=scenes``
   * - DR-12
     - A core reset in mid-stream cut a plane frame without ``pl_tlast``, and
       the receiver joined it to the next frame.
     - minor
     - Each frame starts with a header beat carrying a fixed marker, the frame
       number, the plane count and the drop count.
     - ``+test=resets`` (plane stream cut by a core reset, next frame
       recognized by its header)
   * - DR-13
     - Up to 256 peaks can leave more than 64 distinct planes, and no rule said
       which the plane list keeps.
     - minor
     - The list keeps the 64 strongest planes and counts the dropped ones in
       the header.
     - ``+test=backpressure`` (more than 64 planes over four heads)
   * - DR-14
     - Ties "by lower address" did not decide between cells of different
       banks, which share word addresses.
     - minor
     - Ties go to the lower linear cell index (bin, face, row, column).
     - ``test_tie_rule``, ``test_tie_across_bins_and_seam``; ``+test=scenes``
   * - DR-15
     - The plan gave 3.9 ns inside the block to every port, but the
       pass-through has only 3.47 ns.
     - minor
     - Each interface's inside budget is stated separately.
     - placed timing of the ``pt_*`` ports at the top; ``+test=pass_through``
       for the three-cycle latency
   * - DR-16
     - One shared multiplier took 12 cycles a peak against one peak every 3
       cycles from four partitions, which stalled them inside their frame end.
     - minor
     - Rotation moved into the top's frame work on a three-multiplier unit,
       worst case about 18,000 cycles.
     - ``+test=frame_end`` (64 peaks from every head, ``frame_end_cycles`` and
       ``frame_work_cycles``)

The bank's read path was worked through again in the same review: 6.62 ns clock
to data at a realistic slew and load, 6.96 ns with derate, leaves about 0.3 ns,
to which the early macro clock adds about 0.4 ns. The three-deep forwarding, the
six reads a step of the peak walk and the pin sides of the four partition
orientations were checked and held.

Second review
-------------

A second reading of the plan found five more cases. Each held for the plan, and
each was settled in *Erne-PDE interface* before the units concerned were
written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - Case
     - Failing case
     - Settled by
     - Covered by
   * - 1
     - Rounding the three bilinear weights separately can make the fourth 256
       minus 257, that is -1, which added to an empty cell gives 2^32 - 1 and a
       full-scale false peak. It happens whenever the two fractions multiply to
       128.
     - Only the corner product is rounded (``p11``). The weights are ``p11``,
       ``fu - p11``, ``fv - p11`` and ``256 - fu - fv + p11`` in nine bits, never
       negative and always 256 in sum (Votes, step 7).
     - ``test_weights_never_negative``, ``test_p11_rounding``;
       ``tests/units/front`` (every slot against the vote arithmetic)
   * - 2
     - After a core reset, one head drops the rest of frame 8 while another
       drops the end of frame 7, and the top then merges frames one apart for
       ever, since nothing on the ports names the frame.
     - Each head stream carries ``hd_frame``, read with the pair that has
       ``hd_last``. The trailer carries it to the top, which merges only
       regions of one frame number and discards older ones (The top, Frame
       start).
     - ``+test=resets`` (head 0 votes frame 7 first while heads 1 to 3 vote
       frame 6, and only frame 7 is merged)
   * - 3
     - A head disabled after its peaks were collected kept its region, so when
       enabled again hundreds of frames later its stale planes were merged into
       the current frame.
     - Clearing a head's enable bit clears its collected flag and region. While
       disabled its records are taken and discarded, and after it is enabled
       again the top discards up to the next trailer (The top, Head enable).
     - ``+test=heads`` (head 2 disabled once collected, heads 2 and 3 enabled
       again)
   * - 4
     - Shadow writes accepted between a commit and the frame boundary that
       applies it mixed two rotation sets into one active matrix.
     - While a commit is pending, writes to shadowed registers are refused with
       status 3. ``STATUS``, ``COMMIT`` and ``HEAD_ENABLE`` are still taken, so a
       silent head can be disabled (Registers, Commit).
     - ``+test=ring`` (shadow writes refused while a commit is pending)
   * - 5
     - No unit turned a cube-face peak into the unit normal that rotation and
       merging need. A peak at face position (0.9, 0.9) has length 1.62, which
       overflows Q1.15 after rotation and lets a 5 degree merge limit accept
       planes 67 degrees apart.
     - A peak record carries face, half, refined position, offset and strength
       (Peak records). The top normalizes each peak to a Q1.15 unit vector
       before rotation, while the previous peak is merged (The top, Normal).
     - ``tests/units/top``; ``+test=scenes``, ``+test=frame_end``

Review of the design as built
-----------------------------

The architecture was worked through once more on the design as built, at the
RTL freeze. Three cases came out. The serious one changed the top's peak
collector, which reopened the freeze for the top alone. A fourth came from the
top's kit-update ECO and changed the top's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``HEAD_ENABLE`` going from 0xB to 0xF while the heads run in phase,
       head 2 is enabled between the others' frame-9 trailers and discards
       until its own next trailer. The frame start waited for every enabled
       head, head 2 included, so heads 0, 1 and 3 found ``pk_ready`` low at
       the next frame and held their ``hN_ready`` low for about T + 29,000
       cycles against the 40,000-cycle bound, and frames 9 and 10 gave no
       plane frame.
     - serious
     - A head that is still discarding no longer holds the frame start back,
       and the trailer that ends its discard marks its region collected and
       empty with that trailer's frame number (The top, Head enable).
     - ``+test=head_reenable`` (failed on the frozen RTL with ready low about
       62,700 cycles); ``tests/units/top``
   * - 2
     - The frame-work budget counted six merge slots a peak and a plane
       stream at one beat a cycle, for 18,027 cycles and a 10% margin. The
       merge takes seven slots, the stream sends a beat every two cycles, and
       below 35 list entries the normalizer's 42 cycles a peak set the pace.
     - minor
     - The specification now counts about 18,355 cycles for a full list (8%
       inside 20,000) and 16,903 for 256 distinct peaks (The top). No design
       change was needed.
     - ``tests/units/top`` (16,906 cycles, and 18,356 with the list forced
       full); ``+test=frame_end`` (16,903)
   * - 3
     - The floorplan and scan figures were those of the plan: a die of 2,950
       x 2,280 um from a 140 um spine, 42% utilization at the top, spine pins
       counted on 140 um of tracks, and 12 + 9 scan chains with 57 ports.
     - minor
     - The specification now derives the outline as built (3,070.08 x 2,279.34
       um, 6.998 mm2) from the 248.40 um spine, gives the top's 58.0%, counts
       307 south-edge pins against 1,034 Metal2 and Metal4 tracks, and 11 + 11
       chains with 55 ports (Floorplan, Scan). No design change was needed.
     - ``make check-top``; ``make scan-shift-top`` (55 chains)
   * - 4
     - The kit-update ECO of the top overflowed at the band's west end in
       every attempt. The band's rows west of the spine were 80% full east of
       the peak list and 85% under it after routing, so a wider replacement
       found no room there, and the list's read registers arrived 0.288 ns
       after the earliest of the top's registers.
     - serious
     - A partial blockage holds global placement west of the spine to 0.8 of
       the placement density (Floorplan). The rows come out 67% and 68% full,
       the ECO routes, and ``clk_core`` spreads 0.193 ns.
     - ``make west-end-usage`` and ``runs/west_end.rst``; ``make eco-top``
       and the ``erne_top_eco`` sign-off run

Review of release 1.0
---------------------

Release 1.0 (commit 5f0eeb1) was read again as a chip integrator would take
it. Five cases came out, none in the RTL or the layouts. The table gives each
with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's extra DRC rules (latch-up, slots and the other maximum
       rules) were not checked on the released tops. A release run over
       10,000 cells leaves them out, the new top's only whole run lost three
       of its six extra decks, and the top ECO's never ran. The record blamed
       large Metal1 polygons that the flow's GDS does not hold.
     - serious
     - The cause was found in the decks' logs, the kernel log and the checked
       GDS (``runs/drc_decks.rst``). That run started before the
       partitions' runs existed, so sign-off drew the four partitions into
       the top's checked GDS, and beside the top ECO's run the kernel killed
       three decks for want of memory.
       The large polygons are the SRAMs' metal, which sign-off merges into its
       own copy of the GDS. Each level was run whole, each top alone after
       its partition's run. Every deck ended clean at all four levels.
     - whole sign-off runs of all four levels (``runs/drc_decks.rst``)
   * - 2
     - The specification said that the routed top has no global-route
       overflow, while its first global route overflows by 11,192 tracks and
       ends 4 tracks short at the spine's corner with the band.
     - minor
     - The specification, the README and the integration notes state the
       global route as run.
     - ``runs/west_end.rst``
   * - 3
     - The top ECO's row in ``runs/signoff.csv`` held the figures of ECO
       attempt 5, not of the released layout.
     - minor
     - The row is written again by a whole run of the released layout.
     - the whole ``erne_top_eco`` run with ``--record``
   * - 4
     - The timing models leave out exceptions with ``-through`` or ``-to``,
       which are the bounds between ``clk_ring`` and ``clk_core``. The
       partition has 22 port paths between the two clocks at each corner, all
       on scan ports.
     - minor
     - Liberty cannot bound a path between two clocks, so the shipped SDC
       carries the bounds and hold exceptions. A check times the port paths
       with the shipped SDC and with the level's own, and requires the same
       paths and slack.
     - ``make handoff-crossings``, seen to fail on two bad SDCs
       (``runs/handoff_views.rst``)
   * - 5
     - The three SPEF views held one nominal extraction, by another
       extractor than sign-off's, while sign-off times capacitance 12% above
       and below nominal at slow and fast. Read back with the kit's Liberty,
       the top's setup slack came out 0.205 ns below sign-off's, over 2% of
       the period, because sign-off of the frozen levels timed the router
       platform's older cell Liberty (revision 0.1.3) and not the installed
       kit's (0.1.4), which the layout and the chip use.
     - minor
     - The views are extracted as sign-off extracts and scaled as it scales,
       and each model is written from its corner's view. Sign-off of the
       frozen levels names the installed kit's Liberty, and both levels were
       signed off again: setup +0.259 ns and +0.180 ns, hold +0.118 ns and
       +0.111 ns at the partition and the top.
     - ``make handoff-readback`` (``runs/handoff_views.rst``); the whole runs
       of ``erne_head`` and ``erne_top`` with ``--record``

Review of release 1.0.1
-----------------------

Release 1.0.1 (commit 1d44eba) was read again as the base of a metal-only
revision. The RTL of both levels was held against *Erne-PDE interface* and
this specification in ordinary operation, at limits and errors, and across
resets and mode changes: the ring protocol and its status codes, commit and
shadow registers, head enable, resets while work is in progress, saturation,
backpressure, frame boundaries, the pass-through and the counters at their
limits. A suspected case was taken as a fault only once the simulator had
shown it. Each fault is fixed in the RTL, the flow or the configurations of
the base levels, and revision 1 differs from revision 0 only in
``REVISION``. The later rows come from reading the layouts and the sign-off
configurations of release 1.1 against the requirement in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The layout flow's own timing, which every repair works against and
       which alone times paths between the levels (flat timing), read 0.23 to
       0.33 ns more setup slack than sign-off at three of the four levels
       (partition +0.588 against +0.259 ns, top +0.409 against +0.180,
       partition ECO +0.431 against +0.166), and the top ECO 0.12 ns less.
       The routed and flat timing read one nominal extraction of the layout
       tool for both corners, where sign-off times slow with maximum and fast
       with minimum RC.
     - serious
     - The difference was traced path by path to its causes. The flow now
       times what sign-off times from placement through the flat check: the
       same cell Liberty, sign-off's extractor scaled per corner as sign-off
       scales it, and the SDC read after the parasitics. No constraint was
       made kinder.
     - ``runs/timing_trace.rst``; ``make signoff-slack`` on every level and
       mode, within 2% of the period of sign-off's figures
   * - RV-2
     - The base layers held no spare cells, so any change after masks needed
       every layer, and the top's global route ended 4 tracks short at the
       spine's corner with the band, where a later metal change would route.
     - serious
     - Spare groups on a lattice over each level's band and the top's spine,
       found by query from the floorplan, every register within 150 um of a
       group, and routing room kept around them. A metal-only ECO on the
       kit-updated databases sets ``REVISION`` from spares.
     - ``runs/spares.rst``, ``runs/metal_eco.rst``; sign-off's ``frozen``
       check with ``base_layers`` on ``erne_head_metal_eco`` and
       ``erne_top_metal_eco``
   * - RV-3
     - The ring's ``ID`` registers are constants with no revision, so
       software cannot tell a part changed in metal from the base part.
     - minor
     - A read-only ``REVISION`` register at each level (partition 0x04, top
       0x06) whose bits come from tie cells kept through synthesis and
       layout. The base reads 0 and the metal-only ECO sets 1.
     - the bench's ``ring`` run on revision 0 and 1, and sign-off's gate-level
       simulation of the ECO'd netlists (``runs/revision_bench.rst``)
   * - RV-4
     - The two surviving top mutants (``mutant=top:bank_write_clock_edge``,
       ``mutant=top:merge_clock_gate_open``) change clocks that no port
       shows, and no assertion on the macro's clock phase or the gate's
       enable had been tried.
     - minor
     - An RTL assertion beside each clock: a bank's port-B clock in phase
       with port A, and the merge unit's gate closed outside frame work. Each
       fails on its mutant made by hand. Sign-off's mutant runs read the RTL
       without assertions, so both rows stay in ``tb/pending`` with that
       reason.
     - ``scripts/clock_assertions.sh``; sign-off's mutant check on the top
       (``runs/mutants_top.rst``)
   * - RV-5
     - A read request that a node has taken with status 1 is dropped when the
       core enters reset before the node has copied the answer. The next
       fetch then returns, with status 1, the read data of the request before
       it in bytes 2 to 5 at ``ring_out_data``, so a read of ``STATUS``
       across a core reset can show ``ID``, or ``STATUS`` from before the
       reset with ``core_reset`` clear.
     - minor
     - The node keeps a read's ``request`` through a core reset, and the core
       answers it after the reset. A fetch returns status 2 while the core is
       in reset and 3 until the answer is in. A write's request is still
       dropped. Both revisions carry the fix, so the base databases answer
       the read (*Erne-PDE interface*, Configuration ring).
     - the bench test ``read_reset`` (``+also=read_reset`` after the
       pass-through run of every design), which reads ``STATUS`` of nodes 0
       and 4 across a core reset at each phase of the transfer with ``ID`` in
       the read data beforehand; ``make bench-read-reset-broken`` sees it fail
       on a copy of the RTL patched back to the drop
       (``runs/ring_reset_bench.rst``)
   * - RV-6
     - The ring node's view of the core reset came from a reset synchronizer
       on ``clk_ring`` cleared by the ``rst_core_n`` pin, so its fall reached
       the node's status logic at any moment of the ring cycle. With a
       packet's header decided at node 4 in the ring cycle in which the pin
       falls, late in that cycle, the fall reaches the node's acceptance
       flops before the ring edge and the host's capture of
       ``ring_out_data[2:1]`` after it. The node does not take a fetch while
       the host reads status 1 and its own filler bytes as the register's
       value, and the status bits can be caught between 01 and 10.
     - serious
     - The core domain's synchronized reset reaches the node through a
       two-flop synchronizer on ``clk_ring`` at both levels, so the status
       and the acceptance flops change only at ring edges. The crossing
       entries of every level name the synchronizer.
     - a bench monitor in every run, which fails when the top's ring outputs
       change outside 10 ns after a ``clk_ring`` edge, and the bench test
       ``core_reset_ring``; ``make bench-core-ready-broken`` sees the
       monitor fail on a copy of the RTL with the old synchronizer
       (``runs/ring_reset_bench.rst``); sign-off's crossing check at every
       level. The top's own node feeds partition 0's input flops, which no
       port shows, so only the crossing check covers that half.
   * - RV-7
     - The kit-update ECO levels gave every corner the one derived rules
       file (nominal capacitance times 1.12), so sign-off and the flow timed
       the updated kit's slow corner with the installed kit's slow wires
       (1.12 where the update has 1.12 x 1.12 = 1.2544) and its fast corner
       with 1.12 where the update has 0.9856, which flatters hold.
     - serious
     - Each ECO level's corner reads its own derived rules (1.2544, 1.12 and
       0.9856 times nominal capacitance on Metal1 to TopMetal1), and the flow
       scales the derived nominal rules as it scales the installed kit's.
       The ECO levels are repaired and signed off on them; the top's kit
       ECO misses only its own rerouted-net bound (``tb/pending``).
     - ``make kit-corners`` (with ``kit-corners-broken`` on the old
       configurations) and ``make kit-eco-rcx``, in CI; ``runs/kit_update.rst``
   * - RV-8
     - The partition's grid had Metal5 straps over the banks only, where the
       requirement puts the partition's grid on Metal5 and TopMetal1 and the
       specification describes Metal5 straps across the partition.
     - minor
     - 1 um Metal5 straps, one of each net every 52.92 um, across the logic
       between the rails, joined to TopMetal1 (specification, Power and
       layers).
     - the floorplan check (``make check-head``), which fails unless each
       net's straps cross the band at most one pitch apart, and
       ``make check-grid-broken``, in CI
