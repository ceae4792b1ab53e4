Synthesis runs
==============

synth-1: the parallel array
---------------------------

The first synthesis of the complete RTL had one add-compare-select datapath
for each of the 256 states. It counted 87,977 cells, of which 55,062 in the
forward array (811 a lane) and 15,053 in the argmin tree, against the plan's
40,000 to 47,000 and 8,000 to 12,000. Each datapath did its work in 2 of the 8
cycles of a stage.

The array was changed so that the four states of a lane share one datapath,
one state a cycle, in 4 of the stage's 8 cycles (5 with the cost add). The
argmin became a four-cycle sweep in each lane followed by a three-level tree.
The stage stays exactly 8 cycles, so the throughput and the latency are
unchanged. The RTL of this run was not committed.

synth-2 and synth-3: the shared array
-------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - synth-1
     - synth-3
   * - forward array
     - 55,062
     - 38,087
   * - argmin
     - 15,053
     - 3,995
   * - traceback
     - not recorded
     - 3,076
   * - front end (framer, edge unit, shadow)
     - 10,725
     - 10,331
   * - whole block
     - 87,977
     - 59,555

synth-3 has 17,913 flops and 4,080,338 um2 of area, of which the twelve SRAMs
take 3,414,456 um2. The synthesizer's own layout estimate misses the clock by
1.29 ns, on the lane path from the update position ``step_q`` to the selected
metric ``base_q``; placement with setup repair met it (see the placement
record). synth-2 warned that the traceback's pointer select could read past
its five-entry window for two pointer codes that never occur; synth-3 pads the
window and the warning is gone.

The block is therefore about 60,000 cells against the plan's 88,000, with
``DEPTH_LANES`` at 16, its largest accepted value. No logic was added to reach
the planned size.

eco-trial-1
-----------

While the ECO provisions were reviewed, scratch copies of the RTL with each
change were synthesized by ``tools/synth.tcl`` at two threads, in a folder
outside the project. The patched files are not part of the project, because
neither ECO has been started. The copy of the frozen RTL gave the frozen
netlist's counts again.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - quantizer cells (four copies)
   * - frozen RTL
     - 59,527
     - 17,913
     - 106
   * - ECO 1, ``min((x + r) >> QSHIFT, 15)`` as written
     - 59,836
     - 17,913
     - 283
   * - ECO 1, shifted value plus the last bit out, saturated
     - 59,465
     - 17,913
     - 220
   * - ECO 2
     - 59,446
     - 17,929
     - 99

The two ECO 1 forms were compared for every 11-bit strength and every shift
by a short script, and agree. The whole-design counts move by more than the
change, and the ECO 2 run changed the untouched quantizers from 106 to 99
cells, because synthesis restructures the whole netlist on each run. An ECO
therefore takes only the changed registers' fan-in cones from the new
netlist.
