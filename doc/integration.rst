.. ============================================================================
.. integration.rst : notes for SoC integration of the tnr macro
.. ============================================================================

================================
Vryburg-TNR integration notes
================================

1. Macro
========

The block is delivered as one flat hard macro, ``tnr``, of 239.76 x 119.88 um.
Signals use M1 to M7 inside the macro. M8 and M9 belong to the SoC grid,
whose M8 straps land on the macro's M7 supply straps (``VDD`` and ``VSS``).
Every figure below comes from the build of release 1.0 (run ``release_1_0``).

``make handoff`` writes the views into ``build/handoff/`` from the final
database, each timing view in an OpenROAD session that loads only its own
corner. The small views are also kept under version control in ``views/``,
and sign-off holds them equal to the ones just built. The table below lists
them.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
     - In ``views/``
   * - ``tnr.lef``
     - abstract: outline, pins, supply straps, obstructions on M1 to M7
     - yes
   * - ``tnr_slow.lib``, ``tnr_fast.lib``
     - Liberty timing views at SS (0.63 V, 100 C) and FF
     - yes
   * - ``tnr_func.sdc``, ``tnr_shift.sdc``
     - stand-alone constraints of both modes for the macro's netlist
     - yes
   * - ``tnr.gds``
     - layout, top cell ``tnr``, SRAMs as empty cells
     - no
   * - ``tnr.v``
     - scan-inserted netlist, without tap and filler cells
     - no
   * - ``tnr_slow.spef``, ``tnr_fast.spef``
     - parasitics extracted from the routed layout
     - no

``build/handoff/manifest.txt`` gives the size and SHA-256 checksum of every
view. The release record lists them for the release build.

The project's own checks read each view back as integration reads it. The
netlist links against the kit's cells and the SRAM views in OpenSTA at SS
and FF. The LEF reads in OpenROAD with its outline equal to the die, every
signal pin on the edge that section 2 gives, ``VDD`` and ``VSS`` on M7 only
and obstructions up to M7. The GDS opens in KLayout with the single top cell
``tnr`` and a bounding box equal to the die. The Liberty views time a
wrapper in OpenSTA against the block's own netlist timing (section 4.3).

2. Physical view
================

2.1 Pins
--------

The pins sit on three edges, as the table below gives. The south edge holds
the SRAM row and has no pins.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
   * - west, above the SRAM row
     - ``pix_*``, ``ref_*``
   * - east
     - ``out_*``
   * - north
     - ``clk`` (at the centre), ``axil_clk``, ``rst_n``, ``axil_rst_n``, ``axil_*``, ``scan_*``

Every port other than ``clk`` and ``axil_clk`` meets a ``BUFx2_ASAP7_75t_L``
of its own just inside the pin. The clock pins drive the roots of the trees.

2.2 Supply straps
-----------------

The macro's supply pins are its M7 straps, which run south to north over the
whole core. Each rail has 22 straps of 0.544 um on M7 at a pitch of 10.8 um, from y = 2.151 um to y = 117.729 um. Each ``VSS`` strap lies 1.12 um west of a ``VDD`` strap, 0.576 um apart edge to edge. The table below gives the strap centres.

.. list-table:: M7 supply straps (centres)
   :header-rows: 1

   * - Net
     - First centre
     - Last centre
     - Pitch
     - Straps
   * - ``VDD``
     - x = 5.280 um
     - x = 232.080 um
     - 10.8 um
     - 22
   * - ``VSS``
     - x = 4.160 um
     - x = 230.960 um
     - 10.8 um
     - 22

2.3 SoC grid and IR drop
------------------------

The static IR-drop analysis assumed the SoC's M8 straps run west to east
across the macro, ``VDD`` and ``VSS`` in turn every 10.8 um, so that each
rail has an M8 strap every 21.6 um, the first ``VDD`` strap at y = 5.4 um
and the first ``VSS`` strap at y = 16.2 um. Every crossing of an M8 strap
with an M7 strap of its net is a feed point (132 on ``VDD`` and 110 on ``VSS``, listed in ``signoff/tnr.power.toml``). With those feed
points and the power of section 8, the worst static drop inside the macro
was 1.58% of the 0.7 V supply (11.1 mV), against the limit of 3% (an
estimate, section 9). A coarser M8 grid moves the feed
points apart and raises the drop, so the SoC grid must be no coarser.

3. Clocks
=========

