Chipata-LCS specification
=========================

Chipata-LCS finds the lumen contour in each frame of an intravascular OCT
pullback. It turns every pair of A-lines into 256 radial edge costs, runs a
circular Viterbi search over the 256 pairs of a frame and sends out one closed
contour of 256 radii per frame. The block is one level, ``lcs``, hardened flat
in sky130 (sky130_fd_sc_hd) at 108 MHz with twelve
sky130_sram_2kbyte_1rw1r_32x512_8 macros. What is seen at the ports and
registers is in the interface document; this document defines the function
bit for bit and the implementation that carries it.

Function
--------

The function is defined on one frame: samples ``x[a][d]`` (A-line ``a`` from 0
to 511, depth ``d`` from 0 to 1023, 8 bits unsigned) and the settings copied at
its ``aline_tuser`` beat. The reference model in ``model/`` implements exactly
these steps.

Edge strength
~~~~~~~~~~~~~

For ``8 <= d <= 1015``::

    after  = x[a][d] + x[a][d+1] + ... + x[a][d+7]
    before = x[a][d-8] + x[a][d-7] + ... + x[a][d-1]
    strength[a][d] = max(after - before, 0)          (11 bits)

and ``strength[a][d] = 0`` for the first and the last 8 samples of an A-line.
The window never reads another A-line.

Bins and pairs
~~~~~~~~~~~~~~

Bin ``n`` (0 to 255) of A-line ``a`` is the maximum of ``strength[a][4n]`` to
``strength[a][4n+3]``. Pair ``j`` (angle ``j``) combines A-lines ``2j`` and
``2j+1``::

    pairbin[j][n] = max(bin[2j][n], bin[2j+1][n])

Costs
~~~~~

::

    level[j][n] = (pairbin[j][n] >> QSHIFT) & 15        truncating quantizer
    cost[j][n]  = 15                 if n < SHEATH_BINS
                  15 - level[j][n]   otherwise

Cost 15 is the weakest edge. The quantizer keeps bits ``QSHIFT+3`` to
``QSHIFT`` of the strength, so a strength at or above ``16 << QSHIFT`` wraps.
At the reset value ``QSHIFT = 7`` no strength wraps.

Shadow
~~~~~~

For A-line ``a``, with ``start = 4 * SHEATH_BINS`` and
``end = min(start + SHADOW_LENGTH, 1024)``::

    sum[a]    = x[a][start] + ... + x[a][end-1]     (18 bits, 0 when end <= start)
    shadow[a] = sum[a] < SHADOW_THRESHOLD
    flag[j]   = shadow[2j] or shadow[2j+1]

A flagged stage uses ``FLAT_COST`` for every state in place of its costs, so
only the step penalty shapes the path across a guidewire shadow.

Search
~~~~~~

The search has 320 stages. Stage ``k`` works on angle ``a(k) = k mod 256``, so
stages 256 to 319 replay angles 0 to 63. With ``P = STEP_PENALTY``::

    e[k][s] = FLAT_COST if flag[a(k)] else cost[a(k)][s]
    m[-1][s] = 0 for every s
    m[k][s] = e[k][s] + min(straight, down, up)
        straight = m[k-1][s]          pointer 1
        down     = m[k-1][s-1] + P    pointer 0, only for s >= 1
        up       = m[k-1][s+1] + P    pointer 2, only for s <= 254

States 0 and 255 have no outer candidate; it is left out, not tied to a
constant. On a tie the straight step wins, then ``down``. The pointer of stage
``k`` is stored at angle ``a(k)``, so the replay overwrites the pointers of
stages 0 to 63. Metrics never exceed ``320 * 15 = 4,800``, the cost of the
straight path, so 14 bits hold them with no normalization.

Traceback and closure
~~~~~~~~~~~~~~~~~~~~~

::

    state[319] = the s of least m[319][s], the lowest such s on a tie
    state[k-1] = state[k] + ptr[a(k)][state[k]] - 1,   for k = 319 down to 65
    closed     = |state[64] - state[319]| <= 1

The contour is ``state[k]`` at angle ``a(k)`` for ``k`` from 319 down to 64,
sent in that order: angles 63 to 0, then 255 to 64. The closure test compares
the radii as plain numbers, so radii 0 and 255 are far apart.

Sizing
------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - quantity
     - value
     - derivation
   * - ``DEPTH_LANES``
     - 16, or 8
     - one 16-sample beat a cycle, or one in two cycles
   * - ``FORWARD_LANES``
     - 64
     - four per depth lane
   * - states per forward lane
     - 4
     - 256 / ``FORWARD_LANES``
   * - cycles per A-line
     - 64, or 128 at 8 lanes
     - 1,024 samples / ``DEPTH_LANES``
   * - cycles per stage (search)
     - 8
     - 128 bits of cost banks a cycle; 1,024 bits a stage
   * - stages per frame
     - 320
     - 256 angles and a 64-stage replay
   * - metric width
     - 14 bits
     - bound 4,800 needs 13; one bit of margin
   * - strength width
     - 11 bits
     - 8 x 255 = 2,040
   * - shadow sum width
     - 18 bits
     - 1,024 x 255 = 261,120
   * - pointer storage
     - 131,072 bits
     - 256 angles x 256 states x 2 bits, eight banks
   * - replay cost storage
     - 65,536 bits
     - 64 angles x 256 bins x 4 bits, four banks
   * - planned size
     - 60,000 cells
     - synthesized count at ``DEPTH_LANES`` 16 (59,466 cells, 18,218 flops),
       which is the largest accepted value; the plan's 88,000 assumed a
       datapath for every state

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``func``
     - ``clk``
     - 9.259 ns
     - 0.278 ns
     - 0.050 ns
   * - ``func``
     - ``pclk``
     - 20.0 ns, asynchronous to ``clk``
     - 0.600 ns
     - 0.050 ns
   * - ``shift``
     - ``clk``, ``pclk``
     - 40.0 ns
     - 1.200 ns
     - 0.050 ns

Timing is signed off at ss_100C_1v60 with 5% OCV for setup and hold and at
ff_n40C_1v95 for hold. The SRAM has a typical Liberty view only, so every SRAM
arc carries a 10% derate and every figure that rests on an SRAM arc is an
estimate. The block is one level, so its sign-off timing is flat.

Placement is judged at ss_100C_1v60 with 5% OCV, the setup uncertainty and
ideal clocks, before setup repair. Its worst setup slack should lie within
5% of the period (-0.46 ns), so that repair, the clock tree and routing start
from a netlist that fits its clock.

In ``shift``, ``test_mode`` is 1 and every flop is a scan flop. ``scan_en``
is 1 while the chains shift, and every clock gate is then enabled on its test
pin. It falls for each capture, so ``shift`` times it as data against both
shift clocks, with the 8 ns budget of the scan ports. Each chain
stays inside one clock domain, so no lockup latch is needed: chains 0 to 14
hold the ``clk`` flops and chain 15 the ``pclk`` flops. Capture uses the
functional clocks and pulses one domain per pattern.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - framer
     - ``lcs_framer``
     - counts beats, starts and cuts frames, copies the frame settings, drives
       ``aline_tready``
   * - edge unit
     - ``lcs_edge``, ``lcs_quantizer``
     - depth window, bins, pair buffer, sheath and four quantizers
   * - shadow detector
     - ``lcs_shadow``
     - window sums and pair flags
   * - stage sequencer
     - ``lcs_sequencer``
     - frame schedule, every SRAM port, shadow flags, search settings
   * - forward array
     - ``lcs_forward_array``, ``lcs_acs_lane``
     - 64 add-compare-select lanes of 4 states
   * - argmin
     - ``lcs_argmin``
     - least metric at stage 319
   * - traceback
     - ``lcs_traceback``
     - state recursion, closure, contour words
   * - contour port
     - ``lcs_contour_port``
     - skid buffer and output register
   * - register file
     - ``lcs_apb_port``, ``lcs_regfile``
     - APB slave in ``pclk``, registers in ``clk``, four-phase handshake
   * - feedthrough
     - ``lcs_feedthrough``
     - two register stages for ``ft_in`` to ``ft_out``
   * - wrappers
     - ``lcs_sram``, ``lcs_clock_gate``, ``lcs_sync``, ``lcs_reset_sync``
     - the SRAM macro, sky130_fd_sc_hd__sdlclkp, two-flop synchronizers

