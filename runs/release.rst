Release 1.0
===========

Release 1.0 holds the base ``lcs`` and the two ECO revisions ``lcs_eco1``
(rounding quantizer) and ``lcs_eco2`` (step penalty of shadow stages), all
built from commit 2662654.

release-1
---------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
2662654 with an empty build folder, on 8 threads for the layout stages and 6
for the ECO stages. It rebuilt the base from the RTL to a merged GDS, ran the
project's own checks and the sign-off command on it, then built each ECO
revision on the layout before it and ran its own checks and its sign-off, each
with ``--release``. The whole run took 2 h 5 min. Every own check passed, and
the command passed every revision::

  SIGNOFF PASS lcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

Each revision's record check compared the run with its committed row of
``runs/signoff.csv`` and passed (18 figures for the base, 19 for each
revision), so the run repeats signoff-6, eco-5 with signoff-eco1-3, and
signoff-eco2-2 with the slew fix, within 2%. The base's finished DEF is
byte for byte the one of signoff-6. ``lock`` is not applicable in the patched
copies, which hold no locked files of their own; the base's run checked the
lock. ``signoff/pending`` is empty, which a release needs.

.. list-table:: Figures of release-1
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``lcs``
     - ``lcs_eco1``
     - ``lcs_eco2``
   * - cells by sign-off (synthesized netlist, placed with fill aside)
     - 59,181 (59,454), 77,371
     - 59,144 (59,441), 77,501
     - 59,255 (59,538), 77,596
   * - registers
     - 18,218
     - 18,218
     - 18,234
   * - cells added, removed, moved, resized against the start layout
     -
     - 133, 3, 0, 0
     - 97, 2, 0, 0
   * - worst setup, ``func`` at ss, tt, ff (ns)
     - +0.098, +2.120, +2.959
     - +0.097, +2.120, +2.959
     - +0.097, +2.120, +2.959
   * - worst setup, ``shift`` at ss, tt, ff (ns)
     - +1.686, +5.149, +6.572
     - +1.685, +5.149, +6.572
     - +1.521, +5.061, +6.520
   * - worst hold, both modes at ss, tt, ff (ns)
     - +0.438, +0.223, +0.128
     - +0.438, +0.223, +0.128
     - +0.438, +0.223, +0.128
   * - total negative slack, every mode and corner
     - 0
     - 0
     - 0
   * - router violations, DRC markers, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - worst slew at ss (limit 0.75 ns)
     - 0.549 ns
     - 0.549 ns
     - 0.549 ns
   * - static IR drop, VDD and VSS
     - 1.41% (25.4 mV), 1.26%
     - 1.41% (25.4 mV), 1.27%
     - 1.41% (25.4 mV), 1.27%
   * - power on the workload
     - 210.57 mW
     - 210.70 mW
     - 210.82 mW
   * - clock latency, skew, port registers from the mean (ns)
     - 4.81, 0.38, 0.175
     - 4.81, 0.38, 0.177
     - 4.81, 0.38, 0.177
   * - proofs against the synthesized netlist and the RTL
     - equal, equal
     - equal, equal
     - equal, equal
   * - mutants caught, all and control logic
     - 93.3%, 90%
     - 93.3%, 85%
     - 93.3%, 85%
   * - lines and branches covered
     - 99.7%, 99.3%
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - bench: cycles an A-line, frame latency
     - 64, 798
     - 64, 798
     - 64, 798

Register and placed counts come from the sign-off's report; the ECO counts
come from its ``frozen`` check, which counts 328 and 306 nets rerouted
against the 335 and 310 of the project's own measure, which also counts nets
whose wires the router shifted. Power and IR drop rest on the SRAM's typical
view and are estimates.

The revisions' mutant checks each left survivor 107 (the framer's
``beat_first`` stuck at 1) besides the base's four (9, 26, 101 and 108,
judged in ``runs/verification.rst``). The base bench caught it only in the
malformed run at seed 2, and not once the quantizer rounds. Commit 3a3de46,
after the release, ends the settings test with a frame whose last A-line lies
between its own shadow threshold and that of a start sent straight after it,
so that the frame's contour depends on the last line keeping its own
threshold. With the mutant planted, the settings run fails on the base and on
``lcs_eco1`` (``frame 75 (case 4): radius 120 at angle 63, expected 200``),
and the base's mutant check then catches 107 with the same four survivors.
The release's figures come from the bench of commit 2662654.

