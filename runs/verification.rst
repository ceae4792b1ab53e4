Verification runs
=================

bench-1
-------

``signoff run signoff/lcs.toml --only lock,design,bench`` passed its six runs
(workload, malformed, truncated, backpressure, settings, resets) on commit
4660a2f, with ``bench_cycles_per_aline`` 64 and
``bench_frame_latency_cycles`` 797. The runs took 57 s together against the
40 s that the sign-off's gate-level and mutant runs assume, so those runs
are slow. The RTL simulates at about 10,000 cycles a second in Verilator;
its 355 clock gates are one reason.

mut-1
-----

Coverage reached 99.7% of lines and 99.3% of branches. Mutants: 21 of 30
caught (need 26) and 13 of 20 in control logic (need 14), in 766 s on six
cores. The survivors fall into these groups:

* cost loading of forward lanes 27, 28 and 32, whose states (108 to 131) no
  test contour reaches, since every case frame keeps its wall between bins
  26 and 61,
* a strength bit that a quantizer shift of 7 discards,
* the stream hold for pairs below 64, which no run needs,
* an argmin tree node, the shadow sum's low bits, the pair buffer's write
  enable, and state that a reset or a random start does not expose.

mut-3
-----

Track frames were added to the bench: a bright band follows a zigzag of
radii, with spots of random strength on every A-line, the two A-lines of a
pair differing, edges scaled to small quantizer shifts, and shadow window
sums set at the threshold and one either side. They replace case frames in
four runs; the replaced case frames are still rebuilt and checked against the
model. Simulated time stayed about the same (57 s of CPU for the six runs).

.. list-table::
   :header-rows: 1

   * - figure
     - mut-1
     - mut-3
   * - mutants caught, all modules
     - 21 of 30
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 13 of 20
     - 15 of 20 (75%)
   * - lines, branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%

Remaining survivors, with the judgement of each:

* 4 and 92 (cost loads of lanes 27 and 28 in bank-read stages) are
  reachable. A lone band keeps its path when its costs read 15, since the
  costs around it are 15 too; two near-equal bands a few lanes apart, the
  stronger staying in that lane over angles 0 to 63, would catch them.
* 24 (the lower operand of lane 41) is reachable: a frame whose contour
  passes states 164 to 167 catches it, as the random frame of mut-1 did.
* 107 (``beat_first`` stuck at 1) is reachable with a feature at angle 255
  that only the real costs make the path follow.
* 109 (the pair buffer written on the wrong A-line) is probably reachable,
  with the two A-lines of a pair differing inside one beat's bins.
* 9 (pointer bank 3's read-pending flag) and 108 (pointer bank 6's port-0
  enable stuck at 1) change nothing at the ports: the SRAM keeps its last
  read data during a write, and the traceback takes each row at a fixed
  cycle after its own read.
* 25 (register file ``taken``) and 101 (framer ``frame_start``) without
  reset reload every cycle from a signal that the reset holds at 0, so the
  first clock edge of any reset clears them.

mut-4
-----

Two frames were added to the malformed run. A frame of one beat follows its
good frame at once, with ``SHEATH_BINS`` 255 and ``QSHIFT`` 2, and is cut by
the next frame, so the last beats of the good frame, still in the edge unit,
must keep the settings of their own frame. The next frame has two bands and is
searched with no step penalty at a shift of 3. Its stronger band, on the first
A-line of each pair, lies in forward lane 28 over angles 0 to 63 and in lane 27
after them. A weaker band eight bins deeper lies on the second A-line. Deeper
still, a ramp gives a run of bins at the weaker band's level, and a third band
at bin 221 is drawn on the second A-line of odd pairs only. Each reachable
survivor of mut-3 now moves a contour. Note that mutant 109 changes entry 55 of
the pair buffer only (bins 220 to 223), and mutant 4 stops every bank-1 load of
lane 27.

