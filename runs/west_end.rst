The band's west end
===================

The top's kit-update ECO did not route on the layout of commit 1ed8a7d, and all
three attempts failed at the west end of the band (``runs/eco_top.rst``). The
top's clock spread miss sat there too: its latest registers were the peak
list's read registers, under the list. This record reads that region by layer,
compares the floorplan changes that we judged at global route, and gives the
layout that the top now uses.

The region
----------

The peak list (784.48 x 118.78 um) stands at the north edge of the band, from
x = 19.8 um, and closes Metal1 to Metal4 over its outline. The band is 177 um
high, so the list leaves 47 um of rows under it, where Metal3 and Metal5 run
east and west. Over the list only Metal5 does. Its 330 pins sit along its south
edge: 64 data inputs, 64 data outputs, 64 mask bits, 128 tied BIST inputs and
the address and control pins. Every data pin reaches the spine, 600 to
1,400 um east, where the peak collector and the normalizer stand. East of the
list the band also holds the merge unit's 1,536 entry registers.

The figures come from ``make west-end-usage`` (``scripts/route_usage.py``),
which counts the tracks of each layer that cross a line, the tracks that a
macro or supply shape closes, and the nets whose wires or guides cross it. A
net counts for the unit of the nearest named registers that it reaches through
unnamed cells, and a net on a list pin counts apart. Global routing's figures
count one track for each net whose guide covers a gcell of 7.2 um, so they
count the nets that only change layer there too. We ran no separate count for
the pose words and for scan: the settings' nets count as ``settings``, and no
net that only joins scan pins crosses any cut.

On the layout of commit 1ed8a7d (the placement and global route of that
commit, built again with the supply straps of commit f7b28a8), global routing
used the tracks across each cut as follows:

.. list-table::
   :header-rows: 1

   * - Cut
     - Metal3 open, used
     - Metal5 open, used
     - Nets (largest groups)
   * - x = 100 um, beside the list
     - 140, 67
     - 309, 66
     - 115 (normalizer 45, peak collector 33, merge 21, list pins 10)
   * - x = 400 um, beside the list
     - 140, 85
     - 309, 92
     - 158 (merge 77, peak collector 36, list pins 19, clock 17)
   * - x = 700 um, beside the list
     - 140, 105
     - 291, 143
     - 232 (merge 101, peak collector 85, clock 26, list pins 12)
   * - x = 900 um, east of the list
     - 423, 268
     - 354, 202
     - 409 (merge 245, peak collector 96, clock 51)
   * - x = 1,400 um, at the spine
     - 423, 245
     - 354, 246
     - 446 (merge 249, peak collector 130, clock 52)
   * - west channel, y = 1,008 um (Metal2, Metal4)
     - 41, 20
     - 41, 13
     - 25 (normalizer 18)

In the window x = 0 to 1,713.6 um, y = 986.4 to 1,296 um, 612 gcells of Metal2
and 639 of Metal3 were full. The band's rows west of the spine were filled to
80% east of the list and 85% under it (cell area over row area after routing),
against 69% in the band east of the spine and 61% in the spine. The first
global route overflowed by 11,644 tracks. The tightest place was over the
list's south edge at (403.2, 1108.8) um, and 11 tracks were still short at the
end of global routing, at the corner of the west channel and the band. The
normalizer's cells had spilled into that channel. A replacement 0.48 um wider
than each drive-1 cell finds no room in rows that full, so the ECO either moved
cells far or pushed its neighbours into the channel.

Floorplan changes judged at global route
----------------------------------------

Each change was laid out from the floorplan to global routing with nothing
else changed. The overflow is that of the first global route, and the
tightest place is the one that global routing reports at its end.

