Chipata-LCS interface
=====================

Chipata-LCS (level and top module ``lcs``) takes log-magnitude A-lines on an
AXI4-Stream port, finds the lumen contour of each frame and sends it out as
256 words on a valid/ready port. Software sets it up over APB. A 256-bit bus
of the chip passes through the block on two register stages. This document
gives what is seen at the ports and in the registers, fully enough to verify
the block from outside.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 108 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``aline_tdata[127:0]``
     - in
     - clk
     - sixteen 8-bit samples, sample ``j`` in bits ``8j+7:8j``
   * - ``aline_tvalid``
     - in
     - clk
     - beat valid
   * - ``aline_tready``
     - out
     - clk
     - beat accepted when high with ``aline_tvalid``
   * - ``aline_tlast``
     - in
     - clk
     - last beat of an A-line (beat 63)
   * - ``aline_tuser``
     - in
     - clk
     - first beat of a frame
   * - ``contour_data[31:0]``
     - out
     - clk
     - contour word
   * - ``contour_valid``
     - out
     - clk
     - word valid
   * - ``contour_ready``
     - in
     - clk
     - word accepted when high with ``contour_valid``
   * - ``ft_in[255:0]``
     - in
     - clk
     - feedthrough bus, north edge
   * - ``ft_out[255:0]``
     - out
     - clk
     - feedthrough bus, south edge
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - read data, valid in the cycle in which ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - pclk
     - transfer ends
   * - ``apb_pslverr``
     - out
     - pclk
     - transfer ends with an error
   * - ``scan_en``
     - in
     - tester
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - tester
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - tester
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - tester
     - scan chain outputs

Every output is driven from a flip-flop. ``ft_out`` comes from the second
feedthrough stage and ``scan_out`` from the last flop of each chain. In
functional mode ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out``
carries no function: the last flop of most chains holds datapath state
without reset, so it is unknown until written or shifted.

A-line stream
-------------

A beat is transferred at a rising edge of ``clk`` at which ``aline_tvalid`` and
``aline_tready`` are both high. The source must hold a beat stable while
``aline_tvalid`` is high and ``aline_tready`` is low. Beat ``b`` (0 to 63) of an
A-line carries depth samples ``16b`` to ``16b+15``, so an A-line is 64 beats and
1,024 samples. A frame is 512 A-lines. A-lines ``2j`` and ``2j+1`` form pair
``j``, which is angle ``j`` of the contour (0 to 255).

Framing
~~~~~~~

A beat with ``aline_tuser`` high ends any frame in progress and, if
``CTRL.ENABLE`` is 1 when that beat is transferred, starts a new frame with
that beat as beat 0 of A-line 0. From then on the block counts beats. A frame
ends normally with beat 63 of A-line 511.

Within a frame, ``aline_tlast`` must be high on beat 63 of every A-line and low
on every other beat, and ``aline_tuser`` must be low on every beat but the
first. A frame is cut, and dropped, by any of these:

* a beat with ``aline_tuser`` high before the frame has ended,
* a beat whose ``aline_tlast`` does not match its position,
* ``rst_n``.

A dropped frame produces no contour, increments ``DROPPED``, and releases every
interlock that waits for it. It still consumes a frame number. A frame cut by
``rst_n`` is cleared with the counters and the frame number (see Resets). The beat that
cuts a frame by a wrong ``aline_tlast`` is discarded, and so are the beats that
follow it until the next beat with ``aline_tuser``. A frame that starts while
an earlier frame is still being searched does not disturb that search.

Beats outside a frame, and every beat while ``CTRL.ENABLE`` was 0 at the last
``aline_tuser``, are accepted and discarded. ``aline_tready`` never waits for a
frame to start.

Flow control
~~~~~~~~~~~~

``aline_tready`` is low while the core reset is active, and rises at the third
rising edge of ``clk`` after ``rst_n`` rises (see Resets). Outside reset it falls only at an
A-line boundary, in the cycle before the first beat of A-line ``2j+1`` of a
frame (the second A-line of pair ``j``), and only when the search is too far
behind the stream:

* for ``j`` below 64, while an earlier frame's search has not yet started
  stage ``256+j`` (the replay of angle ``j``),
* for ``j`` of 64 and above, while the search of this frame has not yet
  started stage ``j-1``.

The search stage is not seen at the ports. With legal input ``aline_tready``
falls only through the bound below. It rises again once the condition clears.
The decision comes from registers and never from a combinational path from
``contour_ready``.

With ``contour_ready`` held high and frames sent back to back at one beat per
cycle, ``aline_tready`` stays high. The search of a frame waits for the
previous frame's contour to be read out, so ``contour_ready`` can be held low
for up to 6,000 cycles in total during each frame (cycles in which
``contour_valid`` is high and ``contour_ready`` low, counted from the frame's
``aline_tuser`` beat) before ``aline_tready`` falls. Beyond that the stream is
held for at most as many cycles as the contour port was held over that bound.

