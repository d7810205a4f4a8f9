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
