Chipata-LCS routing congestion
==============================

Chipata-LCS routes its signals on met1 to met4 among twelve SRAM teeth, six
in a row along the north edge and six along the south edge, on a die of
2996.44 x 1822.40 um. A pin channel 45.76 um wide stands beside every tooth,
and each channel between two teeth carries 113 SRAM nets along its length
into the spine, the band between the rows (y = 705.01 to 1116.71 um) that
holds the forward array with the edge unit at its west end. The 256-bit
feedthrough crosses the block from north to south in a column 125.3 um wide
(x = 42.69 to 167.99 um), with a register stage in a band at each end, and
the strip under the APB pins lies west of the column. met5 carries only the
supply straps.

Congestion is judged on the global route, whose gcells are 6.9 um square.
The derated capacity of a gcell edge is its track count less the share that
the flow holds back on each layer (45% on met1, 10% on met2, met3 and met4).
An edge over the derated capacity still has free tracks. An edge short of
real tracks is overflow, and the routing stage stops on it. The figures of
record count the edges of the router's congestion report whose usage, summed
over the layers of the edge, exceeds their derated capacity. The router's
own summary counts each layer apart and so reads higher (133 edges and 150
tracks for flow-6 after repair, against 121 edges and 142 tracks).

The figures are split by the flow's regions of the floorplan. Over the whole
height, the strip lies west of x = 42.69 um and the column between that and
x = 167.99 um. A channel mouth is the part of a channel within 100 um of the
spine, and the spine side of the mouths is the spine within 15 um of a tooth
row and beside no tooth. The rest of the band between the rows is the
spine.

Where congestion arose
----------------------

The first placements at this outline (place-4) used the three trial
floorplans of the specification's outline section with the flow as it was,
met2 derated by 0.35. Every region overflowed its derated capacity, and the
congestion map and the placed cells showed three causes. The figures of
place-4 and place-7 below are those of variant a, the outline that was
kept.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - region
     - cause
     - seen in
   * - feedthrough column and the strip under the APB pins
     - The placer filled the strip west of the column with logic, whose wires
       then crossed the 256 vertical bits of the bus.
     - place-4: 931 vertical edges (1,934 tracks) in the column and 271
       (466) in the strip
   * - north channel mouths
     - A tooth is exactly 99 tiles long, and both rows stood with their top
       edge 0.8 to 1.5 um past a tile line, so the north row's spine face
       lay in a mostly covered tile. Its vertical edges at every north mouth
       had 5 to 9 tracks where the tiles beside it had 16 to 18.
     - place-4: 537 vertical edges at the north mouths
   * - pin channels and their mouths in both rows
     - met2 was derated by 0.35 for pin access, which took a third of the
       channels' vertical tracks where no cell pins stand, and the 113 SRAM
       nets of a 45.76 um channel need them.
     - place-4: 392 vertical edges at the south mouths. place-6: 131, 408,
       989 and 1,549 edges over capacity with met2 derated by 0.1, 0.2,
       0.25 and 0.35, nearly all the growth in the channels
   * - spine
     - West-to-east wiring along the forward array on met1 and met3, densest
       in the band just north of the south teeth's spine faces.
     - place-4: 705 horizontal edges (1,014 tracks). flow-6 at placement:
       196 (224), and 147 of all its 204 edges lie within 107 um north of
       the south teeth's spine faces
   * - south channel mouth between P6 and P7
     - The routing stage keeps the 660 SRAM input nets on met1 to met3 for
       the antenna rule, so met2 is the only vertical layer that their runs
       in a channel can use, and it routes the clock tree. Neither is in
       the placement's global route.
     - flow-6 at the routing stage: 49 vertical edges (52 tracks) in south
       mouths before repair and 33 (39) after, 30 of them in this channel
       within 84 um of the spine. 25 of P7's 32 write-data inputs pass
       those edges

How it was closed
-----------------

* A soft blockage covers the strip under the APB pins together with the
  column between the two register bands (x = 2.76 to 167.99 um,
  y = 160.48 to 1661.92 um), so that both are left to repeaters (place-5).
  Neither place-7's variant a nor flow-6 has an edge over the derated
  capacity in the strip.