At 8 depth lanes a beat takes two cycles, so ``aline_tready`` is also low in
the cycle after each beat that is taken, and an A-line takes 128 cycles. The
other rules of this section hold at 8 lanes too.

Contour port
------------

A word is transferred at a rising edge of ``clk`` at which ``contour_valid`` and
``contour_ready`` are both high. Once ``contour_valid`` is high, it and
``contour_data`` stay unchanged until the word is transferred, unless ``rst_n``
falls. Each searched frame gives 256 words, in the order of the traceback:
angles 63 down to 0, then 255 down to 64.

.. list-table:: Contour word
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 7:0
     - ``RADIUS``
     - radial bin of the contour at this angle (bin ``n`` covers depth samples
       ``4n`` to ``4n+3``)
   * - 15:8
     - ``ANGLE``
     - angle, the pair index of the frame
   * - 16
     - ``FIRST``
     - first word of the contour (angle 63)
   * - 17
     - ``LAST``
     - last word of the contour (angle 64)
   * - 18
     - ``CLOSED``
     - on the last word, 1 when the radii at angles 64 and 63 of the search
       differ by at most one bin, compared without wrap-around; 0 on every
       other word
   * - 31:19
     - ``FRAME``
     - frame number, counting every frame started since the core reset,
       modulo 8,192 (dropped frames included); the first frame after a core
       reset is frame 0

A core reset drops every contour not yet fully sent: ``contour_valid`` falls
with ``rst_n`` and no further word of that contour is sent.

The last word of a frame's contour leaves at most 900 ``clk`` cycles after the
frame's last beat is transferred, plus one cycle for each cycle in which
``contour_ready`` is low after that beat.

Feedthrough
-----------

``ft_out[i]`` is ``ft_in[i]`` delayed by exactly two ``clk`` cycles. The two
register stages have no reset, so ``ft_out`` is unknown for two cycles after
power-up. Neither reset, nor any register setting, affects the feedthrough.

APB port
--------

The port is an APB3 slave on ``pclk``. Every transfer that is carried out has
at least four wait states, and at most six at the rated clocks, since it is
carried out in the ``clk`` domain through a four-phase request and
acknowledge. A transfer refused because the core is in reset ends in its
second cycle, with no wait state. ``apb_pready`` and ``apb_pslverr`` are registered.
``apb_pslverr`` is 1 only where this section says so. A transfer starts in
any cycle in which ``apb_psel`` is high and the port is idle, whether
``apb_penable`` is high or not, and ends in the cycle in which ``apb_pready``
is high. The address, write data and direction are taken in the first cycle
of the transfer.

A transfer ends with ``apb_pslverr`` high and has no effect when the core
reset is active, as seen in the ``pclk`` domain, at its start or at any time
before it is carried out. A write that the ``clk`` domain carries out just
before ``rst_n`` falls, and whose acknowledge is lost to the reset, also ends
with ``apb_pslverr``; the reset then clears the register anyway. The master
must hold ``apb_psel`` until ``apb_pready``, as APB requires. A transfer to an address that no register occupies
reads 0, writes nothing and ends without an error.

Registers
---------

All registers are in the ``clk`` domain. A write takes effect in one ``clk``
cycle, on all bits together. A counter counts within two ``clk`` cycles of its
event (the transfer of a contour's last word, or of the beat that cuts a
frame).

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 10 10 40

   * - offset
     - register
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - 0 ``ENABLE``
     - RW
     - 0
     - frames start only while 1
   * - 0x004
     - ``EDGE``
     - 7:0 ``SHEATH_BINS``
     - RW
     - 16
     - bins ``0`` to ``SHEATH_BINS-1`` get cost 15
   * -
     -
     - 10:8 ``QSHIFT``
     - RW
     - 7
     - quantizer shift
   * - 0x008
     - ``SHADOW_LENGTH``
     - 10:0
     - RW
     - 256
     - shadow window length in samples
   * - 0x00C
     - ``SHADOW_THRESHOLD``
     - 17:0
     - RW
     - 8,192
     - an A-line is shadowed when its window sum is below this
   * - 0x010
     - ``SEARCH``
     - 3:0 ``STEP_PENALTY``
     - RW
     - 4
     - penalty of one bin of step
   * -
     -
     - 7:4 ``FLAT_COST``
     - RW
     - 8
     - cost of every bin in a shadowed stage
   * -
     -
     - 11:8 ``SHADOW_PENALTY``
     - RO
     - 0
     - reserved for the shadow stage penalty, reads 0
   * - 0x014
     - ``STATUS``
     - 0 ``CORE_RESET``
     - W1C
     - 1
     - set by every core reset
   * - 0x018
     - ``FRAMES``
     - 15:0
     - RO, write clears
     - 0
     - contours fully sent, saturating
   * - 0x01C
     - ``DROPPED``
     - 15:0
     - RO, write clears
     - 0
     - frames dropped, saturating
   * - 0x020
     - ``OPEN``
     - 15:0
     - RO, write clears
     - 0
     - contours sent with ``CLOSED`` 0, saturating

