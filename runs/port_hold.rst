.. ============================================================================
.. port_hold.rst : whole flow with input hold margin at global route, sign-off
.. ============================================================================

Input hold margin at global route
=================================

This run built every stage from an empty build folder at commit ``ef940d7``
with ``make signoff SIGNOFF_ARGS=--record``, and then ran the whole sign-off
and the project's own checks. Stages ran on 8 threads, detailed routing on
12. No script or setting changed during the run.

Change that this run tests
--------------------------

In run ``rebuild`` one hold path missed at sign-off: ``scan_in[0]`` through
its port buffer to the first flop of chain 0,
``u_blend.u_divider_luma.remainder[1][15]_reg/SI``, -7.7 ps at FF. At global
route the same path had read +6.2 ps: the port buffer and the wire to the
flop were 17 ps slower in the global-route estimate than once extracted, and
the flop's clock came 4 ps later against the mean arrival that the input
budgets count from. A routed ECO on that database did not converge (727, 700
and 699 markers in its first three passes; see ``flow/settings.mk``,
``ECO_ROUTE``), so the margin is now given before detailed routing.

``flow/route.tcl`` (``lower_input_hold_budgets``) lowers the minimum input
delay of every input other than the clocks, the resets, ``scan_en`` and
``scan_mode`` by ``PORT_HOLD_MARGIN_PS`` (20 ps), repairs hold with the
flow's usual margin, and reads the constraints again, so that every later
stage and sign-off time the true budgets.

Stages
------

The stages up to global routing before repair gave the same figures as run
``rebuild`` (same netlist of 63,812 cells, same trees, same timing summaries
at the tree stage and at global route before repair), as the flow runs at a
fixed thread count.

.. list-table:: Stage times (``make signoff`` log)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 130
   * - floorplan
     - 28
   * - power grid
     - 116
   * - global placement
     - 718
   * - detailed placement
     - 611
   * - clock trees
     - 728
   * - routing (global, repair, detailed, antennas)
     - 7,515
   * - ECO
     - 434
   * - final
     - 299
   * - hand-off views (slow, fast)
     - 106, 82

The first 1,300 s or so of the run shared the machine with a CI run from a
clean clone, so the early stage times are not comparable with run
``rebuild``.

