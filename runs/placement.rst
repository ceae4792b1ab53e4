Placement runs
==============

place-1: channel width and the feedthrough column
-------------------------------------------------

Trial floorplans with pin channels of eight global-route tiles (52.66 um) put
three channel mouths one track over the router's derated capacity. The
channels were widened to nine tiles (59.56 um), which costs 48 um of die
width. Before a soft blockage covered the feedthrough column, the placer
filled it with logic and the column overflowed by about 3,000 tracks; a
partial (density) blockage was read as a full one and left 3,546 taps
unplaced, so the blockage is a plain soft one between the two register
bands.

place-2: timing before repair
-----------------------------

With scan flops swapped in after linking and 16 chains stitched after global
placement, the worst setup slack at ss_100C_1v60 with 5% OCV and ideal clocks
was -0.54 ns (TNS -5.67 ns), against the target of -0.46 ns. The failing path
is the edge unit's four-sample window sum, mapped as a ripple of full adders::

  u_front.u_framer.beat_data[9] (sdfxtp_2)          0.76
  u_front.u_edge._10414_/COUT (fa_2)                 1.99
  u_front.u_edge._10435_/SUM (fa_1)                  7.39
  u_front.u_edge.quad_q[25][8]/D (sdfxtp_1)          9.03
  slack (VIOLATED)                                  -0.54

place-3: setup repair on placed wires
-------------------------------------

``repair_timing -setup`` after the first detailed placement resized 14,340
cells and rebuilt 1,372 cones of logic in 23 s. The worst slack went to
+0.49 ns with no failing endpoint.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - worst setup slack, ns
     - -0.54
     - +0.49
   * - total negative slack, ns
     - -5.67
     - 0.00
   * - cells after placement
     - 73,993
     - 74,504
   * - gcell edges over the derated capacity
     - 77 (84 tracks)
     - 31 (34 tracks)
   * - of those in pin channels
     - 1
     - 0

No gcell edge exceeds the raw capacity. The edges over the derated capacity
lie in the spine (17, horizontal) and the feedthrough column (6). The die is
3102.70 x 1933.92 um (6.000 mm2, aspect 1.604). Standard cells fill 43.6% of
the free area at the floorplan and 49.0% of the area beside the teeth after
placement, short of the 54% starting utilization, because the teeth and their
channels fix the die width and the aspect ratio then fixes the height.

The early sign-off on place-3 (early-1) passed lock, sdc (23 items),
constrained (19 items), exceptions and the tap rule. The floorplan check
passed all 52 items, and failed on a copy of the DEF with one scan input
disconnected (chain 13 broken).

Not run on these databases: clock tree, routing, hold at the fast corner,
extraction, IR drop.

place-4 to place-7: three floorplans at 54%
-------------------------------------------

The outline was derived again at 54% starting utilization on the frozen
netlist (0.778 mm2 of cells with scan flops), with the keep-outs that the
layout has: each row of teeth takes its band from the westmost channel to the
core's east edge, its edge gap and a spine-side halo of 5.44 um. The 40 um
strip is gone, the APB pins take the west end of the south edge and the bus
pins follow them, and the feedthrough column reaches 4 um past the bus on
each side (125.3 um). Three variants narrow the die in different ways. All
four runs used the netlist of commit 445d52b and 4 threads; commit 1cca5ed
holds the final scripts.

.. list-table::
   :header-rows: 1

   * - variant
     - a
     - b
     - c
   * - west of the first tooth
     - a channel of its own
     - the column serves as the channel
     - the column and three tiles
   * - channels, east end channel
     - 45.76 um (7 tiles), 45.76 um
     - 52.66 um (8 tiles), 52.66 um
     - 45.76 um, 31.96 um (5 tiles)
   * - die, um
     - 2996.44 x 1822.40
     - 2989.54 x 1822.40
     - 2955.04 x 1827.84
   * - area, aspect
     - 5.461 mm2, 1.644
     - 5.448 mm2, 1.640
     - 5.401 mm2, 1.617
   * - starting utilization (floorplan script)
     - 54.0%
     - 54.4%
     - 54.2%

