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
Every figure below comes from the build of release 1.2 (run ``release_1_2``).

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

The places along each edge are set by the flow's pin placer from the
netlist, so they can move from one release to the next (180 of the 199 pins
moved, by up to 26.5 um, from release 1.1 to 1.2). The LEF of the release
gives them. Every port other than ``clk`` and ``axil_clk`` meets a
``BUFx2_ASAP7_75t_L`` of its own just inside the pin. The clock pins drive the roots of the trees.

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
     - 386.8
     - 229.2
   * - ``axil_clk``
     - 401.4
     - 234.0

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
     - 169.8
     - 33.8
     - 297.4
     - 15.0
   * - ``axil_clk`` to ``clk``
     - 254.6
     - 64.7
     - 361.0
     - 22.2

The FF hold slacks bound the skew between the pins. ``axil_clk`` may
reach its pin at most 15.0 ps after ``clk``, and ``clk`` at most 22.2 ps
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
the reference out as the clock pin of one fixed register of each clock
through ``-reference_pin``: ``u_blend.dividend_chroma[7]_reg/CLK`` for
``clk`` and ``u_axil.axil_rdata[12]_reg/CLK`` for ``axil_clk``, in both
modes. The hand-off stops if either lies more than 4 ps from the registers'
mean arrival at SS or FF. The table below gives the reference registers'
arrivals from the clock pins, with the 5% derates, in functional mode. In
shift mode the registers' means lie up to 3.95 ps from them.

.. list-table:: Arrival at the reference registers, functional mode (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers' mean
     - Early
     - Middle
     - Late
   * - ``clk``
     - SS
     - 386.8
     - 361.2
     - 386.9
     - 412.7
   * - ``clk``
     - FF
     - 229.2
     - 216.9
     - 231.9
     - 246.8
   * - ``axil_clk``
     - SS
     - 401.4
     - 375.4
     - 400.5
     - 425.6
   * - ``axil_clk``
     - FF
     - 234.0
     - 221.0
     - 235.3
     - 249.5

The SDC needs no other file, and reads in OpenSTA with the netlist and
either SPEF.

4.2 Budgets at the pins
-----------------------

The Liberty views carry the insertion delay in their arcs, so at the SoC
level each budget counts from the clock edge at the macro pin and moves by
the reference register's arrival. A late input moves by the late arrival and
an early one by the early arrival. An output's capture moves back by the
late arrival for setup and by the early arrival for hold, as OpenSTA times
the block's own ``-reference_pin`` budgets. The table below gives the moved
budgets as SDC external delays against the clock at the pin.

.. list-table:: External delays at the pins, functional mode (ps)
   :header-rows: 1

   * - Ports
     - Delay
     - SS
     - FF
   * - ``pix_*``
     - input, max / min
     - 767.7 / 361.2
     - 601.8 / 216.9
   * - ``ref_*``
     - input, max / min
     - 857.7 / 361.2
     - 691.8 / 216.9
   * - ``axil_*`` inputs
     - input, max / min
     - 1,315.6 / 375.4
     - 1,139.5 / 221.0
   * - ``scan_in*``
     - input, max / min
     - 812.7 / 361.2
     - 646.8 / 216.9
   * - ``out_*``, ``scan_out*``
     - output, max / min
     - -12.7 / -361.2
     - 153.2 / -216.9
   * - ``axil_*`` outputs
     - output, max / min
     - 464.4 / -375.4
     - 640.5 / -221.0

4.3 Liberty views against the block
-----------------------------------

The Liberty views are written by ``flow/liberty_view.tcl``, one corner a
session. It keeps the cell, pins and buses that ``write_timing_model`` gives
and fills every table from the block's own timing with the hand-off SDC's
5% derates: each input's setup and hold constraint against its clock pin
over the input slew, and each output's clock-to-output delay and transition
over the load, with a late arc set for setup and an early one for hold. The
early set carries ``sdf_cond : "early"``, because OpenSTA keeps only one of
two timing groups that are otherwise alike. Every table gives up 0.2 ps, so
that interpolation between its points never gives more slack than the
block.

A wrapper that drives every port with these budgets was timed in OpenSTA on
each Liberty view, and the block's own netlist with its SPEF and the
hand-off SDC was timed alike. The table below gives the worst port slack of
each port group on the release 1.2 views. The own check ``readback_liberty``
fails if any pair is more than 5 ps apart, or if any single port gets more
than 0.5 ps more slack on the view than in the block.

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
     - 217.5
     - 217.3
     - 98.8
     - 98.7
   * - SS
     - ``ref``
     - 130.3
     - 130.1
     - 99.5
     - 99.3
   * - SS
     - ``axil_in``
     - 464.9
     - 464.7
     - 79.2
     - 79.0
   * - SS
     - ``scan_in``
     - 198.7
     - 198.5
     - 64.1
     - 63.9
   * - SS
     - ``out``
     - 316.9
     - 316.8
     - 98.8
     - 98.6
   * - SS
     - ``axil_out``
     - 593.2
     - 593.0
     - 94.1
     - 93.9
   * - SS
     - ``scan_out``
     - 169.8
     - 169.6
     - 104.4
     - 104.2
   * - FF
     - ``pix``
     - 356.2
     - 356.0
     - 39.6
     - 39.4
   * - FF
     - ``ref``
     - 267.1
     - 266.9
     - 40.5
     - 40.3
   * - FF
     - ``axil_in``
     - 653.4
     - 653.2
     - 37.5
     - 37.3
   * - FF
     - ``scan_in``
     - 298.8
     - 298.6
     - 36.4
     - 36.2
   * - FF
     - ``out``
     - 389.0
     - 388.8
     - 48.0
     - 47.8
   * - FF
     - ``axil_out``
     - 727.9
     - 727.7
     - 45.2
     - 45.0
   * - FF
     - ``scan_out``
     - 289.2
     - 289.0
     - 52.0
     - 51.8

Every one of the 740 single-port slacks on the views lies 0.11 to 0.28 ps
under the block's, so the SoC needs no margin of its own at the macro's
ports beyond its usual uncertainty. The macro instance must not be derated
again, since the views' tables already carry the block's 5% derates. The
clocks must be propagated at the macro pins, because with ideal clocks
OpenSTA takes the views' clock-tree latency (``min_clock_tree_path`` and
``max_clock_tree_path``) out of every check. The resets ``rst_n`` and
``axil_rst_n`` are constrained in the block with
``set_max_delay -ignore_clock_latency``, and their arcs in the views count
from the clock edge alone. The read-back does not time them.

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

