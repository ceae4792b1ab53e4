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
