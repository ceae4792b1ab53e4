Chipata-LCS routing congestion
==============================

Chipata-LCS routes its signals on met1 to met4 among twelve SRAM teeth, six
in a row along the north edge and six along the south edge. A pin channel
59.56 um wide stands beside every tooth, and each channel between two teeth
carries 113 SRAM nets along its length into the spine, the band between
the rows that holds the forward array with the edge unit at its west end.
The 256-bit feedthrough crosses the block from north to south in a column
140 um wide at the west end, with a register stage at each end. met5 carries
only the supply straps.

Congestion is judged on the global route, whose gcells are 6.9 um square.
The derated capacity of a gcell edge is its track count less the share that
the flow holds back on each layer (45% on met1, 35% on met2, 10% on met3 and
met4). An edge over the derated capacity still has free tracks. An edge short
of real tracks is overflow, and the routing stage stops on it. The figures of
record count the edges of the router's congestion report whose usage, summed
over the layers of the edge, exceeds their derated capacity. The router's own
summary counts each layer apart and so reads higher (133 edges and 171 tracks
for flow-5, against 85 edges and 111 tracks).

Where congestion arose
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - region
     - cause
     - seen in
   * - pin channels and their mouths
     - 113 SRAM nets a channel, which turn into the spine at the channel's
       mouth
     - place-1: with channels of eight gcells (52.66 um) three channel
       mouths stood one track over the derated capacity
   * - feedthrough column
     - 256 vertical bits across the spine's west-to-east wiring, fanning
       out from the pins into a register stage at each end
     - place-1: the placer filled the column with logic, about 3,000 tracks
       over before a blockage covered it. After signoff-1, buffers on the
       512 feedthrough ports made global routing fail with 32 to 96
       overflowing gcells in the column and the strip west of it
   * - spine
     - west-to-east wiring along the forward array
     - place-3: 17 horizontal edges over the derated capacity. flow-5: 13
       after routing, each one track over
   * - strip at the west edge
     - APB port and its pins at the south-west corner
     - flow-5: 13 vertical edges, each one track over, 11 of them at the
       south-west corner

How it was closed
-----------------

* The channels were widened from eight gcells (52.66 um) to nine (59.56 um),
  at a cost of 48 um of die width (place-1). Each tooth's east and west faces
  stand 1.27 um outside a gcell line, so the gcells that hold its data pins
  stay mostly free. No run from flow-1 to flow-5 shows an edge over the
  derated capacity in a pin channel or a channel mouth after routing.
* Soft placement blockages cover every pin channel, because logic placed
  there would crowd the channel mouths with its wires. The channels are left
  to the buffers of repair and of the clock tree.
* A soft blockage covers the feedthrough column between its two register
  bands (x = 45.52 to 185.52 um, y = 103.36 to 1830.56 um), so that the
  column between the stages is left mainly to repeaters (place-1). A partial blockage was
  tried first, and the placer took it as a full one and left 3,546 taps
  unplaced.
* The 512 feedthrough ports have no port buffer, because the registers stand
  at their own pins. All other ports are buffered. This was the fix that
  followed signoff-1 and was first routed in flow-2 (commit 0503d63).
* The 661 nets into SRAM inputs are routed on met1 to met3 since commit
  59f77c7 (flow-3). That change was made for the sign-off's antenna check,
  not for congestion. The pin channels, which carry these nets, showed no
  edge over the derated capacity before it (flow-2) or after it (flow-3).

The records do not tie the fall in excess from flow-1 to flow-5 to any one
change of those runs:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - edges over the derated capacity after repair (tracks)
     - edges short of real tracks
     - router violations at the end
   * - flow-1
     - 647b75d
     - 173 (221)
     - 0
     - 0
   * - flow-2
     - 0503d63
     - 137 (179)
     - 0
     - 0
   * - flow-3
     - 59f77c7
     - 106 (149)
     - 0
     - 0
   * - flow-4
     - 6af0e6f
     - 75 (102)
     - 0
     - 0
   * - flow-5
     - 46cfdc9
     - 85 (111)
     - 0
     - 0

