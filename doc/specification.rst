.. ============================================================================
.. specification.rst : Vryburg-TNR block specification
.. ============================================================================

==============================
Vryburg-TNR block specification
==============================

1. Design
=========

Vryburg-TNR is a temporal noise reducer for 4:2:2 YCbCr video with 10 bits per
component. It sits between the tone mapper and the scaler on the SoC's main
video path and is delivered as one flat ASAP7 macro (top module ``tnr``). It
runs at 1.125 GHz (889 ps) at the SS corner (0.63 V, 100 C) and takes one
pixel per cycle, which is 1.125 Gpixel/s.

The picture is processed in stripes 192 pixels wide and ``H`` lines tall. Each
4x4 luma block of the current stripe is matched against the previous denoised
frame (the reference) over +/-R columns and +/-2 rows. Each sample is then
blended with its motion-compensated reference, with a gain set by its local
difference energy and by a noise variance that is looked up in a table. R is
the parameter ``SEARCH_RANGE``, which accepts 4 to 8 and is set to 4.

The block contains five 256x64 single-port SRAMs used as circular line buffers
(two for the current stripe, three for the reference window), one 256x32
single-port SRAM that holds the variance table, and 63,812 standard cells
after synthesis (run ``port_hold``). A third of the cells are in the search
array. Section 8.2 gives the cells of each unit.

2. Function
===========

This section defines the output exactly. The reference model implements it
bit for bit.

2.1 Pixels and edges
--------------------

A pixel is 20 bits. Luma Y is in bits 9:0 and chroma C in bits 19:10, with Cb
on even columns and Cr on odd columns. Columns are numbered ``x = 0..191`` and
lines ``y = 0..H-1`` within a stripe. Every current pixel has a reference pixel
at the same position.

Reads outside the stripe are clamped as follows:

* a reference row above row 0 repeats row 0, and one below row ``H-1``
  repeats row ``H-1``,
* a luma column outside 0..191 repeats column 0 or column 191,
* a chroma column below 0 repeats column ``x mod 2`` and one above 191 repeats
  column ``190 + (x mod 2)``, so that Cb is always replaced by Cb and Cr by Cr.

2.2 Motion search
-----------------

Each 4x4 luma block (block column ``bx = 0..47``, block row ``B``) is compared
with the reference at every candidate vector ``(dx, dy)`` with
``-R <= dx <= R`` and ``-2 <= dy <= 2``, which is ``5 (2R + 1)`` candidates,
45 for R = 4. The block SAD of a candidate is the sum of ``|Y(4B+j, 4bx+i) -
Yref(4B+j+dy, 4bx+i+dx)|`` over ``i, j = 0..3`` with the clamping of section
2.1. It needs 14 bits.

Candidates are numbered in ascending order of the key ``(dx*dx + dy*dy, dy,
dx)``, so candidate 0 is ``(0, 0)`` and candidates 1 to 4 are ``(0, -1)``,
``(-1, 0)``, ``(1, 0)`` and ``(0, 1)``. The block's vector is the candidate with
the smallest SAD. On equal SAD the lower number wins, which gives ties to the
shorter vector.

2.3 Chroma consistency check
----------------------------

The chroma vector uses ``cdx``, which is ``dx`` rounded toward zero to an even
number (for example -3 gives -2 and 1 gives 0), so that Cb is compared with Cb.
Two chroma SADs are taken over the block's 16 positions, one at ``(cdx, dy)``
and one at ``(0, 0)``. If the first is larger than the second, the block falls
back to zero motion for chroma and its chroma vector is ``(0, 0)``. Otherwise
the chroma vector is ``(cdx, dy)``. Luma always uses ``(dx, dy)``.

2.4 Blend
---------

Every pixel is blended with its own block's vectors. For luma, with the
block's vector ``(dx, dy)``:

* ``refY_mc(x) = Yref(y+dy, x+dx)`` and ``dY(x) = Y(y, x) - refY_mc(x)``,
* ``sY(x) = |dY(x-1)| + |dY(x)| + |dY(x+1)|``, where each neighbour's
  difference is taken with that neighbour's own block vector, and where
  ``dY(-1)`` is ``dY(0)`` and ``dY(192)`` is ``dY(191)``.

