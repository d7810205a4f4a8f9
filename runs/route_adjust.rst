.. ============================================================================
.. route_adjust.rst : global-route layer adjustments and the gated clock branches
.. ============================================================================

Layer adjustments and gated clock branches
==========================================

Two short experiments on the clock-tree database of the run ``cts_route``
(commit ``84b0bef``), each judged before detailed routing, and one partial
detailed route. They set the routing adjustments of commit ``cb9ceb3`` and
the clock-tree changes that followed it.

No picture belongs to this record: the experiments moved no cell, so the
placement is the one drawn in ``cts_route_layout.png`` (run ``cts_route``),
and the layout of the clock-tree change is drawn in ``full_pass_layout.png``.

Global-route layer adjustments
------------------------------

``global_route`` on the same database with four sets of per-layer
adjustments (scratch script on 4 threads, no repair). Demand is in global
routing tracks; timing is at global route before repair, with ``scan_en``
held low.

.. list-table:: Global route demand by layer
   :header-rows: 1

   * - Adjustment M2 / M3 / M4 / M5-M7
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Wire (um)
     - Setup WNS slow (ps)
   * - 0.25 on every layer (run ``cts_route``)
     - 211,327
     - 276,811
     - 129,871
     - 29,384
     - 19,356
     - 824
     - 510,025
     - -28.0
   * - 0.5 / 0.4 / 0.25 / 0.15
     - 167,779
     - 247,216
     - 160,820
     - 60,190
     - 30,406
     - 1,288
     - 510,825
     - not taken
   * - 0.6 / 0.5 / 0.3 / 0.15
     - 137,883
     - 232,274
     - 178,363
     - 77,459
     - 41,615
     - 1,647
     - 512,717
     - -28.6
   * - 0.7 / 0.6 / 0.4 / 0.2, 0.2, 0.1
     - 109,259
     - 195,651
     - 182,019
     - 112,840
     - 66,853
     - 5,667
     - 515,983
     - -29.5

None overflowed. The last set halves the M2 demand and takes a third off
M3 for 1.2% more wire and 1.5 ps of setup, so it became the flow's setting.
With it the route stage repaired the database at global route to -3.8 ps
setup (TNS -10.0 ps) at the slow corner and +4.5 ps hold at the fast corner,
with 720 hold buffers (83,626 cells).

Detailed routing with the new adjustments ran on 12 threads. Its first
pass ended with 14,536 markers in 30 minutes (the run ``cts_route``: 19,294
in 40 minutes on 8 threads, the same processor time):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    152      0    127      0     14      0      3      0
   EOL                  0    406      0     50      0     48      0      5      0      1      0      0
   Metal Spacing       62    260      0    613      0    174      0     53      0      9      0      0
   Recheck              4   3741      0   2554      0    844      0    120      0     13      0      2
   Short                0    783     15    121     10    150      9     66      1     34      1      0
   eolKeepOut           0   3558      0    228      0    278      0     21      0      6      0      0

Shorts on M2 fell from 1,868 to 783 and end-of-line keep-out markers from
4,650 to 3,558; most of what is left lies at cell pins on M2. The run was
stopped after this pass, since the clock tree below changed its input.

Gated clock branches
--------------------

Each register of ``clk`` was grouped by the nearest clock gate above it
(scratch script on the tree database, slow corner, placement parasitics).
Every gated group was within 8 ps, but the group means lay from 364 to
425 ps, against 411 ps for the 4,970 registers on the free tree, whose own
spread was 393 to 425 ps. The latest sink, 438 ps, was the lockup latch
``scan_lockup_7``: it shares a gated branch with the mv_store flops but lies
at the north-east corner, where its chain crosses to the ``axil_clk`` flops.

``flow/cts.tcl`` now puts delay buffers ahead of the clock input of each
gate whose group comes early, as many as the gap to the free tree's mean
needs, in up to three rounds. A trial of this (scratch run on 3 threads,
before the latch change below) added 59 buffers:

.. list-table:: clk tree before and after balancing the gated groups (placement parasitics)
   :header-rows: 1

   * - Tree
     - Slow min / mean / max (ps)
     - Slow skew (ps)
     - Fast skew (ps)
     - Hold buffers
     - Hold after repair, fast (ps)
   * - run ``cts_route``
     - 361.4 / 394.3 / 438.0
     - 76.6
     - 43.2
     - 5,890
     - -18.4 (TNS -953)
   * - gated groups balanced
     - 393.0 / 409.3 / 465.0
     - 72.0
     - 31.8
     - 7,831
     - -5.9 (TNS -14)

With the groups balanced, every flop lay between 393.0 and 426.6 ps at the
slow corner (33.6 ps); the 465.0 ps maximum is the lockup latch alone, which
had gained one more delay buffer with its group. So ``flow/cts.tcl`` also
moves each lockup latch beside the flop that launches into it before the
tree is built, so that it hangs on that flop's leaf and its long wire carries
shift data at the scan period instead. More registers needed hold buffers
(7,831 against 5,890), since the gated groups now launch later into the free
tree; the repair ended much nearer its margin.