* Each tooth's spine face now stands 0.8 to 1.5 um inside the tile that it
  shares with the spine in both rows (1.09 um in the north row and 1.21 um in
  the south row), which keeps that tile at every mouth mostly free
  (place-6). The tooth's other end then covers most of its tile at the core
  edge, where only six control nets pass.
* met2 is derated by 0.1, as met3 and met4 are (place-7), because the
  channels hold only long wires and a few buffers, and the spine's vertical
  edges over capacity stayed under 30 at every derating tried. Region
  adjustments that kept 0.35 in the spine alone were tried and dropped,
  since the router cut the vertical edges along each region's border to a
  third of their tracks.

Three measures from the earlier outline remain. Soft placement blockages
cover every pin channel and reach 15 um into the spine at each mouth, so the
channels take only the buffers of repair and of the clock tree. The 512
feedthrough ports have no port buffer, because the registers stand at their
own pins. The SRAM input nets route on met1 to met3 for the sign-off's
antenna check, which moves their vertical demand onto met2 (see the last
row above).

.. list-table::
   :header-rows: 1

   * - region, edges over the derated capacity (tracks)
     - place-4
     - place-7
     - flow-6, placement
     - flow-6, routing before repair
     - flow-6, after repair
   * - feedthrough column
     - 931 (1,934)
     - 0
     - 0
     - 1 (1)
     - 8 (16)
   * - strip under the APB pins
     - 271 (466)
     - 0
     - 0
     - 0
     - 0
   * - channel mouths, north, south and spine side
     - 537, 392 and not recorded
     - 23 (23) in all
     - 0, 0 and 8 (13)
     - 0, 49 (52) and 1 (1)
     - 0, 33 (39) and 1 (1)
   * - spine
     - 705 (1,014)
     - 160 (167)
     - 196 (224)
     - 81 (86)
     - 79 (86)
   * - in all
     - not recorded
     - 183 (190)
     - 204 (237)
     - 132 (140)
     - 121 (142)
   * - edges short of real tracks
     - not recorded
     - none
     - none
     - none
     - none

place-4 and place-7 ran on the netlist of commit 445d52b, flow-6 on the
frozen netlist with room kept beside the cells that the ECOs change. The
records do not separate the two changes in the spine's rise from 160 to 196
edges. Between the placement's global route and the routing stage's first
one lie the clock tree, its repairs and legalization, and the spine's edges
fell from 196 to 81 there without a change aimed at them. The old outline
(flow-5, 6.000 mm2) ended with 85 edges (111 tracks) after repair.

Final figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - figure
     - value
     - run
   * - global-route edges over the derated capacity, before and after
       repair
     - 132 (140 tracks), then 121 (142 tracks)
     - flow-6
   * - edges short of real tracks
     - none
     - flow-6
   * - excess on one edge after repair
     - 1 track on 104 edges, 2 on 15, 3 on one, 5 on one
     - flow-6
   * - largest excess on one edge
     - 5 tracks, a horizontal edge beside the ``ft_out`` pins (x = 158.7 to
       165.6 um, y = 0 to 6.9 um)
     - flow-6
   * - detailed-route violations
     - 3,068 after the first pass, 0 in the end
     - flow-6
   * - router antenna nets at the end
     - 0
     - flow-6
   * - sign-off routing check
     - SIGNOFF-5 PENDING
     - signoff-5
   * - routed signal wire against the legalized half-perimeter length
     - 4.25 m against 3.86 m (+10.0%)
     - flow-6
   * - signal wire by layer
     - met1 1.03 m, met2 1.58 m, met3 0.89 m, met4 0.74 m, met5 none
     - flow-6