.. list-table::
   :header-rows: 1

   * - Change
     - First overflow
     - End of global routing
     - Tightest place
     - Result
   * - none (commit 1ed8a7d)
     - 11,644
     - 11 tracks short, closed by detailed routing
     - (403.2, 1108.8), 136%; 3.5% of the die over 100%
     - routes; setup +0.303 ns, hold +0.118 ns
   * - peak list against the spine, 40 um away
     - 12,925
     - closed
     - (1324.8, 1094.4), 153%; 4.2%
     - setup -0.376 ns at global route, stopped
   * - both lists against the spine
     - 33,044
     - overflow (GRT-0116)
     - (1324.8, 1108.8), 223%; 7.4%
     - not routed
   * - lists at the other ends (plane list west)
     - 40,569
     - overflow (GRT-0116)
     - (3024.0, 1008.0), 689%; 12.7%
     - not routed
   * - one free site right of each ``sg13g2_buf_1`` and ``sg13g2_inv_1``
     - 17,579
     - overflow after repair (GRT-0232)
     - (302.4, 1108.8), 147%; 6.5%
     - not routed
   * - band west of the spine at a placement density of 0.65, legalized
       with the partial blockage in place
     - 196,348
     - not run
     - (1382.4, 1008.0), 776%; 32.2%
     - the legalizer emptied the blockage
   * - band west of the spine at 0.9 in global placement
     - 13,743
     - 2 tracks short, closed by detailed routing
     - (1641.6, 1224.0), 142%; 3.7%
     - routes; setup +0.307 ns, hold +0.097 ns
   * - band west of the spine at 0.8 in global placement
     - 11,192
     - 4 tracks short, closed by detailed routing
     - (1641.6, 1267.2), 137%; 4.4%
     - routes; setup +0.409 ns, hold +0.093 ns, kept

Moving the lists made the data paths between them and the spine cross the
spine's busiest corners, and the padding added 17,000 um2 to rows that were
already full. The partial blockage over the band west of the spine, and over
the west channel beside it, keeps global placement at a lower density there.
It is taken out before legalization, which would otherwise empty it. The rows
west of the spine then hold 67% east of the list and 68% under it after
routing, and the spine takes the rest at 64%.

The new layout
--------------

``west_band_density`` is 0.8 in ``flow/settings/erne_top.tcl``. On this layout
global routing uses the tracks across each cut as follows (same window and
count as above):

.. list-table::
   :header-rows: 1

   * - Cut
     - Metal3 used, before and after
     - Metal5 used, before and after
     - Nets, before and after
   * - x = 100 um
     - 67, 44
     - 66, 35
     - 115, 78
   * - x = 400 um
     - 85, 58
     - 92, 68
     - 158, 124
   * - x = 700 um
     - 105, 103
     - 143, 115
     - 232, 204
   * - x = 900 um
     - 268, 238
     - 202, 194
     - 409, 371
   * - x = 1,400 um
     - 245, 189
     - 246, 190
     - 446, 338
   * - west channel (Metal2, Metal4)
     - 20, 2
     - 13, 1
     - 25, 3

Full gcells in the window fell from 612 to 580 on Metal2, 639 to 524 on
Metal3 and 620 to 545 on Metal4. The tightest place moved from the list's
south edge to the spine's corner with the band, at 137%. The list's east end
(x = 700 um) keeps most of its traffic, since the peak collector's write data
passes there.

With placement seed 3 and nothing else changed, the first global route
overflowed by 8,336 tracks, 4 were short at its end, detailed routing ended
with no violation, and setup and hold came out at +0.475 ns and +0.118 ns. The
margin therefore does not rest on seed 2.

The top's ``clk_core`` now reaches its 4,915 registers within 0.193 ns at the
slow corner (insertion 2.171 to 2.365 ns), against 0.288 ns before and the
plan's 0.25 ns. The list's read registers no longer wait on clock wires that
detour through full rows.

``runs/west_end_global.png`` shows global routing's usage in the window, one
panel a layer from Metal2 (top) to TopMetal1, blue to red from empty to full
and grey where a layer is closed. ``runs/west_end_global_before.png`` is the
same picture of the layout of commit 1ed8a7d, and ``runs/west_end_layout.png``
is the routed region.