3.1 Frequencies and phase
-------------------------

``clk`` is 889 ps. ``axil_clk`` must be ``clk`` divided by 2 in the SoC clock
generator, with its rising edges on alternate rising edges of ``clk`` and
edge-aligned at the macro pins. Paths between the two clocks are timed as
synchronous paths, and the macro balances both trees to the same insertion
delay. No synchronizer sits between the domains, so a divider that is not
edge-aligned breaks the design.

While ``scan_mode`` is 1 the SoC must bypass its divider, so that ``axil_clk``
equals ``clk`` during scan shift and capture. Otherwise a chain that holds
flops of both domains shifts at two rates.

3.2 Insertion delay
-------------------

The table below gives the mean clock arrival at the registers, from each
clock pin, on the extracted final database (the reference registers of the
hand-off SDC, section 4.1, lie next to these means).

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 395.9
     - 234.4
   * - ``axil_clk``
     - 427.1
     - 249.0

The means are midway between the early and the late arrival with the
constraints' 5% derates, from the clock pin with the assumed
``BUFx4_ASAP7_75t_R`` driving it.

The SoC must deliver the two clock edges to the pins with a skew that fits
inside the slack of the paths between the clocks, which the table below
gives for the macro alone with both pins at the same time.

.. list-table:: Worst slack of paths between the clocks, macro alone (ps)
   :header-rows: 1

   * - Paths
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``clk`` to ``axil_clk``
     - 171.0
     - 40.1
     - 298.3
     - 13.7
   * - ``axil_clk`` to ``clk``
     - 211.4
     - 65.6
     - 323.5
     - 23.6

The FF hold slacks bound the skew between the pins. ``axil_clk`` may
reach its pin at most 13.7 ps after ``clk``, and ``clk`` at most 23.6 ps
after ``axil_clk``, before the SoC's own uncertainty.

4. Port budgets
===============

4.1 Functional mode
-------------------

The constraints assume the external delays below, counted from the mean clock
arrival at the macro's registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.

.. list-table:: External delays in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``pix_*``
     - ``clk``
     - 355 ps
     -
   * - ``ref_*``
     - ``clk``
     - 445 ps
     -
   * - ``out_*``
     - ``clk``
     -
     - 400 ps
   * - ``axil_*``
     - ``axil_clk``
     - 890 ps
     - 890 ps
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 400 ps
     - 400 ps

In shift mode every port has 2.0 ns at 100 MHz. The hand-off SDC writes
the reference out as the clock pin of one register, the one nearest the mean
at both corners, through ``-reference_pin``. Its comments give that
register and its early, middle and late arrival at SS and FF. The SDC needs no other file, and
reads in OpenSTA with the netlist and either SPEF.

4.2 Budgets at the pins
-----------------------

The Liberty views carry the insertion delay in their arcs, so at the SoC
level each budget counts from the clock edge at the macro pin and moves by
the reference register's arrival. A late input moves by the late arrival and
an early one by the early arrival. An output's capture moves back by the
early arrival for setup and by the late arrival for hold. The table below
gives the moved budgets as SDC external delays against the clock at the pin.

.. list-table:: External delays at the pins, functional mode (ps)
   :header-rows: 1

   * - Ports
     - Delay
     - SS
     - FF
   * - ``pix_*``
     - input, max / min
     - 777.5 / 369.3
     - 604.6 / 219.2
   * - ``ref_*``
     - input, max / min
     - 867.5 / 369.3
     - 694.6 / 219.2
   * - ``axil_*`` inputs
     - input, max / min
     - 1,342.9 / 399.9
     - 1,155.1 / 235.1
   * - ``scan_in*``
     - input, max / min
     - 822.5 / 369.3
     - 649.6 / 219.2
   * - ``out_*``, ``scan_out*``
     - output, max / min
     - 30.7 / -422.5
     - 180.8 / -249.6
   * - ``axil_*`` outputs
     - output, max / min
     - 490.1 / -452.9
     - 654.9 / -265.1

4.3 Liberty views against the block
-----------------------------------

A wrapper that drives every port with these budgets was timed in OpenSTA on
each Liberty view, and the block's own netlist with its SPEF and the
hand-off SDC was timed alike. The table below gives the worst port slack of
each port group. The own check ``readback_liberty`` fails if any pair is
more than 5 ps apart.

