ECO rounds
==========

Each ECO runs as ``make eco REVISION=...`` on the finished layout of the
revision before it: ``lcs_eco1`` on the base and ``lcs_eco2`` on
``lcs_eco1``. Each revision's netlist comes from its patched copy with the
base's synthesis settings. Timing is the layout gate's (``make eco-checks``)
on the flow's extraction, and the cell and net counts are those of
``scripts/eco_disturbance.py``, which matches the sign-off's ``frozen`` check
for cells.

Rounds on the signed-off base
-----------------------------

eco-3 and eco-4 ran on the base of signoff-6 (flow-6 layout, rebuilt byte for
byte at commit e95c6fc), with the ECO scripts and patches of commit f3f7cdc
on 6 threads. Each stage took about two minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-6)
     - eco-3 (``lcs_eco1``)
     - eco-4 (``lcs_eco2``)
   * - cells added, removed, resized, moved
     -
     - 133, 3, 0, 0
     - 97, 2, 0, 0
   * - new flops
     -
     - 0
     - 16, each on the clock leaf of its nearest register
   * - nets with changed pins in the first route, nets rerouted in all
     -
     - 216, 335
     - 166, 333
   * - first detailed route, violations by pass
     -
     - 255, 97, 80, 26, 18, ... 0
     - 185, 40, 19, 0
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - worst setup at ss, flow's extraction
     - +0.040 ns
     - +0.034 ns
     - +0.033 ns
   * - worst hold at ff, flow's extraction
     - +0.130 ns
     - +0.126 ns
     - +0.123 ns
   * - scan shift through all 16 chains, four-state run
     - pass
     - pass, 21,526 bits over 2,484 cycles
     - pass
   * - proofs: synthesized netlist against patched RTL, finished netlist
       against synthesized netlist
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT
   * - sign-off ``frozen``
     -
     - pass (3 placement changes allowed)
     - pass (16 clock tree and 2 placement changes allowed)

eco-3 took in the four quantizers as on the earlier base. Its first try on
this base stopped at the end of the script: the scan chain check reported
chains 5, 6 and 11 broken at hold buffers of the ``clkdlybuf4s50`` type on
their scan inputs, which the check did not trace through. The chains
themselves were intact (the base's scan shift passes). The check now traces
every buffer and delay cell, and the same round then passed.

eco-4 carries the revised ECO 2 patch. The first patch chose the penalty on
the end of the 256-way flag lookup, and on this base it gave -0.26 ns after
routing with the choice moved into the forward array (a trial, not
committed), where the new select from ``stage_shadow`` crossed the array
behind nine slew buffers::

  u_search.u_sequencer.stage_shadow$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)   6.74
  u_search.u_forward_array._06490__eco33839/X (sky130_fd_sc_hd__a22o_1)        8.01
  load_slew33949/X (sky130_fd_sc_hd__buf_6)                                   13.01
  u_search.u_forward_array.group_penalty[24]$_DFF_P_/D                        13.20
  slack (VIOLATED)                                                            -0.26

The committed patch writes the stage penalty register in slot 0 from the
registered flag, a cycle after the other stage controls, so the choice has
a whole cycle and the penalty keeps the base's wiring to the array. The new
assertion that no compare comes in slot 0 failed on a planted compare in
slot 0 (bench cases_shadows and cases_seams) and passes on the patch. The
revision's bench passes (16 of 16 items).


Earlier rounds
--------------

