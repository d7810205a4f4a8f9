.. ============================================================================
.. release_1_1.rst : release 1.1 build, routed hold ECO, views, sign-off
.. ============================================================================

Release 1.1
===========

Release 1.1 is the routed layout of release 1.0 with a hold ECO on it,
Liberty views filled from the block's own timing, and a build that repeats.
It was built from an empty build folder with 8 threads for every stage and
12 for routing and the ECO. The stages through routing ran at commit
``2278507``, whose stage inputs through routing equal those of release 1.0
apart from the flow's runs without address-space randomization. The ECO
and final stages ran at commit ``8d25d1d`` and the hand-off at
``c34c499``. Commit ``f9b0024`` holds the renewed views, and
``make signoff`` ran there on the same build folder, where make ran no
stage again since every content stamp was unchanged. Release 1.1 is commit
``b21ef00``, which adds the renewed sign-off record (section Sign-off).

Flow
----

Every stage through global route gave the figures of the release 1.0
rebuild: -18.1 ps of setup and +10.9 ps of hold at global route, 84,584
cells. Detailed routing converged in five passes (13,668, 973, 471, 1 and 0
markers) in 37 min 41 s at 30.8 GB. The table gives the stage times.

.. list-table:: Stage times (make logs)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid
     - 55, 11, 45
   * - global placement, detailed placement
     - 327, 279
   * - clock trees
     - 367
   * - routing (global, repair, detailed, antennas)
     - 2,918
   * - ECO, final
     - 2,893, 127
   * - hand-off SDC (func, shift), timing models (slow, fast), Liberty views (slow, fast)
     - 63, 52, 32, 24, 276, 241

The whole flow took 1 h 57 min to the final database.

Routed hold ECO
---------------

The ECO stage read the routed database with its extracted SPEF: +18.5 ps
of setup at SS and +3.4 ps of hold at FF. Flavour swaps came first and took
hold to +5.8 ps in 93 swaps (inverters, buffers and scan flops from L to R)
within their 600 s. The resizer then inserted hold buffers to 13 ps, and
``pad_sram_inputs`` buffered every SRAM input under 23 ps:

.. code-block:: text

   eco: 0 swaps for setup, 93 for hold; setup WNS 18.5 ps, hold WNS 5.8 ps
   [INFO RSZ-0046] Found 47 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: hold round 0, hold WNS 13.0 ps
   sram hold: round 0, 7 inputs under 23.0 ps, 0 of them without setup room
   eco: 7 buffers at SRAM inputs, 0 inputs left short of 23 ps
   max displacement            2.7 u
   eco: 48 new cells, 0 resized, 0 moved (largest move 0.000 um), 0 removed
   eco:   new BUFx2_ASAP7_75t_L               48

The 18 insertions of the resizer were 41 buffers. Every start cell was
locked while the 48 new cells were legalized, and none moved.

The first router run kept the standing wires and routed only the 97 nets
that the change had left without wires. Pin access took 3 min, and the
first pass 11 min 33 s with 794 markers:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0      3      0      1      0      1
   EOL                  0      1      0      1      0      1      0      0      0
   Metal Spacing      279    421      0      5      0      1      0      0      0
   Recheck              0      1      0      1      0      1      0      0      0
   Short                0     24      3     23      0      2      0      1      0
   eolKeepOut           0      6      0     12      0      6      0      0      0

The second pass ended with 701 (279 and 419 spacing markers on M1 and M2,
one short), and the third stood at 50% of the die for 13 minutes and was
stopped. In its first three passes the router treats every net that
already has wires as fixed, so markers that involve standing wires stay.
The M1 and M2 spacing markers did not move in number from one pass to the
next, and about as many (727, 700, 699) came up on the database of run
``rebuild`` for a change of 9 buffers, so they do not scale with the
change. The router writes its report of markers by location only at its
end, so their places were not read in this run (see the last section for a
later run that read them). The stage now routes every signal net
again from its kept guides (``ECO_REROUTE_ALL``):

.. code-block:: text

   eco: wires of every signal net destroyed, 83658 in all
   eco: 83755 nets to route
   [INFO DRT-0199]   Number of violations = 13738.
   [INFO DRT-0199]   Number of violations = 974.
   [INFO DRT-0199]   Number of violations = 402.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:59:29, elapsed time = 00:40:52, memory = 24980.51 (MB), peak = 28712.68 (MB)
   [INFO ANT-0002] Found 0 net violations.

Pin access took 5 min 7 s and detailed routing 40 min 52 s at 28.7 GB,
48 min for the whole stage. The router ended with 0 markers and 0 antenna
violations. The final stage then read, on the extracted database:

.. code-block:: text

   setup WNS slow (ps)                18.4
   hold WNS slow (ps)                 28.3
   hold WNS fast (ps)                 12.1
   cells                             84632