.. list-table::
   :header-rows: 1

   * - mutant
     - first wrong contour word
   * - 4 (lane 27 never loads cost bank 1)
     - two-band frame, angle 1, radius 113 for 112
   * - 24 (lower operand of lane 41)
     - two-band frame, angle 63, radius 164 for 113
   * - 92 (lane 28 misses its bank reads)
     - two-band frame, angle 63, radius 152 for 113
   * - 107 (``beat_first`` stuck at 1)
     - good frame, angle 255, radius 251 for 252
   * - 109 (pair buffer entry 55 written on the second A-line)
     - two-band frame, angle 63, radius 221 for 113

The malformed run now simulates about 1.05 ms instead of 0.75 ms. The six runs
take about 60 s of CPU, against 57 s before and the 40 s that the gate-level
and mutant runs assume. The mutant run took 927 s at four jobs.

.. list-table::
   :header-rows: 1

   * - figure
     - mut-3
     - mut-4
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 15 of 20 (75%)
     - 18 of 20 (90%)
   * - lines, branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%

The four remaining survivors cannot be seen at the ports.

Mutant 9 sets pointer bank 3's read-pending flag in the cycle after each
pointer write as well, which adds a capture of the macro's port 0 output. The
macro keeps its last read word on that output while it writes, so the capture
reloads the word the capture flop already holds. A macro that changed its
output during a write would not show either, because the traceback takes each
row at a fixed cycle after its own read. No pointer write falls between such a
read and that cycle (ordering rule 2).

Mutant 108 enables port 0 of pointer bank 6 in every cycle. Outside pointer
writes the bank then reads word 0 of the current traceback angle, and its
capture flop follows these reads. A read changes no stored word. Port 1 always
reads word 1, so no read meets a write of the same word. In the cycle in which
the traceback takes a row, the capture flop holds the result of the same read
as in the design, at the same address. The value it holds at other times is
never read.

Mutant 25 leaves the register file's ``taken`` without reset. The flop still
loads ``take`` at every clock edge, and during a core reset ``take`` is 0,
because ``request_sync`` and ``request_seen`` are both held at 1. In functional
mode the reset synchronizer holds the internal reset for at least two clock
edges after any pulse, and the interface requires every reset to last 4 pclk
plus 4 clk periods with both clocks running. The flop is therefore 0 at every
release, and back-to-back resets start from the same state. Before the first
edge of a reset its only reader, ``acknowledge``, is held by the reset. Only a
core reset in test mode that contains no clock edge, which the interface
forbids, could raise a false acknowledge.