Final figures
-------------

The layout of flow-5 passed the sign-off command as signoff-4.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - figure
     - value
     - run
   * - global-route edges over the derated capacity, before and after
       repair
     - 79 (106 tracks), then 85 (111 tracks)
     - flow-5
   * - edges short of real tracks
     - none
     - flow-5
   * - where the 85 edges lie
     - feedthrough column 59 (85 tracks), strip at the west edge 13 (13),
       spine 13 (13), pin channels and channel mouths none
     - flow-5
   * - largest excess on one edge
     - 4 tracks, beside the feedthrough pins
     - flow-5
   * - detailed-route violations
     - 2,819 after the first pass, 0 at the end
     - flow-5
   * - sign-off routing check
     - 0 violations, 0 shorts, 0 of 80,294 signal nets open, no net above
       met4
     - signoff-4
   * - routed signal wire against the legalized half-perimeter length
     - 4.83 m against 4.41 m (+9.6%)
     - flow-5
   * - signal wire by layer
     - met1 1.34 m, met2 1.77 m, met3 1.01 m, met4 0.72 m, met5 none
     - signoff-4

Of the 59 edges in the feedthrough column, 58 lie at its two ends, where the
bus leaves its pins and meets a register stage (40 edges and 57 tracks at the
south end, 18 and 27 at the north end). The split by region follows the
placement script's regions on the router's congestion report.

Reading the figures
-------------------

Because every edge keeps real tracks, the router had no overflow to remove
and no cause to trade wire length for it by detours ("Archer: A
History-Driven Global Routing Algorithm", section on the congestion and
wirelength trade-off). The edges over the derated capacity use tracks that
the layer adjustments hold back, and detailed routing still ended with no
violation. The 9.6% by which the routed wire exceeds the half-perimeter length
holds both the excess of each net's rectilinear Steiner tree over its
half-perimeter and any detours ("A Novel Particle Swarm Optimizer with
Multi-Stage Transformation and Genetic Operation for VLSI Routing", section
on preliminaries). The records do not separate the two, since no Steiner
tree length was measured for the nets.

ECO routing
-----------

Each ECO routes only the nets whose pins changed, incrementally on the
global routes of the layout it starts from, and then in detail with the
other wires in place (eco-1 and eco-2 in ``runs/``). The start layout's
global routes, rebuilt from its wires, already stand 48 tracks over the
derated capacity (51 for ECO 2's start), and the incremental route leaves
that excess where it is.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - ECO 1
     - ECO 2
   * - where the new cells stand
     - 133 cells on the spine at x = 483 to 668 um, y = 840 to 938 um,
       beside the edge lanes and the cost registers that the quantizers feed
     - 78 cells from the register file (x = 270 um) to the flag lookup of
       the sequencer (x = 1,876 um), y = 713 to 840 um, most near the
       penalty registers that they join
   * - nets routed again, pins changed
     - 216, then 367 with the neighbours that the router shifted
     - 158, then 281
   * - gcell edges over the derated capacity after the incremental route
     - 27 (29 tracks)
     - 9 (10 tracks)
   * - edges short of real tracks
     - none
     - none
   * - detailed-route violations
     - 268 after the first pass, 0 after five
     - 187 after the first pass, 0 after three
   * - sign-off routing and antenna checks
     - pass
     - pass

The quantizers stand in the most crowded part of the spine, where the edge
lanes meet the array, yet within 30 um of them 30% of the area was fill and
decap in the layout of flow-5, so each new cell found a run of fill within
a few microns and no new wire had to leave the spine. ECO 2's wires are few but long: the penalty choice needs
the flag from the lookup at the spine's east half, 800 um from the penalty
registers, and that wire, not congestion, makes its setup miss.
