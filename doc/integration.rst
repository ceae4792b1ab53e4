Chipata-LCS integration notes
=============================

Chipata-LCS (level and top module ``lcs``) is hardened flat in sky130
(sky130_fd_sc_hd) at 108 MHz with twelve sky130_sram_2kbyte_1rw1r_32x512_8
macros. It takes A-lines from the adjacent FFT block on its west edge and sends
one contour of 256 words a frame from its east edge. Software sets it up over
APB at the south-west corner. The chip's 256-bit bus from the FFT block to the
storage DMA passes through it from the north edge to the south edge on two
register stages. The outline is 2996.44 x 1822.40 um (5.461 mm2, aspect
1.644), fixed at RTL freeze on the netlist synthesized from commit
d79add5.

The measured figures below come from the layout of run flow-6
(commit 6a44b5d) and from its hand-off views (views-2), and each names its
run as the table of runs does. The block's power comes from its sign-off,
signoff-5, and its static IR drop from a run of the sign-off's IR check
alone (ir-1), since signoff-5 was fed at the old die's strap ends. Figures that rest on the SRAM's typical-only timing view
or power are estimates.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 10 14 16

   * - interface
     - ports
     - edge
     - clock
     - external delay, in and out
     - left in the block
   * - A-line stream
     - ``aline_tdata[127:0]``, ``aline_tvalid``, ``aline_tready``,
       ``aline_tlast``, ``aline_tuser``
     - west
     - ``clk``
     - 3.7 ns
     - 5.28 ns
   * - contour
     - ``contour_data[31:0]``, ``contour_valid``, ``contour_ready``
     - east, north half
     - ``clk``
     - 4.6 ns
     - 4.38 ns
   * - feedthrough
     - ``ft_in[255:0]``, ``ft_out[255:0]``
     - north in, south out
     - ``clk``
     - 4.6 ns
     - 4.38 ns
   * - APB
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - south, west end
     - ``pclk``
     - 9 ns
     - 10.4 ns
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - east, south half
     - tester clock, ``shift`` only
     - 8 ns
     - 30.8 ns
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west, middle
     -
     - asynchronous reset
     -
   * - APB clock and reset
     - ``pclk``, ``presetn``
     - south, west end
     -
     - asynchronous reset
     -

The time left in the block is the period less the external delay and the
setup uncertainty, before the 5% OCV derate. Budgets count from the mean
clock arrival at the block's registers. Minimum external delays are 0 ns,
with a hold uncertainty of 50 ps. Inputs are taken as driven by
sky130_fd_sc_hd__buf_2, and outputs as loaded with 10 fF. Every output comes
from a flop.

Pin positions
~~~~~~~~~~~~~

Pins on the north and south edges are met2 rectangles 0.14 um wide and
1.2 um deep, and those on the west and east edges are met3 rectangles 1.2 um
deep and 0.3 um wide, each touching its edge of the die. Positions are the
pin centres in um from the south-west corner of the die, as placed in the
layout of flow-6. Each pin sits on a routing track of its layer (met2 every
0.46 um, met3 every 0.68 um).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - edge
     - pins, in order
     - position
   * - west (x = 0.60)
     - ``aline_tdata[0]`` to ``aline_tdata[63]``, ``aline_tvalid``,
       ``aline_tlast``, ``aline_tuser``, ``clk``, ``rst_n``,
       ``aline_tready``, ``aline_tdata[64]`` to ``aline_tdata[127]``, from
       north to south
     - y = 1101.94 (``aline_tdata[0]``) to 719.78 (``aline_tdata[127]``),
       2.72 or 3.40 um apart, with ``aline_tdata[63]`` at 921.06,
       ``aline_tvalid`` 918.34, ``aline_tlast`` 914.94, ``aline_tuser``
       912.22, ``clk`` 909.50, ``rst_n`` 906.78, ``aline_tready`` 903.38,
       ``aline_tdata[64]`` 900.66
   * - east (x = 2995.84), contour
     - ``contour_valid``, ``contour_ready``, ``contour_data[0]`` to
       ``contour_data[31]``, from south to north
     - y = 916.98, 919.70, then 922.42 to 1006.74, 2.72 um apart
   * - east (x = 2995.84), test
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``, from north to south
     - y = 906.10, 903.38, then 900.66 to 859.86 and 857.14 to 816.34,
       2.72 um apart
   * - south (y = 0.60), APB
     - ``pclk``, ``presetn``, ``apb_paddr[0]`` to ``apb_paddr[11]``,
       ``apb_penable``, ``apb_prdata[0]`` to ``apb_prdata[31]``,
       ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0]`` to
       ``apb_pwdata[31]``, ``apb_pwrite``, from west to east
     - x = 4.83 (``pclk``) to 42.55 (``apb_pwrite``), 0.46 um apart
   * - north (y = 1821.80) and south (y = 0.60), feedthrough
     - ``ft_in[0]`` to ``ft_in[255]`` and ``ft_out[0]`` to
       ``ft_out[255]``, from west to east
     - as given under Feedthrough

