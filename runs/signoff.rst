First whole sign-off
====================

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

Worst slack on the sign-off's own extraction, from its reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, ns
     - hold, ns
   * - func
     - ss_100C_1v60
     - +1.27
     - +0.69
   * - func
     - tt_025C_1v80
     - +4.74
     - +0.31
   * - func
     - ff_n40C_1v95
     - +6.18
     - +0.18
   * - shift
     - ss_100C_1v60
     - +0.69
     - +0.46
   * - shift
     - tt_025C_1v80
     - +4.96
     - +0.23
   * - shift
     - ff_n40C_1v95
     - +6.59
     - +0.12

Paths that touch the SRAM are estimates, since its timing view is typical
only. Every one of the gate-level bench's 48 run logs (six runs from three
random starts and from all ones, on the synthesized and on the final
netlist) ends in BENCH PASS, but the gatesim and drc checks had not printed
their verdicts when this record was written: KLayout's DRC deck was at line
604 of 912 after 47 minutes, so the run's verdict, report.json and
runs/signoff.csv were not written in this session, and no DRC figure
exists yet.

The IR check of this run read a drop of 0.03% on each rail, because the
configuration did not yet name feed points and the check fed each net over
its whole met5 straps. That figure does not stand; the next run feeds the
straps at their east and west ends only.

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