Frozen
------

Sign-off's ``frozen`` check compared the final layout with the routed
database before the ECO (``build/flow/route.odb``) and kept the logic,
ports, pins and their order, the outline, the placement of every start
cell and the clock trees (7 of 7 items). Nothing is listed under
``except``, since buffers and resized cells are allowed by ``logic`` and
added cells by ``placement``. Its figures:

.. list-table:: Changes that sign-off counted
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 48
   * - ``cells_removed``
     - 0
   * - ``cells_resized``
     - 93
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 19,258

Every signal net was routed again, and sign-off counted 19,258 of them as
rerouted. Its measure of a rerouted net was not looked into.

Hand-off views
--------------

``make handoff`` wrote the views below. ``make signoff`` wrote them again
from the same database, and every file came out byte for byte equal. The
abstract LEF equals that of release 1.0, since outline, pins and grid did
not change.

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
     - 277,826
     - ``f691b8e4d9be8d4419b71c4226f2fd862a1e3aef4d5eaee8bfb5afdb629d25ae``
   * - ``tnr_fast.lib``
     - Liberty view, FF (in ``views/``)
     - 276,782
     - ``ef9ceee8894ebbe2dcae27c02d257e3982ec6c9976d7616a0ddc12222bc25a09``
   * - ``tnr_func.sdc``
     - SDC, functional mode (in ``views/``)
     - 5,713
     - ``7be218c28019e98dddd23401a564360c2b1b2157d8eaa97207a9fa2fcbde0487``
   * - ``tnr_shift.sdc``
     - SDC, shift mode (in ``views/``)
     - 4,701
     - ``d4054eae33ba4386a58d5bd4682cbfa52c27d8253c6bf802df219bac6ca615b2``
   * - ``tnr.gds``
     - layout
     - 112,534,222
     - ``c8c483efcc1e52b23a7b85ee1fe70ca1833d5368b0cd126d61b3de5768f93919``
   * - ``tnr.v``
     - scan-inserted netlist
     - 9,962,369
     - ``522009f9dfec7c84e4d208c2c7e92f89eac7f606c303f73ccf513bb4afce03c2``
   * - ``tnr_slow.spef``
     - parasitics, slow corner
     - 109,381,746
     - ``2ab9e4b1a60359cffad6465f4534dad6ed96ce794fce862274b574333ff881a2``
   * - ``tnr_fast.spef``
     - parasitics, fast corner
     - 109,381,746
     - ``12f4605ba9d308f36e17ba9adc33febb9d050f6be2b30fb693511a839b9d1f6d``

Both SDC count their budgets from the registers that the settings name. The
arrivals measured there go to ``tnr_references_func.txt`` and
``tnr_references_shift.txt`` beside them:

.. code-block:: text

   # clock     corner     mean      mid    early     late  offset  register
     clk       slow     396.05   395.34   368.81   421.87   -0.71  u_blend.dividend_chroma[7]_reg/CLK
     clk       fast     234.49   234.04   218.88   249.19   -0.45  u_blend.dividend_chroma[7]_reg/CLK
     axil_clk  slow     426.97   426.23   399.74   452.73   -0.74  u_axil.axil_rdata[12]_reg/CLK
     axil_clk  fast     248.89   249.91   234.92   264.90    1.02  u_axil.axil_rdata[12]_reg/CLK

In shift mode the offsets are -2.11, -2.26, +1.73 and +1.31 ps, inside the
4 ps at which the hand-off stops.

The Liberty read-back gave these worst port slacks
(``build/own/readback/liberty/port_slacks.txt``); the integration notes
(section 4.3) carry the same table:

.. code-block:: text

   corner ports     check      block     view    diff
   SS     pix       setup      213.8    213.6    -0.2
   SS     pix       hold        87.3     87.1    -0.2
   SS     axil_in   setup      472.4    472.1    -0.2
   SS     scan_in   hold        57.4     57.2    -0.2
   SS     out       hold       108.8    108.7    -0.2
   FF     pix       hold        36.3     36.1    -0.2
   FF     scan_in   hold        24.4     24.2    -0.2
   FF     axil_out  hold        45.6     45.4    -0.2
   # single ports, view less block (ps): 740 slacks from -0.27 (axil_rdata[16] min at SS)
   #   to -0.12 (axil_rdata[7] max at FF), 0 over +0.5

On the routed database before the ECO, the views of ``write_timing_model``
read in the same wrapper gave the inputs 23 to 37 ps more slack than the
block at SS and 16 to 20 ps more at FF, as in release 1.0.

Sign-off
--------