Front end to search
~~~~~~~~~~~~~~~~~~~

The framer, edge unit and shadow detector form the front end. At 8 depth
lanes the framer takes each 16-sample beat as two beats of 8 samples: the low
half in the cycle in which the port takes the beat, and the high half, which
carries the beat's ``aline_tlast``, from a register in the next cycle, in
which ``aline_tready`` is low. The front end hands the search these signals,
each from a register:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - signal
     - meaning
   * - ``frame_start``
     - a frame starts; ``frame_number[12:0]``, ``frame_step_penalty[3:0]``
       and ``frame_flat_cost[3:0]`` hold its number and search settings in
       that cycle
   * - ``frame_cut``
     - the frame in progress is dropped; may come in the same cycle as the
       next ``frame_start``, and then applies to the earlier frame
   * - ``cost_valid``
     - ``cost_data[15:0]`` holds the costs of bins ``4 cost_lane`` to
       ``4 cost_lane + 3`` of angle ``cost_angle[7:0]``, bin ``4 cost_lane + i``
       in bits ``4i+3:4i``
   * - ``pair_done``
     - every cost of angle ``pair_angle[7:0]`` has been sent, and
       ``pair_shadow`` is its flag

Costs of a pair come during its second A-line, lanes 0 to 63 in order, one a
cycle while beats arrive, then ``pair_done``. After ``frame_cut`` the front end
sends nothing more of the dropped frame; costs already sent for an angle
without ``pair_done`` are ignored.

The search hands the framer ``search_busy`` (a frame is in its forward pass,
replay, argmin or traceback), ``search_frame[12:0]`` (that frame's number) and
``search_stage[8:0]`` (the last stage started). The framer's rule for
``aline_tready`` is the one in the interface document.

Edge unit
~~~~~~~~~

Strengths of beat ``b`` need samples ``16b-8`` to ``16b+22``, so beat ``b`` is
worked on when beat ``b+1`` arrives, and beat 63 in the cycle after it
arrives, whatever comes next. Each of the 16 lanes forms its strength from
sums that cross its neighbours. The sums of sample pairs, the four-sample sums
and the strengths are registered in three stages, so that no stage chains two
adds from the beat register. The four bins of a beat are taken into the pair
buffer (64 entries of 44 bits, one per beat) during the first A-line of a
pair, the first A-line writing it without a maximum. During the second A-line
each beat's bins are combined with the stored ones, the sheath is applied, and
four quantizers give 16 bits of cost. The cost word of beat ``b`` is sent 7
cycles after beat ``b+1`` is transferred, and the word of beat 63 8 cycles
after beat 63, with ``pair_done`` in the cycle after it. Each pipeline stage
that uses a setting keeps its own copy, which it takes from the frame's copy
when the frame's first beat passes it, so the last beats of a frame keep their
settings while the next frame starts.

Shadow detector
~~~~~~~~~~~~~~~

Each beat's samples inside the window are summed and added to the A-line's
18-bit sum. The beat's sum is registered before it is added, and the threshold
is copied in the stage that feeds the line sum. At the end of the A-line the
sum is compared with the threshold, and the flag of a pair is final two cycles
before the edge unit copies it to ``pair_shadow``. The pair's flag is built in
a register and handed over once, with ``pair_done``, so the next frame never
changes a flag that the replay has yet to read.

Forward array
~~~~~~~~~~~~~

Lane ``i`` owns states ``4i`` to ``4i+3``. Its 4-bit costs are held in two
banks, so the bank being loaded takes the next stage while the other is in
use. Its 14-bit metrics are held in one bank: the four states of a lane share
one add-compare-select datapath and are updated one a cycle, in state order,
within the 8-cycle stage. Each state's three compares (straight against down,
straight against up, down against up) run in parallel on the metrics and the
metrics plus ``P``; the selection is registered and the cost add and metric
write follow in the next cycle. Because a state is overwritten while the
state above still reads it, the lowest state of each lane keeps its old metric
for the lane below until the stage ends. A flagged stage takes ``FLAT_COST``
in every lane. The penalty, the flat cost, the stage's flag, the update
position and the bank selects reach the lanes through registered copies, one
for each group of eight lanes, since one register spread along the 2.7 mm
spine costs about 1 ns.

A fully parallel array, with one datapath for each of the 256 states, was
synthesized first and came to about 88,000 cells for the whole block, of
which 55,000 in the forward array. It used its datapaths in 2 of the 8 cycles
of a stage. Sharing each datapath over the four states of a lane uses 5 of
the 8 cycles, keeps the stage at exactly 8 cycles, and removes about 20,000
cells and their wiring from the most crowded part of the floorplan, so the
block's planned size follows the shared array's count (see Sizing).

Stage sequencer
~~~~~~~~~~~~~~~

Every stage takes exactly 8 cycles once its costs are ready. Stages 0 to 63
and the replay read the cost banks, 128 bits a cycle; stages 64 to 255 take
the costs from the front end. The reads of the next stage are issued during
the current one, and the pointer writes of a stage overlap the next stage's
compute.

A frame's search starts when its ``frame_start`` has been seen, it has not
been cut, and no earlier frame is in its forward pass, replay, argmin or
traceback. It then copies the frame's search settings and holds them to the
end of its replay. A cut of the frame being searched stops its search at the
end of the current stage and frees the array. A cut of a frame waiting to be
searched removes it. The sequencer keeps the flags of all 256 angles.

Ordering rules, each an assertion in the RTL:

#. The replay of frame N reads the costs and flag of angle ``j`` before frame
   N+1 writes them.
#. A frame writes no pointer before the traceback of every earlier frame has
   ended.
#. No SRAM address is read on either port in a cycle in which port 0 writes
   it.
#. A stage of angle ``j`` below 64 starts only after the last cost of pair
   ``j`` has been written to the cost banks.
#. A lane's cost bank is never loaded with stage ``k+1`` before the array has
   started stage ``k``.
#. A stage whose costs are ready lasts exactly 8 cycles.

Argmin and traceback
~~~~~~~~~~~~~~~~~~~~

The argmin sweeps the four final metrics of each lane in four cycles after
stage 319, keeping the least and its position, then takes a pipelined tree of
three levels along the array, the lower state index winning a tie. The result
is valid about 7 cycles after the sweep starts. The traceback reads the
whole pointer row of a stage in one cycle (word 0 of each pointer bank on port
0 and word 1 on port 1) a few stages ahead of the state recursion, and keeps
the rows in flight in a short window. The recursion selects the state's
pointer and steps one stage a cycle. Contour words pass a skid buffer deep
enough for every read in flight, so the traceback stops without losing a row
when ``contour_ready`` is low.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 36 22 24

   * - banks
     - contents
     - address
     - ports
   * - cost banks C0 to C3
     - raw costs of angles 0 to 63; bank ``c`` holds bins ``64c`` to
       ``64c+63``, word ``w`` bins ``64c+8w`` to ``64c+8w+7``, bin
       ``64c+8w+i`` in bits ``4i+3:4i``
     - ``8 * angle + w``
     - port 0 written by the front end, 16 bits a cycle under a byte mask;
       port 1 read by the array
   * - pointer banks P0 to P7
     - pointers of one turn; bank ``b`` holds states ``32b`` to ``32b+31``,
       word ``w`` states ``32b+16w`` to ``32b+16w+15``, state
       ``32b+16w+i`` in bits ``2i+1:2i``
     - ``2 * angle + w``
     - port 0 written by the array, then read by the traceback; port 1 read
       by the traceback

Every address of every bank is used: a cost bank holds 64 angles of 8 words
and a pointer bank 256 angles of 2 words, 512 words each. No SRAM needs a
reset, because every word is written in a frame before that frame reads it.
The SRAM gives read data after the falling edge of the clock and holds it for
one cycle, so read data is captured in a flop before any logic. Its address
and mask pins carry a 0.04 ns slew limit that no cell meets, and its outputs
drive at most 27.6 fF, so buffers stand in the pin channels.

Frame schedule and latency
--------------------------