A dry run of CI (``.ci/run`` with an empty ``HOME``) on a fresh clone of
commit e7cc77d, with the new settings test and the hand-off fixes, passed in
29 minutes: the model tests, the bench and its mutants (survivors 9, 26, 101
and 108), the bench at 8 depth lanes, the flow to GDS with its own checks,
the views check, and both ECO revisions' benches, ECO stages and own checks.

Release 1.1
===========

Release 1.1 is the power recovery of the base: the gated RTL of commit
760ebdb on release 1.0's outline, pins, macros and grid, with both ECO
revisions rebuilt on it by their scripts.

release-2
---------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
f4afc5d with an empty build folder, on this machine (15 cores, 47 GB) with
8 threads for synthesis, for each layout stage and for the ECO stages, 4
for each simulation and proof, and the sign-off command's own defaults. It
rebuilt the base from the RTL, ran the project's own checks and the sign-off
on it, then built each ECO revision on the layout before it and ran its own
checks and its sign-off, each with ``--release``. The whole run took
2 h 10 min (611 min of CPU). Every own check passed (floorplan check, three
layout gates, scan shift and four-state run on each revision, clock figures,
views check, and six proofs, all EQUIVALENT), and the command passed every
revision::

  SIGNOFF PASS lcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check of each revision passed against its committed row, so the
run repeats signoff-9, signoff-eco1-4 and signoff-eco2-4. The finished DEFs
of the base and of ``lcs_eco2`` are byte for byte those of the working
checkout. ``signoff/pending`` is empty.

.. list-table:: Figures of release-2
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``lcs``
     - ``lcs_eco1``
     - ``lcs_eco2``
   * - power on the workload (release 1.0)
     - 128.85 mW (210.57)
     - 128.99 mW (210.70)
     - 129.11 mW (210.82)
   * - cells by sign-off (synthesized netlist), placed with fill aside
     - 59,539 (59,699), 77,984
     - 59,464 (59,742), 78,102
     - 59,408 (59,687), 78,177
   * - cells added, removed, moved, resized against the start layout
     -
     - 118, 0, 0, 0
     - 78, 3, 0, 0
   * - worst setup, ``func`` at ss, tt, ff (ns)
     - +0.276, +2.394, +3.159
     - +0.276, +2.391, +3.157
     - +0.275, +2.390, +3.156
   * - worst setup, ``shift`` at ss, tt, ff (ns)
     - +1.693, +5.121, +6.544
     - +1.686, +5.118, +6.543
     - +1.685, +5.118, +6.543
   * - worst hold, both modes at ss, tt, ff (ns)
     - +0.360, +0.184, +0.099
     - +0.364, +0.188, +0.101
     - +0.364, +0.188, +0.102
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - worst slew at ss
     - 0.562 ns
     - 0.562 ns
     - 0.562 ns
   * - static IR drop, VDD / VSS
     - 0.78% (14.0 mV) / 0.70%
     - 0.78% / 0.70%
     - 0.78% / 0.70%
   * - ``clk`` latency, skew, port registers from the mean, at ss
     - 5.23, 0.62, 0.229 ns
     - 5.24, 0.62, 0.222 ns
     - 5.24, 0.63, 0.223 ns
   * - coverage, lines and branches
     - 99.73%, 99.30%
     - 99.73%, 99.30%
     - 99.74%, 99.31%
   * - mutants, all and control
     - 96.7% (29 of 30), 90% (18 of 20)
     - 96.7%, 90%
     - 96.7%, 90%
   * - mutant survivors
     - 26, 100, 107; 9 set aside
     - the same
     - the same

The mutant survivors are judged in ``runs/verification.rst``: 26 and 100
cannot be seen at the ports, and 107 changes power only, which the search
unit bench's gate check catches. The mutants of ``lcs_eco2`` on the bench
of commit 3a3de46, which release 1.0 left unrecorded, are these.

Release 1.2
===========