``make signoff`` at ``f9b0024`` ran ``signoff run signoff/tnr.toml -j 8``
(all groups, both modes, SS, TT and FF) on the checkout beside the project's
lock, so ``lock`` compared the copies, ``rebuilt`` compared the five
committed views with the ones just built, and ``frozen`` compared the final
layout with the routed database before the ECO:

.. code-block:: text

   PASS  lock, rebuilt (5 of 5), size, structure, design, bench (12 of 12),
         parasitics, electrical (19 of 19), placement, slack (36 of 36), corners,
         grid, crossings, coverage, frozen (7 of 7), lvs (7 of 7), equiv (6 of 6),
         exceptions, clocks (16 of 16), constrained, sdc, power, gatesim (16 of 16),
         macros, ir, routing (5 of 5), mutants, drc (3 of 3), rtl (7 of 7),
         goals (2 of 2), record (17 of 17)
   N/A   antenna (no antenna rules in the kit), levels, faults
   figures: die_area_um2=28742 cell_area_um2=12639 wire_length_um=4.1085e+05
            power_mw=59.875 setup_slack_ns=0.018408 hold_slack_ns=0.01213
   SIGNOFF PASS tnr: 31 passed; not applicable: antenna, levels, faults

Sign-off's notes say what it left out or estimated: the SRAMs' timing views
are typical only, so paths through them, power and IR drop are estimates;
the drc deck ran on 58 of the die's 288 windows, and 27,296 markers in 15
rules that stock blocks break too are not judged; ``rtl`` compared only with
``scan_en`` and ``scan_mode`` at 0, and 279 of 47,463 compare points rest on
20,000 random cycles; three mutants survive the bench as sign-off builds it
(section 3 of the verification document); nets with a non-default rule were
held to the LEF's spacing.

Commit ``b21ef00`` then added the sign-off record that a run of
``signoff run signoff/tnr.toml --record`` wrote on the same build
(``runs/signoff.csv``, 15 figures), the pending list and the integration
notes. ``signoff run signoff/tnr.toml --release -j 7`` ran in a clean clone
of ``b21ef00`` beside the project's lock, on the same build folder (about
35 minutes, beside a CI run). It found nothing open, and every check gave
the same verdict as the run of ``make signoff``:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (5 of 5), size, structure, design, bench (12 of 12),
         equiv, frozen (7 of 7), placement, coverage, grid, crossings, parasitics,
         electrical, corners, slack (36 of 36), lvs, power, macros, exceptions,
         constrained, clocks, sdc, routing, gatesim, ir, drc, mutants, rtl, goals,
         record (17 of 17)
   N/A   antenna, levels, faults
   SIGNOFF PASS tnr: 31 passed; not applicable: antenna, levels, faults

Own checks
----------

``make signoff`` then ran the project's own checks on the final database
and the hand-off views:

.. code-block:: text

   own-check scan_shift: PASS 8 chains, 15501 flops, 64 bits out of each after its length  [95 s]
   own-check xprop: PASS 10 control outputs known in all 204 cycles from cycle 4  [9 s]
   own-check clock_tree: FAIL clk skew 35.3 ps over 30 (skew clk 35.3 ps, axil_clk 6.7 ps, insertion 297.9 / 318.3 ps at typical, utilization 60.6%)  [67 s]
   own-check hold_margin: PASS hold at FF: func 12.1 ps, SRAM inputs 23.4 ps; shift 12.1 ps, SRAM inputs 23.4 ps  [99 s]
   own-check slvt_share: PASS 3.6% SLVT (3007 of 84632 cells, limit 28%)  [1 s]
   own-check port_latency: PASS port latency 56 cycles (specified 56), current read to output 23 (bound 25)  [13 s]
   own-check readback_netlist: PASS 84638 instances at SS; 84638 instances at FF (build/handoff/tnr.v)  [13 s]
   own-check readback_lef: PASS 197 pins on their edges, VDD and VSS on M7, obstructions up to M7, outline 239.76 x 119.88 um  [1 s]
   own-check readback_gds: PASS top cell tnr, bounding box (0, 0) to (239.76, 119.88) um equals the die, 1212110 instances  [3 s]
   own-check readback_liberty: PASS 28 group slacks at SS and FF within 0.2 ps of the block's (limit 5 ps), 740 port slacks at most -0.12 ps over the block's (limit +0.5 ps)  [125 s]
   9 passed, 1 failed

``make own-checks-bad`` then ran each check on its bad input, made from the
release build's views and netlists, and every check rejected its own (10 of
10). The Liberty read-back's bad view has the setup constraint of
``axil_arvalid`` made 10 ps smaller:

.. code-block:: text

   own-check readback_liberty: FAIL axil_arvalid setup at SS: view 534.4 ps, block 524.6 ps,
     9.8 ps more than the block (limit 0.5 ps)  [121 s]
   own-check hold_margin: FAIL func all 12.1 ps under 500; func sram 23.4 ps under 500; ...  [88 s]
   10 of 10 bad inputs rejected