After the last beat of frame N the array finishes stage 255 and runs the
replay at once; the argmin and the traceback follow. Frame N+1's pairs keep
arriving, and its costs of angles 0 to 63 go to the cost banks. Frame N+1's
search starts when frame N's traceback has ended, then catches up at 8 cycles
a stage.

.. list-table::
   :header-rows: 1

   * - step after the last beat of a frame
     - cycles
   * - edge window, bin, pair and quantizer pipeline
     - 11
   * - stage 255
     - 8
   * - replay, 64 stages of 8 cycles
     - 512
   * - argmin
     - 10
   * - traceback, 256 stages with its read pipeline
     - 262
   * - skid buffer and output register
     - 3
   * - total, against a limit of 900
     - about 806

The bench measures 798 cycles of frame latency and 64 cycles per A-line,
the same in release 1.0 and release 1.1, since the clock gates change no
cycle of the schedule. The input is busy every cycle, so one A-line takes 64
cycles. At 8 depth lanes the bench measures 799 cycles and 128 cycles per
A-line (lanes8-4). Each extra
cycle in a replay stage costs 64 cycles of latency, which is why the 8-cycle
stage is an assertion.

Floorplan
---------

The data flows from west to east. The A-line pins on the west edge feed the
edge unit at the west end of the spine. The feedthrough crosses the block in
a column at the west edge, west of the first tooth. The forward array lies
along a central spine with lane 0 at the west end, so the cost stream passes
the lanes in order and each lane sits beside the two lanes whose edge metrics
it reads. The argmin tree runs along the array, and the traceback and the
contour port stand at the east end of the spine, beside the contour pins.

::

             ft_in
    +-------+----------------------------------------------------+
    |       |  P0      P1      C1      P4      P5      C3        |
    |  ft   |                                                    |
    |       |  edge unit, lane 0 ... lane 63          traceback  |
    |       |                                                    |
    |       |  C0      P2      P3      C2      P6      P7        |
    +-------+----------------------------------------------------+
      APB ft_out

Teeth
~~~~~

The twelve SRAMs stand as teeth, six in a row along the north edge and six
along the south edge, rotated so that the 683.1 um side runs from north to
south. Each bank stands over the lanes that it serves:

.. list-table::
   :header-rows: 1

   * - position, west to east
     - north tooth
     - lanes
     - south tooth
     - lanes
   * - 1
     - P0
     - 0 to 7
     - C0
     - 0 to 15
   * - 2
     - P1
     - 8 to 15
     - P2
     - 16 to 23
   * - 3
     - C1
     - 16 to 31
     - P3
     - 24 to 31
   * - 4
     - P4
     - 32 to 39
     - C2
     - 32 to 47
   * - 5
     - P5
     - 40 to 47
     - P6
     - 48 to 55
   * - 6
     - C3
     - 48 to 63
     - P7
     - 56 to 63

With 64 lanes along about 2.8 mm, a position covers about 10.7 lanes, so each
bank's lanes lie under or beside its tooth.

The macro's LEF places its 123 signal pins on all four faces. Once rotated,
the two long faces carry the data of the two ports and the short faces their
control:

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - face of the rotated tooth
     - pins
     - count
   * - port 0 long face
     - ``din0[31:0]``, ``dout0[31:0]``, ``wmask0[3:0]``, ``addr0[1:0]``,
       ``addr1[8:7]``
     - 72
   * - port 1 long face
     - ``dout1[31:0]``, ``addr1[1:0]``, ``clk1``
     - 35
   * - port 0 short face, toward the spine
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``
     - 10
   * - port 1 short face, toward the core edge
     - ``csb1``, ``addr1[6:2]``
     - 6

The port 0 control face turns toward the spine, so that the sequencer reaches
those pins without passing a channel. All six teeth of a row have the same
orientation, so each channel between two teeth takes the port 0 face of one
and the port 1 face of the other. The six port 1 control nets of a tooth run
along the core edge into the channel on its port 1 side.

A tooth is exactly 99 global-route tiles of 6.9 um long, so both of its ends
stand the same distance past a tile line. Each tooth's face toward the spine
stands 0.8 to 1.5 um inside the tile that it shares with the spine, which
keeps that tile, at the port 0 control pins and the channel mouths, mostly
free. Its other end then covers most of its tile at the core edge, where only
the six port 1 control nets pass. In the first layouts at 54% the north row
stood the other way, and the vertical edges of the mostly covered tile at
every north mouth had 5 to 9 tracks where the tiles beside it had 16 to 18
(place-4 in ``runs/``). Each tooth's east and west faces stand 1.27 um outside
a tile line.

Pin channels
~~~~~~~~~~~~

A channel stands on each side of every tooth, seven in a row, the last one
east of the easternmost tooth. A channel between two teeth carries
72 + 35 + 6 = 113 SRAM nets from north to south toward the spine. The
vertical layers offer 1 / 0.46 + 1 / 0.92 = 3.26 tracks per um (met2 and
met4). About 77% of them are taken as usable, since the grid's met4 straps,
the buffers that stand in the channel and their vias take the rest, which
leaves 2.5 tracks per um, so the 113 nets need 45 um. The channels are seven
tiles less the two face steps, 45.76 um. A 30 um channel gives about 75
usable tracks and overflows.

The router's capacity follows the same count. No cells but buffers stand in
the channels, so met2 keeps nine tenths of its tracks there, as met3 and met4
do. Derated by 0.35 for pin access, met2 left the channels about 30 tracks
short at every mouth (place-6 in ``runs/``). The spine's vertical demand is
low enough for the same derating (under 30 edges over capacity in place-7).

A routing gap of at least 15 um separates the core-edge end of each tooth
from the core edge (17.15 um in the north row and 16.47 um in the south row).
It carries the six port 1 control nets to their channel. Six met3 tracks
take 4.1 um, and the rest of the gap leaves room to reach each met3 pin with
a via beside it and to turn the nets into the channel. A tooth flush with the
core edge leaves those pins unreachable. No rows stand in the gaps east of
the column. On the spine side the rows stop 5.44 um (two rows) from the
tooth, which leaves room to reach the ten port 0 control pins.

Feedthrough column
~~~~~~~~~~~~~~~~~~

The feedthrough crosses in a column at the west edge. There the spine
carries only the A-line stream, the cost stream and the configuration, so
the crossing cuts the fewest west-to-east wires. The bits enter and leave on
met2, one per track (117.3 um for 256 bits), and the column reaches 4 um past
the bus on each side, 125.3 um. Its 408 vertical tracks on met2 and met4 take
the 256 bits at 63%, and its 272 met2 tracks at 94%, and leave room for the
clock branch, the met4 straps and the repeaters. The APB pins take the west
end of the south edge, west of the bus pins, so the column stands at
x = 42.69 to 167.99 um, with the strip under the APB pins west of it.
Register stage 1 stands in a band under the north pins and stage 2 in a band
over the south pins, each as wide as the column, and the 1.8 mm path between
them has a whole cycle with repeaters. Between the two bands the column and
the strip west of it take repeaters only (a soft blockage), since logic
there wired across the bus (place-4). The wires that cross the column from
west to east are the A-line stream, the clock and reset from the west pins
and the APB port's wires. The quantizers stand with the edge unit at the west
end of the spine.

Outline
~~~~~~~

The outline is a rectangle of about 1.6:1, long side east to west, sized so
that the synthesized standard-cell area ``A_cells`` (the netlist with scan
flops, before placement) fills 54% of the core area left free once each row
of teeth is taken out with its band. A row's band runs from the west edge of
its first channel to the core's east edge, and from the core edge to the
spine-side row limit::

    band width  B = 6 x 416.54 + 7 x 45.76                     = 2,819.6 um
    band height   = 683.1 + gap + 5.44                          (about 705 um)
    free area   F = W_core x H_core - 2 x B x 705 um2
    A_cells       = 0.54 x F