eco-1 and eco-2 ran on the flow's finished layout of commit dbeeaa5, before
the outline was derived again, with the ECO scripts of commit 8a05689.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - eco-1 (``lcs_eco1``)
     - eco-2 (``lcs_eco2``)
   * - cells added, removed, resized, moved
     -
     - 133, 3, 0, 0
     - 78, 3, 1, 1
   * - nets rerouted
     -
     - 367
     - 281
   * - fill and decap cells taken out (refilled after routing)
     -
     - 135 for the new cells, 367 beside them for repair
     - 83 for the new cells, 1,092 beside them for repair
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - worst setup at ss, total negative
     - +0.144 ns, 0
     - +0.144 ns, 0
     - -0.704 ns, -2.798 ns (four ``stage_penalty`` bits)
   * - worst hold at ff, total negative
     - -0.256 ns, -5.627 ns
     - -0.257 ns, -5.750 ns
     - -0.257 ns, -5.690 ns
   * - scan shift through all 16 chains
     - pass
     - pass, 21,526 bits over 2,484 cycles
     - pass, 21,734 bits over 2,498 cycles
   * - four-state run from reset
     - pass
     - pass
     - pass
   * - equivalence of the finished netlist with the patched RTL
     -
     - no answer (exit 2) after 4,478 s
     - no answer (exit 2) after 4,525 s
   * - sign-off ``frozen``, ``placement``, ``routing``, ``antenna``
     -
     - pass (``eco_cells`` 133)
     - pass

eco-1 (earlier base)
~~~~~~~~~~~~~~~~~~~~

The netlist update took in the revision's four quantizers: 91 gates of the
new netlist and 36 inverters and tie cells, with 3 base quantizer gates
removed. No register, macro or port input changed its signal outside the
quantizers' loads. Repair sized some of the new cells and buffered new
wires, 133 cells in all, and the first detailed route went from 268
violations to none in five iterations. The extracted worst setup is the base's own path.

Several tries failed before this round:

- The revision's synthesized netlist as it stands turned all 18,218 scan
  flops back into plain flops, dropped the 173 clock gate copies and 1,462
  cells of the scan enable tree and hold buffers. The netlist is now first
  given the start layout's scan cells, scan links and gate copies
  (``scripts/eco_netlist.py``), after which 0 inputs of registers changed
  their signal.
- The legalizer, given a window of 2 um around each new cell, moved 25 cells
  up to 112 um. New cells now take the nearest run of fill wide enough.
- With the rows full, repair placed its buffers wherever room was found, and
  setup fell to -2.03 ns on ``u_front.u_edge.cost_data[4]`` behind a zigzag
  of repair buffers. Fill is now cleared around the change before repair,
  and the same path then met.
- Antenna repair on global routes worked on every net whose estimated route
  broke the rule (865 start nets, 1,036 jumpers) and put a diode in the
  feedthrough column. It now runs only on the detailed routes, where only
  rerouted nets can break the rule.
- The sweep of dead cells took out three antenna load gates of the base,
  whose outputs are open on purpose. It now leaves them.

The equivalence checker paired no registers in 4,478 s and gave up (exit 2,
budget spent), with 190 register inputs undecided, among them registers
that the reference names by number only. That is a failure, not a pass.
The same job on the base layout (``make equivalence-layout`` on the
finished layout of commit dbeeaa5) gave up the same way after 4,558 s::

  diagnosis: registers without partner (clock gates): candidate u_front.u_edge.g_entry[0].u_entry_gate.u_cell_copy1, ... and 169 more
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 4558 s; no-proof no relation between the registers was found

so the proof fails on the base of this commit as well, and the ECO is not
its cause. The 12 s proof recorded in the tools notes ran on an earlier
base layout. A further try gave the checker the revision's stages of
synthesis as hints, with a budget of 1,500 s; it gave up at 1,150 s, again
with the clock gate copies unpaired. The proof of eco-2 ended the same way
after 4,525 s.

eco-2 (earlier base)
~~~~~~~~~~~~~~~~~~~~

The netlist update added the 16 shadow penalty registers and 23 gates, and
a new gate took the name of a removed one in the register file
(``u_regfile._422_``), which the checks count as resized and moved. Each
new flop joined the clock leaf of its nearest ``clk`` register and the scan
chain of that register right after it: chains 10 to 14 grew by 1 to 7
flops.

