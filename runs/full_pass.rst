.. ============================================================================
.. full_pass.rst : clock trees, routing, ECO, GDS and the first full sign-off
.. ============================================================================

First full pass
===============

This run took the placed database of the run ``place_r4`` (unchanged since:
the stages up to detailed placement have the same inputs) through the clock
trees of commit ``744384c``, routing, the ECO stage, the final stage and a
whole sign-off run, by ``make signoff SIGNOFF_ARGS=--record`` with the flow
of commit ``f0ab713``. Stages ran on 8 threads, routing and the ECO on 12.

How the run was assembled
-------------------------

The route stage of commit ``744384c`` routed cleanly and then stopped at its
filler step (``DPL-0050``: no SLVT filler in the list). Its database after
detailed routing had been saved. Commit ``f0ab713`` moved the filler to the
ECO stage, with fillers of every threshold voltage, and dropped the route
summary's wire-length sum (``dbWire getLength`` returns no number in this
OpenROAD release); the routing part of ``flow/route.tcl`` is unchanged. The
rest of the new ``route.tcl`` (antenna check, marker summary, ``write_db``)
was then run on the saved database, and the route stage's content stamp was
set to the new inputs, so that ``make`` took that database as the stage's
result instead of routing again for two hours. Every later stage ran under
``make``.

A rebuild in a clean clone of commit ``744384c`` (``make cts``) gave
byte-identical ``synth.v``, ``floorplan.odb``, ``global_place.odb`` and
``place.odb``. Its ``cts.odb`` had identical tree, timing and log figures,
but five cells mirrored the other way (``optimize_mirroring`` on equal
costs), so a rebuild from a clean checkout routes a very slightly different
database. A whole ``make signoff`` from an empty build folder has not been
run.

Clock trees
-----------

From ``build/flow/reports/cts_trees.txt`` (register clock pins, placement
parasitics). The gated groups were padded with 53 delay buffers, and the
``axil_clk`` root with 12.

.. list-table:: Clock trees after CTS
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk``
     - slow
     - 15,387
     - 391.6
     - 408.2
     - 458.2
     - 66.6
   * - ``axil_clk``
     - slow
     - 128
     - 418.8
     - 422.0
     - 428.1
     - 9.3
   * - ``clk``
     - fast
     - 15,387
     - 227.0
     - 240.1
     - 254.0
     - 27.0
   * - ``axil_clk``
     - fast
     - 128
     - 244.4
     - 245.8
     - 247.3
     - 2.9

At the slow corner every flop of ``clk`` lies between 391.6 and 427.0 ps
(35.4 ps); the 458.2 ps maximum is the lockup latch ``scan_lockup_7`` alone,
although it now sits beside its launching flop on a leaf of fanout 5. The
latch is the one sink of the tree that opens on the falling edge, so its
figure is the latency of that edge. The ``axil_clk`` mean is 13.9 ps after
the ``clk`` mean at the slow corner and 5.6 ps at the fast one. The SRAM clock
pins arrive 11 to 26 ps after the ``clk`` mean at the slow corner.

After the tree and the repair that follows it: setup WNS +1.2 ps at the slow
corner, hold WNS -3.0 ps (TNS -11.9 ps) at the fast corner, 82,381 cells.

Global and detailed routing
---------------------------

Global routing with the adjustments of the run ``route_adjust`` had no
overflow; the repair after it added 172 hold buffers.

