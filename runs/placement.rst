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