The width is set by the column, the teeth and the channels: 2.76 um of core
margin, the APB pins and the column to 167.99 um, the first channel on the
next tile line (its band starts at 173.77 um), six teeth and five channels
between them from 219.53 um, and the east end channel to the core edge on
the site grid (46.11 um), 2,996.44 um in all. The
floorplan script then takes the tallest core, in whole rows, whose free area
the cells still fill to 54%. For the frozen netlist's 0.778 mm2 that is
1,811.52 um of core and a die of 2996.44 x 1822.40 um (5.461 mm2, aspect
1.644), with a spine of 411.70 um between the tooth rows (400.82 um of
rows). The floorplan check
measures the starting utilization on the floorplan's netlist and the rows
that the layout has: 54.4%. The die is under the 5.5 mm2 that the
specification allows at 54% and the aspect within 1.55 to 1.65.

Three ways of narrowing the die to this fill were laid out and routed
globally (place-4 to place-7 in ``runs/``): a channel of its own west of the
first tooth (the outline above), the column serving as the first channel
with channels of eight tiles, and the column with three tiles for the first
tooth's face and a five-tile east end channel, since an end channel carries
one face only. All three routed globally with no edge over the real tracks.
The first had the fewest edges over the derated capacity and a clean
column, and is the outline.

The formula counts the feedthrough column and the strip under the APB pins as
free area, as the specification always has, although between the two
register bands they take repeaters only. They hold about a fifth of the free
area, so the spine's rows carry the cells at about 67%, against 48.7% beside
the teeth in the 6.0 mm2 layout; counted as keep-outs, 54% would need a die of
about 5.77 mm2. The layout routes and closes at that density (flow-6). The
sign-off's placement utilization counts the macros and taps as well, so it
reads higher than the starting figure on the same layout.

RTL freeze
~~~~~~~~~~

Release 1.1 freezes the RTL again at commit 760ebdb, which adds the clock
gates of the power section and nothing else. Its reason is the record of
release 1.0's power (runs, "Power of release 1.0"), in which the SRAMs'
clock pins took 71.6 mW on a 3% duty. The netlist synthesized from it has
59,711 cells and 18,234 flops. It fills the same core to 54.5% by the
floorplan check, since the read-capture registers behind their gates need
no enable multiplexer, and its placed setup slack before repair is
-0.12 ns. The outline, the pins, the macro placement and the power grid are
those of release 1.0, and the figures below are release 1.0's.

Release 1.0 froze the RTL at commit d79add5, the last change to ``rtl/`` before
it. It adds
register stages to the edge unit and the shadow detector and moves the counter
clear of the register file behind its increment, because the placed slack
before repair missed its limit (runs rtl-place-1 to rtl-place-4). The
frozen netlist is synthesized from it with and2_0 barred (59,466 cells,
18,218 flops, 0.785 mm2 of standard cells once the flops are scan flops), and
the outline is fixed on it:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2996.44 x 1822.40 um, 5.461 mm2
   * - core
     - 2.76 to 2993.68 um by 5.44 to 1816.96 um (666 rows)
   * - aspect ratio
     - 1.644
   * - free area by the bands above (floorplan check, from the rows)
     - 1.430 mm2
   * - starting utilization of that area
     - 54.9%
   * - worst placed setup slack before repair, ss, ideal clocks
     - -0.421 ns (limit -0.463 ns)

The floorplan script builds the frozen core and stops if a netlist no longer
fills it to 54 to 58%. The floorplan check measures the starting utilization
and reads the placed slack that the placement stage writes.
After freeze an RTL change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 40 22 14

   * - interface
     - ports
     - edge, position
     - pins
   * - A-line stream
     - ``aline_tdata[127:0]``, ``aline_tvalid``, ``aline_tready``,
       ``aline_tlast``, ``aline_tuser``
     - west, data in lane order with sample 0 northmost
     - 132
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west, middle
     - 2
   * - feedthrough in
     - ``ft_in[255:0]``
     - north, over the feedthrough column
     - 256
   * - feedthrough out
     - ``ft_out[255:0]``
     - south, under the feedthrough column
     - 256
   * - contour
     - ``contour_data[31:0]``, ``contour_valid``, ``contour_ready``
     - east, north half, next to the spine
     - 34
   * - APB, its clock and reset
     - ``apb_*``, ``pclk``, ``presetn``
     - south, west end, west of the feedthrough pins
     - 83
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - east, south half, next to the spine
     - 34

Pins on the north and south edges are on met2 and those on the west and east
edges on met3. No pin stands over or under a tooth.

``ft_in[i]`` and ``ft_out[i]`` sit at the same x, with bit 0 westmost on both
edges, so each bit runs straight through the column and meets the neighbours'
pins in their order. The 256 pins of an edge take one met2 track each,
117.3 um from the first to the last, and the 83 APB pins take the tracks from
4.83 to 42.55 um, 4 um west of bit 0.

Power grid
----------

Standard-cell rails are on met1 along the rows. The block grid has met4
straps running north to south and met5 straps running east to west, and the
block's supply pins are its met5 straps. The met5 pitch leaves room between
the block's straps for the top's own met5 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 15 15

   * - layer
     - direction
     - use
     - width
     - pitch
   * - met1
     - east-west
     - cell rails along the rows
     - the cells'
     - 2.72 um
   * - met4
     - north-south
     - straps in the strip under the APB pins, the feedthrough column, the spine and
       every pin channel, never over a macro
     - 1.6 um
     - 46.23 um a net (a tenth of the tooth pitch), ``VSS`` half a pitch
       east of ``VDD``
   * - met5
     - east-west
     - block straps and supply pins, fed at both ends, in ``VDD`` and
       ``VSS`` pairs 6.8 um apart
     - 3.2 um
     - 95.2 um a pair
   * - met5
     - east-west
     - macro straps over the tooth ends
     - 1.74 um
     - 3.4 um within a pair

A rotated SRAM has its ``vccd1`` and ``vssd1`` pins as met4 strips 1.74 um
wide along its two short faces, parallel to met5, so they take no via from a
met4 strap. A macro grid therefore places met5 straps exactly over those
strips: a ``vssd1`` strap and a ``vccd1`` strap at each end of a tooth row,
four per row and eight in all. The strips' centres lie 3.4 um apart, which is
met5's pitch, so the two straps keep met5's 1.6 um spacing. These straps are
joined to the met4 straps in every pin channel. A 1.74 um met5 strap across
the 3.0 mm die is about 49 ohm from end to end (1,722 squares at 0.0285
ohm), and with the current of six tooth ends (about 20 mA at the 12 mW that
the check counts for each SRAM) it would drop about 120 mV if it were fed
only at its ends, so the channel straps carry most of that current.

The top feeds the block at the east and west ends of its met5 straps, so the
IR check takes its feed points there (``power.sources``) and not along the
whole strap. Static IR drop stays within 3% of the 1.8 V supply, 54 mV, on
each rail, with each SRAM taken as 6 mW. The sign-off adds those 6 mW to the
power of the SRAM's Liberty view, which charges 13.81 pJ at each edge of
``clk0`` and ``clk1`` in every cycle, about 6 mW at 108 MHz. Each SRAM
therefore counts about 12 mW and the twelve together 144 mW (80 mA), so the
check is harder than the limit, not easier. The limit is the block's alone,
and the top's drop to the strap ends adds to it.

Clock tree
----------

``clk`` enters in the middle of the west edge, and its trunk runs along the
spine from west to east. The trunk is built by the clock-tree script before
the tree builder runs. It is a balanced tree of eight clkbuf_16 cells on the
spine's centre line: a root beside the pin, a buffer at the middle of the
die, one at the middle of each half and four taps at the middle of each
quarter. Every clock pin of ``clk`` is moved to the tap of its quarter, and
the tree builder keeps the trunk (its cells and nets are fixed), grows the
branches below each tap into the feedthrough column, the
spine and each pin channel, and balances them with the gated branches as one
tree. The period leaves 8.98 ns for a path from register to register after
the setup uncertainty, before the 5% OCV derate.

The SRAM clock pins hang on the register tree beside them and get no macro
tree, so each macro and its read-capture flops share a branch.
``clk0`` sits on the face toward the spine, while ``clk1`` sits at the core
edge end of the port 1 face, about 650 um from the spine, so each channel
branch runs the whole length of its teeth.

