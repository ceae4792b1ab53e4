Chipata-LCS integration notes
=============================

Chipata-LCS (level and top module ``lcs``) is hardened flat in sky130
(sky130_fd_sc_hd) at 108 MHz with twelve sky130_sram_2kbyte_1rw1r_32x512_8
macros. It takes A-lines from the adjacent FFT block on its west edge and sends
one contour of 256 words a frame from its east edge. Software sets it up over
APB at the south-west corner. The chip's 256-bit bus from the FFT block to the
storage DMA passes through it from the north edge to the south edge on two
register stages. The outline is about 3.15 x 1.97 mm, an estimate until the
first synthesis. Figures marked "not yet measured" come from the sign-off runs
and are filled in from them.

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
from a flop. Pins on the north and south edges are on met2, those on the west
and east edges on met3. Their coordinates are in the LEF view (not yet built).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - insertion delay
   * - ``clk``
     - 108 MHz (9.259 ns)
     - tester clock, 25 MHz
     - not yet measured
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - tester clock, 25 MHz
     - not yet measured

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

With ``contour_ready`` held high, the block takes one beat in every cycle,
one A-line every 64 cycles, and ``aline_tready`` stays high. At the swept
source's 1.6 MHz an A-line arrives every 67.5 cycles, so the FFT block gains
3.5 cycles an A-line, about 1,790 cycles a frame, in which to recover from a
low ``aline_tready``.

``contour_ready`` may be held low for up to 6,000 cycles in total during
each frame before ``aline_tready`` falls. Beyond that bound the stream is held
for as many cycles as ``contour_ready`` was held low over it. The bound comes
from the frame schedule. A frame's search waits for the previous frame's
contour to be read out, and normally starts about 800 cycles after the frame's
first beat. Its stage 63 must have started by the second A-line of pair 64,
cycle 128 x 64 + 64 = 8,256 of the frame, and stages 0 to 62 take 504 cycles,
so the start can slip to about cycle 7,750. Of those 6,950 cycles, 6,000 are
offered, and the rest covers the edge pipeline and the registered decision.
``aline_tready`` is decided from registers and has no combinational path from
``contour_ready``.

The last word of a frame's contour leaves within 900 cycles of the frame's
last beat while ``contour_ready`` is high and the frame's search has not been
held by an earlier contour.

Feedthrough
-----------

``ft_out[i]`` is ``ft_in[i]`` delayed by two ``clk`` cycles. The first
register stage stands near the north pins and the second near the south pins.
Neither stage has a reset, so ``ft_out`` is unknown for two cycles after
power-up, and no reset or register setting affects the bus. Both stages are in
the scan chains, so ``ft_out`` carries scan data during shift.

``ft_in[i]`` and ``ft_out[i]`` sit at the same x, bit 0 westmost on both
edges, so that the bus runs straight in the neighbours' bit order. The 256
pins of an edge lie in the feedthrough column, about 140 um wide, east of the
edge unit.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - x of ``ft_in[0]`` and ``ft_out[0]``
     - set by the pin script
   * - pin pitch
     - set by the pin script

Layers and power
----------------

The block routes signals on met1 to met4 and obstructs those layers over its
whole area. The top may route over it on met5 only, between the block's
straps. The block's supply pins are its met5 straps, which run east to west
across the block and are fed by the top at their east and west ends.

Eight met5 straps over the SRAMs' tooth ends are reserved: a ``vssd1`` and a
``vccd1`` strap at each end of the north and the south row of teeth, 3.4 um
apart within a pair. They supply the macros, which have no other
connection to the grid, and the top must keep its own met5 off these
positions.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - supply and ground net names
     - set by the grid script
   * - met5 strap width
     - set by the grid script
   * - met5 strap pitch, and the free positions for the top's straps
     - set by the grid script
   * - y of the eight reserved tooth-end straps
     - set by the floorplan and grid scripts
   * - block power at 108 MHz, sustained workload
     - not yet measured
   * - block static IR drop, from the strap ends
     - not yet measured

The block's static IR drop is limited to 3% of 1.8 V, 54 mV on each rail,
measured from the east and west ends of its met5 straps, with each SRAM taken
as 6 mW on top of its Liberty power. That limit is the block's alone. The
top's drop from its supply to the block's strap ends adds to it, so the top's
own share must be budgeted with that in mind.

Scan mode
---------

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. In
``shift`` the top provides:

* ``scan_en`` and ``test_mode`` at 1,
* the 25 MHz tester clock on both ``clk`` and ``pclk``,
* ``scan_in[15:0]`` and ``scan_out[15:0]`` at the east edge, with 8 ns in and
  out, where chains 0 to 14 are on ``clk`` and chain 15 on ``pclk``,
* ``rst_n`` and ``presetn`` under tester control, inactive during shift,
  since ``test_mode`` bypasses the reset synchronizers.

Capture uses the functional clock ports and pulses one domain per pattern.
On leaving scan, both resets are asserted and held for 4 ``pclk`` plus 4
``clk`` periods (320 ns with both on the tester clock) while ``test_mode`` is
still 1. ``test_mode`` then falls, and the resets are released after it.

Hand-off views
--------------

Each revision is delivered: the base ``lcs``, ``lcs_eco1`` and ``lcs_eco2``.
The paths are those that the Makefile writes.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - view
     - content
     - path
   * - GDS
     - the layout with the SRAM macros merged
     - not yet built
   * - LEF
     - abstract with pins, met1 to met4 obstructions and the met5 supply
       straps
     - not yet built
   * - Liberty
     - timing at ss_100C_1v60 and ff_n40C_1v95, functional mode
     - not yet built
   * - netlist
     - final Verilog netlist
     - not yet built
   * - SPEF
     - parasitics at the maximum and minimum RC corners
     - not yet built
   * - SDC
     - constraints for ``func`` and ``shift``
     - not yet built
