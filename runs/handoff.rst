Hand-off views
==============

views-1
-------

``make -j 4 views``, ``make -j 3 check-views``, ``make check-views-broken``
and ``make handoff`` ran on the layout of flow-5 (its finished DEF
and GDS are the files that signoff-4 read) with the scripts of commit
ca6ecd5. The views took 1 min 49 s, the check and its planted faults 4 min
57 s, and the hand-off folder, 74 files and 1.0 GB, 25 s.

The first build extracted the parasitics with the router's own extractor and
the kit's calibre rules. Its wire capacitance did not match the sign-off's
on the same layout and rules:

.. list-table::
   :header-rows: 1

   * - corner
     - router's extractor
     - sign-off (signoff-4)
     - OpenROAD's extractor on the finished DEF
   * - ss, maximum rules
     - 978.8 pF
     - 902.2 pF
     - 902.2 pF
   * - tt, nominal rules
     - 870.5 pF
     - 824.1 pF
     - 824.1 pF
   * - ff, minimum rules
     - 773.2 pF
     - 739.6 pF
     - 739.6 pF

The higher capacitance makes the fast models slower than the layout that
the sign-off timed, which would hide hold misses at the top. The parasitics now come from
OpenROAD's extractor on the finished DEF with the cut resistances of the
kit's technology LEF (the layout's own LEF has 0.38 ohm for via3 and
0.006 ohm for via4, against 3.41 and 0.38 ohm), and each file equals the
sign-off's but for its date line. The router writes the models from them.

The check times each model in a wrapper and the layout flat, both with
OpenSTA, with propagated clocks, the mode's clocks, held test pins and
derates, no external delay and 50 fF on every output. The models' arcs carry
no derate of their own, so the model side sets the same cell and net derate,
as a top would. Worst difference of a port's slack, with a limit of 25 ps
(0.3% of the core period):

.. list-table::
   :header-rows: 1

   * - model
     - port checks
     - worst difference
   * - ``func`` ss, tt, ff
     - 1,534 each
     - 14.1 ps (``contour_data[18]``), 7.8 ps, 2.3 ps
   * - ``shift`` ss, tt, ff
     - 1,550 each
     - 14.1 ps, 7.8 ps, 2.3 ps

Before the derate was set on the model side, the outputs differed by up to
0.38 ns at ss while the inputs agreed within 2 ps, which is how the missing
derate in the arcs was found. The resets' hold paths in both modes, and in
``func`` the setup paths from ``scan_in``, exist only in the flat timing,
because the mode's constraints cut them. The router warns that the models
leave out exceptions given with ``-through`` or ``-to``.

``check-views-broken`` timed the ss model in place of the ff one, and the
check failed on all 1,534 port checks (worst 5.37 ns at
``contour_data[0]``). An abstract with one pin moved by 1 um and an
obstruction added on met5 failed on exactly those two items.

A fast model written in a session with both the ss and the ff corner loaded,
each with its own parasitics, passed the same check (worst 2.0 ps), so the
router did not mix the corners' delays on this block. Its tables used the
ss corner's load indices. The views are still written one corner a session.

With the scripts of commit d448a1d, the resolved constraints were then read back in place of the project's own
on the layout at ss. Every path group's worst slack and every port's slack
agreed within 0.8 ps (1,525 figures in ``func``, 1,555 in ``shift``, limit
2 ps), and neither left an endpoint unconstrained. A copy with the A-line
input budget raised from 3.7 to 3.8 ns failed by 99 ps.

The netlist with supplies holds the layout's 250,520 cells, each with the
layout's master, and every supply pin (``VPWR``, ``VPB``, ``vccd1`` on
``VDD``, ``VGND``, ``VNB``, ``vssd1`` on ``VSS``) on its own net. A copy with
one ``VPWR`` on ``VSS`` failed.

