Clock tree, routing and finishing
=================================

flow-1
------

The flow ran from the netlist of commit 316974b with the scripts of commit
647b75d to a merged GDS in about four minutes on 8 threads (place 61 s, clock
tree 53 s, route 56 s, finish 16 s, GDS merge 25 s).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clk tree
     - 2,016 buffers, latency 4.33 to 4.64 ns at ss, skew 310 ps, 418 mm of
       wire, largest register clock slew 167 ps at ss
   * - pclk tree
     - 6 buffers, latency 0.92 ns, skew 2.4 ps
   * - port registers against the mean clk arrival
     - 930 registers within +0.066 ns at ss and -0.067 ns at ff
   * - SRAM clock pins against the mean clk arrival
     - -0.085 to +0.111 ns at ss, -0.074 to +0.079 ns at ff
   * - setup after the tree's repair, ss
     - +0.25 ns, hold +0.15 ns at ff, 3,497 hold buffers
   * - global route
     - no edge short of real tracks; 173 gcell edges over the derated
       capacity (221 tracks) after repair
   * - antennas
     - 748 on global routes, 904 diodes in the end, 0 after detailed route
   * - detailed route
     - 0 router violations, 4.73 m of signal wire
   * - timing on the flow's extracted wires
     - setup +0.39 ns at ss (a clock-gate enable), hold +0.09 ns at ff (an
       A-line input to the beat register), no negative slack
   * - scan
     - 17,913 links intact after every repair; the scan shift simulation
       passes through all 16 chains (1,190 flops at most)

The tree builder reports that the clk tree reaches a clock gate 2.1 ns before
its last register, because the 355 gates sit high in the tree; their enable
paths carry that difference, and the worst setup endpoint after routing is
such an enable. The latency of about 4.5 ns follows from a single tree over a
3.1 mm die with 18,000 sinks and no hand-built trunk.

The sign-off figures of this layout are in the sign-off record.

flow-3
------

The netlist of commit 445d52b, which bars and2_0, went through the scripts of
commit 863eb49 to a merged GDS. The clock now enters a trunk of seven
clkbuf_16 cells along the middle of the spine (west pin, centre, two halves,
four taps), and each tap takes the clock pins of one quarter of the die. The
tree builder keeps the trunk, grows the branches below the taps and balances
them with the gated branches and the SRAM clock pins as one tree.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-1
     - flow-3
   * - cells synthesized
     - 59,555
     - 59,527 (no and2_0)
   * - placed slack before repair, ss, ideal clocks
     - -0.54 ns
     - -0.96 ns (24 endpoints), +0.42 ns after repair
   * - clk tree
     - 2,016 buffers, 4.33 to 4.64 ns at ss
     - 7 trunk and 1,835 branch buffers, 4.13 to 4.80 ns at ss
   * - registers by quarter of the die, ss, after the tree
     - (one tree)
     - 4.72 to 5.01, 4.83 to 5.06, 4.72 to 5.03 and 4.85 to 5.07 ns
   * - port registers against the mean clk arrival
     - within 0.066 ns at ss
     - within 0.119 ns at ss and 0.053 ns at ff
   * - SRAM clock pins against the mean clk arrival, ss
     - -0.085 to +0.111 ns
     - -0.183 to +0.121 ns
   * - setup and hold after the tree's repair
     - +0.25 ns at ss, +0.15 ns at ff, 3,497 hold buffers
     - +0.02 ns at ss, +0.15 ns at ff, 2,036 hold buffers
   * - global route before and after repair
     - 173 gcell edges over the derated capacity
     - 93 edges (126 tracks), 140 edges (211 tracks) after repair, no edge
       short of real tracks
   * - antennas
     - 904 diodes, 0 nets after detailed route
     - 659 nets on global routes, 870 diodes and 35 jumpers, 0 nets after
       detailed route
   * - detailed route
     - 0 violations, 4.73 m
     - 2,298 violations after the first pass, 0 in the end, 4.76 m
   * - timing on the flow's extracted wires
     - setup +0.39 ns at ss, hold +0.09 ns at ff
     - setup +0.37 ns at ss, hold +0.10 ns at ff