For chroma, with the block's chroma vector ``(dxc, dyc)``:

* ``refC_mc(x) = Cref(y+dyc, x+dxc)`` and ``dC(x) = C(y, x) - refC_mc(x)``,
* ``sC(x) = |dC(x-2)| + |dC(x)| + |dC(x+2)|``, each neighbour with its own
  block's chroma vector and fallback flag. A neighbour outside 0..191 is
  replaced by the edge sample of the same component, so ``dC(-2)`` is
  ``dC(0)``, ``dC(-1)`` is ``dC(1)``, ``dC(192)`` is ``dC(190)`` and ``dC(193)``
  is ``dC(191)``.

The difference energy is ``E = s*s`` (24 bits). The table holds 256 words of
32 bits: the luma variance in bits 15:0 and the chroma variance in bits 31:16.
It is read once per pixel, at bits 9:2 of ``refY_mc(x)``. That read gives
``VY(x)`` for the pixel's luma, and ``VC`` for the chroma of the pixel and of
the odd pixel that follows it, so the Cr of an odd pixel uses the even
pixel's read.

The gain of each sample is computed as follows:

* ``g0 = 0`` when ``E = 0``, otherwise ``g0 = min(4095, floor(4096 E / (E + V)))``
  (a 24-by-25-bit unsigned division truncated to a 12-bit fraction),