Port registers on all four edges are balanced to within 300 ps of the mean
arrival of all registers of the clock, because the port budgets count from
that mean. Clock gates are instantiated through ``lcs_clock_gate``, the
wrapper around sky130_fd_sc_hd__sdlclkp, where a group of registers shares an
enable: each lane's metric and cost registers, the pointer groups, the pair
buffer, the edge window, the beat register, the argmin tree and the
traceback banks, 731 gates in all. A gate over a few hundred registers sits
over a deep branch, so the tree builder clocks it about 2 ns before its
registers and its enable path loses that much to skew. The clock-tree script
therefore copies every gate with more than 24 registers, with the same
enable, test enable and clock, once for every cluster of up to 24 of its
registers (by halving the registers along the longer side of their spread),
and places each copy at its cluster's middle. On the base layout that made
173 copies of 91 gates.

``pclk`` has a small tree from the south-west corner, for the APB port and
its synchronizers. In ``shift`` both trees carry the tester clock.

Release 1.1 adds the 58 gates of the power section. The leaf gates are
split as before, the 24 read-capture gates among them (193 copies of 111
gates), and the branch gates are not split.
Every register below a branch gate passes two gates, which adds a stage to
those branches, and the tree builder balances the free branches with them,
so the insertion delay rose by about 0.4 ns. A branch gate's net runs up to
1.9 mm along the spine from the middle of its sinks, and the builder
balances it against the taps' branches only coarsely, so the skew over the
registers doubled to 0.67 ns at ss, with the port registers still within
0.3 ns of the mean. The layout of release 1.1
(run flow-8) measures as follows on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk`` at ss
     - ``clk`` at tt
     - ``clk`` at ff
     - ``pclk`` at ss
   * - insertion delay, min / mean / max
     - 4.61 / 4.95 / 5.28 ns
     - 2.66 / 2.85 / 3.01 ns
     - 1.83 / 1.96 / 2.07 ns
     - 1.10 / 1.11 / 1.12 ns
   * - skew over the registers
     - 0.67 ns
     - 0.36 ns
     - 0.25 ns
     - 0.01 ns
   * - furthest port register from the mean arrival
     - -0.27 ns
     - -0.14 ns
     - -0.10 ns
     - -0.01 ns
   * - SRAM clock pins from the mean arrival
     - -0.29 to +0.16 ns
     - -0.17 to +0.11 ns
     - -0.12 to +0.08 ns
     - none

The trunk from the west pin sets most of the insertion: about 2.5 ns at ss
before the first branch buffer, then four to six branch stages and, in the
gated branches, one or two gates. A ``clk`` pin at the middle of the north
or south edge would shorten the trunk's first leg from 1,478 um along the
spine to about 911 um across the tooth row, which by the present trunk's
hop delays saves 0.2 to 0.3 ns at ss, and the four taps would stay where
they are. That moves a pin of the LEF, so it stays open for the stepping
that may move the ``clk`` pin; releases 1.1 and 1.2 keep the west pin.

The base of release 1.2 (flow-14, the same tree builder and settings, the
placement changed by the spares) measures 4.56 / 4.81 / 5.01 ns of
``clk`` insertion at ss with 0.45 ns of skew over the registers, 2.62 /
2.77 / 2.89 ns and 0.27 ns at tt, and 1.81 / 1.91 / 1.99 ns and 0.19 ns at
ff; the furthest port register stands 0.21 ns before the mean at ss and the
SRAM clock pins -0.19 to +0.13 ns from it (``make clock-figures``). The
sign-off's figures of each release are in the README.

The insertion delay is set by the distance and by the stage delay of the
kit's clock buffers. From the west pin to the furthest tap the trunk runs
1,498 + 749 + 375 um, and each clkbuf_16 stage costs about 0.35 ns at ss, so
the trunk alone takes about 2.5 ns there. A trunk with a repeater every
400 um raised the mean insertion by 0.65 ns, and the legs stay single hops.
The branches below each tap then reach about 4,500 sinks over a quarter of
the die, the SRAMs' ``clk1`` pins 650 um from the spine among them, in four
to six more stages. The base layout (flow-6 in ``runs/``) measures as follows
on the flow's extraction, from ``make clock-figures``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk`` at ss
     - ``clk`` at ff
     - ``pclk`` at ss
   * - insertion delay, min / mean / max
     - 4.26 / 4.54 / 4.69 ns
     - 1.70 / 1.81 / 1.87 ns
     - 1.12 / 1.14 / 1.15 ns
   * - skew over the registers
     - 0.43 ns
     - 0.16 ns
     - 0.03 ns
   * - furthest port register from the mean arrival
     - -0.25 ns
     - -0.08 ns
     - -0.02 ns
   * - SRAM clock pins from the mean arrival
     - -0.28 to +0.12 ns
     - -0.10 to +0.05 ns
     - none

The layout of the old 6.0 mm2 outline (flow-5) had a mean ``clk`` insertion
of 4.87 ns at ss with one gate per enable group.

Power
-----

Release 1.0 signs off at 210.6 mW on the bench's workload, two frames sent
back to back at one beat a cycle (runs, "Power of release 1.0"). The twelve
SRAMs take 143.8 mW of it. Their Liberty view charges 13.81 pJ at every edge
of ``clk0`` and ``clk1``, selected or not, which is 5.98 mW a macro at
108 MHz, and the sign-off adds the 6 mW of the SRAM estimate to each macro
whatever it does. The standard cells take 66.8 mW, of which 23.5 mW is the
clock tree and 26.8 mW the registers. Release 1.1 stops each SRAM port's clock
in every cycle in which the port is not selected, and stops the forward
array's and the traceback's clock branches between their windows. Function,
ports, pins, outline, macro placement and power grid stay those of
release 1.0.

Duty
~~~~

A frame at the full input rate takes 256 pairs of two 64-cycle A-lines,
32,768 cycles at 16 depth lanes. The schedule gives each SRAM port the
following cycles in a frame. A port's clock runs only in these cycles, and
port 0 also runs one cycle after every write (see Gating). The port selects
are registers, so a stage's pointer writes, decided in slots 6 and 7, select
the banks in slot 7 and in the next stage's slot 0.

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - port
     - selected in a frame
     - cycles
     - duty
   * - cost bank, port 0
     - 16 writes for each of pairs 0 to 63, and one cycle after each burst
     - 1,088
     - 3.3%
   * - cost bank, port 1
     - 8 reads for each of stages 0 to 63 and of the 64 replay stages
     - 1,024
     - 3.1%
   * - pointer bank, port 0
     - 2 writes in slots 6 and 7 of each of 320 stages, one cycle after each
       pair, and 255 traceback reads
     - 1,215
     - 3.7%
   * - pointer bank, port 1
     - 255 traceback reads
     - 255
     - 0.8%

At these duties the twelve macros' Liberty clock power falls from 71.8 mW to
about 1.8 mW. The fixed 6 mW a macro (72 mW) is not touched by any change in
the block. At 8 depth lanes a frame takes 65,536 cycles and a cost word comes
every other cycle, so each cost write gets its own deselect cycle.

The forward array computes 6 cycles of every 128 once it has caught up with
the input, and in every cycle of the catch-up, the replay and the sweep. A
group of eight lanes also loads its costs from the front end in 8 cycles of
every pair's second A-line, and from the cost banks in 4 cycles of each of
stages 0 to 63. Over a frame a group is busy in about 3,850 cycles, 12%
(192 x (6 + 8) + 64 x (6 + 4) + 512 for the replay). Its leaf gates already
stop the registers, but the branches that feed the group's 80 leaf gates and
the lanes' stage flops run in every cycle. The traceback works 262 cycles of
a frame, and the argmin 10. The SRAM wrappers' read-capture registers, 640 of
them, take data in about 3% of the cycles. The edge unit, the framer, the
shadow detector and the sequencer work in every cycle of an A-line, and the
feedthrough carries ``ft_in`` in every cycle, so their branches stay free.

Gating
~~~~~~

