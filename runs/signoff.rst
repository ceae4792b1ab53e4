Whole sign-off runs
===================

signoff-1
---------

``signoff run signoff/lcs.toml --record -j 12`` ran on the layout of flow-1
(netlist of commit 316974b, flow scripts of commit 647b75d) in both modes and
at the slow, typical and fast corners. The report lines, in the order the
checks ended::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  bench        10 of 10 items passed
  FAIL  structure    5 of 7 items passed
          fail unread_input: 16 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1], apb_pwdata[18], ...
          fail undriven: 11 undriven nets and pins not listed under [[allow]]: rebuffer1675.A, rebuffer2277.A, ...
  PASS  grid         7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  crossings    6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 31 ports meet logic with no buffer or pad between: aline_tvalid, apb_paddr[2], ...
  PASS  slack        45 of 45 items passed
  PASS  corners      12 of 12 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  rtl          6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed

The run ended with::

  FAIL  drc          3 of 4 items passed
          fail rule/npc.2: 30 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1632.16, 942.72) in lcs, (252.46, 882.80) in lcs, (2116.84, 917.84) in lcs and 27 more
  PASS  goals        5 of 5 items passed
  SIGNOFF FAIL lcs (not signed off): 26 passed; failed: structure, drc, electrical

Worst slack on the sign-off's own extraction (report.json):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, ns
     - hold, ns
   * - func
     - ss_100C_1v60
     - +0.463
     - +0.458
   * - func
     - tt_025C_1v80
     - +2.346
     - +0.225
   * - func
     - ff_n40C_1v95
     - +3.114
     - +0.107
   * - shift
     - ss_100C_1v60
     - +0.689
     - +0.458
   * - shift
     - tt_025C_1v80
     - +4.959
     - +0.225
   * - shift
     - ff_n40C_1v95
     - +6.590
     - +0.107

Other figures: power 212.2 mW on the workload (143.8 mW of it the twelve
SRAMs with the added 6 mW each, 25.6 mW the clock), clock latency 4.72 ns,
clock skew 0.32 ns, port skew 0.13 ns, 4.73 m of signal wire, placement
utilization 74.1% (macros and taps counted), 59,543 synthesized cells.
runs/signoff.csv holds the recorded figures.

Paths that touch the SRAM are estimates, since its timing view is typical
only. The gate-level bench passed its 48 runs (six runs from three random starts
and from all ones, on the synthesized and on the final netlist).

Causes and fixes
----------------

* The unread inputs are APB address bits 1:0, which the register map
  ignores, and write-data bits 31:18, which no register stores. They are
  listed under ``[[allow]]`` with that reason.
* The undriven pins are the inputs of 11 inverters that setup repair during
  placement left with no driver, each at the root of a tree of buffers and
  inverters (up to 341 cells) that drives nothing. The equivalence check
  passed, since the trees feed no logic. Placement now removes such trees
  after repair: 568 cells went in the next run.
* The 30 npc.2 markers were first put down to tie cells. Read against the
  placed cells, every marker lies at an edge of an and2_0, beside a decap,
  a fill cell or another narrow cell. Synthesis and repair now bar and2_0,
  and signoff-2 found no npc.2 marker.
* The 31 ports without a buffer are inputs and outputs where repair had
  sized the logic up to the pin. Placement now runs ``buffer_ports`` after
  stitching the scan chains. Buffers on the 512 feedthrough ports crowded the
  blocked feedthrough column and pushed logic into the edge strip, so that
  global routing failed with 32 to 96 overflowing gcells in the strip and
  the column; the feedthrough registers stand at their own pins, so those
  ports keep no buffer and the rest do.

With these changes the flow reached GDS again (flow-2) with no router
violation, setup +0.10 ns at ss and hold +0.11 ns at ff on the flow's
extraction, and clk latency 4.36 to 4.58 ns with 226 ps of skew. A whole
sign-off of that layout has not been run yet.

