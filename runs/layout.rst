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
