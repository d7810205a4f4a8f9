.. ============================================================================
.. interface.rst : Vryburg-TNR ports, registers and stream rules
.. ============================================================================

=============================
Vryburg-TNR interface
=============================

1. Ports
========

The block has one prefix for each interface. The table below lists every
port. Directions are seen from the block.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north (centre)
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``axil_clk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, ``clk`` divided by 2
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - north
     - AXI4-Lite reset, active low
   * - ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``
     - in
     - 1 each
     - ``clk``
     - west
     - pixel input: valid, frame start, line end
   * - ``pix_tdata``
     - in
     - 20
     - ``clk``
     - west
     - pixel input data
   * - ``ref_tvalid``, ``ref_tuser``, ``ref_tlast``
     - in
     - 1 each
     - ``clk``
     - west
     - reference input: valid, frame start, line end
   * - ``ref_tdata``
     - in
     - 20
     - ``clk``
     - west
     - reference input data
   * - ``out_tvalid``, ``out_tuser``, ``out_tlast``
     - out
     - 1 each
     - ``clk``
     - east
     - denoised output: valid, stripe start of a frame, line end
   * - ``out_tdata``
     - out
     - 20
     - ``clk``
     - east
     - denoised output data
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_clk``
     - north
     - write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axil_clk``
     - north
     - write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axil_clk``
     - north
     - write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_clk``
     - north
     - read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axil_clk``
     - north
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - north
     - scan chain outputs

Each input is timed against its clock with the budgets of the integration
notes. The AXI4-Lite ports sample and launch on ``axil_clk``.

2. Video streams
================

2.1 Beat format
---------------

The three streams have the same format, given below.

.. list-table:: Beat format
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``tdata``
     - 9:0
     - luma Y
   * - ``tdata``
     - 19:10
     - chroma, Cb on even columns and Cr on odd columns
   * - ``tuser``
     - 
     - first beat of a frame (input), first output beat of a stripe whose input began with ``tuser`` (output)
   * - ``tlast``
     - 
     - beat 191 of a line

The streams have no ``tready``. The block takes every beat that arrives while
it is out of reset, and the SoC must keep to the rules below.

2.2 Input rules
---------------

* A line is 192 beats on consecutive cycles, with ``tlast`` on beat 191.
* Blanking between lines may have any length, including none.
* The two inputs are in step: beats of the same position arrive in the same
  cycle with equal ``tvalid``, ``tuser`` and ``tlast``.
* A stripe is ``H`` lines, where ``H`` is latched from the HEIGHT register at
  its first beat.
* The first beat of a stripe must come at least the stripe gap after the last
  beat of the previous stripe (section 2.4). The first stripe of a frame
  carries ``tuser`` on its first beat, and no other beat carries it.

2.3 Output
----------

Output row ``y`` of a stripe comes out while input line ``y+5`` is processed,
and rows ``H-5`` to ``H-1`` during the five flush lines that follow the last
input line. An output line is 192 beats on consecutive cycles with
``out_tlast`` on beat 191. The first beat of output row ``n-5`` leaves exactly
the port latency after the first beat of input line ``n``. During the flush
lines the output follows the last input line at 192-cycle intervals.

2.4 Timing figures
------------------

The figures below are fixed by the design and hold for every content and
blanking.

.. list-table:: Stream timing
   :header-rows: 1

   * - Figure
     - Value
     - Definition
   * - port latency
     - 56 cycles
     - from the first input beat of line ``n`` to the first output beat of row ``n-5``
   * - stripe gap
     - 1017 cycles
     - from the last input beat of a stripe to the earliest first beat of the next, which is the cycle after the stripe's last output beat

A beat that arrives earlier than the stripe gap falls in the flush and is
dropped (DROP). Both figures hold at ``SEARCH_RANGE`` 4 and were measured by
the bench's workload and frame runs.

3. Errors and frame start
=========================

A beat with ``tvalid`` and ``tuser`` on both inputs and the same ``tlast`` on
both starts a new frame. If a stripe or its flush is in progress, it is
cancelled and RESTART is set. A beat with ``tuser`` on both inputs whose
``tlast`` differs is a STEP error and starts no frame.
The errors below each set their STATUS bit, cancel the stripe in progress and
make the block ignore every beat until the next beat with ``tuser`` on both
inputs.

.. list-table:: Error policy
   :header-rows: 1

   * - Case
     - Bit
     - Outcome
   * - ``tlast`` on a beat other than 191, or missing on beat 191
     - LENGTH
     - stripe cancelled, wait for frame start
   * - ``tvalid`` low inside a line
     - GAP
     - stripe cancelled, wait for frame start
   * - inputs out of step (``tvalid``, ``tuser`` or ``tlast`` differ), also during a flush that has dropped no beat
     - STEP
     - stripe or flush cancelled, wait for frame start
   * - a beat in step during the flush
     - DROP
     - beat dropped, stripe output completes, wait for frame start
   * - ``tuser`` inside a stripe or flush
     - RESTART
     - stripe cancelled, the beat starts a new frame

An out-of-step beat sets STEP alone, also where it would fit GAP or LENGTH.
From a dropped beat on, the block ignores every beat of the flush without
``tuser`` on both inputs, in step or not, sets no bit for it, and WAIT reads 1.