Mutant 101 leaves the framer's ``frame_start`` without reset. It also loads at
every clock edge, from ``start``, which is 0 while ``aline_tready`` is held low
by the reset, so it is 0 at every release. Before the first edge its readers in
the sequencer are either held by the reset (``waiting``, ``latest_pairs``,
``run_is_latest``) or reloaded by the next ``frame_start`` before any search
uses them (the waiting frame's number and settings). Only a core reset in test
mode that contains no clock edge, which the interface forbids, could queue a
frame that never streams.

bench-2
-------

Four runs send every case frame that no run sent through the design, back to
back at one beat a cycle with the contour port always ready. Each frame is
rebuilt from its file and its CRC checked, the model is checked against the
file's words, and the contour at the port is checked against the file. Every
A-line must take 64 cycles with the stream never held, and every frame's
last word must leave within 900 cycles. The model check of the case files
moves from the workload into the run that sends each case, and the workload
and back-pressure runs check their own case frames against the model as
well. ``wall_bright_eccentric`` had been in no run before, not even against
the model.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - time
   * - ``test=cases_walls``
     - ``normal``, ``wall_dim_oval``, ``wall_mid_lobed``,
       ``wall_bright_eccentric``
     - 11.4 s
   * - ``test=cases_edges``
     - ``speckle_heavy``, ``catheter_bright``, ``settings_varied``
     - 7.5 s
   * - ``test=cases_shadows``
     - ``shadow_sectors``, ``flat``, ``flat_shadowed``
     - 7.4 s
   * - ``test=cases_seams``
     - ``seam_outer``, ``seam_inner``, ``seam_jump``
     - 7.7 s

``signoff run signoff/lcs.toml --only lock,design,bench -j 3`` passed all ten
runs on commit c87fc8a, and every case contour left 797 cycles after its
frame's last beat. The sign-off's note reads::

  PASS  bench        14 of 14 items passed, 69 s
          note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - figure
     - before (78ebcc8)
     - bench-2 (c87fc8a)
   * - bench runs
     - 6
     - 10
   * - case frames through the design
     - 3 of 16
     - 16 of 16
   * - case frames checked against the bench's model
     - 12 of 16
     - 16 of 16
   * - run time of all runs
     - 58 s
     - 84 s
   * - workload run
     - 9.0 s
     - 6.6 s

The bench's time budget in ``design.json`` is still 40 s, which the runs
already missed before. The four new runs cost about 34 s, since each case
frame needs its 32,768 beats.

bench-4, mut-6 and equiv-1: the front end's register stages
-----------------------------------------------------------

Commit d79add5 adds a register stage to the edge unit and one to the shadow
detector and changes how the register file's counters are cleared (see
rtl-place-1 to rtl-place-4 in the placement record). The bench (bench-4) passed its
six runs with ``bench_cycles_per_aline`` 64 and
``bench_frame_latency_cycles`` 798, one cycle more than bench-1, which is the
edge unit's new stage. The runs took 53 s together.

The front-end unit testbench now expects each cost word 7 cycles after the
next beat instead of 6. It passed at ``DEPTH_LANES`` 16 and 8 with seeds 1
and 2 (about 70,000 costs and 1,065 pairs a run, cut frames at every
pipeline phase), and the testbench as it was before fails on the new RTL
at its first cost word. The APB unit testbench passed its 3,670 checks,
the counters among them, and the model's tests passed (27 tests and the
frame cases).

.. list-table::
   :header-rows: 1

   * - figure
     - mut-4
     - mut-6
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - lines, branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%

