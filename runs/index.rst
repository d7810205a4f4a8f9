.. ============================================================================
.. index.rst : table of flow runs
.. ============================================================================

Runs
====

Each row is one run of the flow that decided something. Setup figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derate and 27 ps uncertainty, hold
at the fast corner with 8 ps. Before clock tree synthesis the clocks are ideal
and wires are estimated from placement. Area is standard-cell area without
macros, fill and taps.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``size``: first synthesis at R = 6 and R = 4
     - ``1f07de8``
     - synthesis
     - 88,011 / 71,745
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``place_r4``: placement at R = 4
     - ``045c2bb``
     - detailed placement
     - 65,321
     - -0.3
     - -0.3
     - -0.2
     - not run
     - not run
     - 10,923
   * - ``cts_route``: clock trees and global routing
     - see record
     - global route; detailed routing unfinished (19,294 markers after its first pass)
     - 83,550
     - -2.5
     - -8.0
     - 2.6
     - 0
     - not run
     - 12,544
   * - ``route_adjust``: layer adjustments and gated clock branches
     - ``84b0bef`` database, settings of ``cb9ceb3``
     - global route (four adjustment sets); first detailed-route pass (14,536 markers), then stopped
     - 83,626
     - -3.8
     - -10.0
     - 4.5
     - 0
     - not finished
     - 12,550
   * - ``full_pass``: clock trees, routing, ECO, GDS, full sign-off
     - ``f08a487`` (flow); see record
     - GDS and two whole sign-off runs (SIGNOFF FAIL; see record)
     - 82,553
     - 17.2
     - 0.0
     - 2.75
     - 0
     - 0 router markers; deck results in the record
     - 12,473
   * - ``rebuild``: whole flow from an empty build folder, full sign-off
     - ``437bc16`` to ``62f9d09``; see record
     - GDS, hand-off views and a whole sign-off run (SIGNOFF FAIL: one hold endpoint)
     - 82,109
     - 10.6
     - 0.0
     - -7.7
     - 0
     - 0 router markers; drc 3 of 3, lvs 7 of 7
     - 12,454
   * - ``port_hold``: input hold margin at global route, whole flow from an empty build folder, full sign-off
     - ``ef940d7``
     - GDS, hand-off views and whole sign-off runs (see record)
     - 82,224
     - 11.4
     - 0.0
     - 2.4
     - 0
     - 0 router markers; drc 3 of 3, lvs 7 of 7
     - 12,462
   * - ``eco_route``: routed hold ECO on the database of run ``port_hold``
     - ``07fb1f6`` scripts on the ``ef940d7`` database
     - ECO repair before routing; router stopped in its first pass
     - 82,426
     - 11.4
     - 0.0
     - 12.0 (before routing)
     - 
     - 1,112 router markers at 60% of the first pass
     - 
   * - ``gate_aim``: aimed gated groups, hold margins at global route, whole flow from an empty build folder, full sign-off
     - ``c52d52e`` (see record)
     - GDS, hand-off views and a whole sign-off run (SIGNOFF PASS; own checks ``clock_tree`` and ``hold_margin`` fail)
     - 84,584
     - 18.5
     - 0.0
     - 5.8
     - 0
     - 0 router markers; drc 3 of 3, lvs 7 of 7
     - 12,635
   * - ``release_1_0``: release 1.0, whole flow from an empty build folder, hand-off views read back, full sign-off and the release run
     - ``d4ba083`` (tag ``v1.0``; see record)
     - GDS, hand-off views, a whole sign-off run and ``--release`` (SIGNOFF PASS in both; own checks ``clock_tree``, ``hold_margin`` and ``readback_liberty`` fail)
     - 84,584
     - 18.3
     - 0.0
     - 5.8
     - 0
     - 0 router markers; drc 3 of 3, lvs 7 of 7
     - 12,635
   * - ``determinism``: the tree stage three times from one placed database, with and without address-space randomization
     - ``2278507``
     - clock trees (identical databases with randomization off, one mirrored cell fewer with it on)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1_1``: release 1.1, routed hold ECO on the routed database, Liberty views from the block's timing, full sign-off and the release run
     - ``f9b0024`` (see record)
     - GDS, hand-off views, a whole sign-off run and ``--release`` (SIGNOFF PASS with ``frozen``; own check ``clock_tree`` fails)
     - 84,632
     - 18.4
     - 0.0
     - 12.1
     - 0
     - 0 router markers after the ECO's route; drc 3 of 3, lvs 7 of 7
     - 12,639
   * - ``release_1_2``: release 1.2, RTL repairs, new layout from an empty build folder, hold ECO with an extracted check, full sign-off
     - ``b6cbfb5`` (see record)
     - GDS, hand-off views, a whole sign-off run and ``--release`` (SIGNOFF PASS in both, with ``frozen``; own check ``clock_tree`` fails)
     - 84,036
     - 16.9
     - 0.0
     - 12.2
     - 0
     - 0 router markers after the ECO's route; drc 3 of 3, lvs 7 of 7
     - 12,597