.. list-table:: Timing through routing (flow's view: 5% derate, uncertainty of the specification)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Setup TNS slow (ps)
     - Hold WNS fast (ps)
     - Cells
   * - global route, after repair
     - -3.8
     - -13.2
     - 5.9
     - 82,553
   * - routed, extracted (before the ECO)
     - 17.2
     - 0.0
     - 3.1
     - 82,553

Detailed routing converged to no marker in five passes on 12 threads, in
1 h 53 min (13 h 19 min of processor time, 30.8 GB at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13850.
   [INFO DRT-0199]   Number of violations = 1057.
   [INFO DRT-0199]   Number of violations = 508.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 388954 um.
   Total wire length on LAYER M2 = 61698 um.
   Total wire length on LAYER M3 = 114613 um.
   Total wire length on LAYER M4 = 104198 um.
   Total wire length on LAYER M5 = 62350 um.
   Total wire length on LAYER M6 = 41946 um.
   Total wire length on LAYER M7 = 4147 um.
   Total number of vias = 703418.
   [INFO ANT-0002] Found 0 net violations.

ECO stage
---------

Timing on the routed and extracted database passed in the flow's view, but
81 ports had no buffer of their own, so the ECO stage of commit ``f0ab713``
ran: ``buffer_ports`` added 12 input and 70 output buffers, hold repair at
the ECO's 5 ps margin added 9 buffers, and the wires of the 91 nets that
touched a new or moved cell were removed. The router then took up every
net again rather than those 91: it read 758,955 guides, assigned tracks to
all of them, and stood at 609,426 markers at half of its first pass after
15 minutes, so the run was stopped.

.. code-block:: text

   eco: 81 ports without a buffer of their own
   [INFO RSZ-0027] Inserted 12 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 70 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 91 new, resized or moved cells, 0 removed, wires of 91 nets removed
   [INFO DRT-0157] Number of guides:     758955
       Completing 50% with 609426 violations.

The port buffers were then switched off (``PORT_BUFFER`` empty), so that the
ECO stage judges timing alone; with nothing failing it passed the routed
database through with its fillers. The unbuffered ports stay open, and port
buffers belong before the clock tree (``buffer_ports`` after global
placement) in the next run.

The ECO stage of commit ``adb58b1`` extracted in the session that wrote its
database, which drops the router's patches, so the first GDS lacked them;
commit ``f08a487`` extracts in a child session (``flow/extract.tcl``), and
the ECO and final stages were run again on the same routed database.

Final stage
-----------

``flow/finish.tcl`` wrote the final database, DEF, netlist, GDS (KLayout,
the platform's layer map and cell GDS; the SRAMs stay empty cells) and SPEF.
The flow's own GDS check counted 440,444 cell instances and 755,522 via
instances, 703,418 of them technology vias. Timing in the flow's view
(extracted): setup WNS +17.2 ps at the slow corner, hold WNS +2.9 ps at the
fast corner, 82,553 cells, 12,473 um2 of cells, 60.4% utilization, 2.2%
SLVT.

.. image:: full_pass_layout.png

The picture shows the cells (no wires or filler): SRAMs in grey along the
south edge with their pin channels in yellow, clock and repair buffers in
orange.

First sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` on the layout with the ECO of commit
``adb58b1`` (patches lost), all groups, both modes, SS, TT and FF, 36 minutes
on 8 jobs:

.. code-block:: text

   PASS  size, design, bench, coverage, equiv, placement, grid, parasitics,
         corners, power, gatesim, exceptions, constrained, clocks, sdc,
         macros, ir, mutants, goals, lock
   FAIL  structure    constant_output axil_bresp[0], axil_rresp[0];
                      unread_input axil_araddr[1:0], axil_awaddr[1:0]
   FAIL  crossings    179 axil_clk/clk crossings with no entry
   FAIL  lvs          gds/wires: 15 database shapes missing from the GDS (M2)
   FAIL  electrical   slew/func/SS, slew/shift/SS: 5 pins up to 0.3256 ns (0.32);
                      port_buffers: 20 ports
   FAIL  slack        hold/shift/SS -101.9 ps, TT -75.9 ps, FF -58.8 ps,
                      all from axil_rst_n and rst_n
   FAIL  drc          M2.S.6 63, M3.S.6 586, V1.M2.EN.2 22,017, V1.S.3 1
   FAIL  rtl          outputs 1 of 64, registers 1,822 of 15,236, macros 56 of 418
   FAIL  routing      Min_Area M2 22,213 and more; "no wire has a patch"
   SIGNOFF FAIL tnr: 20 passed; failed: rtl, structure, crossings, routing,
         drc, lvs, slack, electrical

Figures of that run: setup slack +17.2 ps (SS, func), hold +2.75 ps (FF,
func), IR drop 1.58% (11.1 mV), power 59.7 mW, clock-pin slew 44.7 ps, port
skew 13.7 ps, clk mean arrival 391 ps at SS against 420 ps for ``axil_clk``,
wire 388,954 um, 703,418 vias.

Causes and changes:

* ``structure``: both AXI4-Lite response bits 0 are constant (OKAY or SLVERR
  only) and address bits 1:0 are ignored, as the interface specification
  (section 5) states; listed under ``[[allow]]`` with that reason.
* ``crossings``: ``axil_clk`` is ``clk`` divided by two with a fixed phase
  (specification 4.1); declared with ``related_clocks``.
* ``slack`` in shift mode: the shift SDC timed both reset ports as
  synchronous ``clk`` inputs. They are asynchronous inputs that the tester
  holds while shifting; they now get a one-period bound without hold check,
  as in func mode.
* ``routing``, ``drc``, ``lvs``: the routed database lost the router's
  patches when the ECO stage extracted in its own session (see above).

A separate run, ``signoff run --only structure,crossings,slack`` on the same
layout with these changes, passed all three (structure 7 of 7, crossings 4
of 4, slack 36 of 36).

Second sign-off run
-------------------

``make signoff SIGNOFF_ARGS=--record`` with commit ``f08a487`` (the ECO and
final stages run again on the same routed database), all groups, both modes,
SS, TT and FF, 38 minutes on 8 jobs:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, placement, equiv,
         grid, crossings, lvs (7 of 7), parasitics, slack (36 of 36), corners,
         power, exceptions, constrained, clocks, sdc, ir, routing (5 of 5),
         gatesim (16 of 16), macros, drc (3 of 3), mutants, goals
   FAIL  electrical   slew/func/SS, slew/shift/SS: 5 pins up to 0.3256 ns (0.32);
                      port_buffers: 20 ports meet logic with no buffer
   FAIL  rtl          outputs: axil_awready; registers: 1,822 of 15,236;
                      macros: 56 of 418 SRAM inputs
   N/A   frozen, antenna (no antenna rules in the kit), rebuilt, levels,
         faults, record (figures written to runs/signoff.csv)
   SIGNOFF FAIL tnr (not signed off): 26 passed; failed: rtl, electrical
   figures: setup_slack_ns=0.017162 hold_slack_ns=0.00275 power_mw=59.66
            wire_length_um=3.8895e+05 cell_area_um2=12473 exceptions=8

The DRC deck ran on 58 of the die's 288 windows (the tool's sample); 26,152
markers there lie in 15 rules that the kit's stock blocks break too, which
the tool does not judge. Both remaining failures are listed in
``signoff/pending``. The pending list was rewritten while this run was
starting, so the run's verdict is FAIL rather than OPEN. A separate
``signoff run --only electrical`` on the same layout with the new list gave
OPEN for all three electrical items; the ``rtl`` rows have not been
confirmed by a run of their own (the check takes 38 minutes).

Open after this run
-------------------

* ``electrical``: 20 ports without a buffer of their own, and five pins at
  most 1.8% over the slew limit at SS. Port buffers go in after global
  placement in the next run, and slew repair joins the ECO stage.
* ``rtl``: the proof of the final netlist against the RTL finds differences
  at one output, 1,822 registers and 56 SRAM inputs, while the
  equivalence of the final to the synthesized netlist holds and the bench
  passes on both netlists from random starts (``gatesim``). 415 registers
  of the RTL have no partner in the netlist, so the register matching after
  synthesis merged equal registers is the first suspect; not analysed yet.
* Own check ``clock_tree`` fails (figures in ``signoff/pending``).

The project's own checks that ``make signoff`` runs after sign-off gave the
same verdicts after both runs: ``scan_shift`` PASS (8 chains, 15,508 flops,
64 bits out of each after its length, both clocks at 100 MHz, final
netlist), ``xprop`` PASS (10 control outputs known in all 204 cycles from
cycle 4), ``slvt_share`` PASS (2.2%), ``port_latency`` PASS (56 cycles,
read to output 23), ``clock_tree`` FAIL (clk 206.5 to 265.1 ps at typical,
58.6 ps; clk and ``axil_clk`` means 66.5 ps apart at typical and 89.0 ps at
slow, against sign-off's 29 ps at SS on the same layout).