mut-6 ran at four jobs in 856 s. Its survivors are the four of mut-4,
judged there: 9 (pointer bank 3's read-pending flag), 108 (pointer bank 6's
port-0 enable stuck at 1), 101 (the framer's ``frame_start`` without reset)
and the register file's ``taken`` without reset, drawn as 26 this time
because the file's text changed.

equiv-1 proved the synthesized netlist of d79add5 (59,466 cells) equal to
its RTL: EQUIVALENT, exit 0, with the reference's unknowns free as before.

lanes8-1
--------

``make bench-lanes8`` runs the ten tests of the bench on the RTL with
``DEPTH_LANES`` 8, each with the seed of its sign-off run. The sign-off's
bench takes the design with its default parameter only, so these runs use the
simulator directly, with the lane count given to the bench as a macro. An
A-line is then 128 beats of 8 samples, with the samples in the low 64 bits of
``aline_tdata`` and the upper 64 bits random. The specification gives the
throughput at 8 lanes (one A-line per 1,024 / lanes cycles) but not the
layout of such a beat, so that layout is the bench's assumption, the same as
in the front-end unit testbench.

All ten runs passed on commit 4a9e325. The workload and the four case runs
measured 128.000 cycles an A-line with the stream never held, and every
contour left 797 cycles after its frame's last beat, as at 16 lanes. The
contours of the case frames were checked against their files, and those of
the other frames against the model. The ten runs took 2 min 4 s one after
another at two simulator threads (7 to 14 s a run), so the target is part of
``make ci``.

``make bench-lanes8-broken`` runs the workload with ``+plant_word=5``, which
raises the expected radius of word 5 of the first contour by one. It failed
on that word alone, as the target requires::

  ERROR 613243.670 ns: frame 0 (case 1): radius 43 at angle 58, expected 44
  1 errors
  BENCH FAIL

No netlist at 8 lanes was synthesized or simulated, and the coverage and
mutant checks run at 16 lanes only.

mut-5
-----

``signoff run signoff/lcs.toml --only lock,design,bench,mutants -j 3`` on
commit 4a9e325, with the ten runs, caught the same mutants as mut-4: 28 of
30 (93.3%) and 18 of 20 in control logic (90%). The survivors are again 9,
25, 101 and 108, which cannot be seen at the ports (see mut-4). The mutant
check took 1,123 s at three jobs, against 927 s at four jobs for mut-4, and
the whole run 18 min 44 s. Coverage was not run again.

bench-3
-------

``signoff run signoff/lcs.toml --only lock,design,bench -j 3`` on commit
94daf1e gave SIGNOFF PARTIAL with lock, design and bench passed, the bench
check in 77 s and the whole run in 1 min 19 s. The runs took 94 s together
on a machine shared with other work, from 5.5 s (workload) to 14.2 s
(malformed), with ``bench_cycles_per_aline`` 64 and
``bench_frame_latency_cycles`` 797.

Own checks on the layout
------------------------

The project's own checks ran on the layout of flow-4 (commit 6af0e6f). Each
passed on the layout and failed on its planted fault (``make negatives``).
On the layout of flow-5 (commit 46cfdc9) the layout gate, the scan shift, the
four-state run, the clock figures and the proof passed again:

.. list-table::
   :header-rows: 1

   * - check
     - on the layout
     - on the planted fault
   * - scan shift through all 16 chains, exit sequence and one frame
     - pass
     - chain 7 cut at flop 600: 645 errors, FAIL
   * - four-state run from reset
     - pass, 159 checks, no unknown control output
     - core reset never asserted: 75 errors, FAIL
   * - clock figures, port registers within 0.3 ns
     - pass, furthest -0.158 ns at ss (-0.180 ns on flow-5)
     - limit of 0.001 ns: 4 failed checks
   * - layout gate
     - 9 of 9 passed
     - off-grid macro, cut supply pin, unrouted net, planted router
       violation, unknown port in the SDC, unconstrained output and
       negative setup each FAIL; negative hold under a pending row PENDING
   * - proof of the finished netlist against the RTL
     - EQUIVALENT with ``scan_en`` low (884 diodes let off)
     - gate before ``apb_pready`` inverted: NOT-EQUIVALENT

The four-state run prints ``scan_out`` rather than judging it, since the last
flop of chains 0 to 14 holds datapath state without reset that stays unknown
until written. The proof leaves ``scan_out`` out of both sides and holds the
reference's unknowns (the traceback's pointer select reads past its padded
window in type, though not in value) as free, so an x of the RTL matches any
value there. A fault deep in the sequencer's stage decode was still
undecided by the checker after 41 minutes, so the planted fault is one that
reaches a port soon after reset.

model-eco2-1
------------

The reference model was run on the case frame ``settings_varied``, rebuilt
as raw bytes by the case generator (``--raw``), with the frame's settings,
rounding, and ``SHADOW_PENALTY`` set once to 0 and once to the step
penalty of 7::

    python3 model/lcs_model.py settings_varied_0.bin --sheath-bins 20 --qshift 5 \
      --shadow-length 300 --shadow-threshold 9000 --step-penalty 7 --flat-cost 3 \
      --frame-number 4097 --rounding --shadow-penalty 0

A field of 0 moves 17 of the 256 contour words, at angles 50 to 66, which
are the shadow sector and the two angles after it, and the last word changes from
``800e4028`` to ``800a4029``, so ``CLOSED`` falls from 1 to 0. A field equal
to the step penalty gives the contour of the base. Software written for the
base writes ``SEARCH`` as 0x37 for these settings, which sets the field to 0
under ECO 2. This is finding E6 of the design review.