Every gate is an ``lcs_clock_gate`` (sky130_fd_sc_hd__sdlclkp) with
``scan_en`` as its test enable, like the leaf gates. Its latch takes the
enable while the clock is low, so an enable that comes from a register
changes the gated clock only at the next rising edge, and an asynchronous
reset that clears the enable while the clock is high cuts no pulse.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - gate
     - clock of
     - enable
   * - SRAM port 0, in ``lcs_sram``
     - ``clk0`` of one macro
     - the port's select, or a write in the cycle before
   * - SRAM port 1, in ``lcs_sram``
     - ``clk1`` of one macro
     - the port's select
   * - read capture, two in ``lcs_sram``
     - one port's 32 read-data registers
     - a read of that port in the cycle before
   * - array group, one per group of eight lanes
     - the group's lanes and pointer-word gates
     - the group's compare, its compare a cycle later, select, pointer
       shift, a cost from the front end for one of its quads
       (``stream_lane[5:3]`` equal to the group), and a read of its half of
       a cost bank
   * - traceback rows
     - the 16 row-window gates
     - the traceback is busy
   * - argmin window
     - the argmin's tree gate
     - the argmin's start and its three pipeline steps

The selects of both ports are registers in the sequencer, the cost bank's
write select a cycle after the front end's cost. The wrapper's own flops
(the pending reads and the write of the cycle before) stay on the free clock,
so they are known one cycle after reset even though they have none. The
array group's enable is built from the group's own copies of the stage
controls, so it covers every leaf enable of the group and every change of
the lanes' stage and sweep flops, which stay under the group gate. A sweep
cycle is always a compare cycle, which an assertion holds, so the sweep
needs no term of its own. The argmin's tree gate is copied beside its
registers along the spine, and the window gate stops the branch above the
copies.

A gated SRAM port behaves as the free one in every cycle:

Read capture
  The macro drives a read's data after the falling edge of the read cycle and
  holds it until its next selected falling edge. The capture flop in the
  wrapper takes it at the next rising edge on the free clock, whether the
  macro's clock runs in that cycle or not.

First cycle of an access
  The select is a register output, and the gate's latch needs it only set up
  to the rising edge of the access. The macro's clock rises in exactly the
  cycle in which the macro samples the select.

Cycle after a write
  The macro registers ``csb0`` and ``web0`` at a rising edge and keeps them
  while its clock is stopped. A port 0 stopped right after a write would keep
  the write in its registers, and a port 1 read of that word, in any later
  cycle with port 0 still stopped, would give undefined data (rule 3 is
  judged on the registered port 0 access). Port 0 therefore runs one cycle
  after every write, in which it registers a deselect. A read needs no such
  cycle, since a held read changes nothing without a clock edge. The pointer
  banks would not need the cycle either (see below), but every wrapper is
  built the same, so that no bank's correctness rests on the sequencer's
  ordering, for 320 extra port 0 cycles a frame in each pointer bank.

A bank that the traceback reads while the array writes
  Rule 2 keeps every pointer write of a frame after the traceback of the
  frames before it, and the traceback reads both words of a row in one cycle
  on both ports, so pointer port 1 never reads beside a held write. The cost
  banks are written by the front end while the array reads them, which the
  cycle after a write covers.

Reset in mid-frame
  ``rst_n`` clears the selects and the stage controls at once, so every gate
  closes at the next low phase, and the flop of the cycle after a write, which
  has no reset, opens port 0 for one more cycle with ``csb0`` high. An SRAM
  needs no reset, as before. ``presetn`` reaches no gate. The settings that a
  frame carries (finding S2 of the design review) are copied in the framer,
  the edge unit and the sequencer, and reach the lanes through the group
  copies, all on the free clock.

Shift and capture
  In ``shift`` (``test_mode`` and ``scan_en`` high) every gate is open, as in
  release 1.0, and the macros see whatever the chains shift through the
  selects. In capture (``scan_en`` low) the gates follow their enables, which
  are scanned registers. The macros are not scanned.

ECO cones
  ECO 1 changes the quantizers in the edge unit, whose branch is free. ECO 2
  adds the shadow penalty field, its copies and the stage penalty register
  in the register file, the framer and the sequencer, all on the free clock,
  and the penalty reaches the lanes through the group copies, which stay on
  the free clock. Its new flops therefore join a free leaf of the clock tree,
  never a gated one.

The gates add 24 SRAM port gates, 24 read-capture gates, 12 flops for the
cycle after a write, 8 array group gates, one traceback gate and one argmin
gate, 58 in all, to the 731 leaf gates. Setup of a gate's enable counts from
the gate's own clock, which arrives earlier than at the registers below it.
The clock-tree script therefore places each SRAM port 0 gate beside its
macro's ``clk0`` pin on the spine face. ``clk1`` sits at the core edge end of
its pin channel, which holds buffers only, so the port 1 gate stands at the
channel's spine end and its gated clock runs the channel as the pin's branch
did. The array's, the traceback's and the argmin's gates (branch gates) are
not split by register count like the leaf gates, and each stands whole at
the middle of its sinks, at the root of its branch, which the tree builder
buffers along the spine. Copies of a branch gate, one for each trunk quarter
of its sinks, were tried first (flow-7): leaf gate copies clocked from a
branch gate's copy have no partner in the layout's proof against its
starting netlist, which then stays undecided. A port gate adds a
stage ahead of the macro's clock pin, and the tree builder balances the
pin with the registers, so hold into the macros is judged on the built
tree (see Clock tree).

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 52 22

   * - chain
     - clock
     - flops
     - length
   * - 0 to 14
     - ``clk``
     - every ``clk`` flop, the feedthrough stages included, split by
       location into 15 chains of equal length
     - 1,209 or 1,210 flops (18,148 in all)
   * - 15
     - ``pclk``
     - the APB port and its synchronizers
     - 70 flops

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The flops are
replaced by scan flops after the floorplan and stitched by location after a
first global placement. ``scan_en`` reaches each scan flop and each clock
gate's test pin through a separate buffer tree. The SRAMs are outside the
chains, and their read-capture flops are in them.

``test_mode`` bypasses the reset synchronizers, so the tester drives the
asynchronous resets from ``rst_n`` and ``presetn``. The reset pins carry
budgets in ``shift``, or exceptions with written reasons. During shift both
resets are held inactive.

On leaving scan, both resets are asserted and held for their minimum length,
4 ``pclk`` plus 4 ``clk`` periods, while ``test_mode`` is still 1. Only then
does ``test_mode`` fall, and the resets are released after it. This clears
the handshake flops before the synchronizers take over, so no shifted state
can start a register access.

ECO provisions
--------------

Two changes land as ECOs on the routed database, revision ``lcs_eco1`` on the
base and ``lcs_eco2`` on ``lcs_eco1``. Macros, pins, the power grid and the
clock tree stay as they are. Each ECO adds or moves at most 300 cells, and its
new flops join existing clock leaves and scan chains.

ECO 1 changes the quantizer from truncation to round-to-nearest with
saturation, a half rounding up::

    r          = 1 << (QSHIFT - 1)  if QSHIFT >= 1,  else 0
    level[j][n] = min((pairbin[j][n] + r) >> QSHIFT, 15)

The cost rule is otherwise unchanged. The same result comes from adding the
last bit shifted out to the shifted value and saturating the sum at 15,
which needs a 5-bit increment in place of a 12-bit one. Trial syntheses of
the quantizer in both forms (eco-trial-1) gave the four quantizers 220 cells
in that form and 283 in the form written above, against 106 in the base, so
the change is written in the first form. The quantizers stand where the
edge lanes feed the array, the most crowded part of the floorplan.