The LEF view carries the same pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - insertion delay at ss / tt / ff
   * - ``clk``
     - 108 MHz (9.259 ns)
     - tester clock, 25 MHz
     - 4.81 / 2.77 / 1.91 ns
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - tester clock, 25 MHz
     - 1.09 / 0.63 / 0.43 ns

The insertion delay is the mean clock arrival at the registers of the clock,
from its pin, on the flow's extraction of the finished layout of release 1.2
(flow-14, ``make clock-figures``), the same in both modes. Release 1.1 gated
the SRAMs' clocks and some branches, which adds a stage to the gated
branches, and the insertion of ``clk`` rose by about 0.4 ns from release 1.0
(4.54 / 1.81 ns at ss / ff, flow-6) to 4.95 / 1.96 ns (flow-8); the
placement of release 1.2 around its spare cells gives 4.81 / 1.91 ns. Port
budgets count from the mean, so they do not change.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ss
     - tt
     - ff
   * - arrival at the registers, min to max
     - 4.56 to 5.01 ns
     - 2.62 to 2.89 ns
     - 1.81 to 1.99 ns
   * - skew over the registers
     - 0.45 ns
     - 0.27 ns
     - 0.19 ns
   * - furthest port register from the mean
     - -0.21 ns
     - -0.11 ns
     - -0.08 ns
   * - SRAM clock pins from the mean
     - -0.19 to +0.13 ns
     - -0.12 to +0.07 ns
     - -0.08 to +0.04 ns

Both resets are active low, asserted asynchronously, and released through a
two-flop synchronizer inside the block. Each must be held low for at least
4 ``pclk`` periods plus 4 ``clk`` periods (117 ns at the functional
frequencies), with both clocks running, because the reset of one domain
reaches the other through a synchronizer and a handshake. The two resets may
be asserted together, in any order and with any overlap. What each reset
clears, and the first transfer that each port accepts after it, are given in
the interface document.

Flow control
------------

With ``contour_ready`` held high, the block at 16 depth lanes takes one beat
in every cycle, one A-line every 64 cycles, and ``aline_tready`` stays high. At the swept
source's 1.6 MHz an A-line arrives every 67.5 cycles, so the FFT block gains
3.5 cycles an A-line, about 1,790 cycles a frame, in which to recover from a
low ``aline_tready``.