Detailed routing reached no violation in pass 5, as on the old outline,
though from more violations after the first pass. Most of the first pass's
violations were shorts (1,476) and metal spacing (1,435), and 2,086 of the
3,068 lay on met1, the layer with the largest derating. After the antenna
repair, the nets that it touched were routed again with no violation.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 and later
   * - violations, flow-6
     - 3,068
     - 1,186
     - 387
     - 149
     - 29
     - 0
   * - violations, flow-5
     - 2,819
     - 959
     - 299
     - 107
     - 28
     - 0

All 8 edges in the column after repair lie in the gcell row at the south
edge, where the 256 bits leave the south register band for their pins. The
79 spine edges lie mostly in the band beside the south teeth (63 of them
within 107 um of their spine faces).

Release 1.1
-----------

The gated base of release 1.1 (flow-11) keeps the outline, the macros and
the channels, and its global route after repair has 334 edges (379 tracks)
over the derated capacity, against 121 (142) in release 1.0: 229 in the
spine's horizontal tracks, 59 at the north channel mouths, 33 at the south
mouths, 11 on the mouths' spine side and 2 in the north channels. No edge
is short of real tracks and detailed routing ends with no violation. The
tree builder places about 360 more clock buffers for the gated branches,
the SRAM port gates and the read-capture gates, and their nets take the
spine's met3 and met4 clock tracks, where the edge lanes' traffic to the
array already runs.

Release 1.2
-----------

The base of release 1.2 (flow-14) adds 1,213 spare cells in 127 groups: a
ring around the quantizers, a grid of groups over the spine and one group
at the spine side of each channel mouth. Each group is a short run of cells
whose nets are local, so the spares add little wire; their area (11,547
um2, 0.6 points of the row area) and the padding of their tie cells take
placement room that the design's cells would use. After placement 236
horizontal gcells of the spine stand over the derated capacity, 41 at the
south mouths, 11 at the north mouths and 7 on the mouths' spine side. After
repair the global route has 299 edges (335 tracks) over the derated
capacity, against 334 (379) in release 1.1: 212 in the spine, 53 at the
south mouths, 22 at the north mouths, 7 on the mouths' spine side, 4 in the
feedthrough column and 1 in the south channels. The placement differs
throughout, so the drop is not the spares' doing; no edge is short of real
tracks, and detailed routing ends with no violation. The map in
``doc/images/congestion.png`` is that of the placed base of release 1.2.

Reading the figures
-------------------

The router takes the derated capacity as its limit, so an edge over it is
overflow to the router, though it still has real tracks. A router that
negotiates congestion with a cost that grows on edges congested pass after
pass first routes at minimum length and lets only the connections that stay
congested take a longer path ("Archer: A History-Driven Global Routing
Algorithm", sections on the congestion history metric and on
constraint-driven routing of connections). On flow-6 the incremental route
after repair first left an overflow of 746 by the router's count, and after
its rerouting passes 177 edges stood over the derated capacity by 183
tracks. The full route that followed ended with 133 edges over by 150
tracks by the router's count, 121 and 142 summed over the layers. The
edges left over are one or two tracks each, in the places named above. The
router kept them rather than send more nets round them, which is the trade
between overflow and wire length that "Archer: A History-Driven Global
Routing Algorithm" describes in its section on the congestion and
wirelength trade-off. Detailed routing then used the held-back tracks with
no violation.