Release 1.2 places 1,213 spare cells in the base and makes ECO 1 once more
as a metal-only change of the base's masks, the revision
``lcs_eco1_metal``. Function, ports, pins, outline, macro placement and
power grid are release 1.1's, and ``lcs_eco1`` and ``lcs_eco2`` are rebuilt
on the new base by their scripts with the patches unchanged.

release-3
---------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
8e006d8 with an empty build folder, with the thread counts
of release-2 (6 for the ECO stages). The clone stood outside the project's
working folder, where the sign-off finds no locked files, so its ``lock``
check was not applicable. The whole run took 2 h 33 min and ended with
exit status 2::

  SIGNOFF PASS lcs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF FAIL lcs_eco2: frozen failed
  SIGNOFF FAIL lcs_eco1_metal: 23 passed; failed routing, antenna, lvs, parasitics, slack, electrical, record

``lcs_eco2`` failed only its frozen check: its table still named two base
cells that ECO 2 removed on release 1.1's base, and not the one that it
removes on the new base (``u_regfile._420_``). Commit 5e84b82 corrected the
table. ``lcs_eco1_metal`` failed as its rows of ``signoff/pending`` say. The
finished DEFs of the four revisions were byte for byte those of the working
checkout.

release-3b, lock-1 and handoff-3
--------------------------------

In the same clone, pulled to commit 5e84b82, ``lcs_eco2`` was judged again
on the same layout (release-3b); its frozen check passed (7 of 7 items), and
the machine stopped during its DRC, so no verdict stands from that run. A
clone of commit 8e006d8 inside the working folder gave ``signoff run --only
lock`` PASS (3 of 3) and ``signoff lock`` LOCK PASS (lock-1). ``make
handoff`` started in the release clone (handoff-3) built and checked the
base's hand-off::

  handoff: build/handoff/lcs: 76 files, sign-off PASS, commit 5e84b82...

and was stopped with the machine during ``lcs_eco1``'s. The whole release
was therefore run again (release-4).

release-4
---------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
53ec71f inside the project's working folder, so that the sign-off found the
locked files and compared them, with an empty build folder, on this machine
(15 cores, 47 GB) with 8 threads for synthesis and each layout stage, 6 for
each ECO stage, 4 for each simulation and proof, and the sign-off command's
own defaults. It rebuilt the base from the RTL, ran the project's own checks
and the sign-off on it, then built each ECO revision on its start layout
and ran its own checks and its sign-off, each with ``--release``. The whole
run took 2 h 38 min (08:21 to 10:59 UTC) and ended with exit status 2, from
the metal-only revision::

  SIGNOFF PASS lcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF FAIL lcs_eco1_metal (not signed off): 23 passed; failed: routing, antenna, lvs, parasitics, slack, electrical, record; not applicable: lock, rebuilt, levels, faults

The base's ``lock`` check passed (3 of 3 items). The record checks of the
three signed-off revisions passed against their committed rows, so
``runs/signoff.csv`` is unchanged. Every own check of ``lcs``, ``lcs_eco1``
and ``lcs_eco2`` passed: floorplan check, layout gates, scan shift and
four-state run on each, clock figures, views check, disturbance counts and
both proofs of each (all EQUIVALENT). The finished DEFs of the three are
byte for byte those of release-3 and of the working build.

``lcs_eco1_metal`` failed the checks that ``signoff/pending`` lists, and
its own checks read (paths shortened)::

  check_layout: 3 failed, 0 pending, 6 passed
  FAIL router violations: 21 in .../lcs_eco1_metal/layout/finish_drc.rpt (6 Short, 10 DeadEnd, 3 Tie, 2 Open)
  FAIL setup at ss: not run, .../lcs_eco1_metal/layout/finish.spef is missing
  FAIL hold at ff: not run, .../lcs_eco1_metal/layout/finish.spef is missing
  scan_shift_tb: 21542 bits checked over 2486 shift cycles, 0 wrong
  four_state_tb: PASS
  PASS  cells added and moved: 0, within the limit of 300
  PASS: 43 base layers equal