Before and after
----------------

.. list-table:: Run ``release_1_0`` against release 1.1
   :header-rows: 1

   * - Figure
     - Run ``release_1_0``
     - Run ``release_1_1``
   * - setup slack SS / TT / FF (ps)
     - +18.3 / +220 / +266
     - +18.4 / +218 / +266
   * - hold slack SS / TT / FF (ps)
     - +26.0 / +16.2 / +5.8
     - +28.3 / +18.2 / +12.1
   * - hold at FF, shift mode (own check, ps)
     - +5.8
     - +12.1
   * - hold at the SRAM inputs, FF (own check, ps)
     - +16.4
     - +23.4
   * - ``clk`` skew at typical (own check, ps)
     - 35.8
     - 35.3
   * - port skew at SS (sign-off, ps)
     - 14.8
     - 14.0
   * - wire length (um), vias
     - 410,765, 722,824
     - 410,848, 723,232
   * - cells, utilization
     - 84,584, 61.0%
     - 84,632, 61.0%
   * - flavour swaps, buffers added by the ECO
     - 58, 0
     - 93, 48
   * - Liberty views, worst port-slack difference from the block (ps)
     - up to +37 (view optimistic)
     - -0.12 to -0.27 (view never optimistic)
   * - power (estimate, mW)
     - 59.9
     - 59.9
   * - IR drop (estimate)
     - 1.58%
     - 1.58%
   * - own checks passed
     - 7 of 10
     - 9 of 10

Before the ECO, this build's routed and extracted database read +18.5 ps of
setup at SS and +3.4 ps of hold at FF, where release 1.0 read +18.3 ps and
+3.5 ps. The route differs from release 1.0's by the one mirrored cell of
the tree stage (run ``determinism``).

Pictures
--------

The cells coloured by unit, from ``make pictures`` on the final DEF.

.. image:: release_1_1_units.png

The routed layout from the final GDS, with M1 to M3 pale and M4 to M7 in
full colour.

.. image:: release_1_1_routed.png

Not checked and open
--------------------

* Own check ``clock_tree``: 35.3 ps at typical against 30 ps (best figure),
  listed in ``signoff/pending``. The ECO was not meant to change the trees.
* The ECO's router routed every net again. A later router run on the
  routed database before the ECO, with no change at all (two passes, 6
  threads, outside the flow), read the same markers: 279 spacing markers
  on M1, 419 on M2 and 1 on M3 after its first pass, 699 after its second.
  Its report names the nets. 639 of the 699 markers lie between a supply
  rail and one other net, and 250 of the 270 other nets are clock nets
  with the tree's non-default rules (``CTS_NDR_*``, 277 such nets in the
  design). The router thus judges the standing clock wires against their
  rules' wider spacing, which sign-off does not (its note: nets with a
  non-default rule were held to the LEF's spacing).
* A trial after the release ran the ECO stage on a copy of the routed
  database with ``ECO_REROUTE_ALL`` 0 and a scratch copy of
  ``flow/eco.tcl`` that also removes the wires of the 277 nets with a
  non-default rule, so that 374 nets were routed and every other wire
  stood. It made the same 93 swaps and 48 buffers. The router's passes
  read 690, 58, 28 and 0 markers, in 29 min 38 s after 3 min 16 s of pin
  access (29.3 GB), with 0 antenna violations, and the stage took 38 min.
  The final stage on it read +18.5 ps of setup at SS and +11.7 ps of hold
  at FF. No sign-off and no own check ran on it, and the change is not in
  the committed flow.

.. code-block:: text

   eco: wires of 277 nets with a non-default rule destroyed
   eco: 374 nets to route
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0     15      0     27      0     10      0      0
   EOL                  1      0      2      0     10      0      5      0      2      0
   Metal Spacing        8      0     82      0    147      0     73      0     17      1
   Recheck              1      0      3      0     26      0      7      0      0      0
   Short               24      3     23      0     60      6     29      0      1      0
   eolKeepOut           9      0     18      0     53      0     21      0      6      0
   [INFO DRT-0199]   Number of violations = 690.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.

  The trial's routed layout, from the GDS of the final stage run on it
  (``flow/routed_picture.py``), has the placement of the release:

.. image:: release_1_1_eco_trial_routed.png


* The timing summary that the ECO writes before its router
  (``eco_placed_timing.txt``) estimates every net from the incremental
  global route and read -72.8 ps of hold at SS and -44.4 ps at FF, where
  the repair had just read +13.0 ps. Its cause was not looked into, and it
  is not a figure of the design. The final stage's extracted figures are.
* Detailed routing was not run twice from one database.