ECO 2 takes the step penalty of shadow-flagged stages from a new field,
``SEARCH.SHADOW_PENALTY`` (bits 11:8), which becomes RW in ``lcs_eco2``. It
is copied at the frame's ``aline_tuser`` beat with the other settings and
travels with the frame. The stage penalty register takes ``SHADOW_PENALTY``
for a flagged stage and ``STEP_PENALTY`` for the others. It is written in
slot 0 of each stage from the stage's registered shadow flag, a cycle after
the other stage controls, because the flag lookup ends late in the cycle. The
stage's first compare comes in slot 1, and an assertion in the sequencer
fails on a compare in slot 0. A first layout of the change chose the penalty
on the end of the flag lookup and missed setup by 0.70 ns (runs, "ECO
rounds"). The change is four flops in the register file and in each copy of a
frame's search settings, the read path, and a 4-bit multiplexer and a new
enable before the stage penalty register. Its trial synthesis (eco-trial-1)
had 16 flops more than the base (17,929). A whole synthesis of
changed RTL also moves the cell counts of units that the change does not
touch, so an ECO copies only the changed registers' fan-in cones from it
into the routed database.

``SHADOW_PENALTY`` resets to 4, the reset value of ``STEP_PENALTY``. A driver
that never writes either field sees penalty 4 in all stages, as in the base.
Note that a driver that changes ``STEP_PENALTY`` but never writes
``SHADOW_PENALTY`` gets 4 in shadow stages, not the common penalty it chose.

Revisions ``lcs_eco1`` and ``lcs_eco2`` change the base layers as well as
the metal: each new cell takes the place of fill and decap cells near its
loads and is placed, legalized and routed by the ECO script. The new flops of
ECO 2 are joined to an existing clock leaf and to a scan chain by the ECO
script. From release 1.2 the base also holds spare cells, and revision
``lcs_eco1_metal`` carries ECO 1 out on them as a metal-only change
(see "Spare cells and metal-only changes" below).

The denser outline leaves less fill beside the changes, so the flow keeps
room for them. Detailed placement in every stage keeps three free sites on
each side of every quantizer cell and ten on each side of the step penalty
registers in the register file, the framer and the stage sequencer
(``reserve_eco_room`` in the flow). The padding needs no new cells and
leaves the room exactly where the changed cones' cells stand, for the
all-layer revisions. ``make eco-room`` measures the fill and decap within 30
um of each group on the finished base. With spares inside the quantizers'
box (flow-12 in ``runs/``) they took about two fifths of that room; on the
base of release 1.2 they ring the box, partly inside the 30 um, and leave
more of it free:

.. list-table::
   :header-rows: 1

   * - within 30 um of
     - standard cells
     - fill and decap
   * - the 106 quantizer cells, flow-6 (x = 442 to 663 um, y = 749 to 923 um)
     - 20,478 um2
     - 3,283 um2
   * - the 100 quantizer cells, spares inside their box, flow-12 (x = 504 to 682 um, y = 836 to 942 um)
     - 21,526 um2, spares included
     - 2,130 um2
   * - the 100 quantizer cells, release 1.2 base, flow-14 (x = 509 to 683 um, y = 834 to 942 um)
     - 18,455 um2, spares included
     - 2,743 um2
   * - the 24 step penalty registers, flow-6 (x = 365 to 1,206 um)
     - 15,372 um2
     - 5,318 um2
   * - the 24 step penalty registers, release 1.2 base, flow-14 (x = 347 to 1,176 um)
     - 20,144 um2
     - 5,569 um2

A trial synthesis of the patched RTL gave the quantizers about 184 cells, but
the router's netlist update keeps every base cell that still serves: ECO 1
adds 112 cells to the base's quantizer cells and removes none (118 with its
repair buffers in release 1.1). ECO 2 adds 16 flops (about 420 um2) and a
4-bit multiplexer. No
cell of a changed cone is placed in the feedthrough column or the strip west
of it (x below 168 um), whose soft blockage does not hold the legalizer back.
Repair buffers are the exception in the west strip: where a base register
there drives a changed net over the slew limit, its buffers stand beside it,
since the wire leaves the strip only through them. In ``lcs_eco2`` four
such buffers stand in the strip on two write-data bits of the APB port that
now also feed the new ``SEARCH`` field (eco-6 in ``runs/``). Base
cells are fixed while the new cells are legalized, and the synthesis of a
change keeps the bar on and2_0 and the tie cells' separation, since every new
cell stands beside fill or decap.