.. list-table:: Timing through the stages (flow's view: 5% derate, uncertainty of the specification)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Setup TNS slow (ps)
     - Hold WNS fast (ps)
     - Cells
     - SLVT
   * - clock trees, after repair
     - -10.6
     - -86.8
     - -6.8
     - 81,710
     - 2.5%
   * - global route, before repair
     - -35.3
     - -6,495.4
     - -10.4
     - 81,710
     - 2.5%
   * - global route, after repair and the input round
     - -15.0
     - -320.0
     - 4.6
     - 82,224
     - 3.2%
   * - final, extracted
     - +11.4
     - 0.0
     - +2.4
     - 82,224
     - 3.2%

The hold repair at global route added 371 buffers, as in run ``rebuild``;
the round with lowered input budgets added 115 more, for 119 inputs:

.. code-block:: text

   [INFO RSZ-0032] Inserted 371 hold buffers.
   route: hold round 0, hold TNS 0.0 ps
   [INFO RSZ-0032] Inserted 115 hold buffers.
   route: input hold round 0, hold TNS 0.0 ps with input budgets 20 ps lower
   route: 115 hold buffers for 119 inputs at 20 ps more margin

Global routing had no overflow (533,250 um, as in run ``rebuild``).
Detailed routing converged to no marker in five passes on 12 threads, in
1 h 47 min (13 h 16 min of processor time, 30.5 GB at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13222.
   [INFO DRT-0199]   Number of violations = 989.
   [INFO DRT-0199]   Number of violations = 353.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 406653 um.
   Total number of vias = 710049.
   [INFO ANT-0002] Found 0 net violations.

The ECO stage found no failing check on the extracted database and left it
unchanged:

.. code-block:: text

   eco: 0 ports without a buffer of their own
   eco: no failing setup or hold check, the routed database passes through

The final stage wrote the database, DEF, netlist, GDS and SPEF; the flow's
GDS check counted 440,392 cell instances and 762,153 via instances
(710,049 technology vias). 82,224 cells, 12,462.0 um2 of cells, 60.4%
utilization, 3.2% SLVT. ``make handoff`` wrote ``tnr.gds``, ``tnr.lef``,
``tnr.v``, both SPEF, both SDC and a Liberty view of each corner, each
corner in its own session.

.. image:: port_hold_layout.png

The picture shows the cells (no wires or filler): SRAMs in grey along the
south edge with their pin channels in yellow, clock and repair buffers in
orange.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/tnr.toml
-j 8 --record`` (all groups, both modes, SS, TT and FF, 36 minutes). Every
check passed, but the six pending rows of the hold miss of run ``rebuild``
no longer had anything failing under them, so ``slack`` failed on them:

.. code-block:: text

   FAIL  slack        36 of 42 items passed, 591 s
           fail pending/hold/func/SS: nothing fails under the pending row tnr:slack:hold/func/SS: remove the row
           (the same for func/TT, func/FF, shift/SS, shift/TT, shift/FF)
   SIGNOFF FAIL tnr (not signed off): 27 passed; failed: slack

The six rows were removed from ``signoff/pending``, and the same command
(``signoff run signoff/tnr.toml -j 8 --record --out build/signoff/tnr``) was
run again on the same layout, with nothing rebuilt, in 32 minutes:

.. code-block:: text

   PASS  lock, size, structure, placement, design, bench, grid, coverage,
         crossings, macros, equiv (6 of 6), lvs (7 of 7), parasitics,
         electrical (19 of 19), slack (36 of 36), corners, power, exceptions,
         constrained, clocks (16 of 16), sdc, routing (5 of 5), gatesim
         (16 of 16), ir, drc (3 of 3), mutants, rtl (7 of 7), goals
   N/A   frozen, antenna (no antenna rules in the kit), rebuilt, levels,
         faults, record (figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.011407 hold_slack_ns=0.002374 power_mw=59.7
            wire_length_um=4.0665e+05 cell_area_um2=12462 synth_cells=63812
            timed_endpoints=63227
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of each mode and corner (``build/signoff/tnr/timing``,
``sta.tsv``):

.. list-table:: Sign-off slack
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Worst setup endpoint
     - Hold (ps)
     - Worst hold endpoint
   * - func SS
     - +11.4
     - ``u_search.g_lane[44].accumulator[13]_reg/D``
     - +20.6
     - ``u_cur_buffer.search_word_data[43]_reg/SI``
   * - func TT
     - +235.4
     - ``u_input.ref_data_q[2]_reg/D``
     - +12.3
     - ``u_search.g_lane[4].negative_count[2]_reg/SI``
   * - func FF
     - +279.3
     - ``u_input.ref_data_q[2]_reg/D``
     - +2.4
     - ``u_cur_buffer.u_cur1.u_macro/wd_in[2]`` (an SRAM pin: estimate)
   * - shift SS, TT, FF
     - +4,704, +4,799, +4,845
     - ``u_axil.status[4]_reg/SI`` from the lockup latch
     - +20.6, +12.3, +2.4
     - as in func mode

The ``scan_in[0]`` path that failed in run ``rebuild`` now has +15.6 ps of
hold at FF and +25.4 ps at TT (-7.7 and -5.5 ps before). The worst hold path
that starts at an input other than ``scan_in`` has +29.3 ps at FF
(``axil_wvalid``).

Other figures: port skew of ``clk`` 23.8 ps at SS (at most 44.5 ps),
``axil_clk`` 6.9 ps; clock-pin slew 39.6 ps at TT (at most 60 ps); IR drop
1.53% on VDD (10.7 mV) and 1.58% on VSS (11.1 mV), at most 3%, both at the
SRAM ``u_ref_buffer.u_ref2`` (estimate); 59.7 mW on the workload at TT
(estimate); lines 99.0% and branches 97.9% (1,291 of 1,304 and 512 of 523);
mutants 27 of 30 (90%, the same three survivors as listed in
Vryburg-TNR verification, section 3) and 20 of 20 in control
logic. The DRC deck ran on 58 of the die's 288 windows (the tool's sample);
26,802 markers there lie in 15 rules that the kit's stock blocks break too,
which the tool does not judge. The ``rtl`` proof rests 279 of 47,463
compare points on 20,000 random cycles, as the check allows.

Own checks
----------

``make own-checks`` (part of ``make signoff``, after the first sign-off
run), on the final netlist and database:

.. code-block:: text

   own-check scan_shift: PASS 8 chains, 15501 flops, 64 bits out of each after its length  [167 s]
   own-check xprop: PASS 10 control outputs known in all 204 cycles from cycle 4  [18 s]
   own-check clock_tree: FAIL clk skew 35.9 ps over 30 (skew clk 35.9 ps, axil_clk 7.0 ps, insertion 302.4 / 315.9 ps at typical, utilization 60.0%)  [125 s]
   own-check slvt_share: PASS 3.2% SLVT (2667 of 82224 cells, limit 28%)  [0 s]
   own-check port_latency: PASS port latency 56 cycles (specified 56), current read to output 23 (bound 25)  [28 s]

``clock_tree`` at typical: ``clk`` 287.0 to 322.9 ps (mean 302.4),
``axil_clk`` 312.4 to 319.4 ps (mean 315.9), means 13.5 ps apart; at slow,
``clk`` 390.7 to 437.2 ps (46.5 ps), means 18.5 ps apart. The 30 ps skew
target is the project's own; it stays in ``signoff/pending``.

Open after this run
-------------------

* Own check ``clock_tree``: 35.9 ps of ``clk`` skew at typical against the
  own target of 30 ps. Sign-off's ``clocks`` group passes.
* The hold margin at FF is small: +2.4 ps at an SRAM data input, whose
  timing rests on the SRAM's typical-only view (estimate).
* The routed ECO (``ECO_ROUTE = 1``) stays off: its detailed route did not
  converge on run ``rebuild``'s database. This run needed no ECO.