The trunk itself takes 2.0 to 2.2 ns from the pin to a tap at ss, so the total
insertion delay stays near that of the single tree. Setup at the tree is
closer to the limit (+0.02 ns against +0.25 ns) because the skew that the
builder spends on the gated branches grew from 226 ps to 667 ps by its own
estimate; routing and repair recovered it to +0.37 ns.

The table above is the run of commit 863eb49. The layout that the runs
table lists as flow-3, and that went through the whole sign-off as
signoff-2, came from the scripts of commit 59f77c7, which keep the 661 nets into SRAM inputs on met1
to met3 (the sign-off's antenna check had failed 21 SRAM pins of the run
above) and rename the trunk's nets. It routed with 88 gcell edges over the
derated capacity before repair and 106 after, no router violation, and
setup +0.34 ns at ss and hold +0.11 ns at ff on the flow's extraction.
signoff-2 asked for two more changes in the flow (see the sign-off record).

flow-4
------

The netlist of flow-3 went through the scripts of commit 6af0e6f: placement
gives each tie load its own tie cell, the tree and routing stages remove dead
buffer trees after their repairs, and setup repair at the tree and on global
routes keeps 0.1 ns in hand. The nets into SRAM inputs route on met1 to met3
since commit 59f77c7.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-4
   * - placed slack, ss, ideal clocks
     - -0.96 ns before repair, +0.45 ns after; 56 tie cells added, 680
       cells of dead trees removed
   * - clk tree
     - 7 trunk and 2,167 branch buffers, 4.37 to 4.90 ns at ss by the
       builder's estimate
   * - port registers and SRAM clock pins at the tree, ss
     - within 0.090 ns and -0.018 to +0.095 ns of the mean arrival
   * - setup and hold after the tree's repair
     - +0.21 ns at ss, +0.15 ns at ff, 2,040 hold buffers, 55 dead cells
       removed
   * - global route before and after repair
     - 84 edges over the derated capacity (111 tracks), then 75 (102); no
       edge short of real tracks
   * - antennas
     - 614 nets on global routes, 767 diodes in the end, 0 nets after
       detailed route, 0 in the open antenna check
   * - detailed route
     - 2,820 violations after the first pass, 0 in the end, 4.83 m of wire
   * - timing on the flow's extracted wires (layout gate)
     - setup +0.259 ns at ss, hold +0.103 ns at ff
   * - scan
     - 17,913 links intact, chains of 1,189 or 1,190 flops and one of 70

Its whole sign-off (signoff-3) was stopped after 20 minutes, once the
structure check had failed on 143 undriven inputs of clkbuf_1 cells that
repair had used as buffers and the sweep did not take.

flow-5
------

The sweep of commit 46cfdc9 takes clkbuf and clkinv cells as well. The flow
ran again from the floorplan on the same netlist; this is the layout of the
RTL freeze.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-5
   * - placed slack, ss, ideal clocks
     - -0.96 ns before repair, +0.45 ns after; 1,236 dead cells removed
   * - clk tree
     - 7 trunk and 2,167 branch buffers, 4.37 to 4.90 ns at ss by the
       builder's estimate, 2,021 hold buffers
   * - setup and hold after the tree's repair
     - +0.33 ns at ss, +0.15 ns at ff
   * - global route before and after repair
     - 79 edges over the derated capacity (106 tracks), then 85 (111); no
       edge short of real tracks
   * - antennas
     - 582 nets on global routes, 752 diodes in the end, 0 nets after
       detailed route, 0 in the open antenna check
   * - detailed route
     - 2,819, 959, 299, 107 and 28 violations after the first passes, 0 in
       the end, 4.83 m of signal wire
   * - routed wire against the legalized half-perimeter length
     - 4.83 m against 4.41 m (+9.6%)
   * - layout gate on the flow's extraction
     - setup +0.315 ns at ss, hold +0.120 ns at ff, no undriven input
   * - scan
     - 17,913 links intact, chains of 1,189 or 1,190 flops and one of 70

