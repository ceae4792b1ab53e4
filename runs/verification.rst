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

The bench is being extended with frames whose contour crosses every lane,
small quantizer shifts and thresholds at the window sum.