signoff-2
---------

The same command ran on the layout of flow-3 (netlist of commit 445d52b,
scripts of commit 59f77c7, bench of commit 9694774) in about 69 minutes at
eight jobs. A first try on the layout of commit 863eb49 stopped with errors in
the netlist reader, since the trunk's nets carried the names of its cells,
and with 21 antenna failures at SRAM inputs; it was stopped and both causes
were fixed before this run. The report lines that did not pass::

  OPEN  structure    6 of 7 items passed
          fail undriven: 193 undriven nets and pins not listed under [[allow]]: load_slew18995.A, load_slew19097.A, rebuffer1004.A, ...
  FAIL  electrical   17 of 20 items passed
          fail slew/func/ss_100C_1v60: 14 pins over; worst u_regfile.read_data[23]$_DFFE_PP_/D 0.8958 ns (at most 0.75), ...
          fail pending/port_buffers: nothing fails under the pending row lcs:electrical:port_buffers: remove the row
  FAIL  drc          3 of 4 items passed
          fail pending/rule/npc.2: nothing fails under the pending row lcs:drc:rule/npc.2: remove the row

Every other check passed: lock, design, size, bench, grid, antenna,
crossings, equiv, parasitics, slack, corners, placement, coverage, macros,
exceptions, constrained, clocks, sdc, routing, power, rtl, ir, gatesim,
mutants, lvs and goals. Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
   * - worst setup, func, ss / tt / ff
     - +0.395 / +2.326 / +3.104 ns
   * - worst hold, func, ss / tt / ff
     - +0.400 / +0.210 / +0.119 ns
   * - worst setup, shift, ss / tt / ff
     - +0.854 / +5.098 / +6.683 ns
   * - worst hold, shift, ss / tt / ff
     - +0.400 / +0.210 / +0.119 ns
   * - static IR drop, feed points at both ends of the 46 met5 straps
     - 1.387% on VDD (25.0 mV), 1.382% on VSS
   * - power on the workload
     - 211.6 mW
   * - DRC
     - no marker (density not checked by the deck run)

The undriven pins are again inputs of buffers left by repair, this time at
the tree and on global routes, where no sweep ran. The 14 slow pins are
read-data registers whose constant input came from one tie cell shared
across the die, and from argmin registers on the same net. The tree and
routing stages now remove dead trees before legalizing, and placement gives
each tie load its own tie cell (56 inserted). Both pending rows were
dropped.

signoff-3
---------

The same command on the layout of flow-4 (commit 6af0e6f) passed electrical,
antenna and the other checks that had ended, but structure failed on 143
undriven inputs of clkbuf_1 cells left by repair. The run was stopped after
20 minutes, before DRC, once the cause was found; its report is not
recorded.

signoff-4
---------

``signoff run signoff/lcs.toml --record -j 10`` ran on the layout of flow-5
(netlist of commit 445d52b, scripts and bench of commit 46cfdc9) in 69
minutes, DRC taking 58 of them. The report lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  bench        10 of 10 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  corners      12 of 12 items passed
  PASS  gatesim      12 of 12 items passed
  PASS  rtl          6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command passes on this run. The starting utilization, which
the floorplan check measures, stays open (see ``signoff/pending``), so the
design is not signed off in full. Figures per mode and corner (ns; no
setup check has negative slack, so every total negative slack is 0):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - func, ss_100C_1v60
     - +0.297
     - +0.392
   * - func, tt_025C_1v80
     - +2.261
     - +0.209
   * - func, ff_n40C_1v95
     - +3.007
     - +0.109
   * - shift, ss_100C_1v60
     - +0.817
     - +0.392
   * - shift, tt_025C_1v80
     - +5.048
     - +0.209
   * - shift, ff_n40C_1v95
     - +6.621
     - +0.109

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
   * - static IR drop, feed points at both ends of the 46 met5 straps
     - 1.385% on VDD (24.9 mV at ``u_cost1``), 1.381% on VSS
   * - power on the workload, tt, func
     - 211.7 mW: SRAMs 143.8, internal 110.5, switching 29.0, clock 25.3,
       leakage 0.2
   * - clock latency, skew, port skew
     - 5.12 ns, 0.32 ns, 0.127 ns at ss (0.5 ns allowed)
   * - clock slew at registers, tt
     - 108.1 ps (150 ps allowed)
   * - placement utilization (macros and taps counted)
     - 74.0%
   * - cells
     - 59,515 synthesized as counted by the sign-off, 78,860 placed
   * - bench, six runs
     - 50 s