Each ECO's sign-off configuration takes the base revision's layout (the
previous revision's for ``lcs_eco2``) as its ``[frozen]`` start and keeps its
ports, pins and their order, outline, clock tree and placement. The clock
tree item lists the new flops of ECO 2 as exceptions, since each adds a sink
to an existing leaf, and the placement item lists the base cells that an ECO
removes (the base quantizers' cells in ECO 1), each with its reason. Fill,
decap and tap cells count in neither item. A goal holds the cells added and
moved to 300. Each revision has its own scan chain file and chain lengths,
since the 16 new flops of ECO 2 join the chains.


Spare cells and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 waits for the customer's clinical approval. If that comes after the
base's front-end masks are made, ECO 1 must go in on the metal and via layers
alone. The base therefore holds spare cells, and ``lcs_eco1_metal`` is ECO 1
made on them with every cell of the base, fill included, where it stands.
``lcs_eco1`` stays the all-layer version that the next stepping takes with
ECO 2.

Base layers
^^^^^^^^^^^

Every layer up to and including the one that a standard cell draws its own
wiring on is a base layer. The rule is read on the cell types that the
design may use (the probe cells, which also draw met2 to met4, are barred
from it). sky130_fd_sc_hd wires its transistors on li1, but 111 of its cell
types also wire inside the cell on met1, among them every flip-flop, latch,
clock gate and 4-input multiplexer of this design (the met1 obstructions of
their LEF views, up to 7.9 um long). met1 is therefore a base layer. mcon
lies under met1 and every cell draws it, for its supply rails and for its
met1 wiring, so mcon is a base layer too and does not count as metal. The
metal-only layers start at the first cut above the cells' own layers.

.. list-table::
   :header-rows: 1

   * - layers
     - kind
     - reason
   * - nwell, diff, tap, poly, licon1, the implants and marker layers
     - base
     - the devices
   * - li1, mcon, met1
     - base
     - the cells' own wiring and contacts
   * - via, met2, via2, met3, via3, met4, via4, met5
     - metal-only
     - routing above the cells

Signal routing keeps to met4, so a metal-only change of this block alters
met2, via2, met3, via3 and met4 at most, and leaves via, via4 and met5 as
they are.

A change can draw no new way into a pin, since the library's pins are on li1,
reached through mcon and met1, or on met1 itself (56 signal pins, such as the
scan flop's RESET_B and the clock gate's CLK). Every pin that a metal-only
change cuts from its net or joins to another must already be reached by a
met1 stub and a via of its own in the base. The base routes the nets of the
spares and of the quantizers on met2 to met4 (``set_net_routing`` in the
route stage), so that each of their pins is reached by a stub of its own,
about 0.4 um of met1 with an mcon and a via. A metal-only change may change
only such nets. The quantizers hold every net that ECO 1 cuts or joins: the
quantizers' inputs, their internal nets and the 16 cost nets, whose
loads are the A1 inputs of the cost multiplexers.

Spare set
^^^^^^^^^

The set follows a trial mapping of ECO 1. The netlist update of ECO 1 adds 112
cells of the full library to the base. Written as plain logic and mapped with
a target of 2 ns at ss (``flow/eco_patch.sdc``) onto drive-2 versions of the
types that synthesis gave ECO 1 (a21boi, a21oi, a22o, a22oi, and2, inv, nand2,
nand2b, nand3, nor2, nor2b, nor3, o211ai, o21a, o21ai, o31ai, xor2, xnor2
and mux2, with buf_4 and dlygate4sd3_1), they became 122 gates in nine levels:
21 nand2_2, 20 nor2_2, 17 a21oi_2, 17 inv_2, 14 o21ai_2, 6 nand3_2, 5
nand2b_2, 4 a21boi_2, 4 nor3_2, 4 o21a_2, 3 a22o_2, 3 a22oi_2, 2 nor2b_2, 1
and2_2 and 1 o211ai_2. The groups around the quantizers hold each of these
types one and a half times over, rounded up (187 cells), 24 buf_4 (one a group
and one more) to buffer a weak base driver whose net the change extends or to
drive a long new wire, eight dlygate4sd3_1 for hold, and two each of xor2_2,
xnor2_2 and mux2_2 for a change that is not known yet. Drive 2 is taken
throughout: a drive-1 gate such as nor3_1 breaks the 0.75 ns slew limit at
ss on about 57 um of new wire, and a spare may stand that far from its
loads. The mapping that the stage runs on the final base can differ from the
trial in a few gates (the counts of each run are in ``runs/``).

A general spread serves changes that are not known yet: a group of ten
cells (inv_2, nand2_2, nor2_2, nand3_2, a22oi_2, a21oi_2, o21ai_2, xor2_2,
mux2_2 and buf_4) on a grid of 120 um along the spine at four heights, about
one cell per 1,200 um2 of spine, and a group of eight (inv_2, nand2_2,
nor2_2, a22oi_2, mux2_2, two buf_4 and dlygate4sd3_1) at each of the 14
channel mouths. ``flow/spare_cells.txt`` holds the set.

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - spare cells
   * - around the quantizers
     - 25
     - 221
   * - spine
     - 88
     - 880
   * - channel mouths
     - 14
     - 112
   * - all
     - 127
     - 1,213, with 127 tie cells and 127 diodes

The set holds no flops. A spare flop must either take a clock in the base,
as a sink of the tree that switches every cycle and joins a scan chain, or
stand with its clock tied, so that a metal-only change would add a sink to a
clock leaf and change the tree that the revision keeps. Neither ECO 1 nor a
change of the quantizers' logic needs state, and a change that does (as ECO
2) goes into the next stepping on all layers.

Placement
^^^^^^^^^

The spares are placed by ``flow/spares.tcl`` in the place stage, after the
first global placement and the scan stitching and before repair, detailed
placement and the clock tree. Each group is one run of cells in a row, fixed
(FIRM) and dont_touch, and the design's cells are legalized around it. The
script finds the quantizers' cells by name and lays 25 groups in a ring
around their box, where the edge lanes feed the array: along the top and
bottom edges 3 um outside the box and beside the west and east edges 14 um
outside it, spread in proportion to the edges' lengths. Spares inside the
box spread the quantizers' own cells and slowed the cost path by about 0.5
ns, which the all-layer ECO 1 then missed by 0.41 ns at ss; with the ring it
meets timing (the runs are in ``runs/``). The spine grid starts 15 um east
of the feedthrough column and stays 15 um from the tooth rows, and leaves out
the quantizers' box and half a grid pitch around it. A mouth group stands at the middle of its channel, 18 um into the spine,
just past the soft blockage that keeps the mouth thin. A run that meets a
tap steps over it, and one that would spread to twice its width tries
places further along the row and then the rows above and below. The script
stops if a group would stand in the feedthrough column or the strip west
of it, or if it finds no room.

Each group is a tie cell (conb_1, with a free site on each side, since conb_1
against some cells breaks npc.2), then its spares a site apart, then a diode
(diode_2).
Every spare's output drives the first input of the next spare, the last
output drives the diode, and every other input takes the tie's low output,
up to 22 inputs on one tie within about 30 um. So every spare pin has a net,
and the route stage reaches each through its own stub. Where two pins of a
short spare net stand close, the router still joins them on met1, and such a
spare cannot be cut on met2. The stage takes only spares whose every pin has a
stub of its own, which ``scripts/eco_wiring.py landings`` lists from the
finished base (1,431 of the 1,467 cells of the groups, ties and diodes
included, on the base of release 1.2). It also fails the base if any pin of a
quantizer net lacks such a stub. The group's logic is
static: no input moves once the tie is up. The spares have no scan or clock
connection. The DEF of the finished base writes the FIRM spares as FIXED.

The sign-off checks see ordinary cells. The structure check finds every spare
input driven and every output loaded, so it needs no allowed item. The
spares drive no register, macro or port, so the equivalence checks compare
the rest of the design and leave them out, and LVS finds them in both the
layout and the netlist. The layout netlist and the hand-off netlists carry
them.

The cost of the spares in area, leakage, tracks and congestion, measured
on the base of release 1.2, is in ``runs/`` ("Spares in the base").

Metal-only ECO stage
^^^^^^^^^^^^^^^^^^^^

The steps up to ``flow/eco_metal_finish.tcl`` take ECO 1's patch unchanged
and work on the routed base:

#. The patched RTL is synthesized with the base's settings. The router's
   netlist update is run on a copy of the base, and the cells that it adds
   are written out with their nets (``flow/eco_metal_patch.tcl``). ECO 1
   removes no base cell. A start cell removed or resized, or a new flop,
   stops the stage. A base cell that a change left without loads would stay
   in place as dead logic.
#. Those cells are written as plain logic, from each cell's Liberty function,
   with a port for every net that joins them to the base
   (``scripts/eco_spare_map.py``). Where the set holds a spare type of the
   same function for every new cell (drive 2 of the cell's own type, as for
   ECO 1), each cell takes that type. Otherwise synthesis maps the module onto
   the spare types alone, with the 2 ns target.
#. ``flow/eco_metal.tcl`` aims each mapped gate at the weighted middle of the
   base pins on its nets and of the gates that share them, as the all-layer
   ECO aims new cells, and binds it to the nearest free spare of its type, the
   gates with the fewest free spares within 60 um first. Swaps between gates
   of one type, and moves to nearer free spares, then shorten the sum of the
   distances.
#. A bound spare's inputs are cut from the tie or from the spare before it and
   joined to the gate's nets, and its output is cut from the chain. A spare or
   diode that the chain fed and that is not bound itself takes the group's
   tie. The 16 cost multiplexer inputs move from the old cost nets to the new
   ones. The stage stops if any input of any cell is left undriven.
#. ``scripts/eco_wiring.py scratch`` writes a scratch layout that holds the
   changed nets alone, each pin a met2 shape on top of its stub, with every
   other wire within 60 um on met2 to met4 as a blockage and the rest of the
   die closed. ``flow/eco_metal_route.tcl`` routes it on met2 to met4.
#. ``scripts/eco_wiring.py splice`` gives each changed net the stubs of its
   pins from the base and the new met2 to met4 wiring, with a met2 jog where
   a route meets a pin off the via's centre. A stub that joins a pin which
   leaves the net on met1, or any other net, cell, pin, blockage or supply
   wire that differs from the base, stops it.
#. ``flow/eco_metal_finish.tcl`` reads the result, extracts it and times it at
   ss and ff, also through the changed nets, and counts router and antenna
   violations. A route or layout with violations is still written, marked as
   a miss in the stage's log, so that the sign-off judges it and the miss
   stands in its report. Setup, hold and slew are to be met by the choice of spares, by
   spare buffers and delay cells, and by the route. No cell is added,
   removed, moved or resized, and no wire below met2 is drawn. An antenna
   violation could be repaired only by cutting a group's diode from its chain
   and joining it to the net, which the stage does not do yet.

``signoff/lcs_eco1_metal.toml`` takes the base's finished layout as its
``[frozen]`` start and keeps ``base_layers``, ports, pins and their order,
outline and clock tree, and holds the wiring on met1, via, via4 and met5 as in
the base, so that only met2, via2, met3, via3 and met4 may change.
An own check (``scripts/gds_base_layers.py``) compares the merged GDS of the
revision with the base's on every layer but those five, so via, via4, met5
and the supply grid are compared too, and fails on any difference and on a
missing layer.

The state of the revision, its figures and what limits it are in ``runs/``
("Metal-only ECO 1") and in the README.

Estimates
---------

The SRAM has one Liberty view, typical at 1.8 V and 25 C. Each SRAM arc
carries a 10% derate, and any figure that rests on an SRAM arc or on the
SRAM's power is an estimate. Read data leaves the macro after the falling
edge and is captured at the next rising edge, 4.63 ns later. The view gives
0.38 to 0.53 ns for the read, but the kit's smaller sibling
(sky130_sram_1kbyte_1rw1r_32x256_8) reads 5.92 to 7.83 ns after the falling
edge in its 100 C typical view, which would miss that edge. The real read
margin at ss and 100 C is therefore unknown.

.. list-table::
   :header-rows: 1
   :widths: 28 22 26 24

   * - figure
     - estimate
     - rests on
     - replaced by
   * - SRAM read and setup slack
     - derated typical arcs
     - the typical view
     - no slower view exists in the kit
   * - SRAM power in the IR check
     - about 6.2 mW each with gated port clocks (12 mW in release 1.0)
     - the typical view and the added 6 mW
     - the sign-off's power check, still typical
   * - cells
     - 88,000
     - the units' estimates
     - the first synthesis: 59,555 cells
   * - outline
     - about 3.15 x 1.97 mm
     - about 1.2 mm2 of cells
     - the first synthesis: 3102.70 x 1933.92 um
   * - frame latency
     - about 806 cycles
     - the frame schedule
     - ``bench_frame_latency_cycles``