* ``gY = max(g0Y, FLOOR)`` and ``gC(x) = max(g0C(x), FLOOR, gY(x'))``, where
  ``x'`` is the even pixel ``x`` or ``x - 1`` with which the chroma sample is
  co-sited and ``FLOOR`` is the GAIN_FLOOR register latched at the stripe's
  first beat. So the Cr of an odd pixel ``x`` takes ``gY(x - 1)``.

The output sample is ``clamp(ref_mc + floor((g d + 2048) / 4096), 0, 1023)``
for luma with ``(gY, dY, refY_mc)`` and for chroma with ``(gC, dC, refC_mc)``.
The division by 4096 rounds toward minus infinity (an arithmetic shift), so the
result is rounded half up.

3. Streams and stripes
======================

3.1 Normal operation
--------------------

The pixel input, the reference input and the output are valid-only
AXI4-Stream interfaces of 20 bits with frame start in ``tuser`` and line end
in ``tlast``. The two inputs arrive in step: a reference beat comes in the same
cycle as the pixel beat at the same position. A line is 192 consecutive beats
with ``tvalid`` high in every cycle and ``tlast`` on the last. Blanking between
lines may have any length, including none.

A frame is a sequence of stripes, and ``tuser`` marks only the first beat of a
frame. The block counts ``H`` lines to find the end of a stripe. It then runs
five flush lines back to back, which finish the output of the last five rows.
The first beat after the flush, which is at least 1017 cycles after the last
input beat, starts the next stripe. ``H`` and the gain floor are latched at
each stripe's first beat. ``H`` ranges from 4 to 4092 in steps of 4.

Output row ``y`` leaves while input line ``y+5`` is processed. An output line
is 192 consecutive beats with ``out_tlast`` on the last one. ``out_tuser`` is
set on the first output beat of a stripe whose input began with ``tuser``.

The latency at the ports is constant. The first output beat of row ``n-5``
leaves a fixed number of cycles after the first input beat of line ``n``
(section 6). Internally each line start is moved to the next cycle of a
free-running three-cycle grid, and the output compensates that delay of 0 to 2
cycles, so the port latency does not depend on where the blanking ends.

3.2 Frame start, errors and recovery
------------------------------------

A beat with ``tvalid`` and ``tuser`` on both inputs and the same ``tlast`` on
both starts a new frame, at column 0 of line 0 of a new stripe. A stripe or
flush that was in progress is cancelled and its remaining output is not sent,
so an output line in progress ends without ``tlast``. The RESTART status bit
is set. A beat with ``tuser`` on both inputs whose ``tlast`` differs is a STEP
error and starts no frame.

The errors below each set their status bit, cancel the stripe in the same way,
and make the block ignore beats until the next beat with ``tuser``. A beat
without ``tuser`` that arrives in step on both inputs during a flush is dropped
and sets DROP, but the flush goes on and the stripe's output completes. From
the dropped beat on, the block ignores every beat of the flush, and WAIT reads
1, until the next beat with ``tuser``. An out-of-step beat during a flush
that has dropped no beat sets STEP and cancels the flush.

.. list-table:: Input errors
   :header-rows: 1

   * - Status bit
     - Condition
   * - LENGTH
     - ``tlast`` on a beat other than beat 191 of a line, or no ``tlast`` on beat 191
   * - GAP
     - ``tvalid`` low inside a line
   * - STEP
     - ``pix_tvalid`` differs from ``ref_tvalid``, or ``tuser`` or ``tlast`` differ on a beat

An out-of-step beat sets STEP alone, also where it would fit GAP or LENGTH.

After a core reset the block also ignores beats until a beat with ``tuser``.
The stripe and line counters therefore realign at the next frame start after
any reset, error or lost beat.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The table below lists the clocks. Clock names in the constraints equal the
port names.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Use
   * - ``clk``
     - 889 ps
     - 10 ns
     - video pipeline, SRAMs, table port
   * - ``axil_clk``
     - 1778 ps, ``clk`` divided by 2 in the SoC, rising edges on alternate ``clk`` rising edges
     - 10 ns, equal to ``clk``
     - AXI4-Lite slave and registers

Paths between the two clocks are synchronous and fully timed. The two trees
are balanced to the same insertion delay, and no synchronizer sits between
them. Events from ``clk`` to ``axil_clk`` (status) are held for at least two
``clk`` cycles, so that an ``axil_clk`` edge samples them whichever phase they
start in.

4.2 Resets
----------

Each reset passes through a two-stage synchronizer of plain flops in each
domain that receives it: ``rst_n`` into ``clk``, and ``axil_rst_n`` into
``axil_clk`` and into ``clk`` for the table port. Assertion and release are
both synchronized, so every register and clock-gate enable sees a reset edge
on a clock edge of its own domain. Logic resets synchronously from the
synchronizer output, since no ASAP7 scan flop has an asynchronous reset. A
reset takes effect two cycles after the port falls and ends two cycles after it
rises. The clock must run during reset, and a reset pulse must last at least
four cycles of its clock (four ``axil_clk`` cycles for ``axil_rst_n``).

A core reset alone clears the video pipeline, drops input beats and keeps the
table and the registers. An AXI4-Lite reset alone returns the registers to
their defaults, cancels a table access that is still waiting, and leaves a
stripe in progress on the values latched at its start. The table port sits in
``clk`` but is reset from ``axil_rst_n``, so the table can be loaded while the
core is held in reset. The per-port behaviour is given in the interface
specification, section 4.

4.3 Modes
---------

There are two sign-off modes. In ``func``, ``scan_en`` and ``scan_mode`` are
held at 0. In ``shift``, both are held at 1 and eight scan chains shift at
100 MHz. While ``scan_mode`` is 1 the SoC bypasses its clock divider, so
``axil_clk`` equals ``clk``. ``scan_mode`` bypasses the reset synchronizers,
and ``scan_en`` opens every clock gate through its test-enable pin. Every
clock-gate enable includes the synchronized reset, so a reset clears gated
registers.

4.4 Clock gating
----------------

The search array (``tnr_search`` and ``tnr_min_select``) is clocked from
``clk`` through the clock gate ``u_search_gate``. In ``func`` mode the gate
passes the rising edge that ends a cycle only in the following cycles:

* cycles 12 to 215 of every search line, which is 204 cycles at
  ``SEARCH_RANGE`` 4,
* every cycle in which the core reset is in effect (section 4.2).

The search lines are input lines ``4B+5`` and the second flush line ``H+1``
(section 5.2). Cycle 0 of a line is its start on the three-cycle grid, whose
cycles fall every third cycle from the cycle in which a core reset ends. An
input line starts in the first grid cycle that is at least three cycles after
the cycle in which its first beat is presented at the ports. A flush line
starts 192 cycles after the line before it.

A cancel does not stop a search run that has begun, so that the search
pipeline drains. The cancel reaches the search control three cycles after the
cycle that causes it, so a line whose stripe is cancelled in its cycle 8 or
earlier has no search run. A core reset ends a run, which does not resume
after the reset. In ``shift`` mode ``scan_en`` opens the gate in every cycle.

5. Architecture
===============

5.1 Units
---------

The RTL has one module per file. The table below lists the units. Cell counts
are given in section 8.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Function
   * - ``tnr``
     - top level, wiring only
   * - ``tnr_input``
     - port registers, in-step, length and gap checks, three-cycle grid, line and stripe counters, flush lines, error policy
   * - ``tnr_cur_buffer``
     - two 256x64 SRAMs as 8 circular line slots, packing, write FIFO, read scheduling
   * - ``tnr_ref_buffer``
     - three 256x64 SRAMs as 12 circular line slots, packing, write FIFO, read scheduling
   * - ``tnr_window``
     - reference window of 8 rows of luma and chroma, shifted once a cycle, edge columns, motion-compensated tap select
   * - ``tnr_search``
     - 45 lanes (``5 (2R + 1)``) of absolute differences, column sums and block accumulators
   * - ``tnr_min_select``
     - minimum of 45 block SADs within one block time, ties to the shorter vector
   * - ``tnr_chroma_check``
     - chroma SADs at the chosen vector and at zero motion, fallback flag
   * - ``tnr_mv_store``
     - the 48 vectors and flags of one block row
   * - ``tnr_blend``
     - differences, three-tap sums, squares, gains, multiply, rounding and clamp, for luma and chroma
   * - ``tnr_divider``
     - twelve-step non-restoring divider, two steps a cycle (two instances in ``tnr_blend``)
   * - ``tnr_table``
     - variance table SRAM, blend reads and AXI4-Lite accesses
   * - ``tnr_axil``
     - AXI4-Lite slave and registers, in ``axil_clk``
   * - ``tnr_sram_256x64``, ``tnr_sram_256x32``, ``tnr_clock_gate``, ``tnr_reset_sync``
     - wrappers of ``fakeram_256x64``, ``fakeram7_256x32``, ``ICGx1_ASAP7_75t_R`` and the synchronizer

5.2 Data flow
-------------

During input line ``n`` the block writes current row ``n`` and reference row
``n``, blends and outputs row ``n-5``, and, when ``n = 4B+5``, searches block
row ``B`` (rows ``4B`` to ``4B+3``). The search of block row ``B`` needs
reference rows ``4B-2`` to ``4B+5``. Rows up to ``4B+4`` are read from the
reference SRAMs, and row ``4B+5`` is taken from the input as it arrives,
delayed to line up with the rows read from the SRAMs. Rows ``4B+1`` to
``4B+3`` are blended in the next three lines with the vectors stored during
the search line.

The search lane for ``(dx, dy)`` takes the four luma samples of the current
column and the window samples at rows ``j+dy`` and column ``c+dx``, so every
lane reads fixed window positions and needs no multiplexer. The window keeps
its edge columns in registers, since it shifts without a break from one line to
the next and its positions beyond an edge hold the neighbouring line. The
search array is clock-gated outside the time from the first search column of a
search line to its last minimum-select output.

5.3 Memories
------------

Each SRAM is single-port and takes one access a cycle. A word holds three
pixels (60 bits) and the row number modulo 16 in bits 63:60, which the
read-tag assertions compare with the row each read expects. A line is 64
words.

.. list-table:: SRAMs
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Row ``y``, word ``w``
   * - ``u_cur0``, ``u_cur1``
     - ``fakeram_256x64``
     - current stripe, 8 line slots
     - SRAM ``y mod 2``, address ``64 ((y div 2) mod 4) + w``
   * - ``u_ref0`` to ``u_ref2``
     - ``fakeram_256x64``
     - reference window, 12 line slots
     - SRAM ``y mod 3``, address ``64 ((y div 3) mod 4) + w``
   * - ``u_table``
     - ``fakeram7_256x32``
     - luma and chroma variance
     - address = ``refY_mc`` bits 9:2

The access schedule on the three-cycle grid is given in the Schedule chapter.

5.4 Vector store
----------------

``tnr_mv_store`` holds the vector and the chroma fallback flag of each of the
48 blocks of a block row. The minimum select writes a block's vector and the
chroma check its flag, each as soon as it is decided. The window's tap stage
reads the store once for every pixel of a line from line 5 on, at the pixel's
block. In a search line the block being searched has no entry yet, so its
vector is read from the register that stages the write.

A read requested in cycle ``t`` places the block's vector and flag in the read
registers for cycle ``t+2``. The read registers load only at the end of a
cycle that follows a read request and hold their value in every other cycle.
The table below lists them.

.. list-table:: Vector store read registers
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``read_dx``
     - 5, signed
     - vector component ``dx``
   * - ``read_dy``
     - 3, signed
     - vector component ``dy``
   * - ``read_flag``
     - 1
     - chroma fallback flag, 1 when the block's chroma uses ``(0, 0)``

6. Latency and timing budget
============================

The latency from the blend's current-buffer read to the registered output
depends only on the pixel's position in its word and on its line's grid
delay, never on content, and is at most 25 cycles. It is 19 to 23 cycles: 3
to 5 cycles from the read to the blend's input (read, data register and the
pixel's position in its word), 16 cycles of blend pipeline, and 0 to 2 cycles
of output alignment. The port latency, from the first input beat of
line ``n`` to the first output beat of row ``n-5``, is 56 cycles at
``SEARCH_RANGE`` 4. The Schedule chapter gives the offsets and the pipeline
stages that make these up.

At the slow corner a stage has 889 ps less 27 ps of uncertainty and 5% of
derate, which is about 818 ps. The densest stages are the two 25-bit
add-or-subtract steps of each divider stage, the tap multiplexer, the
minimum-select comparators and the SRAM read. The tap multiplexer picks one
of 45 window positions in two stages, a column select of 11 inputs (``2R + 1``
offsets and the two edge registers) and a row select of 5 inputs.

7. Floorplan
============

The die is a rectangle twice as wide (west to east) as it is tall, sized for
54% utilization of cells and macros over the core. The six SRAMs stand in one
row along the south edge, flush with the core edge, in data-flow order from
west to east. Their pins are all on one vertical edge, so neighbours face each
other in pairs and share a pin channel, and the backs of the other pairs abut.

.. list-table:: SRAM row, from west to east
   :header-rows: 1

   * - Position
     - Instance
     - Orientation
     - Pins face
   * - 1
     - ``u_ref0``
     - MY
     - east, channel 1
   * - 2
     - ``u_ref1``
     - R0
     - west, channel 1
   * - 3
     - ``u_ref2``
     - MY
     - east, channel 2
   * - 4
     - ``u_cur0``
     - R0
     - west, channel 2
   * - 5
     - ``u_cur1``
     - MY
     - east, channel 3
   * - 6
     - ``u_table``
     - R0
     - west, channel 3

Above the SRAM row, input capture and packing sit in the west. The window
sits over the reference SRAMs, and the search array spreads over the rest of
the band above the SRAM row and the north part of the east bay, so that no
region is filled beyond the target. The blend sits in the east bay beside
``u_table`` and the output pins, and the AXI4-Lite block in the north-east
corner. Pixel and reference pins are on the west edge above the SRAM row,
output pins on the east edge, and clocks, resets, AXI4-Lite and scan on the
north edge. Every port other than ``clk`` and ``axil_clk`` has a buffer of
its own (``BUFx2_ASAP7_75t_L``), placed with the cells before the clock trees,
so that no port meets logic directly and the SoC sees one known load or
driver at each pin.

Signals route on M1 to M7, since M8 and M9 belong to the SoC grid. The block's
grid has M1 and M2 rails, M5 and M6 straps, which also cross the SRAMs' M4
supply pins, and M7 straps that carry the block's supply pins. The SoC's M8
straps land on the M7 straps, and the crossing points are the feed points for
the static IR-drop analysis.

8. Sizes and margins
====================

8.1 Throughput
--------------

A 3840x2160 frame at 120 frames/s is 995 Mpixel/s. With stripes of 192 columns
that overlap by 8 columns on each side, 22 stripes cover the width, which is
1.095 Gpixel/s of input. Each stripe adds a flush of five lines and the
pipeline tail, about 1,200 cycles against 414,720 pixels, or 0.3%. The block's
1.125 Gpixel/s therefore leaves about 2.4% of margin.

8.2 Size and outline
--------------------

The first synthesis gave 88,011 cells at ``SEARCH_RANGE`` 6 and 71,745 at 4
(run ``size``), against the plan's estimate of 50,000. ``SEARCH_RANGE`` is set
to 4, the accepted value nearest that estimate. In run ``port_hold`` the
netlist after flattening and clock gating has 63,812 cells, of which 15,507
are flops and 128 clock gates. The scan swap replaces 15,501 of the flops one
for one, and scan stitching adds one lockup latch. The routed layout of that
run has 82,224 cells, not counting taps and fillers. The extra cells are
buffers for the ports, for electrical, setup and hold repair and for the
clock trees.

The cells of each unit are listed below. They were generated by
``scripts/unit_cells.tcl`` on commit ``b48dcd3``, whose RTL and flow settings
are those of run ``port_hold``. The script runs the flow's synthesis and
clock gating but keeps the hierarchy. The SRAM wrappers hold only their
macros. The units add up to 65,790 cells, 1,978 (3%) more than the flat
netlist. Flat synthesis can share and simplify logic across unit
boundaries, and the difference was not broken down further.

.. list-table:: Cells by unit (``scripts/unit_cells.tcl``, commit ``b48dcd3``)
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Flops
     - Clock gates
   * - ``u_input``
     - ``tnr_input``
     - 1,326
     - 351
     - 0
   * - ``u_cur_buffer``
     - ``tnr_cur_buffer``
     - 3,179
     - 1,392
     - 34
   * - ``u_ref_buffer``
     - ``tnr_ref_buffer``
     - 5,583
     - 1,295
     - 35
   * - ``u_window``
     - ``tnr_window``
     - 11,129
     - 4,598
     - 6
   * - ``u_search``
     - ``tnr_search``
     - 21,883
     - 3,733
     - 0
   * - ``u_search_gate``
     - ``tnr_clock_gate``
     - 1
     - 0
     - 1
   * - ``u_min_select``
     - ``tnr_min_select``
     - 4,166
     - 480
     - 0
   * - ``u_chroma_check``
     - ``tnr_chroma_check``
     - 2,243
     - 766
     - 0
   * - ``u_mv_store``
     - ``tnr_mv_store``
     - 1,480
     - 628
     - 50
   * - ``u_blend`` without dividers
     - ``tnr_blend``
     - 5,295
     - 1,227
     - 0
   * - ``u_blend.u_divider_luma``
     - ``tnr_divider``
     - 4,296
     - 428
     - 0
   * - ``u_blend.u_divider_chroma``
     - ``tnr_divider``
     - 4,296
     - 428
     - 0
   * - ``u_table``
     - ``tnr_table``
     - 302
     - 70
     - 1
   * - ``u_axil``
     - ``tnr_axil``
     - 585
     - 121
     - 2
   * - ``u_core_reset``, ``u_axil_reset``, ``u_table_reset``
     - ``tnr_reset_sync``
     - 15
     - 6
     - 0
   * - top level
     - ``tnr``
     - 11
     - 0
     - 0
   * - total
     -
     - 65,790
     - 15,523
     - 129

The outline follows from the area. The scan netlist's cells and taps take
10,909 um2 and the six SRAMs 3,862 um2 (five of 16.72 x 42 um and one of
8.36 x 42 um), 14,771 um2 in all. At 54% utilization that needs a core of
27,350 um2. A die twice as wide as it is tall, with a margin of 2.16 um on
each side and its height rounded to two rows, is 239.76 x 119.88 um, with a
core of 235.44 x 115.56 um (27,207 um2, 54.3% utilization). The SRAM row with
its three 15 um pin channels is 137 um long and 42 um tall, which leaves a
band 73 um tall over the whole width and an east bay of 98 um for the logic.
These figures are from the run ``place_r4``; with RTL freeze (9) this is the
frozen outline:

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - die (width x height)
     - 239.76 x 119.88 um, 2:1
   * - core
     - 235.44 x 115.56 um, 2.16 um margin on every side
   * - utilization at the floorplan
     - 54.3% (scan netlist cells, taps and SRAMs)
   * - pins
     - pixel and reference inputs on the west edge, output stream on the
       east edge, AXI4-Lite, clocks, resets and scan on the north edge

8.3 Line buffers
----------------

The current buffer keeps 8 rows. Row ``n`` overwrites row ``n-8``, and the
oldest row read in line ``n`` is row ``n-5``. The reference buffer keeps 12
rows. Row ``n`` overwrites row ``n-12``, and the oldest row read is ``n-7`` in a
search line.

8.4 Clock skew
--------------

Every register and SRAM clock pin of ``clk`` must lie within 30 ps of every
other at the typical corner, without derates, and the mean insertion delays
of ``clk`` and ``axil_clk`` must lie within 30 ps of each other at the
typical and slow corners. The target protects three things:

* The port budgets count from the registers' mean clock arrival, so a port
  register can be off that mean by up to the whole spread. Sign-off holds
  the port registers within 5% of the period (44.5 ps) at SS. Tree delays
  at SS are about 1.3 times those at typical (46.5 against 35.9 ps of
  spread in run ``port_hold``), so 30 ps at typical is about 39 ps at SS
  and fits that window.
* A capturing register or SRAM that is clocked late by the spread loses it
  from the hold slack of every short path into it. The tree's spread at FF
  is about 0.8 times that at typical (run ``port_hold``), so 30 ps costs at
  most about 24 ps at FF, or two to three hold buffers on such a path.
* The SoC times the macro flat with its own extraction, in which a tree
  with a wide spread moves more. Hold inside a block read 4 to 6 ps worse
  there than in the block alone (the sign-off tool's closing notes, ASAP7).

8.5 Hold margins
----------------

At sign-off every hold check must have at least 10 ps of slack at FF in both
modes, and every SRAM input at least 20 ps. The 10 ps cover the 4 to 6 ps by
which flat timing in the SoC reads hold worse than the macro alone (8.4),
with 4 ps for the difference between the two extractions of the boundary
nets. The SRAMs have typical-only views with a flat hold requirement of
50 ps at every corner, so their hold requirement at FF is not known. Their
inputs therefore hold another 10 ps, a fifth of that requirement.

The margins are given by the repair steps of the flow, not by the
constraints, whose hold uncertainty stays at 8 ps. Hold is repaired to 15 ps
after the clock tree and to 16 ps at global route (36 ps for paths from
inputs), and the SRAM inputs get buffers at their pins at global route up
to 26 ps. These figures add the drift from global route to extraction to
the margins. On the extracted database the ECO swaps threshold-voltage
flavours towards 13 ps at every endpoint. What the swaps leave below 13 ps
(23 ps at SRAM inputs) gets hold buffers, checked again on the extracted
parasitics and placed with every other cell locked, and every signal net is
then routed again from its route guides.

9. RTL freeze
=============

The RTL in ``rtl/`` is frozen, with ``SEARCH_RANGE`` 4 and the outline of
8.2. The runs that led to it (the first synthesis, placement, clock trees
and global routing, listed in the run table) called for no RTL change: the
worst setup path after global routing and repair missed the period by 2.5 ps,
and the open items are the clock tree's balance and routing, which are flow
items. From freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and the change and its reason are recorded with
it. Coverage joins the continuous integration from freeze on.