The clock figures of the finished layout, from ``make clock-figures`` on the
flow's extraction (ns):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - registers, min / mean / max
     - spread
     - furthest port register
     - SRAM clock pins against the mean
   * - clk, ss
     - 4.673 / 4.865 / 5.055
     - 0.381
     - -0.180
     - -0.138 to +0.102
   * - clk, ff
     - 1.857 / 1.930 / 2.017
     - 0.160
     - -0.054
     - -0.056 to +0.057
   * - pclk, ss
     - 0.795 / 0.799 / 0.803
     - 0.008
     - +0.004
     - none
   * - pclk, ff
     - 0.316 / 0.318 / 0.320
     - 0.005
     - +0.003
     - none

The global route's excess stays within the derated capacity, with real
tracks free on every edge, so the router had no overflow to trade against
wire length by detours ("Archer: A History-Driven Global Routing Algorithm",
section on the congestion and wirelength trade-off). The 9.6% over the half
perimeter holds both the Steiner trees' excess and any detour; this record
does not separate them.

The timer's worst launch and capture pair reads 2.36 ns of setup skew at ss,
because the clock gates sit high in the tree and reach their own clock pins
about 2 ns before the registers that they gate; their enable paths carry
that difference.

fp-a trials: the new outline to GDS on the old netlist
------------------------------------------------------

Variant a of the outline (place-7) was taken to GDS on the netlist of 445d52b
before the RTL changes landed, to see the spine's density through detailed
routing. The router finished with 0 violations after eight passes (3,716
violations after the first), and the layout gate passed: setup +0.150 ns at
ss on the flow's extraction, hold +0.105 ns at ff. The clock, though, had a
mean insertion of 5.09 ns at ss with a spread of 0.65 ns, and a port
register 0.290 ns from the mean, 10 ps inside the limit. With the large clock
gates split by location (commit 2a91caa) the same run read a mean of 4.75 ns,
a spread of 0.38 ns, the furthest port register at -0.244 ns, and setup
+0.330 ns, hold +0.101 ns.

flow-6: the base at 54%
-----------------------

The frozen RTL (d79add5) on the outline at 54% and the flow of commit
6a44b5d, at 8 threads. Two runs before it decided its last changes:

* The first run missed hold at ff by 0.256 ns (TNS -5.63 ns) on 256 inputs of
  the feedthrough's north stage, whose clock arrived 0.27 ns after the mean
  at ss. The route stage's hold repair stopped with "no room was found in the
  rows for more hold cells": the registers filled half of their band. The
  bands are now sized at 35%, and hold met by 0.119 ns.