The 10.0% by which the routed wire exceeds the half-perimeter length holds
both the excess of each net's Steiner tree over its half-perimeter and any
detours ("A Novel Particle Swarm Optimizer with Multi-Stage Transformation
and Genetic Operation for VLSI Routing", section on preliminaries). For a net
of two or three pins the rectilinear Steiner minimal tree is as long as the
half-perimeter, so the excess of those nets comes from detours and pin
access alone. Measured net by net on the routed layout of flow-6, from the
pin centres and each net's routed wire:

.. list-table::
   :header-rows: 1

   * - pins
     - nets
     - half-perimeter
     - routed
     - excess
   * - 2
     - 36,686
     - 1.681 m
     - 1.732 m
     - +3.0%
   * - 3
     - 18,949
     - 0.669 m
     - 0.694 m
     - +3.7%
   * - 4 to 10
     - 18,928
     - 1.075 m
     - 1.209 m
     - +12.5%
   * - 11 or more
     - 4,331
     - 0.439 m
     - 0.613 m
     - +39.7%
   * - all
     - 78,894
     - 3.864 m
     - 4.249 m
     - +10.0%

Summed over the short nets that were routed longer than their
half-perimeter, the excess is 0.103 m, 4.4% of the half-perimeter of all
nets of two or three pins, and it bounds their detours and pin access
together. The wire is measured to pin centres, so 0.027 m of routes that
end at a pin's edge read shorter and bring the net excess of these nets to
the 3.0% and 3.7% of the table. Most of the excess lies in nets of four or
more pins, where the Steiner tree itself is longer than the half-perimeter
and a tree may also have been reshaped around congestion ("Archer: A
History-Driven Global Routing Algorithm", section on topology
optimization). The records do not separate those two parts. Of
the 125 nets of two or three pins routed more than 100 um beyond their
half-perimeter (0.023 m in all), 59 carry SRAM data or addresses (28 into
SRAM inputs, 31 on the read path from SRAM outputs to their capture flops)
and one is a clock net. 47 of the other 65 have a pin in the spine's
southern band (y = 700 to 860 um), where the edges over the derated
capacity gather.

What is left
------------

Every edge keeps real tracks, and detailed routing ends with no violation,
so no congestion fault is open on the base layout. The edges over the
derated capacity still mark where the ECOs will route with the least room.
30 of the 121 (35 tracks) lie in the span of the step penalty registers
(x = 365 to 1,206 um, y = 717 to 815 um), and 10 within 30 um of the
quantizers. The sign-off's routing check passed on flow-6 (signoff-6).

ECO routing
-----------

Each ECO routes only the nets whose pins changed, incrementally on the
global routes of the layout it starts from, and then in detail with the
other wires in place (eco-3 and eco-4 in ``runs/``, on the signed-off base,
and eco-5 and eco-6 with the slew repair of the ECO stage).
The start layout's global routes, rebuilt from its wires, already stand over
the derated capacity (33 tracks for ECO 1's start, 61 for ECO 2's), and the
incremental route leaves that excess where it is.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - ECO 1
     - ECO 2
   * - where the new cells stand
     - 133 cells on the spine at x = 479 to 664 um, y = 832 to 917 um,
       beside the edge lanes and the cost registers that the quantizers feed
     - 97 cells from the register file (x = 184 um) to the stage controls
       of the sequencer (x = 1,860 um), y = 713 to 944 um, most near the
       registers that they join
   * - nets with changed pins, nets routed again in all
     - 216, then 335 with the neighbours that the router shifted (eco-3 and
       eco-5 alike)
     - 166, then 333 (eco-4); 168 in the first route and 17 in a repair
       round, 310 in all (eco-6)
   * - edges short of real tracks after the incremental route
     - none
     - none
   * - detailed-route violations
     - 255 after the first pass, 0 at the end
     - 185 after the first pass, 0 after four (eco-4); 177, 51, 19, 2, 0
       in the first route and 23, 5, 1, 0 in the repair round (eco-6)
   * - sign-off routing and antenna checks
     - pass
     - pass

The quantizers stand in the most crowded part of the spine, where the edge
lanes meet the array, yet the base kept free sites beside the quantizer cells
(about 3,300 um2 of fill and decap within 30 um of them in flow-6), so each
new cell found a run of fill within a few microns and no new wire had to
leave the spine. ECO 2's wires are few but long: the penalty choice needs
the shadow flag from the spine's east half, 800 um from the penalty
registers. Chosen on the end of the flag lookup, that wire missed setup by
0.70 ns on the earlier base, and the revised patch gives it a whole cycle
from the flag's register, so ECO 2 now meets setup with the base's own
margin. Congestion caused neither miss. The slew miss of eco-4 was one of
room, not of tracks: two APB write-data bits in the west strip gained loads
on the spine 600 um away, and repair found no free site beside their
drivers until the ECO stage cleared fill there (eco-6); the wires leave the
strip through the buffers on the same route as before.
