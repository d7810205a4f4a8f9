.. ============================================================================
.. gate_aim.rst : whole flow with aimed gated groups and hold margins
.. ============================================================================

Aimed gated groups and hold margins
===================================

This run built every stage from an empty build folder with ``make signoff
SIGNOFF_ARGS=--record`` and then ran the whole sign-off and the project's own
checks. It started at commit ``07fb1f6``. The make process was started again
twice at a stage boundary, because make reads the settings once and later
commits had added settings. The first restart came after detailed placement,
at commit ``2b98d8e``, and the second after routing, at commit ``c52d52e``.
The stages before each restart have the same input files and settings at
the later commits, which the content stamps of ``flow/flow.mk`` confirmed by
not running them again, so the run equals one at commit ``c52d52e``.
Stages ran on 8 threads, routing and the ECO on 12.

Cause
-----

Run ``port_hold`` left two items open. Its ``clk`` tree spread over 35.9 ps
at typical against the 30 ps of specification 8.4, and its hold slack at FF
was +2.4 ps at an SRAM data input against the 10 and 20 ps of specification
8.5.

The tree was measured by gate group with ``scripts/clock_groups.tcl`` at
the tree stage (placement estimate), after a global route of the tree
database and on the extracted final database, all at the slow corner with
the SDC's derates (``scripts/clock_groups.py``):