bench-eco1-1 and bench-eco1-2
-----------------------------

The ECO 1 testbench stands as a patch in ``eco/lcs_eco1/``, which the ECO
make include applies to a copy of the frozen base after the RTL and document
patches. Its model rounds and saturates, and the case files hold the
contours of the reference model with rounding (12 of the 16 case frames
change, ``settings_varied`` in 137 words). The new run ``test=rounding``
sends one directed frame for each ``QSHIFT`` from 0 to 7, back to back. Each
check takes two adjacent stages: the tested pair bin stands in the first bin
after the sheath and a reference four bins deeper at levels L-1 and L, with
no step penalty and five empty stages between checks. The contour then keeps
to the tested bin exactly when it quantizes to L or more. Every shift has a
check just below and one at each of the 15 rounding steps, and checks at both
sides of the saturation point, at ``16 << QSHIFT`` where truncation wraps, and
at 2,040. Together these fix the level of every tested bin for a quantizer
that never decreases, though a single check sees an error in one direction
only. The sheath moves with the shift, so each of the four quantizers takes
two shifts. Before the frames are sent, the bench holds the model's cost of
every tested bin to the level of its construction and the model's contour to
the side that the level decides.

On the base RTL (commit 78ebcc8 with the bench patch of commit 9cb0d14) the
run fails (bench-eco1-1) for the reason expected, since truncation puts every value at a
step one level low::

    QSHIFT 0 pair bin 16: quantized below level 15, expected level 15
    QSHIFT 3 pair bin 4: quantized below level 1, expected level 1
    ERROR 2435946.344 ns: QSHIFT 3: 16 of 34 pair bins on the wrong side of their step
    BENCH FAIL

On ``lcs_eco1`` (``make eco-bench REVISION=lcs_eco1`` with the RTL and
document patches of commit d578f66) every check lands on its side, and the
bench passes in all seven runs (bench-eco1-2)::

    QSHIFT 7: every pair bin on its side of the step
    BENCH PASS
    PASS  bench        11 of 11 items passed, 48 s

.. list-table::
   :header-rows: 1

   * - ``QSHIFT``
     - checks
     - wrong side on the base
     - wrong side on ``lcs_eco1``
   * - 0
     - 32
     - 2 (16 and 2,040, which wrap)
     - 0
   * - 1, 2
     - 34
     - 17 each
     - 0
   * - 3 to 6
     - 34
     - 16 each
     - 0
   * - 7
     - 33
     - 15
     - 0

The run simulates 2.4 ms in 15 to 17 s, and the seven runs took 56 s
together against the sign-off's 40 s. On the base, ``test=workload`` of the
same copy found the bench's model with rounding equal to the reference model
on all 12 case files that it checks, and the base design then differed from
both frames of ``back_to_back``. The coverage and mutants of the revision
were not run.

bench-eco2-1 to bench-eco2-3
----------------------------

The ECO 2 testbench patch in ``eco/lcs_eco2/`` applies on top of that of
ECO 1. The bench's settings carry ``SHADOW_PENALTY``, every write and
read-back of ``SEARCH`` includes it, and the model uses it in flagged stages.
Case frames get the reset value 4, as the case files regenerated in the copy
do, and the track and random frames of the runs written for the base get
their step penalty. The new run ``test=shadow_penalty`` covers the following:

* the reset value (0x484) and the read-back of 16 writes, one for each field
  value,
* ``presetn`` alone in each of 32 cycles of a ``SEARCH`` write while a frame
  streams, each followed by a read or a write presented at the first
  ``pclk`` edge after the release, which must end with ``apb_pslverr`` and
  change nothing, and a read that must find the old or the new word whole,
* two shadowed track frames back to back, with penalties 2 and 11 and then
  7 and 1, where the second frame's value is written 400 beats before the
  end of the first and a value of 13 about 115 beats into the second, before
  its search starts (the race of S2),
