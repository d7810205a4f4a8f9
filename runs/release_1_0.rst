.. ============================================================================
.. release_1_0.rst : release 1.0 build, hand-off views and release run
.. ============================================================================

Release 1.0
===========

Release 1.0 is commit ``d4ba083`` (tag ``v1.0``). Its layout was built from
an empty build folder in a clean clone, with 8 threads for every stage and
12 for routing and the ECO, and signed off with ``make signoff`` and then
``signoff run signoff/tnr.toml --release`` on the same build.

The flow stages (``make final``) started at commit ``62d72f0``. Every stage
input and setting of ``flow/flow.mk`` is the same at ``d4ba083``, whose
later commits add the hand-off SDC, the read-back checks, the pictures, the
committed views and the documents. The clone was moved to ``fb5de6a`` for
``make handoff`` and the read-back checks, and a clean clone of ``d4ba083``
beside the project's lock ran ``make signoff`` on the same build folder.
make ran no flow stage again there, since the content stamps were unchanged,
so the layout equals one built at ``d4ba083``. The committed views in
``views/`` come from the ``fb5de6a`` hand-off, and sign-off's ``rebuilt``
check compared them with the ones that ``make signoff`` wrote at
``d4ba083``.

Flow
----

The flow is that of run ``gate_aim``, and its results lie within a few ps of
it. Detailed routing converged in five passes in 1 h 32 min (30.2 GB at its
peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13732.
   [INFO DRT-0199]   Number of violations = 916.
   [INFO DRT-0199]   Number of violations = 465.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 410765 um.
   Total number of vias = 722824.
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 swaps for setup, 58 for hold; setup WNS 18.3 ps, hold WNS 5.8 ps

.. list-table:: Stage times (``make final`` and ``make handoff`` logs)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid
     - 114, 18, 74
   * - global placement, detailed placement
     - 624, 511
   * - clock trees
     - 622
   * - routing (global, repair, detailed, antennas)
     - 7,026
   * - ECO, final
     - 394, 271
   * - hand-off SDC (func, shift), timing views (slow, fast)
     - 132, 102, 69, 53

The whole flow took 2 h 40 min to the final database.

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
   * - global route, after repair
     - -18.1
     - -525.6
     - +10.9
     - 84,584
     - 3.6%
   * - extracted, before the ECO's swaps
     - +18.3
     - 0.0
     - +3.5
     - 84,584
     - 3.6%
   * - final, extracted
     - +18.3
     - 0.0
     - +5.8
     - 84,584
     - 3.6%

Hand-off views
--------------

``make handoff`` wrote the views below. The first lines of each SDC name
its generator, and its comments give the reference registers that the port
budgets count from.

.. list-table:: Hand-off views of the release build (``build/handoff/manifest.txt``)
   :header-rows: 1

   * - File
     - Content
     - Bytes
     - SHA-256
   * - ``tnr.lef``
     - abstract LEF (in ``views/``)
     - 33,844
     - ``533ec181c951cf9d5c8c58fe1fcb426779b00c722e0478ffeefdbf6b3134bab3``
   * - ``tnr_slow.lib``
     - Liberty view, SS (in ``views/``)
     - 148,934
     - ``978c203e601b9413fd806256a41aa98932a04bd380ebe47ca6d4df79f19ce37b``
   * - ``tnr_fast.lib``
     - Liberty view, FF (in ``views/``)
     - 148,661
     - ``196718366e278f247726fb557159ea7e7ffdce53f87edbbc6bb3b6024a1cda57``
   * - ``tnr_func.sdc``
     - SDC, functional mode (in ``views/``)
     - 6,276
     - ``4c7e22e83180d9d3a2b60b17a1587dae0a189c231342daac0632d5782a662de6``
   * - ``tnr_shift.sdc``
     - SDC, shift mode (in ``views/``)
     - 5,261
     - ``34b2badc8c42aec0b2509906c4a9617bc67c16f42c2f7036b2460c09175f6c87``
   * - ``tnr.gds``
     - layout
     - 112,503,480
     - ``5bbf099d7572425aa0d42e124740594c58dc432ae0831639facece965883ca06``
   * - ``tnr.v``
     - scan-inserted netlist
     - 9,958,164
     - ``626dbd485240ac2eef163c6d77bba8babf6d7cb0295a1ff33773d517b0dc2b48``
   * - ``tnr_slow.spef``
     - parasitics, slow corner
     - 109,343,078
     - ``a5d8011523c5ddc20175e6e02f679965ce42658be2498572a3dacf5ae82514b2``
   * - ``tnr_fast.spef``
     - parasitics, fast corner
     - 109,343,078
     - ``34bbf3e680abee4f80238d443e59c0c041ffdb203ebf29b68dae1aa7adbbbf7a``

The small views of the ``d4ba083`` hand-off are byte for byte equal to
the committed ones, and the hand-off at ``fb5de6a`` gave the same checksums.

.. code-block:: text

   handoff_sdc: clk counts from u_blend.dividend_chroma[7]_reg/CLK
   handoff_sdc: axil_clk counts from u_axil.axil_rdata[12]_reg/CLK
   #   clk       slow  mean   395.9  reference   395.9   369.3   422.5
   #   clk       fast  mean   234.4  reference   234.4   219.2   249.6
   #   axil_clk  slow  mean   427.1  reference   426.4   399.9   452.9
   #   axil_clk  fast  mean   249.0  reference   250.1   235.1   265.1

Read-back
---------

Each view was read back as integration reads it, and each read-back was
also run on its damaged view, made from the equal views of the ``fb5de6a``
hand-off with the commands that ``make own-checks-bad`` runs
(``flow/own_checks.mk``), and rejected it (long lines shortened):

.. code-block:: text

   own-check readback_netlist: FAIL 1 of 84590 instances without a Liberty cell at SS; 1 warnings at SS,
     such as 'Warning 198: ... module INVx1_ASAP7_75t_L_MISSING not found. Creating black box for _055046_.'
   own-check readback_lef: FAIL VDD on ['M8'], not on M7 alone
   own-check readback_gds: FAIL tnr spans (0.0, 0.0) to (241.76, 121.88), the die (0.0, 0.0) to (239.76, 119.88)
   own-check readback_liberty: FAIL pix setup at SS: view 307.2 ps, block 210.4 ps; pix hold at SS: view 9.1 ps, ...

On the release build the netlist, LEF and GDS read-backs pass (section
Own checks). The Liberty read-back gave these worst port slacks
(``build/own/readback/liberty/port_slacks.txt``):

.. code-block:: text

   corner ports     check      block     view    diff
   SS     pix       setup      210.4    237.0    26.6
   SS     pix       hold        87.5    121.7    34.2
   SS     ref       setup      131.0    156.8    25.8
   SS     ref       hold        94.1    128.6    34.5
   SS     axil_in   setup      471.9    508.7    36.8
   SS     axil_in   hold        77.2    106.7    29.5
   SS     scan_in   setup      197.0    221.0    24.0
   SS     scan_in   hold        54.8     86.6    31.8
   SS     out       setup      302.0    287.3   -14.7
   SS     out       hold       109.0     90.2   -18.8
   SS     axil_out  setup      612.9    598.0   -14.9
   SS     axil_out  hold        95.2     81.1   -14.1
   SS     scan_out  setup      209.4    194.6   -14.8
   SS     scan_out  hold       165.8    154.7   -11.1
   FF     pix       setup      351.2    367.9    16.7
   FF     pix       hold        36.3     53.0    16.8
   FF     ref       setup      266.8    283.2    16.4
   FF     ref       hold        38.5     55.8    17.3
   FF     axil_in   setup      656.3    676.6    20.3
   FF     axil_in   hold        35.8     52.7    16.9
   FF     scan_in   setup      299.9    316.6    16.8
   FF     scan_in   hold        25.4     42.1    16.6
   FF     out       setup      376.6    365.0   -11.6
   FF     out       hold        56.5     48.1    -8.5
   FF     axil_out  setup      731.2    722.5    -8.7
   FF     axil_out  hold        46.0     36.2    -9.9
   FF     scan_out  setup      314.2    305.0    -9.2
   FF     scan_out  hold        85.6     80.3    -5.3
   # worst slack of paths between the clocks in the block (ps)
   SS     clk to axil_clk     setup     170.99
   SS     clk to axil_clk     hold       40.09
   SS     axil_clk to clk     setup     211.37
   SS     axil_clk to clk     hold       65.57
   FF     clk to axil_clk     setup     298.33
   FF     clk to axil_clk     hold       13.74
   FF     axil_clk to clk     setup     323.51
   FF     axil_clk to clk     hold       23.62

The Liberty views do not reproduce the block's port slacks within 5 ps. At
the inputs they give 23 to 37 ps more slack than the block at SS, in setup
and hold alike, and 16 to 20 ps more at FF. The outputs give 11 to 19 ps
less at SS and 5 to 12 ps less at FF. Two probes found the cause:

* Views written with the clock path's derate forced to 0.95 and to 1.05
  were byte for byte equal to the delivered ones, so ``write_timing_model``
  leaves the macro's clock-tree spread out of the input checks. The early
  and late arrival of the reference register differ by 53 ps at SS and
  30 ps at FF, and the input differences are about half of that on each
  side, plus the data path's own derate.
* With the constraints' 5% derates applied in the wrapper as well, the
  outputs read 40 to 48 ps less slack than the block at SS, so the
  clock-to-output arcs already carry the derate and must not take it again.

With ideal clocks at the wrapper, OpenSTA subtracted the views' clock-tree
latency (``min_clock_tree_path``, ``max_clock_tree_path``) from every check
and read the inputs 320 ps short in setup on a trial on the tree database,
so the wrapper propagates its clocks. The integration notes (section 4.3)
give the table and the margin that the SoC must add at the macro's inputs.
The check stays a listed miss.

Sign-off
--------

``make signoff`` at ``d4ba083`` ran ``signoff run signoff/tnr.toml -j 8``
(all groups, both modes, SS, TT and FF, 35 minutes beside a CI run) on the
clean clone beside the project's lock, so ``lock`` compared the copies, and
``rebuilt`` compared the five committed views with the ones just built:

.. code-block:: text

   PASS  lock, rebuilt (5 of 5), size, structure, placement, design, bench,
         coverage, equiv (6 of 6), grid, crossings, lvs (7 of 7),
         electrical (19 of 19), parasitics, corners, slack (36 of 36), power,
         macros, gatesim (16 of 16), exceptions, constrained, clocks (16 of 16),
         sdc, ir, routing (5 of 5), drc (3 of 3), mutants, rtl (7 of 7),
         goals (2 of 2), record (17 of 17)
   N/A   frozen, antenna (no antenna rules in the kit), levels, faults
   figures: die_area_um2=28742 cell_area_um2=12635 wire_length_um=4.1077e+05
            power_mw=59.87 setup_slack_ns=0.01826 hold_slack_ns=0.0058
   SIGNOFF PASS tnr: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/tnr.toml --release -j 8`` then ran on the same build
and checkout (31 minutes). It found nothing open, and every check gave the
same verdict and notes as the run of ``make signoff``:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (5 of 5), size, design, structure, placement,
         bench (12 of 12), coverage, grid, crossings, equiv, lvs, electrical,
         parasitics, corners, slack (36 of 36), macros, power, gatesim, routing,
         ir, exceptions, constrained, clocks, sdc, mutants, drc, rtl, goals,
         record (17 of 17)
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS tnr: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off's notes on both runs say what it left out or estimated: the SRAMs'
timing views are typical only, so paths through them, power and IR drop are
estimates; the drc deck ran on 58 of the die's 288 windows, and 27,246
markers in 15 rules that stock blocks break too are not judged; ``rtl``
compared only with ``scan_en`` and ``scan_mode`` at 0, and 279 of 47,463
compare points rest on 20,000 random cycles; three mutants survive the bench
as sign-off builds it (section 3 of the verification document).

Own checks
----------

``make signoff`` then ran the project's own checks on the final database and
the hand-off views:

.. code-block:: text

   own-check scan_shift: PASS 8 chains, 15501 flops, 64 bits out of each after its length  [140 s]
   own-check xprop: PASS 10 control outputs known in all 204 cycles from cycle 4  [12 s]
   own-check clock_tree: FAIL clk skew 35.8 ps over 30 (skew clk 35.8 ps, axil_clk 6.6 ps, insertion 297.8 / 318.5 ps at typical, utilization 60.6%)  [115 s]
   own-check hold_margin: FAIL func all 5.8 ps under 10; func sram 16.4 ps under 20; shift sram 16.4 ps under 20 (hold at FF: func 5.8 ps, SRAM inputs 16.4 ps; shift 11.5 ps, SRAM inputs 16.4 ps)  [193 s]
   own-check slvt_share: PASS 3.6% SLVT (3007 of 84584 cells, limit 28%)  [1 s]
   own-check port_latency: PASS port latency 56 cycles (specified 56), current read to output 23 (bound 25)  [31 s]
   own-check readback_netlist: PASS 84590 instances at SS; 84590 instances at FF (build/handoff/tnr.v)  [33 s]
   own-check readback_lef: PASS 197 pins on their edges, VDD and VSS on M7, obstructions up to M7, outline 239.76 x 119.88 um  [2 s]
   own-check readback_gds: PASS top cell tnr, bounding box (0, 0) to (239.76, 119.88) um equals the die, 1211771 instances  [10 s]
   own-check readback_liberty: FAIL pix setup at SS: view 237.0 ps, block 210.4 ps; pix hold at SS: view 121.7 ps, block 87.5 ps; ref setup at SS: view 156.8 ps, block 131.0 ps; ref hold at SS: view 128.6 ps, block 94.1 ps  [165 s]
   7 passed, 3 failed

The figures equal those of the hand-off at ``fb5de6a``.

Before and after
----------------

.. list-table:: Run ``gate_aim`` against the release build
   :header-rows: 1

   * - Figure
     - Run ``gate_aim``
     - Run ``release_1_0``
   * - setup slack SS / TT / FF (ps)
     - +18.5 / +218 / +267
     - +18.3 / +220 / +266
   * - hold slack SS / TT / FF (ps)
     - +26.1 / +16.1 / +5.8
     - +26.0 / +16.2 / +5.8
   * - hold at the SRAM inputs, FF (own check, ps)
     - +16.6
     - +16.4
   * - ``clk`` skew at typical (own check, ps)
     - 36.0
     - 35.8
   * - port skew at SS (sign-off, ps)
     - 14.3
     - 14.8
   * - wire length (um), vias
     - 410,825, 723,261
     - 410,765, 722,824
   * - cells, utilization
     - 84,584, 61.0%
     - 84,584, 61.0%
   * - power (estimate, mW)
     - 59.9
     - 59.9
   * - IR drop (estimate)
     - 1.58%
     - 1.58%
   * - hand-off views read back
     - not run
     - netlist, LEF, GDS pass; Liberty misses by up to 37 ps

Pictures
--------

The cells coloured by unit, from ``make pictures`` on the final DEF: the
inputs enter on the west edge, the reference and current buffers sit over
their SRAMs, the window and the search lanes fill the middle band, and the
blend with its dividers sits in the east bay beside the table SRAM and the
output pins. Cells without a unit in their name take the unit of their
loads.

.. image:: release_1_0_units.png

The routed layout from the final GDS, with M1 to M3 pale and M4 to M7 in
full colour. The M7 supply straps run south to north every 10.8 um, and the
M5 and M6 straps cross the SRAMs.

.. image:: release_1_0_routed.png

Open after this run
-------------------

* Own check ``clock_tree``: 35.8 ps at typical against 30 ps (best figure).
* Own check ``hold_margin``: +5.8 ps at FF against 10 ps, +16.4 ps at the
  SRAM inputs against 20 ps.
* Own check ``readback_liberty``: the Liberty views miss the block's port
  slacks by up to 37 ps.
* The routed ECO does not converge (run ``eco_route``).

All four stand in ``signoff/pending`` or in the README with their cause.