``contour_ready`` may be held low for up to 6,000 cycles in total during
each frame (cycles in which ``contour_valid`` is high and ``contour_ready``
low, counted from the frame's ``aline_tuser`` beat) before ``aline_tready``
falls. Beyond that bound the stream is held for at most as many cycles as
``contour_ready`` was held low over it. The bound comes
from the frame schedule. A frame's search waits for the previous frame's
contour to be read out, and normally starts about 800 cycles after the frame's
first beat. Its stage 63 must have started by the second A-line of pair 64,
cycle 128 x 64 + 64 = 8,256 of the frame, and stages 0 to 62 take 504 cycles,
so the start can slip to about cycle 7,750. Of those 6,950 cycles, 6,000 are
offered, and the rest covers the edge pipeline and the registered decision.
``aline_tready`` is decided from registers and has no combinational path from
``contour_ready``.

The last word of a frame's contour leaves within 900 cycles of the frame's
last beat, plus one cycle for each cycle in which ``contour_ready`` is low
after that beat. The testbench's sustained workload measures 798
cycles and one A-line every 64 cycles on the frozen RTL (bench-4).

Feedthrough
-----------

``ft_out[i]`` is ``ft_in[i]`` delayed by two ``clk`` cycles. The first
register stage stands near the north pins and the second near the south pins.
Neither stage has a reset, so ``ft_out`` is unknown for two cycles after
power-up, and no reset or register setting affects the bus. Both stages are in
the scan chains, so ``ft_out`` carries scan data during shift.

``ft_in[i]`` and ``ft_out[i]`` sit at the same x, bit 0 westmost on both
edges, so that the bus runs straight in the neighbours' bit order. The pins
lie over the feedthrough column, which is 125.3 um wide (x = 42.69 to
167.99 um) and crosses the block west of the first SRAM of each row. The
APB pins stand west of the bus on the south edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - x of ``ft_in[i]`` and ``ft_out[i]``
     - 46.69 + 0.46 i um, from 46.69 (bit 0) to 163.99 (bit 255)
   * - pin pitch
     - 0.46 um, one met2 track
   * - y of the pin centres
     - 1821.80 um (``ft_in``, north), 0.60 um (``ft_out``, south)
   * - band of the north stage
     - x = 42.69 to 167.99 um, y = 1661.92 to 1816.96 um
   * - band of the south stage
     - x = 42.69 to 167.99 um, y = 5.44 to 160.48 um

Layers and power
----------------

The block routes signals on met1 to met4 and obstructs those layers over its
whole area. met5 carries the block's supply straps and no signal wire. The
top may route over the block on met5 only, between the block's straps.

The block's supply pins are its met5 straps on the nets ``VDD`` and ``VSS``,
to which the SRAMs' ``vccd1`` and ``vssd1`` pins are joined. Every strap runs
east to west across the whole die, from x = 0 to 2996.44 um, and is fed by
the top at its east and west ends. Each net has 22 straps: 18 in regular
pairs and 4 over the SRAMs' tooth ends. In the LEF view each strap is one
pin shape of its whole length, with a shape 1.6 um long at each end (x = 0
to 1.6 um and 2994.84 to 2996.44 um) that marks the feed point.

The eight tooth-end straps lie exactly over the macros' ``vssd1`` and
``vccd1`` strips at both ends of the north and the south row of teeth, 3.4 um
apart within a pair. They supply the macros, which have no other connection
to the grid, and they are joined to the met4 straps of every pin channel.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - value
   * - supply and ground net names
     - ``VDD`` and ``VSS``
   * - regular met5 straps
     - 3.2 um wide, in 18 pairs at a pitch of 95.2 um, ``VDD`` centre at
       y = 110.64 + 95.2 k um (k = 0 to 17), ``VSS`` centre 6.8 um above it
       (flow-6)
   * - tooth-end met5 straps
     - 1.74 um wide, centres at y = 24.14 (``VSS``) and 27.54 (``VDD``),
       699.38 (``VDD``) and 702.78 (``VSS``), 1118.94 (``VSS``) and
       1122.34 (``VDD``), 1794.18 (``VDD``) and 1797.58 (``VSS``) (flow-6)
   * - block power at 108 MHz, sustained workload
     - 129.00 mW at tt in ``func`` for the base of release 1.2 (release-3,
       estimate); 210.57 mW in release 1.0 (signoff-5)
   * - block static IR drop, from the strap ends
     - 0.77% (13.9 mV) on ``VDD`` and 0.70% on ``VSS`` for the base of
       release 1.2 (release-3, estimate); 1.41% (25.4 mV) in release 1.0
       (ir-1)

The power comes from the activity of the sustained workload without cell
delays, so glitch power is left out. It and the IR drop rest on the SRAM's
typical Liberty power, so both are estimates.

The top's met5 may use the bands below, which are the parts of the block's
height left free of the block's met5 once met5's spacing of 1.6 um is kept
from every strap. A top strap of width w fits anywhere in a band with its
centre from the band's lower bound plus w/2 to its upper bound less w/2. The
block's met5 tracks lie at y = 1.7 + 3.4 n um.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - open band, y in um
     - width, um
     - between
   * - 0 to 21.67
     - 21.67
     - the south edge and the ``VSS`` tooth-end strap at 24.14
   * - 30.01 to 107.44
     - 77.43
     - the ``VDD`` tooth-end strap at 27.54 and the first regular pair
   * - 120.64 + 95.2 k to 202.64 + 95.2 k, k = 0 to 5
     - 82.00
     - regular pairs k and k + 1
   * - 691.84 to 696.91
     - 5.07
     - regular pair 6 and the ``VDD`` tooth-end strap at 699.38
   * - 705.25 to 773.84
     - 68.59
     - the ``VSS`` tooth-end strap at 702.78 and regular pair 7
   * - 120.64 + 95.2 k to 202.64 + 95.2 k, k = 7 to 9
     - 82.00
     - regular pairs k and k + 1
   * - 1072.64 to 1116.47
     - 43.83
     - regular pair 10 and the ``VSS`` tooth-end strap at 1118.94
   * - 1124.81 to 1154.64
     - 29.83
     - the ``VDD`` tooth-end strap at 1122.34 and regular pair 11
   * - 120.64 + 95.2 k to 202.64 + 95.2 k, k = 11 to 16
     - 82.00
     - regular pairs k and k + 1
   * - 1739.04 to 1791.71
     - 52.67
     - the last regular pair and the ``VDD`` tooth-end strap at 1794.18
   * - 1800.05 to 1822.40
     - 22.35
     - the ``VSS`` tooth-end strap at 1797.58 and the north edge

The block's static IR drop is limited to 3% of 1.8 V, 54 mV on each rail,
measured from the east and west ends of its met5 straps, with each SRAM taken
as 6 mW on top of its Liberty power. That limit is the block's alone. The
top's drop from its supply to the block's strap ends adds to it, so the top's
own share must be budgeted with that in mind.

Scan mode
---------

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. In
``shift`` the top provides:

* ``test_mode`` at 1,
* ``scan_en`` at 1 while the chains shift and at 0 for each capture, with
  8 ns in against the tester clock, as a data input of both domains,
* the 25 MHz tester clock on both ``clk`` and ``pclk``,
* ``scan_in[15:0]`` and ``scan_out[15:0]`` at the east edge, with 8 ns in and
  out, where chains 0 to 14 are on ``clk`` and chain 15 on ``pclk``,
* ``rst_n`` and ``presetn`` under tester control, inactive during shift,
  since ``test_mode`` bypasses the reset synchronizers.

Capture uses the functional clock ports and pulses one domain per pattern.
Since both clock pins carry the same tester edge, ``scan_en`` is timed in
``shift`` from ``clk``'s mean arrival into the scan flops and clock gates of
both domains, and the ``shift`` timing models carry its setup and hold.
On leaving scan, both resets are asserted and held for 4 ``pclk`` plus 4
``clk`` periods (320 ns with both on the tester clock) while ``test_mode`` is
still 1. ``test_mode`` then falls, and the resets are released after it.

Hand-off views
--------------

Each signed-off revision is delivered: the base ``lcs``, ``lcs_eco1`` and
``lcs_eco2``.
``make views`` writes the views of the base into ``build/lcs/views/``, and
``make check-views`` checks the pins and size of the LEF view against the
layout, each Liberty model against flat timing of the layout at its corner,
the resolved constraints against the project's own, and the cells and supply
pins of the netlist with supplies against the layout. ``make handoff`` collects the views, the layout database and the
sign-off's timing and IR reports into ``build/handoff/lcs/``, and then
builds the same for each ECO revision from its layout in
``build/REVISION/layout/views/`` into ``build/handoff/REVISION/``. The note
on where routing congestion arose and how it was closed (Chipata-LCS routing
congestion) goes with the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - view
     - content
     - path in ``build/lcs/views/``
   * - GDS
     - the layout with the SRAM macros merged
     - ``lcs.gds``
   * - DEF
     - the finished layout
     - ``lcs.def``
   * - LEF
     - abstract with the die outline, the signal pins, met1 to met4
       obstructed over the whole die, and met5 left to the supply strap pins
       so that the top's met5 straps can pass between them
     - ``lcs.lef``
   * - netlist
     - Verilog netlist without the fill, decap and tap cells
     - ``lcs.v``
   * - netlist for LVS
     - Verilog netlist with the supply pins and every physical cell, for
       the top's LVS
     - ``lcs_pg.v``
   * - Liberty
     - timing models, ``func`` and ``shift`` at ss, tt and ff
     - ``lcs_func_ss.lib``, ``lcs_func_tt.lib``, ``lcs_func_ff.lib``,
       ``lcs_shift_ss.lib``, ``lcs_shift_tt.lib``, ``lcs_shift_ff.lib``
   * - SPEF
     - parasitics at ss, tt and ff
     - ``lcs_ss.spef``, ``lcs_tt.spef``, ``lcs_ff.spef``
   * - SDC
     - the constraints of ``func`` and ``shift`` as the timer resolved them,
       which time the layout as the project's own do
     - ``lcs_func.sdc``, ``lcs_shift.sdc``

The corners are those of the sign-off. The parasitics of each are extracted
from the finished DEF with the kit's calibre RC rules for that corner and the
cut resistances of the kit's technology LEF, as the sign-off extracts them.
The three files of views-2 equal, but for their date line, the parasitics
that the sign-off extracted from the layout of flow-6 for its slack and
electrical checks.

.. list-table::
   :header-rows: 1

   * - corner in the file names
     - library corner
     - RC rules
   * - ``ss``
     - ss_100C_1v60
     - maximum
   * - ``tt``
     - tt_025C_1v80
     - nominal
   * - ``ff``
     - ff_n40C_1v95
     - minimum

``make check-views`` holds the views of flow-6 to the layout (views-2):

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - view
     - checked against the layout
     - result
   * - LEF
     - size 2996.44 x 1822.40 um and the 799 pins, each signal pin on the
       layout's layer and shape, ``VDD`` and ``VSS`` with their 22 straps,
       met1 to met4 obstructed over the whole die, met5 free beside the
       supply pins
     - pass
   * - netlist for LVS
     - the layout's 194,850 cells, each of its master, every supply pin on
       its own net
     - pass
   * - Liberty
     - the netlist's 797 ports and the corner's voltage and temperature in
       each model
     - pass
   * - SPEF
     - 78,894 nets, wire capacitance 828.3 pF at ss, 755.4 pF at tt and
       673.7 pF at ff
     - pass
   * - SDC
     - 1,525 path groups and port checks in ``func`` and 1,557 in
       ``shift`` (views-3, with ``scan_en`` timed), each within 0.5 ps of
       the project's own constraints, no unconstrained endpoint
     - pass
   * - Liberty against flat timing, setup
     - worst difference 11.7 ps at ss, 3.3 ps at tt, 2.3 ps at ff, limit
       25 ps
     - pass
   * - Liberty against flat timing, hold
     - worst difference 30.9 ps at ss (``aline_tvalid``, the model the
       tighter), 14.4 ps at tt, 8.0 ps at ff; no model slack more than
       1.2 ps above flat timing; limits 25 ps above and 50 ps below
     - pass

Liberty models
~~~~~~~~~~~~~~

The six Liberty models describe the block's ports in the functional mode
``func`` and the scan shift mode ``shift``, each at ss, tt and ff with the
parasitics of its corner. Each model is written by a run of the timer that
has only its own corner loaded, so that no other corner's delays can enter
it (a fast model with slow clock-to-output times would hide hold misses at
the top). The models are written from the mode's constraints without the
driving cell and load of the ports, so the top's own drivers and loads apply
and are not counted twice.

The clock-to-output arcs of the models carry no on-chip variation derate,
while their setup and hold checks already include the block's 5% derate.
The top must therefore apply its own cell-delay derate to the block's arcs,
as it does to its own cells. Timed that way, with propagated clocks, no
external delay and 50 fF on every output, each model should give every port
the slack that flat timing of the layout gives at the same corner, over
1,534 port checks in ``func`` and 1,552 in ``shift`` (views-3), where
every scan port, ``scan_en`` among them, must have its setup and hold in
both the model and flat timing. The check allows a
model 25 ps of optimism and 50 ps of pessimism: a model that reads a slack
lower makes the top over-protect the port and hides nothing. The ss models
of views-2 read the hold of ``aline_tvalid`` 30.9 ps tighter than flat
timing (-3.717 ns against -3.686 ns), over the 25 ps that the check first
allowed either way. The resets' hold,
and in ``func`` the setup from ``scan_in``, are cut by the mode's
constraints and have no arc.

Path exceptions given with ``-through`` or ``-to`` are left out of the
models, so a model can be tighter than the block's own timing, and the timer
warns where it leaves one out. In ``func``, for example, the setup false path
to ``scan_out`` is not carried. The SRAM has a typical Liberty view only,
from which every corner's model takes the SRAM's arcs, so the models are
estimates wherever an SRAM arc counts, like the block's own timing of the
paths through an SRAM.

Revisions
---------

Release 1.1 gates the SRAMs' clocks and some clock branches of the base,
for about 129 mW on the bench's workload against 211 mW in release 1.0, and
rebuilds both ECO revisions on it. Function, ports, pins, outline, macro
placement and power grid are release 1.0's. Its LEF view equals release
1.0's in every line but the pins' antenna figures (``ANTENNA*``, 5,918
lines), which follow the block's own wiring behind each pin and changed
with the new layout, so a top that takes release 1.1 must read its LEF
again for the antenna check of the nets into the block. The timing models
change with the tree (see Clocks and resets).


Release 1.2 places 1,213 spare cells in 127 groups in the base, each group
with its own tie cell (conb_1) and an antenna diode, for a metal-only
change (the specification's "Spare cells and metal-only changes"). They are
ordinary instances named ``spare_*`` in the layout, in the netlists of the
hand-off (with and without supplies) and in the DEF, GDS and SPEF; the
timing models do not see them, since they drive no register, macro or port.
A top that runs its own LVS or power analysis on the block's netlist counts
them (about 11,500 um2 of cells, 4.4 nW of leakage at tt). Function, ports,
pins, outline, macros and power grid are release 1.1's, and so is the clock
tree's structure; the placement around the spares differs. The LEF view
equals release 1.1's in every line but the pins' antenna figures: 4,155
``ANTENNA*`` lines of release 1.1 stand as 3,976 others (flow-14 against
flow-11, each written by ``make views``), so a top must read the LEF again
for its antenna check. ``lcs_eco1_metal``, ECO 1 made on the spares with
every base layer unchanged, is not signed off in release 1.2 and has no
hand-off (see the README).

Release 1.3 keeps release 1.2's layouts, byte for byte, and so its LEF
view, netlists, GDS and parasitics. Its ``shift`` timing models add the
setup and hold of ``scan_en`` against ``clk`` and ``pclk``, so a top that
times scan shift and capture must read them again. The ``func`` models come
from release 1.2's layouts and constraints.

``lcs_eco1`` rounds the edge cost to nearest and saturates it, and
``lcs_eco2`` adds ``SEARCH.SHADOW_PENALTY`` on top of it (see the interface
specification of each revision). Both keep the base's ports, pin shapes and
positions, outline, macros, power grid and clock tree, so the LEF view of
each revision is the base's, byte for byte, and a top that places one can
place the others. Only the timing models differ, and only a little. Largest
change of a port's slack in the models against the base, from the views
of the three revisions in the hand-off of release 1.0 (layouts of commit
2662654), the same to the picosecond as at commit e95c6fc:

.. list-table::
   :header-rows: 1

   * - model
     - ``lcs_eco1``
     - ``lcs_eco2``
   * - ``func`` ss
     - 8.3 ps (``aline_tuser`` hold)
     - 0.32 ns less setup slack on ``aline_tuser`` (9.72 to 9.40 ns), 0.11
       ns on ``aline_tvalid``
   * - ``func`` tt
     - 4.3 ps
     - 0.14 ns on ``aline_tuser`` setup
   * - ``func`` ff
     - 2.3 ps
     - 28 ps on ``aline_tuser`` setup
   * - ``shift`` ss
     - 8.3 ps
     - 0.32 ns on ``aline_tuser`` setup, 0.16 ns on ``rst_n``

The frame's settings, the new field among them, are copied at the
``aline_tuser`` beat, so that port drives more registers in ``lcs_eco2``.
Every port keeps several nanoseconds of setup slack and the base's hold, so
no budget of the interface changes. Software written for the base must
write ``SHADOW_PENALTY`` with the value it writes to ``STEP_PENALTY`` to keep
the base's contours on ``lcs_eco2``, because bits 11:8 of ``SEARCH`` were
reserved and ignored in the base and the field resets to 4.