* The sign-off's electrical check then failed on 17 output pins of
  ``ft_out``, each driven by a hold buffer alone (slew 0.838 ns against
  0.75 ns). A second slew repair after hold repair fixed them; the partial
  sign-off (``--only slack,electrical``) then passed, setup +0.098 ns and
  hold +0.128 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-5 (6.000 mm2)
     - flow-6 (5.461 mm2)
   * - starting utilization (floorplan check)
     - 43.6%
     - 54.9%
   * - worst placed slack before repair, ns
     - -0.96
     - -0.421
   * - cells after placement
     - 72,491
     - 71,623
   * - global-route edges over the raw tracks
     - none
     - none
   * - edges over the derated capacity after repair
     - 85 (111 tracks)
     - 121 (142 tracks): spine 79, south mouths 33, column 8, mouths' spine side 1
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (flow's extraction), ns
     - +0.315, +0.120
     - +0.052, +0.119
   * - mean clk insertion at ss, skew, ns
     - 4.87, 0.38
     - 4.54, 0.43
   * - clock gates, copies
     - 731, none
     - 731, 173 copies of 91 gates

The edges over the derated capacity are one or two tracks each, where met1
and met3 carry the spine's west-to-east traffic, and at the south mouths,
where met2 keeps nine tenths of its tracks. The flow's own setup figure is
thin (+0.052 ns); the sign-off's extraction reads +0.098 ns. A clean clone
of the same commit rebuilt a byte-identical finished DEF.

Release 1.1: the gated base
---------------------------

flow-7 to flow-11 build the base of release 1.1 from the gated RTL (commit
760ebdb) on the outline, pins, macros and grid of release 1.0. The RTL's
netlist fills the core to 54.5% (floorplan check), and its placed setup
slack before repair is -0.12 ns, against -0.421 ns for release 1.0.

flow-7 put one copy of each branch gate in every trunk quarter that held its
sinks (6 copies). It closed at the flow's extraction with +0.219 ns of setup
at ss and +0.102 ns of hold at ff, and the sign-off's power check gave
130.85 mW (power-2). Its layout proof against its starting netlist, run in
ECO 1's checks, ended undecided::

  Verdict: INCONCLUSIVE (exit 2): unmatched-registers
  u_search.u_traceback.g_bank[5].middle_q[0]$_DFF_P_:clock differs, with registers that no name pairs

A leaf gate copy that hangs below a branch gate's copy has no partner in the
starting netlist, where the leaf gate hangs below the original. flow-8
keeps each branch gate whole at the middle of its sinks, and both proofs of
the base then read EQUIVALENT. The tree builder buffers the branch gates'
nets along the spine, and the skew over the registers rose from 0.34 to
0.67 ns at ss.

The whole sign-off of flow-7 failed electrical on four data inputs of
``u_ptr2`` and was stopped (signoff-7). That of flow-8 failed electrical on
two of them, at 0.88 and 0.82 ns against the 0.75 ns limit, and passed
every other check that ended before it was stopped in DRC, LVS included
(signoff-8).
Those pins sit on the macro's channel face 160 to 240 um from the spine,
and their nets read about 0.6 ns on the global routes. A slew margin of 20%
on the route stage's repair (flow-8) did not reach them. The route stage
now extracts the detailed routes and repairs slews with a 15% margin,
reroutes the nets whose pins changed, and repeats while a pin is over the
limit. One round (flow-9, without a margin) cleared the pin that the flow's
extraction saw, and the sign-off's extraction reads such nets about 10%
higher. One round with the margin (flow-10) left five pins over, the inputs
of the new repeaters among them. flow-11 runs the rounds: the second ended
with none over, and the worst slew on the flow's extraction is 0.64 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-6 (release 1.0)
     - flow-11 (release 1.1)
   * - starting utilization (floorplan check)
     - 54.9%
     - 54.5%
   * - worst placed slack before repair, ns
     - -0.421
     - -0.12
   * - edges over the derated capacity after repair
     - 121 (142 tracks)
     - 334 (379 tracks): spine 229, north mouths 59, south mouths 33,
       mouths' spine side 11, north channels 2
   * - global-route edges over the raw tracks
     - none
     - none
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (flow's extraction), ns
     - +0.052, +0.119
     - +0.174, +0.086
   * - mean clk insertion at ss, skew, ns
     - 4.54, 0.43
     - 4.95, 0.67
   * - clock gates, copies
     - 731, 173 copies of 91 gates
     - 789, 193 copies of 111 gates
   * - clock buffers of the tree builder
     - 1,526
     - 1,885

The edges over the derated capacity nearly tripled, most of them in the
spine's horizontal tracks, where the tree builder's buffers for the gated
branches and their nets now run. Every edge keeps free real tracks, and
detailed routing ends with no violation.

Release 1.2: spares in the base
-------------------------------

flow-12 to flow-14 build the base of release 1.2: the netlist of release 1.1
(the same synthesis, byte for byte) with the spare groups of
``flow/spares.tcl`` placed after the first global placement. Timing is the
flow's extraction at ss (setup) and ff (hold); the sign-off figures of the
base are those of release-3 in ``release.rst``.

flow-12 (files of commit b81b5b3 with the set of ECO 1's types; run on an
earlier machine whose build folder was lost when the machine was replaced,
so its figures stand here from the run's own report lines and no log is
kept) laid the quantizers' 25 groups on a grid of six columns inside the
quantizers' box. It routed with 0 router violations and 0 antenna nets, and
the whole sign-off of that base (signoff-base-1, same machine) passed every
check that it had reported when the machine stopped, up to LVS. ECO 1 on all
layers then missed setup by 0.41 ns at ss on the cost path (eco-11 in
``eco.rst``): the spares spread the quantizers' own cells, which the
all-layer ECO needs next to each other.

flow-13 (the files of commit d56ec4a without its route-stage change) rings
the quantizers' box with the 25 groups instead. It routed clean, and its
whole sign-off (signoff-10) passed 29 checks and failed one, ``electrical``:
7 pins over the 0.75 ns slew limit at ss, where this flow's extraction saw
none. Six were feedthrough registers' D pins at the end of a single hop of
up to 1,690 um (1,460 um on met2) from a repair inverter at the north stage
to the south stage, read at 0.90 ns by the sign-off and 0.60 ns here; the
seventh a buf_4 of the ``test_mode`` tree that drove 956 um of wire at 1.17
ns by the sign-off, while this flow's timer carries no slew on a net held by
case analysis. Release 1.1's longest feedthrough hop was 977 um.

flow-14 (commit d56ec4a) cuts every wire over 1,000 um in the last repair
before detailed routing and repairs the ``test_mode`` tree with its case
analysis lifted. The longest feedthrough hop is 978 um, and the sign-off's
``electrical`` and ``slack`` checks pass on it (signoff-11, partial, in a
copy of the working tree: setup +0.232 ns, hold +0.101 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (flow-11)
     - flow-14, with spares
   * - spares, ties and diodes
     - none
     - 1,213 spares in 127 groups (221 around the quantizers, 880 on the
       spine, 112 at the channel mouths), 127 tie cells, 127 diodes
   * - placed cells, area, share of the row area after placement
     - 71,572, 47.6%
     - 73,473, 873,281 um2, 48.1%; 72,006 and 861,734 um2 (47.5%) without
       the 1,467 cells of the groups (11,547 um2)
   * - worst placed slack before repair, ns
     - -0.12
     - -0.133
   * - gcells over the derated capacity after placement, by region
     - not recorded in flow-11
     - spine horizontal 236 (253 tracks), south mouths 41, north mouths 11,
       mouths' spine side 7
   * - edges over the derated capacity after repair
     - 334 (379 tracks)
     - 299 (335 tracks): spine 212, south mouths 53, north mouths 22,
       mouths' spine side 7, feedthrough column 4, south channels 1
   * - global-route edges short of real tracks
     - none
     - none ("all have free tracks")
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (flow's extraction), ns
     - +0.174, +0.086
     - +0.150, +0.070
   * - leakage of the spare groups at tt (Liberty, cell average)
     - none
     - 4.4 nW, against 0.213 mW of leakage on the workload by the sign-off
   * - spare cells whose every pin has a stub of its own
     - none
     - 1,431 of 1,467 (``scripts/eco_wiring.py landings``), and every pin of
       a quantizer net

The spares cost 1.2% of the placed cells' area and 0.6 points of the row
area. After repair the spine's edges over the derated capacity fell from
229 to 212 and all edges from 334 to 299 against release 1.1, since the
placement differs throughout; none is short of real tracks in either.