.. list-table:: Run port_hold, group means against the free registers (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Tree stage
     - Global route
     - Routed
   * - search array gate
     - 4,213
     - -4.7
     - +0.1
     - -1.6
   * - reference window gate
     - 3,260
     - +11.9
     - +21.3
     - +20.7
   * - two gates of 160 registers
     - 160 each
     - -0.9, -1.1
     - +10.2, +7.2
     - +15.5, +16.0
   * - all gated groups
     - 
     - -13.7 to +21.8
     - -9.9 to +29.5
     - -6.4 to +30.4

The tree stage balanced each gated group to the free registers' mean on
the placement estimate. Routing then moved the small gated groups 12 to
20 ps later against the free registers, and the two largest 2 and 8 ps
later. The reference window's group had also been given one delay buffer
for a gap that rounded to it, so it came 21 ps late. Within the three
largest groups the registers spread over 20 to 29 ps once routed.

Attempts on the tree
--------------------

Three attempts were made, each judged on the placement of run ``port_hold``
before any routing.

1. Leaves padded to the latest sink at the tree stage, with a clock buffer of
   its own for each SRAM. On the placement estimate the SRAM buffers put
   their pins 46 ps after the registers, so the padding step added 1,603
   delay buffers. The estimate that the step trusted is the one that
   misjudges the groups, so this was dropped.
2. Balance at global route on global-route parasitics, which held the three
   largest groups within 1 ps of their routed offsets. Gates of late groups
   moved up one level and branches padded towards the latest register. Moving
   108 gates took the spread at global route from 46.1 to 96.9 ps, and the
   padding of whole branches from 46.1 to 40.7 ps in its first round and
   back to 43.2 ps after two more, since a delay buffer (about 22 ps) is too
   coarse for branches that spread over 25 ps. A second incremental global
   route also left the resizer's parasitics in an inconsistent state
   (EST-0104). Dropped.
3. Gated groups aimed ahead of the free registers by their drift at the tree
   stage (``flow/cts.tcl``). Its trials were judged after a global route of
   the tree database, with every register moved by the change it had from
   global route to the routed layout in run ``port_hold``
   (``scripts/clock_groups.py --drift``). Moving the eight late gates of 8
   registers up one level and rounding delay buffers down gave 40.2 ps. A
   faster gate for every small group later than its aim pulled the late
   groups in but left early ones 35 ps ahead (53.6 ps), since buffers were
   still rounded down. This run carries the last form: groups of up to 1,000
   registers aim 13 ps ahead of the free registers, larger ones 5 ps, late
   groups get an LVT ``ICGx2``, and delay buffers are rounded to the aim. For
   its tree the estimate gave registers from 375.5 to 414.8 ps at the slow
   corner (39.3 ps against 45.2 ps in run ``port_hold``) and SRAM clock pins
   up to 422.0 ps.

Hold margins
------------

Hold is repaired at global route to 16 ps at every endpoint and to 26 ps at
the SRAM inputs, the margins of specification 8.5 plus the drift from
global route to extraction, and the ECO stage swaps threshold-voltage
flavours towards 12 ps. The routed ECO stays off (run ``eco_route``).

Stages
------

.. list-table:: Stage times (``make signoff`` logs)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 145
   * - floorplan
     - 32
   * - power grid
     - 109
   * - global placement
     - 863
   * - detailed placement
     - 653
   * - clock trees
     - 850
   * - routing (global, repair, detailed, antennas)
     - 8,567
   * - ECO
     - 413
   * - final
     - 255
   * - hand-off views (slow, fast)
     - 95, 82

The machine was shared during global placement and part of routing (a CI
run from a clean clone and the diagnostic runs of ``scripts/clock_groups.tcl``),
so the stage times are not comparable with run ``port_hold``.

The tree stage gave 72 gates the faster ``ICGx2_ASAP7_75t_L``, moved none
up, and padded early groups with 33 delay buffers, leaving the gated group
means from 393.4 to 428.6 ps at the slow corner on the placement estimate,
against 417.8 ps for the free registers.

.. list-table:: Timing through the stages (flow's view: 5% derate, uncertainty of the specification)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Setup TNS slow (ps)
     - Hold WNS fast (ps)
     - Cells
     - SLVT
   * - clock trees, after repair
     - -8.7
     - -40.1
     - -10.8
     - 82,319
     - 2.6%
   * - global route, before repair
     - -35.2
     - -1,253.0
     - -12.3
     - 82,319
     - 2.6%
   * - global route, after repair
     - -18.1
     - -525.6
     - +10.9
     - 84,584
     - 3.6%
   * - extracted, before the ECO's swaps
     - +18.5
     - 0.0
     - +3.4
     - 84,584
     - 3.6%
   * - final, extracted
     - +18.5
     - 0.0
     - +5.8
     - 84,584
     - 3.6%

The hold repair at global route, now to 16 ps, added 1,838 buffers (371 in
run ``port_hold``), the input round 160 more, and the SRAM inputs 239:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1838 hold buffers.
   route: hold round 0, hold TNS 0.0 ps
   [INFO RSZ-0032] Inserted 160 hold buffers.
   route: 160 hold buffers for 119 inputs at 20 ps more margin
   sram hold: round 0, 203 inputs under 26.0 ps, 1 of them without setup room
   sram hold: round 3, 1 inputs under 26.0 ps, 1 of them without setup room
   route: 239 buffers at SRAM inputs for 26 ps of hold, 1 inputs left short

The resizer did not reach its 16 ps margin everywhere (+10.9 ps after
repair), and the worst hold slack read +3.4 ps once extracted. Global routing had no overflow (535,253 um). Detailed routing
converged to no marker in five passes on 12 threads, in 1 h 51 min (30.5 GB
at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13668.
   [INFO DRT-0199]   Number of violations = 973.
   [INFO DRT-0199]   Number of violations = 471.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 410825 um.
   Total number of vias = 723261.
   [INFO ANT-0002] Found 0 net violations.

The ECO stage, with the routed repair off, swapped 59 cells to slower
flavours for hold within its 900 s and stopped short of its 12 ps:

.. code-block:: text

   eco: 0 swaps for setup, 59 for hold; setup WNS 18.5 ps, hold WNS 5.8 ps
   eco: WARNING setup WNS 18.5 ps, hold WNS 5.8 ps left after the flavour swaps; ECO_ROUTE is 0, so the routing stands

The final stage wrote the database, DEF, netlist, GDS and SPEF; the flow's
GDS check counted 436,843 cell instances and 775,365 via instances (723,261
technology vias). 84,584 cells, 12,635.3 um2 of cells, 61.0% utilization,
3.6% SLVT.

.. image:: gate_aim_layout.png

The picture shows the cells (no wires or filler): SRAMs in grey along the
south edge with their pin channels in yellow, clock and repair buffers in
orange.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/tnr.toml
-j 8 --record`` (all groups, both modes, SS, TT and FF, about 33 minutes)
and passed, the die-area goal of the locked limits included:

.. code-block:: text

   PASS  lock, size, structure, placement, design, bench, coverage, grid,
         equiv (6 of 6), lvs (7 of 7), parasitics, electrical (19 of 19),
         slack (36 of 36), corners, crossings, macros, power, exceptions,
         constrained, clocks (16 of 16), sdc, gatesim (16 of 16), ir,
         routing (5 of 5), drc (3 of 3), mutants, rtl (7 of 7), goals (2 of 2)
   N/A   rebuilt, frozen, antenna (no antenna rules in the kit), levels,
         faults, record (15 figures written to runs/signoff.csv)
   figures: die_area_um2=28742 cell_area_um2=12635 wire_length_um=4.1083e+05
            power_mw=59.872 setup_slack_ns=0.018465 hold_slack_ns=0.005758
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after (sign-off and own checks on the final database)
   :header-rows: 1

   * - Figure
     - Run ``port_hold``
     - Run ``gate_aim``
   * - setup slack SS / TT / FF (ps)
     - +11.4 / +235 / +279
     - +18.5 / +218 / +267
   * - hold slack SS / TT / FF (ps)
     - +20.6 / +12.3 / +2.4
     - +26.1 / +16.1 / +5.8
   * - hold at the SRAM inputs, FF (own check, ps)
     - +2.4
     - +16.6
   * - ``clk`` skew at typical (own check, ps)
     - 35.9
     - 36.0
   * - registers' spread at slow with derates (``clock_groups``, ps)
     - 45.2
     - 39.3
   * - trees' means apart, typical / slow (ps)
     - 13.5 / 18.5
     - 20.4 / 28.5
   * - port skew at SS (sign-off, ps)
     - 23.8
     - 14.3
   * - cells, utilization
     - 82,224, 60.4%
     - 84,584, 61.0%
   * - power (estimate, mW)
     - 59.7
     - 59.9
   * - IR drop (estimate)
     - 1.58%
     - 1.58%

Own checks
----------

.. code-block:: text

   own-check scan_shift: PASS 8 chains, 15501 flops, 64 bits out of each after its length  [142 s]
   own-check xprop: PASS 10 control outputs known in all 204 cycles from cycle 4  [16 s]
   own-check clock_tree: FAIL clk skew 36.0 ps over 30 (skew clk 36.0 ps, axil_clk 6.7 ps, insertion 297.8 / 318.2 ps at typical, utilization 60.6%)  [121 s]
   own-check hold_margin: FAIL func all 5.8 ps under 10; func sram 16.6 ps under 20; shift sram 16.6 ps under 20 (hold at FF: func 5.8 ps, SRAM inputs 16.6 ps; shift 11.4 ps, SRAM inputs 16.6 ps)  [150 s]
   own-check slvt_share: PASS 3.6% SLVT (3007 of 84584 cells, limit 28%)  [1 s]
   own-check port_latency: PASS port latency 56 cycles (specified 56), current read to output 23 (bound 25)  [25 s]
   4 passed, 2 failed

The clock tree misses its 30 ps. On the routed layout, at the slow corner
with derates (``scripts/clock_groups.py``), the registers run from 379.6 to
418.9 ps and the SRAM clock pins up to 423.1 ps. The earliest registers sit
behind the small gates that got the faster clock gate (11 to 16 ps before
the free registers, the gate gained more once routed than on the placement
estimate), the latest behind the ``u_mv_store`` gates of 8 registers (21 ps
after them, the same as before) and at the SRAM clock pins, which hang on
the nearest register leaf. Inside the three largest groups the registers
spread over 19 to 29 ps. The axil_clk root padding was set on the placement
estimate, and its mean is 20.4 ps after ``clk`` at typical once routed.

Hold at FF misses its 10 ps by 4.2 ps at one endpoint in func mode, and the
SRAM inputs miss their 20 ps by 3.4 ps. The own check reads +11.4 ps in
shift mode where sign-off reads +5.8 ps in both modes; the cause of the
difference was not found, and only the func-mode figure, which equals
sign-off's, is relied on.

Open after this run
-------------------

* Own check ``clock_tree``: 36.0 ps at typical against 30 ps, after three
  attempts (listed in ``signoff/pending`` with its cause).
* Own check ``hold_margin``: +5.8 ps at FF against 10 ps, +16.6 ps at the
  SRAM inputs against 20 ps (listed in ``signoff/pending``). A routed ECO
  would give it, and does not converge yet (run ``eco_route``).
