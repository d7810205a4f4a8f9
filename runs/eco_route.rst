.. ============================================================================
.. eco_route.rst : routed hold ECO on the database of run port_hold
.. ============================================================================

Routed hold ECO on a routed database
====================================

The ECO stage (``flow/eco.tcl``) was run on the routed database of run
``port_hold`` (commit ``ef940d7``) with the scripts of commit ``07fb1f6``
and ``ECO_ROUTE`` 1, on 6 threads, in a build folder of its own. The change
was a real one: the hold margins of specification 8.5, 12 ps at every
endpoint and 20 ps at the SRAM inputs, on the extracted database, where run
``port_hold`` had left +2.4 ps at the fast corner at
``u_cur_buffer.u_cur1.u_macro/wd_in[2]``. The run was stopped during the
router's first pass, so the stage wrote no database and no sign-off ran on
it. The record has no layout picture for the same reason: the layout is that
of run ``port_hold`` (``port_hold_layout.png``).

Cause
-----

On the routed database of run ``rebuild`` the ECO's router took up every
net, since every net kept its route guides, and did not converge (727, 700
and 699 markers after three passes). Here the nets whose wires stand lose
their guides before the router starts, so that only the nets without wires
are routed.

Trial
-----

Three faults of the stage showed first and were fixed before this trial
(commit ``07fb1f6``). The threshold-voltage swaps for hold also swapped clock
tree buffers, the root buffer among them, which moves every register's
clock. They crashed the timer by reading path objects after a swap. And
each swap was judged on the whole design's worst setup slack, so that two
swaps took several minutes. The swaps now leave cells that drive a clock
net alone, read each round's paths into names first, judge setup at the
swapped cell's outputs, and stop after ``ECO_SWAP_LIMIT_S`` (900 s).

The trial's figures follow. The swaps took 15 minutes, the pin access of the
router 13 minutes.

.. code-block:: text

   eco: 0 swaps for setup, 148 for hold; setup WNS -1119.1 ps, hold WNS 7.3 ps
   eco: setup WNS 11.4 ps after threshold-voltage swaps
   [INFO RSZ-0046] Found 154 endpoints with hold violations.
       final |       0 |       0 |            0 |    +0.1% |  12.001 |   0.000 | u_mv_store.flag_select[42]_reg/SI
   eco: 58 buffers at SRAM inputs, 0 inputs left short of 20 ps
   eco: 0 threshold-voltage swaps kept their places; 745 new, resized or moved cells, 0 removed, wires of 0 nets removed
   eco: route guides cleared on 80272 nets whose wires stand
   eco: 1279 nets to route
   [INFO DRT-0267] cpu time = 01:18:14, elapsed time = 00:13:07, memory = 3396.41 (MB), peak = 3432.02 (MB)
   [INFO DRT-0157] Number of guides:     10866
       Completing 20% with 0 violations.
       Completing 30% with 683 violations.
       Completing 50% with 683 violations.
       Completing 60% with 1112 violations.

The setup figure after the swaps (-1,119 ps) is the timer's, not the
design's. A swapped cell's nets lose their extracted parasitics in the timer,
and the repair with routing read +11.4 ps on the same cells. The stage now
reads the extracted parasitics again after the swaps.

The router read 10,866 guides instead of 766,565 and stayed at 4.2 GB
instead of 30 GB, so it no longer took up every net. Its first pass still
covers the whole die, at about 10% of it every four minutes on 6 threads,
and markers appeared in one band of it and grew. The SRAM-input buffers of
this trial were legalized together with every other cell, which moved 745
cells by up to 4.9 um under standing wires. The flow now leaves them where
they are put and legalizes only new cells (``pad_sram_inputs`` with
``legalize`` 0), but this was not tried again.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run ``port_hold``
     - After the swaps
     - After the repair, before routing
   * - hold WNS, fast corner (ps)
     - +2.4
     - +7.3
     - +12.0
   * - SRAM inputs under 20 ps of hold
     - not counted
     - 56
     - 0
   * - router guides
     - 767,777 (full route)
     - 
     - 10,866
   * - router markers
     - 0
     - 
     - 1,112 at 60% of the first pass, stopped

Outcome
-------

The routed ECO does not converge yet, so ``ECO_ROUTE`` is 0 again (commit
``cfe8eba``) and the hold margins are given at global route instead
(``ROUTE_HOLD_MARGIN_PS`` 16 ps, ``SRAM_ROUTE_HOLD_PS`` 26 ps). The cause of
the markers was not isolated. The router's report is written only at the end
of a run, and this one was stopped. With ``ECO_ROUTE`` 1 the stage now writes
a report after each pass, stops after ``ECO_ROUTE_ITERATIONS`` passes, and
falls back to the database of the swaps alone if markers are left.