.. list-table:: Worst port slack, block against Liberty view (ps)
   :header-rows: 1

   * - Corner
     - Ports
     - Setup, block
     - Setup, view
     - Hold, block
     - Hold, view
   * - SS
     - ``pix``
     - 210.4
     - 237.0
     - 87.5
     - 121.7
   * - SS
     - ``ref``
     - 131.0
     - 156.8
     - 94.1
     - 128.6
   * - SS
     - ``axil_in``
     - 471.9
     - 508.7
     - 77.2
     - 106.7
   * - SS
     - ``scan_in``
     - 197.0
     - 221.0
     - 54.8
     - 86.6
   * - SS
     - ``out``
     - 302.0
     - 287.3
     - 109.0
     - 90.2
   * - SS
     - ``axil_out``
     - 612.9
     - 598.0
     - 95.2
     - 81.1
   * - SS
     - ``scan_out``
     - 209.4
     - 194.6
     - 165.8
     - 154.7
   * - FF
     - ``pix``
     - 351.2
     - 367.9
     - 36.3
     - 53.0
   * - FF
     - ``ref``
     - 266.8
     - 283.2
     - 38.5
     - 55.8
   * - FF
     - ``axil_in``
     - 656.3
     - 676.6
     - 35.8
     - 52.7
   * - FF
     - ``scan_in``
     - 299.9
     - 316.6
     - 25.4
     - 42.1
   * - FF
     - ``out``
     - 376.6
     - 365.0
     - 56.5
     - 48.1
   * - FF
     - ``axil_out``
     - 731.2
     - 722.5
     - 46.0
     - 36.2
   * - FF
     - ``scan_out``
     - 314.2
     - 305.0
     - 85.6
     - 80.3

The pairs lie further apart than 5 ps, so the check fails and stands in
``signoff/pending``. At the inputs the views give 23 to 37 ps more slack than
the block at SS, in setup and hold alike, and 16 to 20 ps more at FF. Views
written with the clock path's derate forced to 0.95 and to 1.05 came out
byte for byte equal to these, so ``write_timing_model`` takes no derate on
the macro's clock tree into the input checks, whose window is then narrower
than the block's by the tree's early-to-late spread (53 ps at SS and 30 ps at
FF at the reference register). Each output has one clock-to-output arc for
both checks, and the outputs give 11 to 19 ps less slack than the block at
SS and 5 to 12 ps less at FF.

Until the views carry that spread, the SoC must time the macro's inputs with
37 ps more setup and hold margin at SS and 20 ps more at FF than the views
give, or time the macro from its netlist, SPEF and the hand-off SDC, which
reproduce the block's own timing. The macro instance must not be derated
again, since the same wrapper with the 5% derates applied gave the outputs
40 to 48 ps less slack at SS. The clocks must be propagated at the macro
pins, because with ideal clocks OpenSTA takes the views' clock-tree latency
(``min_clock_tree_path`` and ``max_clock_tree_path``) out of every check.

5. Resets
=========

``rst_n`` and ``axil_rst_n`` are asynchronous active-low inputs. Each is
synchronized inside the macro, so both assertion and release take effect two
clock cycles after the pin changes. The clocks must run while a reset is
asserted, and each reset pulse must last at least four cycles of its clock.
Either reset may be applied alone. The table keeps its contents through both,
and can be loaded while ``rst_n`` is held low. After ``rst_n`` rises the block
waits for the next frame start.

6. Streams, latency and throughput
==================================

The streams have no back-pressure. The scaler must take one beat a cycle, and
the DMA and tone mapper must keep the pixel and reference streams in step and
keep the stripe gap given in the interface specification.

The first output beat of row ``n-5`` leaves 56 ``clk`` cycles after the first
input beat of line ``n``, whatever the blanking before the line. The block
takes one pixel a cycle, 1.125 Gpixel/s at 889 ps, against the 1.095 Gpixel/s
that 3840x2160 at 120 frames/s needs in stripes of 192 columns. Each stripe
adds five flush lines and at least 1,017 cycles before the next stripe may
start.

7. Table load
=============

The noise-variance table has 256 entries of 32 bits at AXI4-Lite offsets
0x400 to 0x7FC, and its contents are undefined after power-up. It is to be
loaded between frames, with 256 single writes, since a write during a stripe
takes effect at a pixel that depends on the write's cycle. A table access
waits for a cycle in which the blend does not read the table, so during a
stripe it can wait until the end of the flush. The bench's cases allow each
access between frames 32 ``clk`` cycles, and every run met that, so the whole
table loads within 8,192 ``clk`` cycles (7.3 us).