Not checked here: the GDS against the LEF abstract beyond the pin shapes
and size (the sign-off's LVS and DRC judged the GDS), and a full LVS of the
netlist with supplies against the GDS.

handoff-lcs-1: the signed-off base
----------------------------------

``make handoff`` ran in the clean clone of signoff-6 (commit 0b11637), on the
files that signoff-6 judged. The views check ran again on views written one
corner a session, and every model, abstract and netlist item passed::

  PASS  build/lcs/views/check/model_func_ss.txt: 1534 port slacks at most 0.025 ns above the layout's and 0.05 ns below, worst above 0.0012 ns at contour_data[31] min, worst below 0.0309 ns at aline_tvalid ...
  PASS  build/lcs/views/check/sdc_func_resolved.txt: worst slack of every path group and port within 0.002 ns of the original's, worst difference 0.0005 ns
  handoff: build/handoff/lcs: 76 files, sign-off PASS, commit 0b116371efc7054b9e43f15368decd9df58e369c

The folder's manifest lists, beside each file and its digest, the
sign-off's figures of the revision: clock latency 4.81 ns and skew 0.38 ns,
port skew 0.175 ns, setup +0.098 ns (func, ss), hold +0.128 ns (ff), IR drop
1.41% (25.4 mV), power 210.57 mW, 77,371 placed cells. The hand-offs of
``lcs_eco1`` and ``lcs_eco2`` are built by the same target once their
sign-offs pass.

handoff-1: release 1.0
----------------------

``make handoff`` ran in the clean clone of release-1 on the files that its
three sign-offs judged (layouts of commit 2662654), with the hand-off scripts
of commit 81452f2, whose other changes since 2662654 touch only the bench and
the documents. The first try stopped at ``lcs_eco1``::

  handoff: the sign-off report did not read /work/signoff-clean/build/lcs_eco1/layout/finish.def

The revision's sign-off runs in its patched copy and names the layout
``build/lcs_eco1/finish.def`` through a link there, while the hand-off gave
it by its absolute path. Each judged file is now passed as the name that the
sign-off's run used and the path of the file, and its digest must equal that
input's (commit 288d27b). The manifests of the ECO revisions then named the
commit as unknown, since the copy is not a checkout; the commit now comes
from the checkout (commit 81452f2). Given the base's DEF under the name of
``lcs_eco1``'s, the hand-off refused it::

  handoff: /work/signoff-clean/build/lcs/finish.def is not the file that the sign-off read as build/lcs_eco1/finish.def

Every views check passed for all three revisions, and each folder holds 76
files (about 875 MB)::

  PASS  .../lcs_eco2/layout/views/check/model_func_ss.txt: 1534 port slacks at most 0.025 ns above the layout's and 0.05 ns below, worst above 0.0012 ns at contour_data[28] min, worst below 0.0309 ns at aline_tvalid min
  handoff: build/handoff/lcs: 76 files, sign-off PASS, commit 81452f224a51485a7d103a8929e7157c325a394f
  handoff: /work/signoff-clean/build/handoff/lcs_eco1: 76 files, sign-off PASS, commit 81452f224a51485a7d103a8929e7157c325a394f
  handoff: /work/signoff-clean/build/handoff/lcs_eco2: 76 files, sign-off PASS, commit 81452f224a51485a7d103a8929e7157c325a394f

The LEF views of the three revisions are the same. Their timing models
differ from the base's by at most 8.3 ps in ``lcs_eco1`` and, in
``lcs_eco2``, by 0.32 ns less setup slack on ``aline_tuser`` at ss (see the
integration notes).

handoff-2: release 1.1
----------------------

``make handoff`` ran in the clean clone of release-2 (commit f4afc5d) after
its sign-off, in 36 min. It wrote and checked the views of the three
revisions and collected them with their databases and sign-off reports::

  handoff: build/handoff/lcs: 76 files, sign-off PASS, commit f4afc5d29e81c9ab0b369843eae823c1f799a817
  handoff: build/handoff/lcs_eco1: 76 files, sign-off PASS, commit f4afc5d29e81c9ab0b369843eae823c1f799a817
  handoff: build/handoff/lcs_eco2: 76 files, sign-off PASS, commit f4afc5d29e81c9ab0b369843eae823c1f799a817

Every views check passed (29 passes, none failed). The three LEF views are
identical. Against release 1.0's LEF (handoff-1), every line but the pins'
``ANTENNA*`` figures is the same (``diff`` with those lines left out is
empty): pins, shapes, obstructions and size did not change, and the
antenna figures follow the new wiring behind each pin.

handoff-4: release 1.2
----------------------

``make handoff`` ran in the clean clone of release-4 (commit 53ec71f) after
its sign-off, in 57 min 32 s. It wrote and checked the views of the four
revisions and collected the three that signed off with their databases and
sign-off reports (paths given relative to the clone)::

  handoff: build/handoff/lcs: 76 files, sign-off PASS, commit 53ec71f28fbfd2013946d4bb206ba8ce32eec232
  handoff: build/handoff/lcs_eco1: 76 files, sign-off PASS, commit 53ec71f28fbfd2013946d4bb206ba8ce32eec232
  handoff: build/handoff/lcs_eco2: 76 files, sign-off PASS, commit 53ec71f28fbfd2013946d4bb206ba8ce32eec232
  handoff: the sign-off verdict is FAIL, not PASS

The last line is ``lcs_eco1_metal``'s: its views were written and their
check passed like the others' (39 views checks passed in the run, none
failed), and the hand-off refused it because its sign-off failed, so the
run ended with exit status 2. The three LEF views are identical (one
digest). The base's finished DEF is release-3's, so its LEF is the one
that handoff-3 compared with release 1.1's: equal in every line but the
pins' antenna figures.

``lcs_eco1_metal``'s LEF view, written and checked in the same run, holds
the base's 799 pins with the same shapes, antenna figures and every other
line, and its signal pins stand in the base's order, but it lists the
supply pins ``VDD`` and ``VSS`` first, where the base's lists them last.
The metal-only stage builds its layout from DEF, and the database then
holds the supply terminals first. The sign-off's frozen check of ports and
pins passed on the database; the order in the LEF is not among its items.