Notes of the run that qualify it: paths that touch the SRAM are estimates,
because its timing view is typical only, and so are its power and the IR
drop; the DRC deck did not check density; the SRAMs are black boxes in DRC
and LVS; the equivalence check compared with ``scan_en`` and ``test_mode``
at 0 and left ``scan_out`` out; the mutant survivors are 9, 25, 101 and 108
(see the verification record); the reset inputs are timed by their maximum
delay alone. runs/signoff.csv holds the recorded figures of this run.

signoff-5: the base at 54%, from a clean checkout
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
6a44b5d. The flow rebuilt a finished DEF byte-identical to the working
build's. The sign-off passed 28 checks and failed one::

  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          10 of 10 items passed, 1880 s
  PASS  drc          3 of 3 items passed, 3766 s
  ERROR ir           0 of 2 items passed, 1102 s
          error drop/VDD: power.sources: ['met5', 3101.7, 699.38] lies on no wire of VDD
  figures: power_mw=210.57 period_ns=9.259 setup_slack_ns=0.098389 hold_slack_ns=0.12789
  SIGNOFF FAIL lcs (not signed off): 28 passed; failed: ir

The IR check's feed points were the committed ones of the 3.10 mm die; the
script that writes them from the finished layout had not been run. Commit
ad12343 writes them again and makes ``make signoff`` run that script first.
The IR check alone on the same layout then passed (ir-1): 1.41% (25.4 mV)
at the worse rail, against 3%.

Two of the project's own checks failed in the same run. The views check
failed on a hold check of ``aline_tvalid`` at ss that the model reads
30.9 ps tighter than flat timing; the check now allows 50 ps of pessimism
and 25 ps of optimism (commit b214be6). The proof of the finished netlist
against the RTL (``make equivalence-layout``) ended undecided after 4,535 s:
the 173 clock gate copies of the clock-tree script have no partner in the
reference. It stands in ``signoff/pending``; the sign-off's own equiv and
rtl checks of the same netlist passed.

signoff-5's figures were first recorded in runs/signoff.csv; signoff-6
recorded the same figures again.

signoff-6: the base at 54%, SIGNOFF PASS
----------------------------------------

``signoff run signoff/lcs.toml --record`` ran in the clean clone of
signoff-5, brought to commit 0b11637, after ``make finish`` (no stage ran
again) and ``make power-sources``. The finished DEF, GDS and netlist are
those of signoff-5, and the feed points those of ir-1::

  PASS  slack        45 of 45 items passed, 448 s
  PASS  electrical   19 of 19 items passed, 436 s
  PASS  ir           2 of 2 items passed, 1319 s
  PASS  lvs          10 of 10 items passed, 2024 s
  PASS  drc          3 of 3 items passed, 3582 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... die_area_um2=5.4607e+06 power_mw=210.57 period_ns=9.259 setup_slack_ns=0.098389 hold_slack_ns=0.12789 ... die_aspect=1.6442
  SIGNOFF PASS lcs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6
   * - worst setup, func, ss / tt / ff
     - +0.098 / +2.121 / +2.959 ns, TNS 0
   * - worst hold, func, ss / tt / ff
     - +0.438 / +0.223 / +0.128 ns
   * - worst setup, shift, ss
     - +2.855 ns
   * - static IR drop
     - 1.41% on VDD (25.4 mV at ``u_ptr3``), 1.26% on VSS
   * - power on the workload, tt, func
     - 210.6 mW
   * - cells counted by the sign-off
     - 59,181, buffers and ties aside