8. Scan
=======

8.1 Chains
----------

The flow replaces 15,501 flops by scan flops and stitches them by location
into eight chains, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``. The
table below gives each chain (``flow/scan_stitch.tcl``, report
``chains.txt``).

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
     - Clocks
   * - 0 to 4
     - ``scan_in[0]`` to ``scan_in[4]``
     - ``scan_out[0]`` to ``scan_out[4]``
     - 1,938 each
     - ``clk``
   * - 5, 6
     - ``scan_in[5]``, ``scan_in[6]``
     - ``scan_out[5]``, ``scan_out[6]``
     - 1,937 each
     - ``clk``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,937
     - ``clk``, then ``axil_clk``

Chain 7 ends with the 121 ``axil_clk`` scan flops, after the lockup latch
``scan_lockup_7`` (``DLLx1_ASAP7_75t_R``), which holds the last ``clk`` flop's
data for half a cycle so that the first ``axil_clk`` flop takes it safely
whatever the skew between the trees. The chains are balanced to within one
flop, so 1,938 shift cycles load or unload every chain.

8.2 Shift protocol
------------------

The tester holds ``scan_mode`` and ``scan_en`` at 1 for the whole shift, and
holds ``rst_n`` and ``axil_rst_n`` high (inactive), because ``scan_mode``
takes the reset synchronizers out of the path and the resets then reach the
logic directly. The SoC must bypass its divider, so that ``axil_clk`` equals
``clk``, and both clocks shift at up to 100 MHz. Every clock gate is open
through its test enable while ``scan_en`` is 1. Data enters on ``scan_in``
on the rising edge of ``clk`` and leaves on ``scan_out`` from the rising
edge. The scan flops (``SDFHx1``) have only an inverted output, so a chain
inverts at each flop. The own check ``scan_shift`` shifts a pattern through
every chain of the final netlist and accounts for the inversions.

8.3 Not covered
---------------

Capture was not timed at speed. The shift mode is signed off at 100 MHz and
the functional mode at 889 ps with ``scan_en`` low. No ATPG patterns and no
fault coverage are delivered. The SRAMs are not on any chain and have no
built-in self-test.

9. Power
========

On the bench's sustained workload the macro drew 59.9 mW at 889 ps at the
typical corner, from the final netlist with its parasitics. This figure is
an estimate, since the SRAMs' power comes from the limits' fixed figure per
SRAM and not from a characterized view.

10. Estimates from the SRAM views
=================================

The SRAMs have typical-only Liberty views and no layout. Every figure that
rests on them is an estimate:

* every setup and hold slack at an SRAM pin, and every path through an SRAM,
  in both Liberty views and in the SDC's timing (the SRAMs carry 10% of
  derate in place of a corner),
* the hold margin at the SRAM inputs,
* the power of section 9 and the IR drop of section 2.3.

11. Engineering changes
=======================

The flow's ECO stage (``flow/eco.tcl``) works on the routed and extracted
database. It swaps threshold-voltage flavours for timing, which keeps each
cell's footprint, pins and wires, so a swap needs only a new GDS. With
``ECO_ROUTE`` set to 1 it also adds and resizes buffers by repair and
routes the change. A routed ECO is then applied in these steps:

1. read the final database and both SPEF files, one for each corner, and
   remove the filler cells,
2. open an incremental global route and make the change (repair, or cells
   placed by script), then legalize with every unchanged cell locked, so
   that only new and resized cells move,
3. remove the wires of every net that touches a new, resized or moved cell,
   close the incremental global route, and clear the route guides of every
   net whose wires stand, so that the router takes up only the changed nets,
4. run the detailed router for at most ``ECO_ROUTE_ITERATIONS`` passes,
   check antennas, place filler again and connect the supplies,
5. extract, time, and stream a new GDS (``make final``), then run sign-off.

If the router leaves a marker or an antenna violation, the stage keeps the
database of the swaps alone. The routed ECO is not yet in use. On the routed
database of run ``port_hold`` its first pass grew to 1,112 markers and it
was stopped (run ``eco_route``), so ``ECO_ROUTE`` is 0 and the release
carries the swaps alone. A metal-only change after the release therefore
needs this step to converge first.
