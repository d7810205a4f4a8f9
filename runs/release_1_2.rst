.. ============================================================================
.. release_1_2.rst : release 1.2 build, RTL repairs, ECO, views, sign-off
.. ============================================================================

Release 1.2
===========

Release 1.2 is a new layout of the RTL of commit ``6f1d193``, which mends
three faults of release 1.1. It was built from an empty build folder with 8
threads for every stage and 12 for routing and the ECO. The stages through
routing and the first ECO ran at ``6f1d193`` to ``c1aeceb`` (the commits
between them change only the bench, the model and documents, no stage
input). The ECO and final stages ran again at ``1705aaf``, which checks the
ECO's hold repair on the extracted parasitics (section ECO). Commit
``b6cbfb5`` holds the renewed views, and ``make signoff
SIGNOFF_ARGS=--record`` ran there on the same build folder.

RTL repairs
-----------

The table gives the three faults, their mends and the bench runs that
show them. Each new run fails with the RTL of ``018812d`` restricted to
that fault's files and passes at ``6f1d193``.

.. list-table:: Faults and tests
   :header-rows: 1

   * - Fault
     - Mend
     - Bench run, result before the mend
   * - a cancel one cycle after an input line start let the whole line leave, with data that was not the stripe's
     - the cancel takes priority over the registered line start in the window's line timer (and, to match, in both buffers)
     - ``cancel``: the search clock runs for the cancelled line; with the white-box checks off, ``output beat (tuser 1 ...) of a stripe cancelled 54 cycles before``
   * - a DROP cleared the flush state: BUSY 0, no RESTART on a later frame start, a frame start with ``tlast`` left the flush running
     - a DROP keeps ``flushing`` until the flush tail ends, also when the tail ends in the same cycle
     - ``flush_drop``: ``read data 0x00010001, expected 0x00010011`` (no RESTART), ``read data 0x00020001, expected 0x00030001`` (BUSY 0)
   * - the Cr of an odd pixel took its own pixel's luma gain, not the co-sited even pixel's
     - ``gC = max(g0C, FLOOR, gY(x-1))`` for odd ``x``, from the luma gain register a cycle later; specification 2.4 and the reference model follow
     - ``cosited``: ``output beat 385: got ... C 517, expected ... C 514``; every run with output fails on the full old RTL

The bench also fails an output beat of a cancelled stripe that leaves
more than 3 cycles after the cancelling beat. On the 11 runs no cancel was
followed by more than 3 beats within 3 cycles. The reference model now reads
WAIT 1 in a flush after a DROP, as the design does.

Flow
----

Global route repaired setup to -8.4 ps and hold to +10.8 ps at FF (release
1.1: -18.1 ps and +10.9 ps). Detailed routing converged in five passes
(13,281, 978, 499, 6 and 0 markers) in 37 min 12 s at 30.3 GB, with no
antenna violation. The routed and extracted database read +17.0 ps of setup
at SS and +7.9 ps of hold at FF. The table gives the stage times.

.. list-table:: Stage times (make logs)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid
     - 68, 11, 50
   * - global placement, detailed placement
     - 417, 213
   * - clock trees
     - 374
   * - routing (global, repair, detailed, antennas)
     - 3,041
   * - ECO, final (second run)
     - 2,536, 98
   * - hand-off SDC (func, shift), timing models (slow, fast), Liberty views (slow, fast)
     - 46, 38, 24, 18, 175, 182

Synthesis gave 63,868 cells (release 1.1: 63,812).

ECO
---

Both runs of the ECO stage started from the same routed database, with the
same 72 flavour swaps (hold +7.9 to +8.4 ps at FF) and the same repair: 7
hold buffers and 12 buffers at SRAM inputs. After the repair the resizer
reported:

.. code-block:: text

   [INFO RSZ-0046] Found 8 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   8.427 |   0.000 | u_search.g_lane[35].accumulator[11]_reg/SI
       final |       0 |       7 |            0 |    +0.0% |  13.011 |   0.000 | u_window.chroma[727]_reg/D
   eco: hold round 0, hold WNS 13.0 ps

The first run (``c1aeceb``) routed every signal net again and its final
stage read +8.3 ps of hold at FF, on
``u_search.g_lane[35].accumulator[11]_reg/SI``, which the resizer had left
without a buffer. Timed on the placed ECO database with the extracted
SPEF, that endpoint still read 8.43 ps, so the resizer had judged it by its
own estimate of a net it had tried and given up. Since ``1705aaf`` the stage
reads the extracted SPEF again after the repair and gives every endpoint
still under 13 ps a buffer at its pin:

.. code-block:: text

   eco hold: round 0, 1 endpoints under 13.0 ps on the extracted parasitics, 0 of them without setup room
   eco hold: round 1, 0 endpoints under 13.0 ps on the extracted parasitics, 0 of them without setup room
   eco: 20 new cells, 0 resized, 0 moved (largest move 0.000 um), 0 removed
   eco: wires of every signal net destroyed, 83159 in all
   [INFO DRT-0199]   Number of violations = 13318.
   [INFO DRT-0199]   Number of violations = 904.
   [INFO DRT-0199]   Number of violations = 465.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The router converged in 35 min 52 s at 29.2 GB with no antenna violation.
The final stage then read:

.. list-table:: Final stage, extracted (``final_timing.txt``)
   :header-rows: 1

   * - Figure
     - First ECO run
     - Second ECO run
   * - setup WNS at SS (ps)
     - +16.0
     - +16.9
   * - hold WNS at SS (ps)
     - +28.0
     - +27.1
   * - hold WNS at FF (ps)
     - +8.3
     - +12.2
   * - cells
     - 84,035
     - 84,036

The scripts of the ECO are the flow's own stage; no script of an earlier
ECO is left outside the flow.

Hand-off views
--------------

``make handoff`` wrote the views, and ``make signoff`` wrote them again
from the same database. Both SDC equal those of release 1.1 byte for byte.
The LEF keeps the outline, the pin edges and the grid, but the pin placer
put 180 of the 199 pins at other places along their edges, up to 26.5 um
from their release 1.1 places, since it places from the netlist. The
reference registers' arrivals (``tnr_references_func.txt``):

.. code-block:: text

   # clock     corner     mean      mid    early     late  offset  register
     clk       slow     386.79   386.93   361.15   412.70    0.14  u_blend.dividend_chroma[7]_reg/CLK
     clk       fast     229.15   231.86   216.88   246.83    2.70  u_blend.dividend_chroma[7]_reg/CLK
     axil_clk  slow     401.39   400.48   375.38   425.58   -0.91  u_axil.axil_rdata[12]_reg/CLK
     axil_clk  fast     233.96   235.25   220.98   249.52    1.29  u_axil.axil_rdata[12]_reg/CLK

In shift mode the offsets are -3.95, -1.52, +1.67 and +1.68 ps, inside the
4 ps at which the hand-off stops.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at ``b6cbfb5`` ran ``signoff run
signoff/tnr.toml -j 8 --record`` (all groups, both modes, SS, TT and FF) on
the checkout beside the project's lock, so ``lock`` compared the copies,
``rebuilt`` compared the five committed views with the ones just built, and
``frozen`` compared the final layout with the routed database before the
ECO:

.. code-block:: text

   PASS  lock, rebuilt (5 of 5), size, structure, design, bench (15 of 15),
         placement, coverage, grid, crossings, frozen (7 of 7), equiv (6 of 6),
         parasitics, electrical (19 of 19), slack (36 of 36), corners, lvs (7 of 7),
         macros, power, constrained, exceptions, clocks (16 of 16), sdc, routing,
         gatesim (22 of 22), drc (3 of 3), mutants, ir, rtl (7 of 7), goals (2 of 2)
   N/A   antenna (no antenna rules in the kit), levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=63862 cell_area_um2=12597 wire_length_um=4.0754e+05
            power_mw=59.728 setup_slack_ns=0.016863 hold_slack_ns=0.012153
   SIGNOFF PASS tnr: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` counted 20 cells added, 0 removed, 72 resized (the flavour
swaps), 0 moved and 19,051 nets rerouted. Sign-off's notes say what it left
out or estimated: paths through the SRAMs, power and IR drop are estimates;
the drc deck ran on 58 of the die's 288 windows, and 26,841 markers in 15
rules that stock blocks break too are not judged; ``rtl`` compared only with
``scan_en`` and ``scan_mode`` at 0, and 229 of 47,493 compare points rest on
20,000 random cycles; the same three mutants survive the bench as sign-off
builds it; nets with a non-default rule were held to the LEF's spacing.

Commit ``de28dfc`` then added the record that this run wrote
(``runs/signoff.csv``, 15 figures) and the pending list.
``signoff run signoff/tnr.toml --release -j 7`` ran in a clean clone of
``de28dfc`` beside the project's lock, on the same build folder (about 25
minutes, beside a CI run). It found nothing open, and every check gave the
same verdict as the run of ``make signoff``, with ``record`` compared:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (5 of 5), size, structure, design, bench (15 of 15),
         placement, frozen (7 of 7), coverage, crossings, grid, equiv, macros,
         parasitics, electrical, slack (36 of 36), corners, lvs, exceptions, clocks,
         constrained, sdc, routing, power, gatesim, mutants, drc, ir, rtl, goals,
         record (17 of 17)
   N/A   antenna, levels, faults
   SIGNOFF PASS tnr: 31 passed; not applicable: antenna, levels, faults

Own checks
----------

``make signoff`` then ran the project's own checks on the final database and
the hand-off views:

.. code-block:: text

   own-check scan_shift: PASS 8 chains, 15511 flops, 64 bits out of each after its length  [44 s]
   own-check xprop: PASS 10 control outputs known in all 204 cycles from cycle 4  [6 s]
   own-check clock_tree: FAIL clk skew 35.4 ps over 30 (skew clk 35.4 ps, axil_clk 6.7 ps, insertion 291.0 / 299.3 ps at typical, utilization 60.5%)  [45 s]
   own-check hold_margin: PASS hold at FF: func 12.2 ps, SRAM inputs 22.4 ps; shift 12.2 ps, SRAM inputs 22.4 ps  [69 s]
   own-check slvt_share: PASS 3.5% SLVT (2916 of 84036 cells, limit 28%)  [0 s]
   own-check port_latency: PASS port latency 56 cycles (specified 56), blend read to output 19 to 23 cycles (bound 25), fixed by position and delay, 9 of 9 cells reached  [10 s]
   own-check readback_netlist: PASS 84042 instances at SS; 84042 instances at FF (build/handoff/tnr.v)  [10 s]
   own-check readback_lef: PASS 197 pins on their edges, VDD and VSS on M7, obstructions up to M7, outline 239.76 x 119.88 um  [1 s]
   own-check readback_gds: PASS top cell tnr, bounding box (0, 0) to (239.76, 119.88) um equals the die, 1208563 instances  [3 s]
   own-check readback_liberty: PASS 28 group slacks at SS and FF within 0.2 ps of the block's (limit 5 ps), 740 port slacks at most -0.11 ps over the block's (limit +0.5 ps)  [90 s]
   9 passed, 1 failed

Before the mend the check ``port_latency`` took 23 cycles from the Schedule
chapter's sentence (``current read to output 23 (bound 25)``). It now reads
the figure that the white-box bench measures. Its bad inputs were run at
``c469cd0``: ``workload_blend_26.log`` (19 to 26 cycles, not fixed) and
``workload_latency_57.log`` both fail. ``make own-checks-bad`` was not run
again on this build.

Before and after
----------------

.. list-table:: Run ``release_1_1`` against run ``release_1_2``
   :header-rows: 1

   * - Figure
     - Run ``release_1_1``
     - Run ``release_1_2``
   * - setup slack SS / TT / FF (ps)
     - +18.4 / +218 / +266
     - +16.9 / +221 / +270
   * - hold slack SS / TT / FF (ps)
     - +28.3 / +18.2 / +12.1
     - +27.1 / +18.2 / +12.2
   * - hold at the SRAM inputs, FF (own check, ps)
     - +23.4
     - +22.4
   * - ``clk`` skew at typical (own check, ps)
     - 35.3
     - 35.4
   * - port skew at SS (sign-off, ps)
     - 14.0
     - 14.5
   * - cells after synthesis, routed
     - 63,812, 84,632
     - 63,862, 84,036
   * - wire length (um), vias
     - 410,848, 723,232
     - 407,545, 718,737
   * - ECO: swaps, new cells, nets rerouted (``frozen``)
     - 93, 48, 19,258
     - 72, 20, 19,051
   * - power, typical (mW, estimate)
     - 59.9
     - 59.7
   * - IR drop (estimate)
     - 1.58%
     - 1.58%

Not run
-------

- ``make own-checks-bad`` was not run on this build.
- Detailed routing was not repeated from one database.
- The ECO mode that keeps standing wires was not tried on this layout.

.. image:: release_1_2_units.png

.. image:: release_1_2_routed.png