and both proofs against the patched RTL were EQUIVALENT. Its finished DEF
differs from release-3's, from the same stage files and the same base
layout. A second run of the stage on this machine (metal-repeat-1, in the
working build at the same commit) gave a finished DEF byte for byte
release-4's, with every file between equal too (mapping, binding, bound
layout, scratch route, splice). release-3's build folders were gone when
release-4 began (the machine's cache was found empty), so where the two
runs part was not found; release-3 read
-4.911 ns of setup at ss and 22 router violations in the stage's own check
against release-4's -4.883 ns and 21.

.. list-table:: Figures of release-4 (commit 53ec71f); TNS 0 unless stated
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - ``lcs``
     - ``lcs_eco1``
     - ``lcs_eco2``
     - ``lcs_eco1_metal`` (not signed off)
   * - verdict with ``--release``
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks
     - FAIL, 23 passed, 7 failed (all in ``signoff/pending``)
   * - power on the workload
     - 129.00 mW
     - 129.15 mW
     - 129.27 mW
     - 129.20 mW
   * - worst setup, ``func`` at ss, tt, ff (ns)
     - +0.232, +2.269, +3.053
     - +0.232, +2.260, +3.048
     - +0.231, +2.260, +3.048
     - -4.883 (TNS -37.28, 14 endpoints), +2.055, +3.050
   * - worst setup, ``shift`` at ss, tt, ff (ns)
     - +1.832, +5.056, +6.450
     - +1.833, +5.056, +6.450
     - +1.832, +5.056, +6.450
     - +1.827, +5.053, +6.449
   * - worst hold, both modes at ss, tt, ff (ns)
     - +0.375, +0.214, +0.101
     - +0.366, +0.209, +0.101
     - +0.366, +0.209, +0.101
     - +0.363, +0.208, +0.096
   * - slew and capacitance at ss
     - 0 pins over; worst slew 0.556 ns
     - the same
     - the same
     - 247 pins over the slew limit (worst 2.726 ns), 9 over capacitance
   * - static IR drop, VDD / VSS
     - 0.77% (13.9 mV) / 0.70%
     - 0.77% / 0.70%
     - 0.78% (14.0 mV) / 0.70%
     - 0.77% / 0.70%
   * - ``clk`` port registers from the mean arrival, at ss
     - 0.177 ns
     - 0.158 ns
     - 0.158 ns
     - 0.174 ns
   * - cells by sign-off (synthesized netlist), placed with fill aside
     - 59,539 (59,699), 79,646, 1,213 of them spares
     - 59,464 (59,742), 79,762
     - 59,408 (59,687), 79,838
     - 59,464 (59,742), 79,646; 112 spares bound
   * - cells added, removed, moved, resized against the start layout
     -
     - 116, 0, 0, 0
     - 77 (16 flops), 1, 0, 0
     - 0, 0, 0, 0
   * - router rules, shorts, LVS, antennas by the sign-off
     - pass
     - pass
     - pass
     - 19 shorts (16 on met3, 3 on met4) where the spliced wires meet
       ``spare_quantizers_5_tie_lo`` and quantizer nets; LVS 2 shorts; 1
       antenna net (met3 ratio 580 at ``spare_quantizers_8_6``); one tie
       net with partial parasitics
   * - coverage, lines and branches
     - 99.73%, 99.30%
     - 99.73%, 99.30%
     - 99.74%, 99.31%
     - 99.73%, 99.30%
   * - mutants, all and control
     - 96.7%, 90%; survivors 26, 100, 107
     - the same
     - the same
     - the same

ci-dry-1 and ci-dry-2
---------------------

``.ci/run`` ran on a fresh clone with an empty ``HOME`` on this machine.
ci-dry-1 (commit aff13ed) passed in 27 min 39 s beside a whole sign-off of
another revision. ci-dry-2 (commit 53ec71f, the build of release-4) passed in 22 min
36 s, beside release-4's own checks and sign-off of the base.

negatives-1 and negatives-2
---------------------------

``make negatives`` ran in the working build at commit 53ec71f, starting from
the base alone (13 min 16 s). Eleven of its twelve planted faults failed
their checks as meant, the landing check's and the splice's among them.
``eco-base-layers-broken`` failed on its own guard instead: it compares the
all-layer ``lcs_eco1`` with the base but did not build that layout, and the
compare reported::

  FAIL: check did not run: cannot read the final layout build/lcs_eco1/layout/finish.gds

so the expected differences on 67/20 and 68/20 were not found. Commit
3182fda makes the target build ``lcs_eco1`` first; run again
(negatives-2), the compare failed on 19 base layers of the all-layer
revision, as meant.

Release 1.3
===========

Release 1.3 keeps release 1.2's layouts and corrects two faults: the
front end at 8 depth lanes takes the interface's 16-sample beat (commit
42087b4), and ``shift`` times ``scan_en`` (commit ca09dd8). At 16 lanes the
synthesized netlist is release 1.2's byte for byte, and the new timing
needed no repair, so no stage or ECO script changed.

