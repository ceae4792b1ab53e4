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