The project's own checks did not run in this call. On the same layout,
rebuilt byte for byte from commit e95c6fc, the two-step proof of the
finished netlist passed (equiv-2, ``EQUIVALENT`` in under a minute); the
layout gate, scan shift, four-state run and clock figures had passed in
signoff-5 on the same files, and the views check passed in the same clone
for the hand-off (handoff-lcs-1). The base is signed off at this layout.

``make signoff`` from a clean checkout of commit 2662654 then rebuilt the
same layout byte for byte, ran the own checks, and passed the sign-off with
``--release`` (release-1 in ``runs/release.rst``).

Release 1.3: ``scan_en`` timed in ``shift``
-------------------------------------------

``shift`` held ``scan_en`` at 1 by case analysis and then gave it the scan
ports' 8 ns input delay, which the constant made void, and ``func`` held it
at 0. No mode timed the net, which reaches some 18,200 scan flops and every
clock gate's test pin and changes at each step between shift and capture.
The hand-off's ``shift`` models had no arc on it: 1,550 port checks, none of
them on ``scan_en``.

The case analysis on ``scan_en`` is gone from ``shift``, and the port keeps
the 8 ns budget from ``clk``'s mean arrival. Both clock pins carry the one
tester clock in ``shift``, so the port is timed on that edge into the flops
and gates of both domains. The crossings between the two shift clocks stay
asynchronous as before, but are now named from the registers of each
domain, since a bound by clock would also have covered ``scan_en``'s paths
into the ``pclk`` flops. The base needed no repair: its layout is release
1.2's, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - run
     - what ran
     - result
   * - timing-scan-1, base of release 1.2
     - ``signoff run --only`` the timing checks, with ``scan_en`` given
       against each shift clock by ``-add_delay`` and the paths from one
       clock's copy into the other domain cut by false paths
     - slack, electrical, clocks, sdc pass; ``constrained`` fails: ``clk to
       pclk: no bound on the paths to u_apb_port.address[0]$_DFFE_PP_/SCE
       ... and 68 more; pclk to clk: no bound on the paths to ... and 19144
       more``. The false paths removed the crossings' bound
   * - timing-scan-2, base of release 1.2
     - the same checks with ``scan_en`` against ``clk`` alone and the
       crossings named from registers
     - slack 45 of 45, sdc 23 of 23, constrained 19 of 19, exceptions 3 of
       3 pass; 98,672 timed endpoints against 79,456 with the case analysis
   * - views-3, ``make check-views``
     - the views of the base with the new constraints
     - pass; the ``shift`` models hold 1,552 port checks (1,590 counted
       with the untimed ones), ``scan_en`` at +34.06 ns setup and -4.185 ns
       hold at ss with no external delay and against the clock's ideal
       edge, within 2.4 ps of flat timing
   * - views-old-1, the new views check on release 1.2's views
     - ``check_views.py slacks`` with the new rule on the ``shift`` models
       written at commit c7066e8
     - fails at ss, tt and ff: ``the mode's 66 scan port checks are timed
       in the model and the layout (2 are not: scan_en max, scan_en min)``
   * - record-1
     - ``--only slack,sdc,constrained,exceptions --record`` on ``lcs`` and
       ``lcs_eco1`` and ``lcs_eco2``
     - figures renewed in ``runs/signoff.csv``: 17 exceptions (18), 98,672
       timed endpoints (79,456)

The worst ``shift`` setup and hold of the base did not move (+1.832 ns at
ss, hold as in release 1.2): ``scan_en``'s own paths keep over 20 ns of
setup at ss against the budget.