Bits not listed read 0 and ignore writes. Every register returns to its reset
value on a core reset, and ``STATUS.CORE_RESET`` is set. A write of 1 to
``STATUS.CORE_RESET`` clears it.

When a counter is written in the same ``clk`` cycle in which it would count,
the clear is applied first and the count then, so the register reads 1.
``STATUS.CORE_RESET`` is set only by the reset, so no write can meet it.

Settings take effect per frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every setting that shapes a frame (``ENABLE``, ``SHEATH_BINS``, ``QSHIFT``,
``SHADOW_LENGTH``, ``SHADOW_THRESHOLD``, ``STEP_PENALTY``, ``FLAT_COST``) is
copied in the ``clk`` cycle in which the frame's ``aline_tuser`` beat is
transferred, from the register values of the cycle before. The frame uses that
copy throughout, from its first edge bin to the last stage of its replay, while
the beats of the frame before it keep their own copy. A write therefore
affects the first frame that starts after it. Since the ``clk`` cycle in which
an APB write is carried out is not visible at the ports, a write that ends
close to an ``aline_tuser`` beat may apply to that frame or to the next one,
but a frame never uses a mixture of settings.

Resets
------

Both resets assert asynchronously and release through a two-flop synchronizer
in their own domain. Each clears only its own domain and reaches the other
domain as a synchronized level. ``test_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - event
     - ``rst_n`` alone
     - ``presetn`` alone
   * - while low
     - ``aline_tready`` and ``contour_valid`` are 0; registers hold their
       reset values; an APB transfer that starts, or is open, ends with
       ``apb_pslverr`` once the ``pclk`` domain sees the reset
     - ``apb_pready`` and ``apb_pslverr`` are 0; a transfer that the ``clk``
       domain has already taken is carried out in full, any other is
       cancelled; the core runs on
   * - cleared
     - the frame in progress, every search, every contour not fully sent,
       the frame number, counters and settings
     - the APB port state only
   * - first accepted transfer
     - a beat at the fourth rising edge of ``clk`` after ``rst_n`` rises; an
       APB transfer that starts at the fourth rising edge of ``pclk`` after
       ``rst_n`` rises, or later (a transfer starts at the edge at which the
       port first samples ``apb_psel`` high)
     - an APB transfer that starts at the fifth rising edge of ``pclk``
       after ``presetn`` rises, or later; one that starts at the third or
       fourth edge ends with ``apb_pslverr``, and one that is presented
       earlier starts at the third edge

During a ``presetn`` pulse the ``clk`` domain keeps every register, so a write
is either carried out whole or not at all. The captured address, write data
and read data have no reset, which is why a reset can cancel a transfer but
never alter it.

A transfer that starts at the third ``pclk`` edge after ``rst_n`` rises is
carried out or refused depending on the phase of the two clocks. A reset
release that falls within a synchronizer flop's setup or hold window may take
one edge more than the table gives.

Each reset must be held low for at least 4 ``pclk`` periods plus 4 ``clk``
periods (117 ns), with both clocks running. A shorter core reset that the
``pclk`` domain misses can leave an open transfer waiting for ever, since a
request that is still high when the core reset ends is never taken. That covers the two-flop synchronizer of the domain that
sees the other domain's reset level (three edges at most), the four-phase
handshake returning to idle in both domains, and the ``clk`` domain taking or
dropping a request that was raised just before ``presetn`` fell. Both resets
may be asserted together, in any order and with any overlap.

Before ``test_mode`` falls at the end of a scan test, both resets are held low
for their minimum length, so that no state shifted into the handshake flops
can start a register access.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests that meet
     - outcome
   * - register write and a frame's ``aline_tuser`` beat in one cycle
     - the frame copies the value from before the write
   * - counter clear and count in one cycle
     - the register reads 1
   * - APB transfer and ``rst_n`` falling
     - the transfer ends with ``apb_pslverr`` and no effect, unless it had
       already been carried out
   * - APB transfer and ``presetn`` falling
     - carried out whole or not at all; the port does not finish it
   * - cost bank: write of frame N+1 and replay read of frame N, same angle
     - the stream is held (see Flow control), so the read comes first
   * - pointer bank: writes of frame N+1 and traceback of frame N
     - frame N+1's search starts only after every earlier frame's traceback
       has ended or the frame was dropped
   * - a frame cut while an earlier frame is in its replay, argmin or
       traceback
     - the earlier frame completes unchanged; the next frame's search starts
       after it
   * - SRAM port 0 write and a read of the same address on either port
     - never happens; the search schedule orders them