release-5
---------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
ca09dd8 inside the project's working folder, with an empty build folder and
the thread counts of release-4, from 21:33 to 00:17 UTC (2 h 44 min,
beside ci-dry-3 and the first hand-offs). It ended with exit status 2,
from the metal-only revision::

  SIGNOFF PASS lcs: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS lcs_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF FAIL lcs_eco1_metal (not signed off): 23 passed; failed: routing, antenna, lvs, parasitics, slack, electrical, record; not applicable: lock, rebuilt, levels, faults

The base's ``lock`` check passed (3 of 3), with the locked bench of this
release. The record checks of the three signed-off revisions passed against
the rows renewed in record-1 (18 figures for the base). Every own check of
``lcs``, ``lcs_eco1`` and ``lcs_eco2`` passed, the views check with its new
rule on the scan ports among them (1,552 ``shift`` port checks on the base,
66 on scan ports). The finished DEFs of all four revisions are byte for byte
release-4's (``lcs`` fc8f6bb2, ``lcs_eco1`` eb6b8674, ``lcs_eco2``
c1f1745b, ``lcs_eco1_metal`` 25762c92), and so are the figures of
release-4's table: power 129.00, 129.15, 129.27 and 129.20 mW, ``func``
setup at ss +0.232, +0.232, +0.231 and -4.883 ns, ``shift`` setup at ss
+1.832, +1.833, +1.832 and +1.827 ns, hold at ff +0.101, +0.101, +0.101 and
+0.096 ns. With ``scan_en`` timed, the base has 98,672 timed endpoints,
against 79,456 recorded with the case analysis, and none of these worst
figures moved.

``lcs_eco1_metal`` failed as ``signoff/pending`` lists, with release-4's
figures: setup at ss -4.883 ns (14 endpoints, TNS -37.28 ns), 247 pins
over the slew limit at ss, 19 router-rule shorts around
``spare_quantizers_5_tie_lo``. Its scan shift, four-state run, both proofs
and the compare of its 43 base layers passed.

handoff-5
---------

The hand-off of each revision ran in the same clone once its sign-off had
passed, ``make handoff-revision`` for the base (24 s, its views already
checked by the sign-off run) and ``make eco-handoff`` for the others (17 min
44 s and 17 min 10 s)::

  handoff: build/handoff/lcs: 76 files, sign-off PASS, commit ca09dd82c847cc1aaf19edb3bf242cf723886d58
  handoff: build/handoff/lcs_eco1: 76 files, sign-off PASS, commit ca09dd82c847cc1aaf19edb3bf242cf723886d58
  handoff: build/handoff/lcs_eco2: 76 files, sign-off PASS, commit ca09dd82c847cc1aaf19edb3bf242cf723886d58

The three LEF views are one file (sha256 98ad6354), release-4's. Each
``shift`` model holds the setup and hold of ``scan_en`` against ``clk`` and
``pclk``. ``make eco-handoff REVISION=lcs_eco1_metal`` then wrote and
checked that revision's views (16 min 34 s; every views check passed, the
scan port rule among them) and refused it, with exit status 2::

  handoff: the sign-off verdict is FAIL, not PASS

ci-dry-3
--------

``.ci/run`` ran on a fresh clone of commit ca09dd8 with an empty ``HOME``,
beside release-5, and passed in 25 min 55 s, the front-end unit bench and
the views check with its new rule among its steps.