The flow replaces 15,511 flops by scan flops and stitches them by location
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
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - 1,939 each
     - ``clk``
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,938
     - ``clk``, then ``axil_clk``

Chain 7 ends with the 121 ``axil_clk`` scan flops, after the lockup latch
``scan_lockup_7`` (``DLLx1_ASAP7_75t_R``), which holds the last ``clk`` flop's
data for half a cycle so that the first ``axil_clk`` flop takes it safely
whatever the skew between the trees. The chains are balanced to within one
flop, so 1,939 shift cycles load or unload every chain.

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

On the bench's sustained workload the macro drew 59.7 mW at 889 ps at the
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

The flow's ECO stage (``flow/eco.tcl`` and ``flow/eco_route.tcl``) works on
the routed and extracted database. It first swaps threshold-voltage flavours
for hold, which keeps each cell's footprint, pins and wires. What the swaps
leave short of the stage's margins is repaired with buffers in these steps:

1. read the routed database and its extracted SPEF for each corner,
2. open an incremental global route, repair hold to ``ECO_HOLD_MARGIN_PS``
   (13 ps) and the SRAM inputs to ``ECO_SRAM_HOLD_PS`` (23 ps), read the
   extracted parasitics again and give every endpoint still short of its
   margin a buffer next to its pin, then legalize with every start cell
   locked, so that only the new cells move,
3. remove the wires of every net that touches a new or changed cell and
   close the incremental global route,
4. with ``ECO_REROUTE_ALL`` set to 1, remove the wires of every other
   signal net too and keep every net's route guides,
5. run the detailed router in a session of its own for at most
   ``ECO_ROUTE_ITERATIONS`` passes, check antennas, place filler cells and
   connect the supplies,
6. extract, time, and stream a new GDS (``make final``), then run sign-off,
   whose ``frozen`` check compares the result with the routed database.

Release 1.2 was made this way, with 72 flavour swaps and 20 buffers (7
from the resizer, 12 at SRAM inputs and 1 from the extracted check), and
its router converged in five passes to no marker. A router run that kept
the standing wires and routed only the changed nets stalled in its third
pass with about 700 spacing markers on M1 and M2 in standing wires (run
``release_1_1``), so the flow routes every signal net again from its
guides. The router reads the same markers on the routed database with no
change, nearly all between a supply rail and a clock net that carries the
tree's non-default rule. Placement, logic, pins and clock trees stay as
they were, and the wires move.
