.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

==========================
Vryburg-TNR design review
==========================

The plan was reviewed before design work against the requirements. Each
finding below gives its failing case, its severity, the fix in the design, and
the bench run, assertion or flow run that covers it. The status column says
whether that coverage has been run and passed. Bench results are from
``tb/run.sh all`` (assertions on) and ``signoff run --only bench`` at commit
``f920cb4``, placement results from the run ``place_r4``, and routed-layout
results from the run ``gate_aim``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A reference SRAM is fully booked with reads in line ``4B+4`` and in search line ``4B+5``, so the last word of row ``4B+4`` has no write slot before it is read, and blocks 46 and 47 would search an old row at dy = +1 and +2.
     - serious
     - Window loading, and the row taken from the input, run behind the input, so row ``4B+4``'s last word is written before the first read of that SRAM's free phase.
     - bench ``test=motion`` (dy = +2 and -2 at blocks 46 and 47, back-to-back lines); read-tag assertions in the buffers
     - passed (bench, assertions)
   * - 2
     - With 1 or 2 cycles of blanking, the blend tail of one line and the search reads of the next hit the same current SRAM in one cycle.
     - serious
     - Line starts snap to a free-running three-cycle grid. Search reads use two phases, blend reads and writes the third, and writes wait in a FIFO.
     - bench ``test=gaps`` (gaps 0 to 3 and random); assertions of one access a cycle and no FIFO overflow
     - passed (bench, assertions)
   * - 3
     - Five chroma rows cannot serve both the blend and the chroma check for a vector with dy = +2 or -2.
     - serious
     - The window keeps 8 rows of chroma as well as luma in search lines.
     - bench ``test=motion`` (fallback both ways at dy = +2 and -2)
     - passed (bench)
   * - 4
     - With no blanking the window's positions beyond an edge hold the next line, so edge blocks and edge output columns would be wrong.
     - serious
     - Each window row keeps its edge columns in registers, and reads beyond an edge are served from them.
     - bench ``test=motion`` and ``test=workload`` (strong motion at both edges, back-to-back lines)
     - passed (bench)
   * - 5
     - ``tuser`` marks a frame, not a stripe, so stripes after the first would be dropped or flagged.
     - serious
     - Stripes are found by counting ``H`` lines; ``out_tuser`` marks the first output beat of a stripe that began with ``tuser``.
     - bench ``test=frame`` (three stripes, one ``tuser``)
     - passed (bench)
   * - 6
     - A table port that waits on the core reset deadlocks the bus, and a read pending across an AXI4-Lite reset returns a stray response.
     - serious
     - The table port is reset from ``axil_rst_n`` synchronized into ``clk``, serves accesses during a core reset, and drops a waiting access on an AXI4-Lite reset.
     - bench ``test=core_reset`` (table load with ``rst_n`` held) and ``test=axil_reset`` (reset with a read pending, access in the first cycle after)
     - passed (bench)
   * - 7
     - The search array does not fit the band drawn for it (136% full) while the east bay is nearly empty.
     - serious
     - The search array spreads over the whole band above the SRAM row and the north of the east bay.
     - placement run: density map and congestion picture in the run record
     - passed (run ``place_r4``)
   * - 8
     - Three copies of the current column drive 43 to 87 loads each, and the divider's step sign 27.
     - moderate
     - The current column is registered in enough copies, and the step sign is duplicated.
     - signoff fanout check (limit 24) on the synthesized and routed netlists
     - passed: no fanout item fails in sign-off's ``electrical`` check on the routed netlist (run ``gate_aim``)
   * - 9
     - A one-cycle event from ``clk`` is missed by ``axil_clk`` half the time.
     - moderate
     - Events are held for two ``clk`` cycles, so one ``axil_clk`` edge always samples them.
     - bench ``test=errors`` (events at both ``axil_clk`` phases, each read back)
     - passed (bench)
   * - 10
     - A chain with ``clk`` and ``axil_clk`` parts shifts at two rates if the divider runs in test.
     - moderate
     - With ``scan_mode`` at 1 the SoC bypasses its divider, as the integration notes state; lockup latches at the crossings.
     - scan shift simulation of every chain with both clocks at 100 MHz
     - passed on the final netlist (own check ``scan_shift``, 8 chains, 15,501 flops, both clocks at 100 MHz, run ``gate_aim``)
   * - 11
     - A search clock gate that follows the search line closes before blocks 46 and 47 are selected.
     - moderate
     - The gate is open from the first search column to the last minimum-select output, and its enable includes the reset.
     - bench ``test=motion`` and ``test=workload`` (blocks 46 and 47 with back-to-back lines); ``test=core_reset``
     - passed (bench)
   * - 12
     - With odd dx and chroma fallback, luma and chroma would need two table addresses in one beat.
     - moderate
     - One read a pixel at its motion-compensated reference luma gives both variances; the odd pixel's Cr uses the even pixel's read.
     - model self-test and bench ``test=motion`` (odd dx with fallback)
     - passed (model, bench)
   * - 13
     - E = V = 0 gives 0/0.
     - moderate
     - The gain is 0 when E is 0, before the floor.
     - model self-test and bench ``test=motion`` (flat region, table entry 0)
     - passed (model, bench)
   * - 14
     - A core reset released in mid-frame, or a lost beat, shifts every later line of the stripe, and nothing realigns the counters to the frame.
     - serious
     - After a core reset or an error the block ignores beats until ``tuser``, and every ``tuser`` cancels the stripe or flush in progress and restarts the counters.
     - bench ``test=core_reset`` and ``test=errors`` (RESTART, each error then recovery)
     - passed (bench)
   * - 15
     - A reset asserted asynchronously into synchronous-reset logic lets some register bits reset an edge before others, for example a height that is neither the old value nor the default.
     - serious
     - Each reset passes through two plain flops in each receiving domain, so assertion is synchronized too and fully timed.
     - bench ``test=axil_reset`` (reset in mid-stripe); signoff crossings check of the reset synchronizers
     - passed: bench, and sign-off's ``crossings`` check on the final netlist (4 of 4 items on the layout of run ``gate_aim``; the func-mode synchronizer entry of both reset ports is checked, the shift-mode entry is listed with its reason and not verified by the tool)
   * - 16
     - The plan did not say whether the neighbouring taps of the three-tap SAD use their own block's vector or the centre pixel's, so model and RTL could differ at every block boundary.
     - moderate
     - Each neighbour contributes its own difference, with its own block's vector and fallback flag.
     - model self-test (the worked example gives gain 40) and bench ``test=motion``
     - passed (model, bench)

The outline (about 203 x 102 um at 54% utilization), the pin counts per edge
and the blend latency were recomputed in the review and found within the
targets. The outline is replaced by the figure from the first synthesis in the
specification, section 8.