The edge of a beat is the ``clk`` rising edge at which its ``tvalid`` is
sampled high. A cancelled stripe sends no output beat later than 3 cycles
after the edge of the beat that causes the cancel, so at most 3 of its beats
still leave, each the stripe's own beat in its own slot. An output line in
progress therefore ends without ``out_tlast``.

4. Resets
=========

Each reset is synchronized in each domain that receives it and takes effect
two cycles of that domain's clock after the port falls. It ends two cycles
after the port rises. The table below gives each reset alone.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - State
     - ``rst_n`` low alone
     - ``axil_rst_n`` low alone
   * - pixel and reference inputs
     - beats ignored; after release ignored until a beat with ``tuser``
     - unaffected
   * - output stream
     - ``out_tvalid`` low; a stripe in progress is lost
     - unaffected
   * - registers HEIGHT, GAIN_FLOOR, STATUS
     - kept
     - set to their reset values; a stripe in progress keeps the values latched at its start
   * - variance table contents
     - kept
     - kept
   * - STATUS
     - BUSY reads 0 and WAIT reads 1 from the edge at which the reset takes effect
     - set to its reset value
   * - table accesses from AXI4-Lite
     - served
     - a waiting access is cancelled and gets no response; an access that has no response when the reset acts may have been performed
   * - AXI4-Lite ports
     - served
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low
   * - status events from the video pipeline
     - none are raised; events from beats in the last 2 cycles before the reset takes effect may be lost
     - events raised during the reset are not recorded

A beat in the first cycles after ``rst_n`` rises is ignored until the
synchronizer releases, so a frame whose first beat comes within two cycles of
the release is skipped and the block starts at the next frame. An AXI4-Lite
request in the first cycle after ``axil_rst_n`` rises is held by the master
until ``awready`` or ``arready`` rises two cycles later, as the protocol
requires.

5. AXI4-Lite registers
======================

The slave has 32-bit data and a 12-bit byte address, of which bits 1:0 are
ignored. The table below gives the map. Other addresses return SLVERR, read
data 0, and writes to them are ignored. A write to the read-only ID register
is ignored and answered OKAY. Byte strobes are honoured everywhere. The slave
serves one transaction at a time, so an access behind a waiting table access
waits with it.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544E5201
     - block identifier
   * - 0x004
     - HEIGHT
     - RW
     - 0x00000870
     - 11:2 stripe height ``H`` over 4 (2160 at reset); 1:0 read as 0; a write of ``H`` below 4, after byte strobes, sets 4
   * - 0x008
     - GAIN_FLOOR
     - RW
     - 0x00000000
     - 11:0 gain floor
   * - 0x00C
     - STATUS
     - W1C, RO
     - 0x00000000
     - 0 DROP, 1 LENGTH, 2 GAP, 3 STEP, 4 RESTART (sticky, write 1 to clear); 16 BUSY, 17 WAIT (read only)
   * - 0x400 to 0x7FC
     - TABLE
     - RW
     - undefined
     - entry ``i`` at ``0x400 + 4i``: 15:0 luma variance, 31:16 chroma variance

BUSY is 1 while a stripe or its flush is in progress. WAIT is 1 while the
block ignores beats until a frame start. Unused register bits read 0.

The table below gives when STATUS changes, for a beat at edge ``k`` (section
3). A read returns a change if its AR handshake is at or after the edge
given in the last column.

.. list-table:: STATUS timing
   :header-rows: 1

   * - Event
     - Change
     - Edge of the change
     - Earliest AR handshake that returns it
   * - error, DROP or RESTART beat
     - sticky bit set
     - first ``axil_clk`` edge at or after ``k + 2``
     - the same edge
   * - first beat of a stripe
     - BUSY 1, WAIT 0
     - ``k + 1``
     - first ``axil_clk`` edge at or after ``k``
   * - error beat that cancels a stripe
     - BUSY 0, WAIT 1
     - ``k + 1``
     - first ``axil_clk`` edge at or after ``k``
   * - dropped beat
     - WAIT 1, BUSY stays 1
     - ``k + 1``
     - first ``axil_clk`` edge at or after ``k``
   * - end of a flush
     - BUSY 0
     - one cycle after the stripe's last output beat, 1017 cycles after its last input beat at ``SEARCH_RANGE`` 4
     - first ``axil_clk`` edge at or after the last output beat

6. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given
below.

.. list-table:: Outcome of meeting requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite table access and a blend table read in the same cycle
     - the blend read goes first; the access waits for a cycle without a blend read, which during a stripe with no blanking can be the end of its flush
   * - write and read arriving at the slave in the same cycle
     - a write arrives in the first cycle in which AWVALID and WVALID are both high; it is taken ahead of an ARVALID of that cycle and completed first, then the read
   * - write and read of one table entry
     - one transaction at a time, so the read returns the value written by any write that completed before it
   * - AXI4-Lite table write during a stripe
     - the blend reads the new value from the cycle after the write; which pixels that is depends on the write's cycle, so the table is to be loaded between frames
   * - register write and a stripe start in the same ``clk`` cycle
     - a register write takes effect at the ``axil_clk`` edge that raises BVALID, 2 ``clk`` cycles after its AW/W handshake; a stripe whose first beat is at that edge or later latches the new value, an earlier one the value held before
   * - STATUS event and a write-1-to-clear of the same bit
     - the event wins and the bit stays set