place-4, the first pass with the flow as it was (met2 derated by 0.35),
overflowed everywhere. Gcell edges over the derated capacity, by region
(tracks over in brackets):

.. list-table::
   :header-rows: 1

   * - region
     - a
     - b
     - c
   * - feedthrough column, vertical
     - 931 (1,934)
     - 1,681 (3,678)
     - 445 (625)
   * - strip under the APB pins, vertical
     - 271 (466)
     - 497 (1,030)
     - 121 (152)
   * - channel mouths, vertical, north / south
     - 537 / 392
     - 124 / 179
     - 473 / 400
   * - spine, horizontal
     - 705 (1,014)
     - 695 (874)
     - 425 (514)
   * - worst setup slack before repair, ns
     - -0.77
     - -0.40
     - -0.89

The congestion map and the cells showed three causes. The placer filled the
strip under the APB pins with logic, whose wires then crossed the column, so
that strip is now blocked between the register stages like the column
(place-5). At every north mouth the vertical edges of the tile that holds the
teeth's spine face had 5 to 9 tracks where the neighbouring tiles had 16 to
18: the teeth stood with their top edge 0.8 to 1.5 um past a tile line in
both rows, and a tooth is exactly 99 tiles long, so the north row's spine
face lay in a mostly covered tile. The spine face now lies 0.8 to 1.5 um
inside the tile that it shares with the spine in both rows (place-6). Last,
met2's derating for pin access took a third of the channels' vertical
tracks, where no cell pins stand, and the 113 SRAM nets of a 45.76 um channel
need them. A global route of place-6's variant a with met2 derated by 0.1,
0.2, 0.25 and 0.35 had 131, 408, 989 and 1,549 edges over capacity, nearly
all the growth in the channels; the spine's vertical edges stayed under 30 in
each. met2 is therefore derated by 0.1, as met3 and met4 are (place-7).
Region adjustments that kept 0.35 in the spine alone were tried: the router
cut the vertical edges along each region's border to a third of their
tracks, which overflowed the tile rows at the borders, so they were dropped.

.. list-table::
   :header-rows: 1

   * - place-7, by region
     - a
     - b
     - c
   * - edges over the raw tracks (``make congestion-raw``)
     - none
     - none
     - none
   * - edges over the derated capacity
     - 183 (190 tracks)
     - 265 (284)
     - 371 (436)
   * - of those in the spine, horizontal
     - 160 (167)
     - 262 (280)
     - 369 (434)
   * - of those at the channel mouths
     - 23 (23)
     - 3 (4)
     - 1 (1)
   * - of those in the column
     - 0
     - 0
     - 0
   * - worst setup slack before repair, ns (TNS)
     - -0.21 (-1.77)
     - -0.14 (-1.05)
     - -0.31 (-2.43)
   * - worst setup slack after repair, ns
     - +0.26
     - +0.30
     - +0.34
   * - cells after placement
     - 71,209
     - 71,335
     - 72,281

The remaining overflow is one track on most edges, in the spine's west to
east traffic. Variant a has the fewest such edges and no column overflow, so
it is taken to the clock tree and routing. Variant b's column carried the
first tooth's 72 face nets beside the bus and was the worst column of
place-4 and place-6; variant c, with three tiles for them, was between the
two. Timing before repair varies by about 0.2 ns between placements of the
same floorplan, so the slacks do not rank the variants.

The floorplan check measures 54.4% starting utilization on variant a from the
floorplan's netlist and the rows that the layout has (its halo is measured
from the rows, so it reads slightly higher than the floorplan script), and
60.3% for the placed cells with the repair buffers. Not run on these
databases: clock tree, detailed routing, extraction, hold, IR drop.
