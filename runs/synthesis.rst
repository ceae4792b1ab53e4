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

eco1-synth-1 and eco2-synth-1
-----------------------------

``make eco-synth`` synthesized the patched copy of each revision with the
base's synthesis script and settings at three threads. A synthesis of the
frozen RTL in the same checkout gave the frozen netlist's figures again. The
standard-cell area leaves out the twelve SRAMs (284,538.5 um2 each).

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - area (um2)
     - standard cells (um2)
     - quantizer cells (four copies)
   * - frozen RTL
     - 59,527
     - 17,913
     - 4,080,452.8
     - 665,991.2
     - 106
   * - ``lcs_eco1``
     - 59,514
     - 17,913
     - 4,080,560.5
     - 666,098.8
     - 184
   * - ``lcs_eco1`` with the literal form ``min((x + r) >> QSHIFT, 15)``
     - 59,836
     - 17,913
     - 4,082,870.2
     - 668,408.5
     - 283
   * - ``lcs_eco2``
     - 59,525
     - 17,929
     - 4,080,865.7
     - 666,404.1
     - 175

The quantizer of ``lcs_eco1`` shifts the strength with a zero appended below
it, so that bit 0 of the result is the last bit shifted out, adds that bit in
5 bits and saturates the sum at 15. Its four copies take 184 cells, against
220 for the trial's writing of the same form. The literal form was synthesized
once more in a scratch copy of ``lcs_eco1`` and gave the trial's 283 cells and
59,836 cells again. Both forms matched the rule for every 11-bit strength at
every shift in a short simulation.

``lcs_eco2`` has exactly the 16 flops of the plan. The units that either
change touches:

.. list-table::
   :header-rows: 1

   * - unit
     - frozen RTL, cells and flops
     - ``lcs_eco1``
     - ``lcs_eco2``
   * - quantizers
     - 106, 0
     - 184, 0
     - 175, 0
   * - register file
     - 476, 135
     - 466, 135
     - 486, 139
   * - framer
     - 476, 251
     - 472, 251
     - 488, 255
   * - stage sequencer
     - 1,623, 798
     - 1,637, 798
     - 1,690, 806

Units that neither change touches moved too (the argmin from 4,008 to 3,918
and 3,912 cells, the contour port from 603 to 646 and 597), and the
quantizers, which ECO 2 leaves alone, moved from 184 to 175. As in
eco-trial-1, the whole-design counts therefore do not measure an ECO's
disturbance, which is set by the fan-in cones that the layout ECO copies.

Each netlist was proved equal to its patched RTL by ``make eco-equivalence``
(the project's proof recipe run in the copy, with the stages of synthesis,
three threads), in 26 s each. Both ended with::

  Verdict: EQUIVALENT (exit 0)

A proof of the ``lcs_eco1`` netlist against the ``lcs_eco2`` RTL, run to see
that the recipe tells the two revisions apart, ended undecided after its
7,200 s budget (exit 2), because a shadow stage's penalty reaches a port only
late in a frame. So it is not shown that the proof would catch a fault in
the ECO 2 logic.

The copy of each revision regenerates every frame case with its own
generator and model. ECO 1 changes the contours of 10 of the 15 cases (from 2
words of ``shadow_sectors`` to 137 of ``settings_varied``), and ECO 2 changes
8 more words of ``back_to_back``, whose step penalty of 1 differs from the
shadow penalty's reset value of 4. ``flat``, ``flat_shadowed``,
``seam_inner``, ``seam_jump`` and ``seam_outer`` are the same in all three.
The model's tests pass in both copies (27 passed).

``make eco-bench`` with the base testbench failed every run on both
revisions (lock and design passed, bench 0 of 6)::

  fail run/test=workload,seed=1: BENCH FAIL, after: ERROR 598.762 ns: case normal frame 0: 5 words of the model differ from the file
  fail run/test=malformed,seed=2: BENCH FAIL, after: ERROR 309821.735 ns: frame 0 (case 1): radius 133 at angle 60, expected 134

The testbench's own model still truncates, and every run meets a frame whose
contour ECO 1 changes. In ``lcs_eco2`` the testbench also writes 0 to
``SHADOW_PENALTY`` and expects it to read 0. The testbench changes of the
revisions are not part of this record. In scratch copies that were not kept,
the testbench with its quantizer changed to the rounding rule passed all six
runs on ``lcs_eco1``. With the shadow penalty added to its settings (written,
read back, random in the random frames and used in flagged stages) it passed
all six runs on ``lcs_eco2`` and failed all six on the ``lcs_eco1`` RTL, for
example with ``register 010 reads 00000084, expected 00000484``.

synth-4: the gated RTL of release 1.1
-------------------------------------

Commit 760ebdb adds 58 clock gates: two for the ports and two for the read
capture in each SRAM wrapper, one for each of the array's eight groups, one
for the traceback's rows and one for the argmin's window. Synthesis keeps
each gate as its sdlclkp cell, 765 in all against 731.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (d79add5)
     - synth-4 (760ebdb)
   * - cells
     - 59,466
     - 59,711
   * - flops
     - 18,218
     - 18,234
   * - forward array cells
     - 38,063
     - 38,161
   * - argmin, traceback cells
     - 3,964, 3,091
     - 4,016, 3,100
   * - SRAM wrapper cells, cost and pointer bank
     - 37, 71
     - 46, 78

The 16 new flops are the write of the cycle before in each wrapper, and one
more in each cost bank's port 0 read path, which has no reader but now ends
at a gate's enable and stays. The read-capture registers behind their gates
need no enable multiplexer, so the cells' area fell slightly and the
floorplan check reads 54.5% against 54.9%. As before, synthesis moves the
counts of units that the change does not touch by a few cells (the front
end 10,257 to 10,243).
