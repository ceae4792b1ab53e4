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

rtl-place-1 to rtl-place-4: adder chains of the front end
---------------------------------------------------------

rtl-place-1 ran synthesis, floorplan, grid and placement on commit 78ebcc8, whose
RTL and netlist are those of the frozen layout (59,527 cells). Before setup
repair the worst slack was -0.96 ns (TNS -5.80 ns) on 24 endpoints::

  worst slack max -0.96
  tns max -5.80
  u_front.u_shadow.line_sum[16]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)    8.03    8.99   -0.96 (VIOLATED)
  u_front.u_framer.frame_shadow_end[8]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)    8.63    8.83   -0.20 (VIOLATED)
  u_front.u_edge.quad_q[9][9]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)    8.50    8.65   -0.15 (VIOLATED)
  u_regfile.frames[15]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)    8.57    8.70   -0.13 (VIOLATED)

Only two of the 24 endpoints lie in the edge unit's window sums. Eight are
in the shadow detector (seven bits of ``line_sum``), five in the framer's
copy of the shadow window end, five in the argmin tree, two in the
traceback's credit count and two in the register file's event counters,
reached from the APB address under the one-period bound of the crossing.

The worst path starts at the shadow detector's ``half_q`` and adds both
half sums and the line sum in one cycle. The three-input add becomes a row
of full adders and an 18-bit carry chain, which arrives at 8.99 ns, and the
scan flop with enable at its end needs 0.95 ns of setup::

  u_front.u_shadow.half_q[0][1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)     0.96
  u_front.u_shadow._0774_/SUM (sky130_fd_sc_hd__fa_1)                      2.70
  u_front.u_shadow._0818_/COUT (sky130_fd_sc_hd__fa_2)                     7.50
  u_front.u_shadow.line_sum[16]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   8.99
  slack (VIOLATED)                                                        -0.96

The edge unit's path to ``quad_q`` adds two samples and then two pair sums
in the same cycle, a ripple of seven full adders at 0.77 to 0.95 ns each
from ``window_current`` (or from the framer's beat register for the last
seven quads). The counters of the register file decoded the APB address
before their 16-bit increment.

Three changes of the RTL followed, each in a commit of its own:

* The edge unit registers the 30 pair sums of the window (``pair_q``), so
  the four-sample sums add two registers. This costs 270 flops and one
  cycle (7823def).
* The shadow detector adds its two half sums into a registered beat sum
  (``whole_q``), and the line sum then adds one operand. The threshold is
  copied one stage later, so the last line of a frame is still compared
  with its own threshold (286d30d).
* The register file's counters take the clear after the increment, which
  gives the same result and leaves the address decode out of the carry
  chain (d79add5).

rtl-place-2 ran the first two changes alone: -0.36 ns and TNS -2.20 ns on 18
endpoints, the worst being the counter ``dropped[14]`` at -0.36 ns. rtl-place-3
tried two 17-bit accumulators, one for each half, added once the line had
ended. That RTL was not committed, because it was worse: -0.62 ns (TNS
-8.78 ns) on 68 endpoints, 0.95 ns of setup again at each accumulator's
enabled scan flop and -0.43 ns on the final add. rtl-place-4 ran commit d79add5
and gave the same figures as a first run of the same RTL::

  worst slack max -0.23
  tns max -3.30
  u_search.u_forward_array.g_lane[36].u_lane.g_quad[0].base_q[8]$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_1)    8.48    8.71   -0.23 (VIOLATED)
  u_front.u_shadow.whole_q[11]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)    8.51    8.67   -0.16 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - rtl-place-1
     - rtl-place-4
   * - worst setup slack before repair, ns
     - -0.96
     - -0.23
   * - total negative slack before repair, ns
     - -5.80
     - -3.30
   * - failing endpoints before repair
     - 24
     - 41
   * - of those in the framer, edge unit and shadow detector
     - 15 (worst -0.96)
     - 4 (worst -0.16)
   * - of those in the forward array
     - 0 (worst +0.10)
     - 36 (worst -0.23)
   * - of those in the argmin, traceback and register file
     - 9 (worst -0.13)
     - 1 (worst -0.01)
   * - worst setup slack after repair, ns
     - +0.45
     - +0.23
   * - synthesized cells, flops
     - 59,527, 17,913
     - 59,466, 18,218
   * - standard-cell area at the floorplan
     - 778,094 um2
     - 784,868 um2
   * - cells and area after placement
     - 72,491, 866,106 um2
     - 72,743, 873,794 um2
   * - gcell edges over the derated capacity
     - 45 (48 tracks)
     - 46 (47 tracks)
   * - frame latency in the testbench
     - 797 cycles
     - 798 cycles

Every endpoint of the front end's adder chains now passes before repair but
three bits of ``whole_q`` (an 11-bit ripple of full adders, -0.16 ns) and
one strength bit (-0.10 ns). The worst path now lies in the forward array,
from the update position ``step_q`` to the selected metric ``base_q``, the
path that synthesis also reports as its latest. No change touched the
array, and its worst slack moved from +0.10 to -0.23 ns with the placement
alone. Synthesis builds each adder only as fast as its own estimate asks,
and the scan flops that replace its flops after the floorplan need more
setup (0.95 ns for a flop with enable). A stage that synthesis sees as
just met therefore lands between 0.2 and 0.6 ns short after placement, and
such stages exist in every unit, so the worst endpoint moves between units
from run to run by up to 0.3 ns. A margin in the synthesis estimate, rather
than further register stages, would address that, and was not tried.

The slack after repair is 0.22 ns lower than in rtl-place-1, and its worst
endpoints are now the edge unit's strengths (``strength_q[14][1]`` at
+0.23 ns), where rtl-place-1 ended in the forward array at +0.45 ns. The
strengths still add the octet sums and their difference in one cycle.

Not run on these databases: the clock tree, routing, extraction, the early
sign-off and the floorplan check.