Setup misses on the stage penalty register (eco-2's own extraction)::

  u_search.u_sequencer._1351_/X (sky130_fd_sc_hd__a21o_1)               12.188 v
  rebuffer61688/Y (sky130_fd_sc_hd__inv_6)                              12.416 v
  eco61634/Y (sky130_fd_sc_hd__inv_16)                 0.296 pF         12.707 ^
  rebuffer61689/Y (sky130_fd_sc_hd__inv_2)                              12.992 v
  u_search.u_sequencer._1163_/X (sky130_fd_sc_hd__a22o_4)               13.519 v
  u_search.u_sequencer.stage_penalty[0]$_DFFE_PP_/D                     13.521
  data required time (library setup time 0.896 ns)                      12.817
  slack (VIOLATED)                                                      -0.704

The flag lookup ``flags[next_stage]`` ends at x = 1,876 um beside
``stage_shadow``, whose path met with 0.69 ns in the base. The stage penalty
registers stand 800 um west (x = 1,061 to 1,070 um), near the forward array
that they feed, so the new select runs across the spine, and the enable
flop's setup of 0.8 to 0.95 ns leaves no room for it. Three attempts did not
close it:

.. list-table::
   :header-rows: 1

   * - attempt
     - worst setup
     - cells added
   * - repair of the new cells and the gates on changed nets, repeaters on new
       wires over 300 um, a repair round on extracted wires (taken back, it
       reached -1.38 ns)
     - -0.70 ns
     - 78
   * - the fan-in cones of the failing registers opened to sizing and
       buffering (467 to 707 gates)
     - -0.79 ns
     - about 250
   * - the four stage penalty registers placed beside the flag lookup, in a
       trial outside the committed script
     - -0.65 ns, and ``stage_shadow`` then -0.61 ns
     - about 230

The committed script keeps the first. The miss lies in where the RTL puts
the choice, on the last level of a path that already ends late, so the
layout alone cannot close it. Registering the flag or the chosen penalty a
stage earlier in the RTL patch would take the choice off that path.

The hold misses at ff are the base's: the north feedthrough stage's inputs
from ``ft_in`` (-0.256 ns at ``u_feedthrough.north_stage[52]``). The ECO
repairs hold only on what changed, so these stay.

Whole sign-offs of the revisions
--------------------------------

signoff-eco1-2 ran ``make eco-signoff REVISION=lcs_eco1`` on eco-3 (commit
e95c6fc, in the working checkout). Every check of the revision passed but
the record check::

  PASS  frozen       7 of 7 items passed, 782 s
  PASS  slack        45 of 45 items passed, 330 s
  PASS  mutants      2 of 2 items passed, 1028 s
          note: survivor 12 (all): rtl/lcs_quantizer.sv:13: u_front.u_edge.g_quantizer[2].u_quantizer.shifted[9] stuck at 0 (Yosys's $shr, pin Y, bit 9 of 12)
  PASS  drc          3 of 3 items passed, 3784 s
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lcs_eco1: run once with --record, and commit it
  figures: ... synth_cells=59441 ... power_mw=210.7 period_ns=9.259 setup_slack_ns=0.097074 hold_slack_ns=0.12772 ... eco_cells=133
  SIGNOFF FAIL lcs_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The patched copy held no runs/signoff.csv, so the revision had no recorded
row to compare with. The copy now takes the file, and ``eco-signoff``
passes ``SIGNOFF_FLAGS``, so a run with ``--record`` writes the revision's
row (commit 706ad99). The new mutant survivor 12 showed that no pair bin at
quantizer 2's shifts (2 and 6) set bit 9 of the shifted value alone. The ECO
1 bench now has a second pass at QSHIFT 0 with pair bins 16 to 1024, one bit
set each, for all four quantizers (commit 19e0335); with the saturation
test of that bit removed by hand, the pass failed on all four quantizers.
Bit 11 of the shifted value is set only by a pair bin of 2,048 or more, above
the largest pair bin (2,040), so its mutants cannot be seen at the ports.

Figures of signoff-eco1-2 by mode and corner:

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - worst setup, func
     - +0.097 ns
     - +2.120 ns
     - +2.959 ns
   * - worst hold, func
     - +0.438 ns
     - +0.223 ns
     - +0.128 ns
   * - static IR drop, power
     - 1.41% (25.4 mV)
     - 210.7 mW
     -

signoff-eco2-2 ran ``make eco-signoff REVISION=lcs_eco2
SIGNOFF_FLAGS=--record`` on eco-4 (commit 706ad99, before the ECO 1 bench's
second rounding pass). It wrote the revision's row of runs/signoff.csv and
failed one check::

  FAIL  electrical   17 of 19 items passed, 354 s
          fail slew/func/ss_100C_1v60: 4 pins over; worst u_regfile._0544_/B2 1.06 ns (at most 0.75), u_regfile._470_/B2 1.051 ns (at most 0.75)
  PASS  slack        45 of 45 items passed, 384 s
  PASS  frozen       7 of 7 items passed, 1025 s
  PASS  drc          3 of 3 items passed, 4096 s
  figures: ... synth_cells=59538 ... power_mw=210.82 period_ns=9.259 setup_slack_ns=0.096388 hold_slack_ns=0.12745 ... eco_cells=97
  SIGNOFF FAIL lcs_eco2 (not signed off): 28 passed; failed: electrical

Setup is +0.096, +2.119 and +2.959 ns at ss, tt and ff in ``func``, hold
+0.438, +0.223 and +0.127 ns, IR drop 1.41% (25.4 mV), power 210.8 mW. The
four pins over the slew limit lie on the register file's new ``SEARCH``
logic, whose nets the ECO's repair sized on the flow's extraction; the
layout gate does not check slew, so the miss showed only at sign-off. The
next round must repair slew on the changed nets at the sign-off's limit and
add slew to what the ECO stage reports. Mutant survivor 12 is still listed
in this run, whose bench predates the second rounding pass.

Slew round (eco-5, eco-6)
-------------------------

The four pins of signoff-eco2-2 sit on one net: the APB write-data register
``u_apb_port.write_data[11]`` (a ``sedfxtp_2`` at x = 40 um, y = 121 um, in
the west strip) gained the load ``u_regfile._0544_/B2`` at y = 725 um in ECO
2, 700 um of wire in all. The ECO stage's log showed why repair left it: in
every round the router's repair reported the driver over the slew limit and
"room is short", since the stage cleared fill only on the spine and the
driver stands in the west strip. The flow's extraction read the same 1.06 ns
as the sign-off, so the miss was one of room, not of extraction.

The ECO stage of commit afec3e3 now clears fill beside a held driver whose
changed net breaks the slew limit, in the west strip too, lets repair cells
(not the netlist update's cells) stand there, repairs slew once more after
hold repair as the base's route stage does, runs a round on extracted wires
while any pin is over the limit, and prints the count of such pins at every
step. eco-5 (``lcs_eco1``) and eco-6 (``lcs_eco2``) ran with it on the base
rebuilt at commit afec3e3 on 6 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - eco-5 (``lcs_eco1``)
     - eco-6 (``lcs_eco2``)
   * - cells added, removed, resized, moved
     - 133, 3, 0, 0
     - 97, 2, 0, 0
   * - nets rerouted in all
     - 335
     - 310
   * - pins over the slew limit: netlist update, after repair on global
       routes, first route extracted, routed layout extracted
     - 21, 11, 0, 0
     - 87, 11, 0, 0
   * - worst setup at ss, worst hold at ff, flow's extraction
     - +0.034 ns, +0.126 ns
     - +0.033 ns, +0.122 ns
   * - layout gate, scan shift, four-state run, proofs (``make eco-checks``)
     - pass
     - pass

The repair of ECO 2 buffered two write-data bits of the APB port (the
register of bit 11 and a base buffer of another bit) with four buffers in
the west strip beside their drivers, and four more where the wires enter
the spine (x = 183 to 188 um). eco-5 gives the same counts as eco-3. The sign-off's
``electrical`` and ``slack`` checks alone on eco-6 (``make eco-signoff
REVISION=lcs_eco2 ECO_SIGNOFF_ARGS="--only electrical,slack"``, run
signoff-eco2-3) passed::

  PASS  electrical   19 of 19 items passed, 132 s
          pass slew/func/ss_100C_1v60: 0 pins over; worst u_ptr6.u_macro/addr1[7] 0.5489 ns (at most 0.75), u_ptr4.u_macro/wmask0[3] 0.5216 ns (at most 0.75)
  PASS  slack        45 of 45 items passed, 133 s
  SIGNOFF PARTIAL lcs_eco2 (not signed off): 2 passed

with setup +0.097 ns and hold +0.128 ns. ``lcs_eco1`` had no recorded row;
a run of the checks that give the recorded figures with ``--record``
(signoff-eco1-3: bench, size, placement, routing, power, slack,
constrained, exceptions, then frozen and goals) wrote it, and its row is in
runs/signoff.csv. That run is partial and is no sign-off of the revision.

Both revisions, built again from a clean checkout of commit 2662654 with the
ECO stage of afec3e3, then passed their whole sign-off with ``--release``
(release-1 in ``runs/release.rst``).

Rounds on the gated base of release 1.1
---------------------------------------

Both revisions were built again by their ECO stages on the base of release
1.1 with the ECO patches unchanged. They apply to the gated RTL with no
fuzz, since its changes lie outside the patches' context.

eco-7 ran ECO 1 on flow-7 and broke the clock tree: setup -3.56 ns and
hold -6.16 ns after routing. The revision's netlist is written from its
synthesis with the layout's gate copies added, and each copy took the clock
of its original in the revision. Leaf gate copies that hung below a branch
gate's copy in the layout were therefore moved to the original branch
gate's net, up to 1.9 mm away, and 190 clock nets were rewired. The ECO
netlist now gives every gate (original or copy) whose clock comes from a
gate copy in the layout that copy's clock, and checks that the original of
that copy clocks it in the revision (c1b007d). eco-8 then kept the tree and
met timing, but the layout proof ended undecided on the same nested copies,
which flow-8 removed from the base (``runs/layout.rst``).

eco-9 (``lcs_eco1``) and eco-10 (``lcs_eco2``) ran on flow-11 with the
stages of commit 9c524c1 on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - base (flow-11)
     - eco-9 (``lcs_eco1``)
     - eco-10 (``lcs_eco2``)
   * - cells added, removed, resized, moved
     -
     - 118, 0, 0, 0
     - 78, 3, 0, 0
   * - nets rerouted
     -
     - 368
     - 363
   * - new flops, and the clock leaves they joined
     -
     - none
     - 16, on free leaves of ``clk``
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (layout gate), ns
     - +0.174, +0.086
     - +0.165, +0.090
     - +0.166, +0.091
   * - pins over the slew limit on the ECO stage's extraction
     - 0
     - 0
     - 0
   * - scan shift, four-state run
     - pass, pass
     - pass, pass
     - pass (21,654 bits over 2,494 cycles), pass
   * - proofs against the RTL and against the starting netlist
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT against the patched RTL
     - EQUIVALENT, EQUIVALENT against the patched RTL

ECO 1 removed no base quantizer cell on this base, so the ``except`` entry
of its ``[frozen]`` table, which named them, matched nothing, and the
sign-off's frozen check failed on the stale entry. The entry is dropped, so
the table now holds every kept item with no exception. ECO 2 removed two
gates of the register file's read path and a repair buffer on it, other
names than on release 1.0's base, and its ``except`` list names these three
with the sixteen new flops.

The recorded rows of both revisions come from runs of the checks that give
the recorded figures with ``--record`` (signoff-eco1-4 and signoff-eco2-4:
bench, size, placement, routing, power, slack, constrained, exceptions,
frozen and goals), which also showed the two stale exceptions. The frozen
check alone then passed on both revisions with the tables of commit
4eaa9bc. These runs are partial and sign off neither revision.

Rounds on the base of release 1.2
---------------------------------

The ECO patches are unchanged and apply with no fuzz. eco-11 and eco-12 ran
on an earlier machine whose build folder was lost when the machine was
replaced; their figures stand here from the runs' own report lines, and no
log is kept. eco-13 and eco-14 ran with the stages of commit c909bb0 on 6
threads, on flow-14.

- eco-11: ``lcs_eco1`` on flow-12 (spares inside the quantizers' box):
  setup -0.41 ns at ss on the cost path (``cost_data``). The spares spread
  the quantizers' cells, so the new cells stood further from their loads.
- eco-12: ``lcs_eco1`` on the first base with the ring: +0.030 ns at ss on
  the ECO stage's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - base (flow-14)
     - eco-13 (``lcs_eco1``)
     - eco-14 (``lcs_eco2``)
   * - cells added, removed, resized, moved (``make eco-checks``)
     -
     - 116, 0, 0, 0
     - 77, 1, 0, 0
   * - nets rerouted
     -
     - 194
     - 152
   * - new flops, and the clock leaves they joined
     -
     - none
     - 16, on free leaves of ``clk``
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (layout gate), ns
     - +0.150, +0.070 (flow's extraction)
     - +0.157, +0.074
     - +0.161, +0.082
   * - scan shift, four-state run
     - 
     - pass (21,542 bits over 2,486 cycles), pass
     - pass (21,718 bits over 2,498 cycles), pass
   * - proofs against the patched RTL and against the starting netlist
     -
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT

Metal-only ECO 1
----------------

``make eco REVISION=lcs_eco1_metal`` binds ECO 1's new cells to spares of
the base and routes the changed nets on met2 to met4 (the specification's
"Metal-only ECO stage"). eco-metal-1 to eco-metal-4 ran on the earlier
machine, whose build folder was lost; their figures stand here from the
runs' own report lines and no log is kept. eco-metal-5 and eco-metal-6 ran
with the stage of commit c909bb0, in build folders that were gone when
release-4 began.

.. list-table::
   :header-rows: 1

   * - run
     - spare plan and binding
     - result
   * - eco-metal-1
     - spares inside the quantizers' box (flow-12), a small set of drive-2
       types; the patch mapped by synthesis for area; nearest free spare
     - 120 gates bound and routed, 1 DeadEnd after the splice; setup -4.83
       ns at ss (``cost_data[5]``), hold +0.09 ns at ff, 147 pins over the
       slew limit or setup; spare to its farthest pin 40 um median, 129 um
       at the 90th percentile
   * - eco-metal-2
     - the same base with a richer set; the patch mapped with the 2 ns
       target (122 gates in nine levels)
     - the scratch route ended with 13 violations; not taken further
   * - eco-metal-3
     - spares ringing the box (the set of ECO 1's own types at drive 2, one
       and a half times over); each new cell takes the spare type of its
       own function (112 gates); nearest free spare, scarcest type first
     - setup -6.09 ns at ss, 15 router violations, 2 antenna nets
   * - eco-metal-4
     - the same, then moves and swaps that shorten the nets' half
       perimeters (8 rounds at most)
     - setup -5.44 ns at ss, 21 router violations
   * - eco-metal-5
     - eco-metal-4's stage on flow-13, rebuilt
     - setup -5.44 ns, TNS -46.76 ns at ss, hold +0.06 ns; 3 violations in
       the scratch route, 21 after the splice, 2 antenna nets; the flow's
       extractor keeps no parasitics (4 nets touch another net's metal)
   * - eco-metal-6
     - the same stage on flow-14, the base of release 1.2
     - setup -4.90 ns, TNS -37.79 ns at ss, hold +0.06 ns; 6 violations in
       the scratch route, 22 after the splice (7 Short, 10 DeadEnd, 3 Tie,
       2 Open), 1 antenna net; no parasitics written

eco-metal-6 in detail, with ``lcs_eco1`` (eco-13) beside it:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lcs_eco1_metal`` (eco-metal-6)
     - ``lcs_eco1`` (eco-13)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 116, 0, 0, 0
   * - spares used, by type
     - 112: 23 inv_2, 15 o21ai_2, 10 and2_2, 8 nand2_2, 8 nor2_2, 7 o21a_2,
       7 a22o_2, 7 a21oi_2, 6 nand3_2, 4 nor3_2, 4 a32o_2, 2 o31ai_2,
       2 o211ai_2, 2 nor2b_2, 2 a21boi_2, 2 a211oi_2, 1 nand2b_2, 1 a21o_2,
       1 a211o_2; 106 from the quantizers' ring, 6 from the spine
     - none
   * - spare inputs and diodes moved to their group's tie
     - 45
     -
   * - distance from each bound spare to the farthest base pin on its nets
     - median 79 um, 90th percentile 178 um, worst 295 um
     - new cells placed beside their loads
   * - nets rerouted
     - 244, 26,708 um of wire against 18,999 um of half perimeter
     - 194
   * - worst setup at ss into the 16 cost registers (flow's extraction),
       base +0.622 ns
     - -4.903 ns
     - +0.377 ns
   * - worst hold at ff into the cost registers, base +0.294 ns
     - +0.283 ns
     - +0.293 ns
   * - worst setup at ff into the cost registers, base +3.785 ns
     - +3.794 ns
     - +3.796 ns
   * - scan shift, four-state run, proof against the patched RTL
     - pass, pass, EQUIVALENT (both proofs)
     - pass, pass, EQUIVALENT
   * - base layers of the merged GDS against the base's
     - all 43 equal (``make eco-base-layers``)
     - 19 differ (``make eco-base-layers-broken``)

The worst path of eco-metal-5 shows the limit. From ``qshift[2]`` through
the base's quantizer logic the path reaches a base a22oi_1, which now drives
a spare 1.35 ns later, then five spares: an inv_2, an o21ai_2 on 90 fF (1.42
ns, 1.6 ns of slew), an o211ai_2 on 156 fF (2.25 ns), an a21oi_2 on 106 fF
(2.42 ns) and an and2_2, into the cost multiplexer, 19.09 ns against 13.65
ns required. Each of those nets runs between groups on different sides of
the ring, up to 840 um routed for 330 um of half perimeter, since each type
stands one and a half times over around a 570 um ring and the chain's types
seldom meet in one group. In ``lcs_eco1`` the same gates stand beside each
other and the path keeps +0.38 ns. Closing the revision needs each
quantizer's chain of types within a few tens of microns of its loads (a
group per quantizer holding its own cone's types, or several times the
count), a binding that keeps a chain in one group, and spare buffers on the
nets of weak base drivers; the stage does none of that yet.

The whole sign-off of eco-metal-6 (signoff-eco1m-1, commit c909bb0) failed
as expected on timing, slew, the router's rules, LVS (2 shorts), antennas
(1 net), parasitics (one tie net left partly open by the splice) and the
record (no figures recorded), and passed 22 checks, DRC among them. Its
frozen check also failed, on the table: ``layers`` names the layers that
must stay as in the start, and it listed the five that the change may
alter. The table now lists met1, via, via4 and met5, and the frozen check
alone then passed (10 of 10 items) on the same layout. The failing checks
stand in ``signoff/pending`` with their causes; the revision is not
signed off.