* a core reset, then a third frame with ``SEARCH`` never written.

Before sending, the bench checks with the model that each contour changes if
the frame took the step penalty in flagged stages (202 and 141 radii at seed
12), the first frame the next frame's value in its replay (53), the second
frame the late value (206), and the third frame a field of 0 (9).

On ``lcs_eco1`` (its copy with this bench patch, built and run with the same
Verilator options as the sign-off's bench) the field reads 0 and does
nothing. The run fails (bench-eco2-1) on its first check, then on the
contours of both shadowed frames, while the third frame, whose shadow stages take 4 either
way, passes::

    ERROR 756.303 ns: register 010 reads 00000084, expected 00000484
    ERROR 5696.303 ns: SEARCH reads back wrong after 15 of 16 writes, first ac75d1cd written, 000000cd read
    ERROR 316479.698 ns: frame 0 (case 1): radius 98 at angle 59, expected 97
    ERROR 619897.128 ns: frame 1 (case 2): radius 98 at angle 57, expected 99
    BENCH FAIL

On ``lcs_eco2`` (``make eco-bench REVISION=lcs_eco2``, commits 9cb0d14 and
d578f66) all eight runs pass (bench-eco2-2)::

    presetn in each of 32 cycles of a SEARCH write: 29 carried whole, 32 first accesses refused
    BENCH PASS
    PASS  bench        12 of 12 items passed, 53 s

.. list-table::
   :header-rows: 1

   * - check of ``test=shadow_penalty``
     - ``lcs_eco1``
     - ``lcs_eco2``
   * - reset value and read-back
     - fail, reads 0
     - pass
   * - ``presetn`` sweep, old or new word whole
     - fail, 28 of 32
     - pass, 29 carried
   * - first access after ``presetn``
     - 32 refused
     - 32 refused
   * - two shadowed frames
     - both contours wrong
     - pass
   * - frame after a core reset, ``SEARCH`` not written
     - pass
     - pass
   * - verdict
     - BENCH FAIL, 9 errors
     - BENCH PASS

The bench of ECO 1, which writes 0 into bits 11:8 as software written for
the base does, was also run on ``lcs_eco2`` (bench-eco2-3). The design then takes penalty 0
in flagged stages, and ``test=malformed`` (``frame 0 (case 1): radius 132 at
angle 63, expected 134``), ``test=truncated`` and ``test=workload`` fail.
This is finding E6 of the design review. The eight runs took 65 s together.
The coverage and mutants of the revision were not run.

Both bench patches also apply with no fuzz on the bench of commit 4a9e325,
which sends every frame case through the design in four more runs. Built
with the sign-off's Verilator options outside the sign-off, its 11 runs
passed on ``lcs_eco1`` and its 12 runs on ``lcs_eco2``, which is the
sign-off's limit of twelve.

ECO benches on the signed-off base
----------------------------------

bench-eco2-4 ran the revised ECO 2 patch (stage penalty written in slot 0)
through ``make eco-bench REVISION=lcs_eco2`` at commit f3f7cdc: design 14 of
14 and bench 16 of 16 items passed. A copy of that RTL with a compare added
in slot 0 (``stage_start`` or'ed into ``stage_compare``) failed the new
assertion in ``cases_shadows`` and ``cases_seams``::

  %Error: lcs_sequencer.sv:495: Assertion failed in lcs_tb.dut.u_search.u_sequencer: compare of stage 0 before its penalty was chosen

bench-eco1-4 ran the ECO 1 bench with its second rounding pass (commit
19e0335) on the patched RTL: 15 of 15 items passed, the rounding run taking
3.66 ms of its 4 ms limit. With bit 9 of the shifted value left out of the
saturation test in every quantizer, the run failed with ``bin 20 pair bin
256: quantized below level 15, expected level 15`` and the same for bins 21
to 23. The sign-off's mutants of either revision were not run again on
these benches in this record.

Mutant 107 in the ECO revisions
-------------------------------

The whole sign-offs of release-1 left mutant 107 (the framer's
``beat_first`` stuck at 1) alive in both ECO revisions, besides the base's
four survivors. With the mutant every edge pipeline stage takes the frame's
settings again at every beat, so the last beats of a frame take the
settings of a frame started straight after it. On the base only
``test=malformed`` at seed 2 caught it, through a contour that rounding no
longer moves.

Commit 3a3de46 ends ``test=settings`` with a frame of two equal rings whose
outer ring wins by the costs of the last pair alone. Its last A-line lies
between its own shadow threshold (1200) and that of a one-beat start sent
straight after its last beat (1248), and no other A-line does, which the
bench checks on the frame before sending it. The model shows the next
frame's threshold moving all 256 radii. The settings run grows by one frame
(about 310 us simulated, 4 s of the bench's 70 s).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - bench-107-1, ``--only design,bench``
     - base
     - pass, 14 of 14
   * - bench-107-2, mutant planted by hand
     - base
     - fail in ``test=settings`` (``frame 75 (case 4): radius 120 at angle
       63, expected 200``) and in ``test=malformed``
   * - bench-107-3, ``--only design,bench``
     - ``lcs_eco1``
     - pass, 15 of 15
   * - bench-107-4, mutant planted by hand
     - ``lcs_eco1``
     - fail in ``test=settings``, the same line
   * - bench-107-5, ``--only design,bench``
     - ``lcs_eco2``
     - pass, 16 of 16
   * - mut-7, ``--only lock,design,bench,mutants -j 4``
     - base
     - 28 of 30 (93.3%), 18 of 20 in control logic (90%); survivors 9,
       26, 101, 108; 107 caught by ``test=settings`` at seed 5
   * - mut-eco1-2, the same in the copy of ``lcs_eco1``
     - ``lcs_eco1``
     - 28 of 30 (93.3%), 18 of 20 (90%); survivors 9, 26, 101, 108; 107
       caught by ``test=settings`` at seed 5

The mutants of ``lcs_eco2`` were not run again on this bench.

Release 1.1: the gated RTL
--------------------------

The bench is locked as it stood at commit 1e75f8a, so release 1.1 adds no
test to it. Each run below is on the gated RTL of commit 760ebdb.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - bench-5, ``make bench``
     - the locked bench, 14 runs
     - pass, 14 of 14; 64 cycles per A-line, frame latency 798 cycles, as
       in release 1.0
   * - lanes8-2, ``make bench-lanes8``
     - the bench at 8 depth lanes, 10 runs
     - pass, 10 of 10
   * - unit-1, ``make unit``
     - the search unit bench at 16 and 8 depth lanes, with every gated
       clock checked in every cycle and every port 1 read checked against
       a held port 0 write
     - pass at both; 799,746 gated edges in 26,823,028 gate cycles, about
       3% duty
   * - unit-2, ``make unit-search-broken``
     - the same with a group gate held open, then with cost bank 2's
       deselect after a write removed
     - both fail as they must: ``gated clock 27 ran unwanted at cycle 5``,
       and ``cost bank 2 reads word 7 that port 0 holds as a write``
   * - four-state run, scan shift simulation, both proofs
     - the finished base (``make four-state``, ``make scan-sim``,
       ``make equivalence``, ``make equivalence-layout``)
     - pass; EQUIVALENT and EQUIVALENT

The unit bench's gate check follows the power section of the
specification: a port 0 clock rises in every cycle of a select or after a
write and in no other, a port 1 or capture clock with its select or its
pending read, a group clock with the group's compare, compare a cycle
later, select, shift, stream cost or bank read, the traceback's rows while
it is busy and the argmin's window from its start. It takes 19 s a run and
runs in CI.

The sign-off's mutants on the gated RTL (the whole sign-off of the base,
signoff-8 and signoff-9) draw new mutants in the wrappers, since their text
changed. 29 of 30 were caught (96.7%) and 18 of 20 in control logic (90%).
Mutant 9 (``u_ptr3.p0_write_done`` stuck at 0) was set aside by the
command's rule for RAM pins while idle and redrawn. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - mutant
     - change
     - judgement
   * - 26
     - ``u_regfile.taken`` never reset
     - unobservable at the ports, as in release 1.0
       (``runs/verification.rst``, mut-4)
   * - 100
     - the framer's ``frame_start`` never reset
     - unobservable: the flag is a one-cycle pulse whose input is held low
       by the framer's reset state, so any reset of the specified length
       clears it before release, and in two-state simulation it powers up
       low
   * - 107
     - ``u_ptr0``'s deselect after a write removed
     - changes power only at the ports: a pointer bank's port 1 reads only
       beside a port 0 read, which registers a deselect (finding P6). The
       unit bench's gate check fails on it, as on the planted fault of
       cost bank 2 in unit-2, where the missing deselect does change data

Release 1.3: the 8-lane beat format
-----------------------------------

At 8 depth lanes the framer counted 128 beats an A-line and kept only
``aline_tdata[63:0]``. A frame sent in the interface's format (64 beats of 16
samples, ``aline_tlast`` on beat 63) was therefore cut at beat 63 and
dropped, and ``DROPPED`` counted it. The bench at 8 lanes had sent the
undocumented narrow format itself, so it passed (lanes8-1, lanes8-2). The
locked bench now sends the 16-sample beat at every lane count and allows
``aline_tready`` low in the cycle after a taken beat at 8 lanes.

The front end now takes each beat in two cycles at 8 lanes: the low half at
once, the high half with the beat's ``aline_tlast`` from a register in the
next cycle, while the port's ready, itself from a register, is low. At 16
lanes the framer keeps its own port, and synthesis gives a netlist byte
for byte release 1.2's (sha256 71507bb3), so the finished DEF of the base
is release-4's (fc8f6bb2).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - run
     - what ran
     - result
   * - lanes8-3, ``make bench-lanes8``
     - the locked bench at 8 lanes, 10 runs, on the RTL of commit c7066e8
     - fail, 10 of 10: no contour delivered (``contour word not reached``,
       ``3 contours not delivered``, ``latency checked on 0 frames``)
   * - lanes8-4, ``make bench-lanes8``
     - the same on commit 42087b4
     - pass, 10 of 10; 128 cycles an A-line (``FIGURE cycles_per_aline
       127.999``), 799 cycles of frame latency, 10 s for the ten runs side
       by side
   * - lanes8-5, ``make bench-lanes8-broken``
     - the workload at 8 lanes with one expected radius raised
     - fails on that word alone, as it must
   * - unit-3, ``make unit``
     - the search unit bench, and the front-end unit bench at 16 and 8
       lanes, which now sends 16-sample beats and models the half beats
       and the port's ready
     - pass at both lane counts (``front_tb passed``); on the RTL of
       c7066e8 the front-end bench at 8 lanes fails from cycle 6
       (``tready 1, expected 0``, and ``frame_cut`` where the old framer
       cut at its beat 63)
   * - bench-6, ``make bench``
     - the locked bench at 16 lanes with the lock check
     - pass, 14 of 14, lock 3 of 3; 64 cycles an A-line, 798 cycles of
       latency
   * - equiv-3, ``make equivalence``
     - the synthesized netlist of release 1.2 against the RTL of 42087b4
     - EQUIVALENT

The front-end unit bench was also run on four planted faults in copies of
the front end at 8 lanes (the high half taken from the live data, the live
``aline_tlast`` on the high half, ``aline_tuser`` not masked on the high
half, the halves swapped). It failed on each, on the cost data or the frame
events. Those copies are not kept, and the 8-lane RTL was simulated only,
not synthesized.
