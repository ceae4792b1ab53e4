Design review
=============

Before design work the plan was checked by working concrete cases through it,
and each fault that could be shown with a failing case was fixed in the plan
and carried into the specification. Findings R1 to R24 come from that review,
S1 and S2 from a later reading of the plan against the requirements, E1
to E5 from the review of the ECO provisions after the base layout had been
signed off without the plan's spare cells, E6 from the testbench of ECO 2,
O1 to O8 from the review of the outline derived again at 54%, P1 to P11
from the review of the specification's power section before its RTL was
written, and M1 to M11 from the review of the spare cells and the metal-only
ECO stage (M1 to M9) and from that stage's first runs (M10, M11). The reviewer of the power section had no part in it, worked each
case cycle by cycle against the SRAM model and the RTL, and timed the
release 1.0 layout for the margins that it quotes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The depth window read into the next A-line, so bins 254 and 255 took
       the bright catheter at its start as the strongest edge at every angle
       and the contour snapped to the rim. The last A-line of the last frame
       waited for a beat that never came, so its contour was never sent.
     - high
     - The window stays inside its A-line, the first and last 8 samples get
       strength 0, and beat 63 is finished without the next A-line.
     - every run's A-lines end on their own margins; ``test=cases_edges``
       sends the bright-catheter case through the design and checks its
       contour against the case file and the model, at 16 depth lanes and at
       8 (bench-2, lanes8-1); every run's last frame is followed by idle
       input, ``bench_frame_latency_cycles``
   * - R2
     - A cut frame (an early ``aline_tuser`` at pair 100, 511 A-lines, a
       missing or extra ``aline_tlast``) never reached stage 255. The next
       frame waited for its traceback, and ``aline_tready`` stayed low from
       pair 64 on.
     - high
     - Any ``aline_tuser`` starts a frame, beats are counted and
       ``aline_tlast`` is checked on beat 63. A cut frame is dropped, counted
       and releases the interlocks. Beats outside a frame are discarded with
       ``aline_tready`` high.
     - ``test=malformed``, each case followed by good frames checked against
       the model
   * - R3
     - ``presetn`` alone in the cycle that applied a write left each register
       bit old or new. ``rst_n`` alone during a read ended it with OKAY and
       partly cleared data, or hung the bus. An access in the first ``pclk``
       cycle after a reset could hang.
     - high
     - Four-phase request and acknowledge, each reset clearing its own domain
       and reaching the other as a synchronized level. Captured address, data
       and read data have no reset, and ``apb_pslverr`` answers while the core
       is in reset. The minimum reset length (4 ``pclk`` plus 4 ``clk``
       periods) and the cycles to the first transfer are specified.
     - ``test=resets`` (minimum-length resets alone and together in each
       cycle of a read and a write, an access in the first cycle after each
       reset)
   * - R4
     - Frame N+1's catch-up read angle ``j`` at about 797 + 8j cycles after
       frame N's last beat, but the last cost word of angle 6 arrives at
       about 905. Angles 6 to 63 were searched on the previous frame's costs.
     - high
     - Ordering rule 4 holds a stage of angle ``j`` below 64 until pair
       ``j``'s last cost is written. The first write of rule 1 was corrected
       to about 128j + 74 cycles.
     - rule 4 assertion, ``test=workload`` with back-to-back frames of
       different images
   * - R5
     - Channels of 30 um gave about 75 usable vertical tracks for up to 113
       SRAM nets, so the global route overflowed in every channel.
     - high
     - Pin channels of at least 46 um, seven per row, one of them east of the
       last tooth. The die grew to about 3.15 x 1.97 mm.
     - the flow's global route of the first floorplan, congestion map in
       ``runs/``
   * - R6
     - The control pins lie on both short faces (``clk0``, ``csb0``,
       ``web0``, ``addr0[8:2]`` and ``csb1``, ``addr1[6:2]``), so a tooth flush
       with the core edge left them unreachable, and the easternmost tooth had
       no channel on its east face.
     - high
     - A 15 um gap between each tooth and the core edge, port 0's control face
       toward the spine, and a channel east of the last tooth.
     - floorplan check script, no unrouted net in the flow's detailed route
   * - R7
     - A rotated SRAM's ``vccd1`` and ``vssd1`` are met4 strips along its
       short faces, parallel to the met5 straps. No via could form, and all
       twelve SRAMs were left without supply.
     - high
     - A macro grid lays met5 straps over those strips, four per row of
       teeth. No met4 strap crosses a macro, and the integration notes reserve
       the met5 positions.
     - ``signoff`` grid and macros checks
   * - R8
     - Frame N+1 could set or clear angle 0's shadow flag, whose window closes
       7 to 18 cycles after the last beat, before frame N's replay read it at
       about 18 cycles. Frame N's wrap stage then depended on the next frame.
     - medium
     - The flag is built in a pair register and written once, at the end of
       the pair. Rule 1 covers the flag store.
     - rule 1 assertion, ``test=workload`` (back-to-back frames with a shadow
       at angle 0 of the first only and ``SHEATH_BINS`` 0)
   * - R9
     - A register write landed mid-frame. A penalty written 300 cycles after
       the last beat gave frame N's replay two penalties, and a sheath change
       mid-A-line split the shadow sum.
     - medium
     - Settings are taken per frame and ``ENABLE`` resets to 0. The array's
       copy at stage 0 was later replaced by the copy at ``aline_tuser``
       (S2).
     - ``test=settings`` (writes in the cycle before, of and after
       ``aline_tuser``, and during a replay)
   * - R10
     - The latency fallback on port 0 of the cost banks collided with frame
       N+1's writes at about 74 to 138 and 202 to 266 cycles. A replay stage of
       9 or 10 cycles gave a latency of 864 or 929 cycles.
     - medium
     - Each stage takes 8 cycles, with alternating cost buffers and
       overlapped reads and pointer writes. The fallback reads port 0 only in
       cycles without an edge write.
     - rule 3 and rule 6 assertions, ``bench_frame_latency_cycles``
   * - R11
     - At ``DEPTH_LANES`` 8 there are 32 forward lanes, and four states a lane
       covered only 128 states.
     - medium
     - Lane ``i`` owns 256 / ``FORWARD_LANES`` states, and cost loading and
       bank ranges follow.
     - the front-end and search unit testbenches run at ``DEPTH_LANES`` 8
       (unit-3), and so do all ten runs of the top-level bench in the
       interface's 16-sample beat format (``make bench-lanes8``, lanes8-4),
       with every contour checked against the case files or the model and
       128 cycles an A-line
   * - R12
     - The contour had no framing. After a reset mid-contour a sink counting
       256 words misassembled all later contours, the closure flag had no
       place, and read data in flight were lost when ``contour_ready`` fell.
     - medium
     - Each word carries radius, angle, first and last bits, and the closure
       flag on the last word. A skid buffer takes the reads in flight, and a
       reset drops unfinished contours.
     - ``test=backpressure`` (random ``contour_ready``), ``test=resets``
       (``rst_n`` during contour output)
   * - R13
     - An outer candidate tied to 0 won at state 0, and one tied to all ones
       wrapped in the 14-bit adder and sent the traceback to state 255. An
       8-bit modular closure test called radii 0 and 255 adjacent.
     - medium
     - Outer candidates are left out, not tied off. Closure is compared
       without wrap-around.
     - ``test=malformed`` (a contour along bins 251 to 253, which takes the
       upper candidate of lane 63), ``test=backpressure`` (an open contour
       across the seam), ``test=cases_shadows`` (the all-flat frames, whose
       contour is state 0 by a tie at the argmin). Bins 0, 1, 254 and 255
       lie in the zero-strength margins, so no frame puts the contour on
       states 254 or 255.
   * - R14
     - With ``contour_ready`` held low for long, the next frame's search could
       not start, and the input's behaviour was not defined. The source has
       only 3.5 cycles of slack an A-line.
     - medium
     - ``aline_tready`` falls at least the edge pipeline's depth ahead of an
       overwrite. The bound, about 6,000 cycles a frame, is stated in the
       interface document and the integration notes.
     - ``test=backpressure`` (``contour_ready`` low for 5,000 and 20,000
       cycles, random short lows), rule 5 assertion
   * - R15
     - In ``shift`` the reset pins reached the asynchronous resets through the
       bypass without a budget, and leaving scan without a reset could fire a
       register write from shifted handshake flops.
     - medium
     - Reset pins get budgets or written exceptions in ``shift``. Both resets
       are held for their minimum length before ``test_mode`` falls, and
       capture pulses one domain per pattern.
     - ``signoff`` constrained check in ``shift``, the scan shift simulation
       ending with the exit sequence and one frame
   * - R16
     - The add-compare-select step in series (add P, compare, select, add
       cost) took about 9.0 ns at ss against 8.98 ns, and a single penalty
       register along 2.65 mm arrived 1 to 1.5 ns late.
     - medium
     - Parallel compares, a step of two cycles within the 8-cycle stage, and
       registered copies of the stage controls along the array.
     - ``signoff`` slack (ss with 5% OCV, scan and clock gates in place)
   * - R17
     - The first frame after a reset had no earlier traceback to wait for,
       and the pair buffer's first A-line could take the maximum with stale
       contents.
     - low
     - A reset releases the interlock. The first A-line of a pair writes the
       pair buffer without a maximum.
     - ``test=resets`` (first frame after each reset from a random start
       state)
   * - R18
     - The ECO 2 field reads 0 in the base. Had it reset to 0, a driver that
       never writes it would get penalty 0 in each shadow stage.
     - low
     - It resets to 4, the reset value of ``STEP_PENALTY``, and the ECO
       provisions state the outcome.
     - ``test=shadow_penalty`` on ``lcs_eco2`` (a frame after a core reset
       with ``SEARCH`` never written); ``test=settings`` writes ``SEARCH`` and
       so the field (see E6)
   * - R19
     - An argmin of 5 cycles was too short. A chain step takes about 1.5 ns at
       ss, and a 5-cycle tree needs about 255 comparators.
     - low
     - About 10 cycles and 8,000 to 12,000 cells, for a latency of about 805
       cycles.
     - ``bench_frame_latency_cycles``, ``signoff`` slack
   * - R20
     - SRAM outputs drive at most 27.6 fF (about 200 um of met2) to pins up to
       530 um from the spine, and the address and mask pins have a 0.04 ns
       slew limit that no cell meets.
     - low
     - Buffers stand in the pin channels, and those pins are listed as macro
       pins with a reason in the sign-off configuration.
     - ``signoff`` electrical check
   * - R21
     - Test pins on the south edge east of the feedthrough fell under a cost
       bank or into the full south channels.
     - low
     - Test pins on the east edge, south half.
     - floorplan check script (pin sides)
   * - R22
     - The IR check took the whole met5 straps as ideal supply pins and read
       about 0 mV, but the top feeds them only at the block's east and west
       ends. From there standard cells see about 6 to 22 mV, and tooth-end
       straps fed only at their ends about 73 mV (4.1%).
     - medium
     - Feed points at the strap ends, tooth-end straps joined to the met4
       straps in each channel, and the block's share of the drop stated in the
       integration notes.
     - ``signoff`` ir check with those feed points
   * - R23
     - The sign-off adds 6 mW to the SRAM's Liberty power (13.81 pJ an edge,
       about 6 mW at 108 MHz), so each SRAM counts about 12 mW, not 6.
     - low
     - None. The check is harder than the requirement, not easier, and the
       specification says so.
     - ``signoff`` power and ir checks
   * - R24
     - The SRAM has only a 25 C typical view, and the kit's 32x256 sibling
       reads 7.83 ns after the falling edge in its 100 C view, which would
       miss the capture edge.
     - low
     - None possible in this kit. SRAM figures are marked as estimates on the
       typical view with a 10% derate.
     - ``signoff`` slack with the derate, Estimates in the specification
   * - S1
     - Frame N is in its replay when frame N+1 is cut in its first A-line and
       frame N+2 starts. The start rule compared only adjacent frames, so
       frame N+2's forward pass began and overwrote pointers of frame N that
       its traceback had not yet read.
     - high
     - A search starts only when no earlier frame has its forward pass,
       replay, argmin or traceback outstanding. Ordering rule 2 covers every
       earlier frame.
     - rule 2 assertion, ``test=malformed`` with a frame cut during an
       earlier frame's replay
   * - S2
     - The edge pipeline still held the last beats of frame N when frame
       N+1's ``aline_tuser`` loaded new settings. The array copied the penalty
       and flat cost at stage 0, possibly thousands of cycles after the frame's
       threshold was taken, so one frame could use two sets of settings.
     - medium
     - Each setting is copied at the frame's ``aline_tuser`` beat and carried
       with that frame. Each edge pipeline stage keeps its own copy.
     - ``test=settings`` (writes during the last beats of a frame and the
       first beats of the next)
   * - E1
     - The plan places spare cells after global placement, and the base was
       routed and signed off without them. Its netlist is frozen, so neither
       ECO can be a metal-only change on the base masks, and every new cell
       takes base-layer sites.
     - medium
     - None for the base, whose netlist froze at its sign-off. The
       specification's ECO provisions state the cost, and the ECO scripts
       place new cells in fill and decap space near their loads.
     - ECO provisions in the specification; the ``[frozen]`` checks of each
       ECO's sign-off, not yet run
   * - E2
     - The provisions said that a spare flop would need a clock leaf and a
       chain place as well. Spare flops placed after global placement would
       have been clocked and stitched with the base, while each of ECO 2's 16
       new flops adds a sink to a leaf, which the frozen clock tree item
       reports as a change.
     - medium
     - The sentence is corrected, and ECO 2's configuration lists its new
       flops as clock tree exceptions with their reason.
     - ``lcs_eco2`` sign-off, frozen clock tree item, not yet run
   * - E3
     - No ``[frozen]`` table was stated. ECO 1 removes the base quantizers'
       106 cells, which the placement item counts, and nothing else in the
       sign-off holds an ECO to 300 cells.
     - medium
     - The provisions give each ECO's kept items, the removed cells as
       exceptions with reasons, a goal on cells added and moved, and base
       cells fixed while new ones are legalized.
     - ``lcs_eco1`` and ``lcs_eco2`` sign-off configurations, not yet
       written
   * - E4
     - ECO 1 was estimated at about 200 cells. Trial synthesis of the formula
       as written gave 283 quantizer cells, 17 under the limit.
     - medium
     - The change is written as the shifted value plus the last bit shifted
       out, saturated at 15, equal for every input and 220 cells in trial
       synthesis.
     - eco-trial-1; the ECO 1 cell count in its sign-off, not yet run
   * - E5
     - The chain lengths of the specification and the scan shift run's chain
       file hold for the base only, and the register file's nearest fill lies
       in the feedthrough column, which a soft blockage does not keep the
       legalizer out of.
     - low
     - Each revision has its own chain file and lengths, and no ECO cell is
       placed in the column.
     - scan shift run and placement of each ECO revision, not yet run
   * - E6
     - ``SEARCH`` is written whole, so every write sets ``SHADOW_PENALTY``.
       Software written for the base, where bits 11:8 read 0, writes 0 there.
       The case frame ``settings_varied`` with ``SEARCH`` written as 0x37
       then gets penalty 0 in its 15 flagged stages under ECO 2, 17 contour
       words change and ``CLOSED`` falls to 0 (model-eco2-1). The
       provisions say that such a driver gets 4, and the top-level testbench,
       written for the base, made the same writes.
     - medium
     - The ECO provisions and the interface must say that a write of
       ``SEARCH`` sets the field, so software keeps the base behaviour only
       if it writes the value of ``STEP_PENALTY`` into bits 11:8. The ECO 2
       testbench writes the field in every run.
     - ``test=shadow_penalty`` on ``lcs_eco2`` (read-back of each write),
       and the ECO 1 testbench on ``lcs_eco2`` (bench-eco2-1), which fails;
       the interface text is not yet changed
   * - O1
     - The specification gave two outlines: the new one (2996.44 x 1822.40
       um) in the outline section, and the old one (3102.70 x 1933.92 um,
       6.000 mm2, 9.1% over the 5.5 mm2 goal) in the RTL freeze table and the
       estimates.
     - high
     - The RTL freeze table and the estimates take the outline of the new
       freeze.
     - the floorplan check's die area and aspect items on the frozen layout
   * - O2
     - The 54% counts the feedthrough column and the strip under the APB pins
       as free area (309,788 um2, 21.5% of it), while a soft blockage keeps
       logic out of them between the register bands. The spine's rows then
       hold the cells at 67 to 68%, against 48.7% beside the teeth in the old
       layout. Counting the column as a keep-out, 54% would need a die of
       about 5.77 mm2, over the 5.5 mm2 goal.
     - high
     - None to the outline: the specification's formula and the die-area
       goal count the column as free area, as the plan always did. The
       specification states the spine's own density beside the 54%, and the
       layout is shown to route and close at it.
     - fp-a trial run to GDS (0 router violations, setup met at ss, hold
       at ff), and the base flow run on the frozen netlist
   * - O3
     - The floorplan script derives the rows from the netlist's cell area on
       every run, so an RTL change of 1.4% moved the north row and the west
       and east pins, and one of 2.8% went over 5.5 mm2. The outline was not
       fixed at RTL freeze.
     - medium
     - The script fixes the core height of the freeze and fails if the fill
       leaves 54 to 58%.
     - floorplan stage; the floorplan check's starting utilization item
   * - O4
     - The ECO provisions kept the old column's x = 45.52 to 185.52 um and the
       room table of the 6.0 mm2 layout; at the new density the fill beside
       the quantizers could fall from about 21,000 to about 3,000 um2 against
       ECO 1's 1,200 um2.
     - medium
     - The provisions take the column and room from the new layout, and the
       flow keeps free sites beside the quantizers and the penalty
       registers (placement padding).
     - ``make eco-room`` on the frozen layout
   * - O5
     - The 43 SRAM inputs per channel that the flow keeps off met4 leave out
       the six port 1 control inputs, which also enter the channel; met4
       would then be full at 43 of 43 tracks.
     - low
     - None needed: the flow keeps every SRAM input (660 nets) on met1 to
       met3, so the control inputs are already counted on met2, which has 99
       tracks for 49 inputs and 21 outputs.
     - route stage log (SRAM input nets kept on met1 to met3)
   * - O6
     - Up to six met4 straps cross the column, and their via stacks to the
       rows block about 4 met2 tracks each, so 4 to 8 of the 256 bits cannot
       run straight on met2.
     - low
     - None needed: the bits may jog or take met4, and the column is about
       70% full on met2 and met4 together.
     - router violations and the column's edges in the flow runs
   * - O7
     - The clock section counted seven trunk buffers for eight positions and
       listed one clock gate per enable group, where the RTL gates each lane
       and bank locally (731 gates).
     - low
     - The clock section is corrected.
     - ``make clock-figures``
   * - O8
     - Stale figures: the spine is 411.70 um between the teeth, the width sum
       missed the first channel's tile step and the east channel's site step,
       and the IR text used the old die's strap of 1,970 squares.
     - low
     - The figures are corrected.
     - this review
   * - P1
     - The traceback's row registers spread from x = 806 to 2,678 um, and
       their 16 gates are already copied 64 times across three trunk
       quarters. One gate at the root of their branch would need a gated
       branch of about 1.9 mm off one tap.
     - medium
     - One copy of each branch gate per trunk quarter of its sinks was
       tried (flow-7), but the layout's proof against its starting netlist
       cannot pair leaf gate copies clocked from a gate copy and stays
       undecided. Each branch gate therefore stands whole at the middle of
       its sinks, splits by no register count, and the tree builder
       buffers its branch along the spine.
     - ``make equivalence-layout``, ``make clock-figures``, sign-off setup
       and hold
   * - P2
     - Hold into the macros at ff is +0.135 ns at its worst on release 1.0
       (``u_cost1`` ``din0``). A gate of about 0.16 ns at ff ahead of
       ``clk0`` or ``clk1``, with the branch above left as it is, takes that
       to about zero and sends hold repair into full pin channels.
     - medium
     - The tree builder balances each macro pin behind its gate with the
       registers, and the clock figures give the SRAM pins against the mean
       arrival per corner.
     - sign-off hold at ff_n40C_1v95 (+0.099 ns at its worst, signoff-9),
       ``make clock-figures`` (SRAM pins -0.12 to +0.08 ns from the mean at
       ff, flow-11)
   * - P3
     - ``clk1`` lies at the core edge end of a pin channel that holds only
       buffers, with 113 nets on about 114 tracks. A gate beside the pin
       would need ``scan_en`` and its enable in every channel.
     - medium
     - The port 1 gate stands at the channel's spine end, and its gated
       clock runs the channel as the pin's branch did. The enable loses
       about 0.5 ns against at least 6.0 ns of ``csb1`` slack.
     - global route of the flow (2 channel edges over the derated
       capacity, none short of tracks, flow-11), sign-off setup (signoff-9)
   * - P4
     - The plan did not say which clock the flop for the cycle after a
       write uses. On its own gated clock it would power up at x, and the
       kit's flop model keeps x on a rising edge from 0 to x, so the gate
       would stay x until the first write.
     - low
     - The wrapper's flops stay on the free clock and settle one cycle
       after reset; the specification says so.
     - four-state run from reset, ``make unit`` (every gated clock checked
       in every cycle after reset)
   * - P5
     - The sequencer sets the sweep only with a compare, so the group
       enable's sweep terms and their 8 flops added nothing.
     - low
     - The terms and flops are dropped, and an assertion in the array holds
       that a sweep is a compare.
     - RTL assertion in ``lcs_forward_array``, run by the bench at 16 and 8
       depth lanes and by ``make unit``
   * - P6
     - The pointer banks do not need the cycle after a write, since the
       traceback reads both ports together and rule 2 keeps writes apart.
     - low
     - None: every wrapper is built the same so that no bank rests on the
       sequencer's ordering, for 320 port 0 cycles a frame per pointer
       bank; the specification says so.
     - ``make unit`` (held-write check in every bank)
   * - P7
     - The array was said to be busy in a fifth of a frame; it is about
       12%. The duty table holds at 16 depth lanes only, and the pointer
       selects are high in slot 7 and the next slot 0, not 6 and 7.
     - low
     - The figures are corrected.
     - this review
   * - P8
     - The lanes' stage and sweep flops move under the group gate, beside
       about 80 leaf gate clock pins, and the tightest gate enable of the
       base (the least gate, +0.474 ns at ss) starts at those flops.
     - low
     - None in the RTL: the tree builder balances the flops behind the group
       gate with the rest, and the path is judged on the built tree.
     - sign-off setup at ss (+0.276 ns) and hold at ff (+0.099 ns),
       signoff-9
   * - P9
     - Release 1.1 changes the netlist and the tree that both ECO revisions
       start from, and the ECO patches must still apply.
     - medium
     - Both revisions are rebuilt by their scripts on the new base and
       signed off again. The RTL change leaves the patches' context as it
       is, and the patches apply with no fuzz.
     - ``make eco-src`` of both revisions, their proofs (eco-9, eco-10) and
       sign-off
   * - P10
     - The power section cited a record of release 1.0's power that did
       not exist yet.
     - low
     - The record is written from the sign-off's power report (power-1,
       and power-3 for release 1.1).
     - ``runs/power.rst``
   * - P11
     - The wrappers' 640 read-capture registers took a clock in every cycle
       for about 3% of useful cycles, some 1.7 mW with their leaves.
     - low
     - Each wrapper port gets a capture gate enabled by its pending read.
     - ``make unit`` (capture clocks checked in every cycle), sign-off power
   * - M1
     - A drive-1 spare (nor3_1) on 57 um of new wire reached 0.78 ns of slew at
       ss, over the 0.75 ns limit, and 63 of the 115 gates of the first trial
       mapping were drive 1. With two more hops per path, the changed path
       would be 1.5 to 2.5 ns slower than in ``lcs_eco1``.
     - high
     - Every spare is drive 2, the quantizers' groups hold 24 buf_4, and the
       stage maps the patch with a 2 ns target or takes each new cell's own
       type at drive 2. Every stage run still missed setup at ss, by 4.83 to
       6.09 ns (4.90 ns on the base of release 1.2): the changed nets run
       up to 840 um between spares on opposite sides of the quantizers'
       ring, each drive-2 gate drives 90 to 160 fF with up to 2 ns of slew,
       and a weak base gate (a22oi_1) now drives a spare. The revision is
       not signed off.
     - ``flow/eco_metal_finish.tcl`` timing, eco-metal-1 to eco-metal-6 in
       ``runs/``; pending rows ``lcs_eco1_metal``
   * - M2
     - The plan stopped the stage on a removed base cell, while its own
       counts (184 patched quantizer cells against 106 + 112) implied that
       34 base cells go.
     - high
     - The router's netlist update removes no base cell for ECO 1 ("0 go and
       112 come"); the old count came from a whole synthesis. A base cell
       that a change left without loads would stay as dead logic.
     - ``flow/eco_metal_patch.tcl`` and ``flow/eco_metal.tcl`` stop on a
       removed or resized cell; eco-metal-1
   * - M3
     - Tying "the next spare" of a chain without checking it is free joins
       the tie to a bound spare's functional input, two drivers on one net.
     - medium
     - Only a spare or diode that is not bound takes the group's tie, and the
       stage stops if any input of any cell is undriven.
     - ``flow/eco_metal.tcl`` (34 and 54 inputs moved to ties in eco-metal-1
       and eco-metal-2, none left undriven)
   * - M4
     - A met2 leg over 72 um or a met3 leg over 31.5 um into a 0.126 um2 gate
       breaks the antenna ratio, and no diode can be added.
     - medium
     - The finish step counts antenna violations and marks them as a miss,
       and the sign-off judges them. Repair by cutting a group's diode from
       its chain and joining it to the net is described and not yet written.
     - ``check_antennas`` in ``flow/eco_metal_finish.tcl`` (0 antenna nets in
       eco-metal-1, 2 in eco-metal-5, 1 in eco-metal-6, still open)
   * - M5
     - The GDS compare left via, via4, met5 and the supply grid unchecked, and
       nothing held the met2 to met4 wiring of unchanged nets.
     - medium
     - The compare covers every layer but met2, via2, met3, via3 and met4.
       The splice fails if any unchanged net, supply wire, pin, blockage or
       cell differs from the base.
     - ``scripts/gds_base_layers.py``, ``scripts/eco_wiring.py splice``
   * - M6
     - The plan said every pin of the library is on li1, while 56 signal pins
       have met1 shapes, the met1 obstructions reach 7.9 um, and the probe
       cells draw met2 to met4.
     - low
     - The text is corrected, and the rule is read on the cell types that the
       design may use.
     - specification, "Base layers"
   * - M7
     - The spares take about two fifths of the free room within 30 um of the
       quantizers, which ``lcs_eco1`` needs too.
     - low
     - The room was measured again on the base with spares inside the
       quantizers' box (2,130 um2 of fill and decap, against 3,283 um2 on
       flow-6); ``lcs_eco1`` missed setup by 0.41 ns on that base, so the
       spares now ring the box (2,743 um2 free on flow-14) and ``lcs_eco1``
       is rebuilt on it.
     - ``make eco-room``; eco-11 and eco-13 in ``runs/``
   * - M8
     - The stated margin gave 203 cells, not 204, and a grid of six by four
       has 24 points for 23 groups.
     - low
     - The set is derived again with the rounding stated (each type one and a
       half times over, rounded up), and the groups are spread around the
       box in proportion to its edges.
     - specification, "Spare set"; ``flow/spare_cells.txt``
   * - M9
     - Hold at ff on a rewired short path (Q, inv_2, mux2_1, D), about 0.30 ns
       against at most 0.27 ns needed.
     - none
     - No fault; a dlygate4sd3_1 adds 0.37 ns at ff if needed.
     - ``flow/eco_metal_finish.tcl`` hold report (+0.09 ns worst in
       eco-metal-1)
   * - M10
     - The router joined pins of short spare nets on met1 although their nets
       were held to met2 and above, so 55 group cells could not be cut on
       met2. Rerouting those nets with met1 barred broke 1,709 rules of
       other nets that the router had moved.
     - medium
     - The stage takes only spares whose every pin has a stub of its own, and
       the base check fails on any quantizer pin without one.
     - ``scripts/eco_wiring.py landings`` (0 design pins without a stub;
       1,431 of 1,467 group cells usable on the base of release 1.2)
   * - M11
     - An incremental route on the base moved the met1 of 56 nets that the
       change did not touch.
     - high
     - The changed nets are routed in a scratch layout that holds every other
       wire as a blockage, and spliced into the base's wiring.
     - ``flow/eco_metal_route.tcl``, ``scripts/eco_wiring.py``
