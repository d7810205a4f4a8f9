.. ============================================================================
.. verification.rst : verification plan, runs and known gaps
.. ============================================================================

=========================
Vryburg-TNR verification
=========================

1. Approach
===========

The output of the block is defined bit for bit by the specification, and the
reference model (``model/tnr_model.py``) implements it. The model gives the
expected output stream of every bench case, including the frame, error and
reset rules, and ``model/test_model.py`` checks it against hand-worked
examples and a second, sample-by-sample version of the function. The bench
cases in ``tests/cases/`` are generated from the model by
``model/gen_cases.py``.

The self-checking testbench (``tb/tnr_tb.sv``) was written from the
specification. It drives both streams and the AXI4-Lite slave from the case
files, compares every output beat with the model's, and checks the stream and
AXI4-Lite rules at the ports. The design's own assertions check the SRAM
schedule: at most one access a cycle on every SRAM, no FIFO overflow, and a
row tag on every SRAM read that equals the row the read expects.

Three rules and one figure cannot be seen at the ports, and the bench checks
them on nets inside the design in every cycle. The table below lists these
white-box checks. They are built only when ``TNR_WHITE_BOX`` is defined, which
``tb/run.sh`` does (section 4).

.. list-table:: White-box checks
   :header-rows: 1

   * - Check
     - Rule
     - Net
   * - search clock
     - the gated clock runs exactly in the cycles that the specification, section 4.4, gives, computed from the bench's own record of the input lines, cancels and core resets
     - ``search_clk``
   * - vector store
     - the read registers hold their value in every cycle that does not follow a read request (specification, section 5.4)
     - ``u_mv_store.read_enable``, ``read_dx``, ``read_dy``, ``read_flag``
   * - reference write FIFO
     - the FIFO holds at most one entry
     - ``u_ref_buffer.fifo_count``
   * - blend latency
     - every output pixel is paired with the current buffer's blend read of its word, and the cycles between them are reported by pixel position and line delay; the own check ``port_latency`` judges them against specification, section 6
     - ``u_cur_buffer.blend_reads``, ``u_input.line_delay``

The FIFO rule follows from the schedule. Reference writes are pushed on phase 2
of the three-cycle grid, one every three cycles, and the FIFO pops on the same
phase. A pop waits only for a late read of row ``n-1`` in a search line, which
is never in the SRAM of the entry it holds back, since that entry belongs to
row ``n``, or to the last word of the line before, which is written before the
first late read of the next line.

2. Bench runs
=============

The bench has eleven runs. The table below gives what each covers.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - two stripes of 16 lines with no blanking, natural content with a moving object, gain floor 256; throughput and port latency figures
   * - ``gaps``
     - line gaps of 0, 1, 2 and 3 cycles and random gaps up to 20, random data in the blanking
   * - ``frame``
     - a frame of stripes with ``tuser`` on the first only, heights 4 and 8, register writes between stripes, a stripe at the minimum stripe gap, a beat one cycle early (DROP)
   * - ``motion``
     - strong motion at both stripe edges and at the top and bottom rows, dy = +2 and -2 at blocks 46 and 47, odd dx, chroma fallback both ways, E = 0 with V = 0
   * - ``core_reset``
     - table load with ``rst_n`` held, frame start in the first cycle after release, a reset pulse in a blend line, a frame whose first beats fall in the reset
   * - ``axil_reset``
     - AXI4-Lite reset in mid-stripe with a table read waiting, registers back to their defaults, an access in the first cycle after the reset
   * - ``errors``
     - LENGTH (early and missing ``tlast``), GAP, STEP (``tvalid`` and ``tuser``), DROP and RESTART, each on an even and an odd cycle, STATUS read and cleared after each
   * - ``cancel``
     - stripes of 12 lines cancelled by the beat on the first phase-2 cycle at least two cycles after a line start: GAP in line 5 in each grid phase, early ``tlast``, STEP, a frame start with ``tlast``, GAP in line 6, out-of-step beats after flush lines 0 and 3 begin
   * - ``flush_drop``
     - a DROP 11 cycles after a stripe's last beat, then frame starts in its flush at 16 to 1016 cycles in each grid phase (RESTART), frame starts with ``tlast`` (RESTART and LENGTH), an ignored out-of-step beat and BUSY and WAIT read in a flush that runs to its end, a DROP in a flush's last cycle
   * - ``cosited``
     - the co-sited chroma gain: one Cr whose own luma gain differs from the even pixel's, then mixed content with gaps of one cycle
   * - ``table``
     - ID, register defaults and byte strobes, every table entry written and read back, partial writes, unmapped addresses, write and read together

The AXI4-Lite master of the bench varies the order of the write address and
write data channels and holds off ``bready`` and ``rready`` for up to three
cycles.

3. Results
==========

The bench with its white-box checks was committed as ``a4241c9``; the RTL
is that of RTL freeze. The figures in this section come from two runs made
on its content before that commit:

* ``tb/run.sh all`` (Verilator, assertions and white-box checks on),
* ``signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants -j 4``.

All eight runs pass in both. The continuous integration runs both on every
push (``make test`` and ``make sim CASE=all``, passed at commit ``b21ef00``,
release 1.1). The sign-off run passed every group it ran (``SIGNOFF
PARTIAL``, since the other groups were left out). The release runs of the
whole sign-off give the same bench, coverage and mutant figures (runs
``release_1_0``, ``release_1_1`` and ``release_1_2``). In run
``release_1_2`` the bench has its eleven runs, and all eleven pass in both
builds, with the same three survivors. The workload run
gives 1.0000 pixels a cycle and a port latency of 56 cycles in every checked
row. The table below gives the sign-off figures.

.. list-table:: Sign-off figures of the bench at ``a4241c9``
   :header-rows: 1

   * - Figure
     - Value
   * - lines
     - 99.0%
   * - branches
     - 97.9%
   * - mutants over all modules
     - 27 of 30 (90%)
   * - mutants in control logic
     - 20 of 20 (100%)

Constant functions and code that constants switch off (25 points) are not
counted by the tool. These figures equal those of the run for commit
``cb9ceb3``, with the same three survivors, because sign-off builds the bench
without the white-box checks. The test command of the continuous integration
(``make test``) runs the same groups, so coverage is judged at every push.

Four of the drawn mutants survived the bench at commit ``bb4ba9f``. Each was
applied by hand to a copy of the RTL and run with ``tb/run.sh all``. The table
below gives the outcome and, for a caught mutant, the first failing message in
the workload run.

.. list-table:: Mutants that survived
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``tnr_blend``: stage 10 of the valid pipeline shifts while reset or a cancel clears the rest
     - Caught by the ports. A one-cycle cancel with a pixel in stage 9 let that pixel out as a lone beat after the output had stopped. The ``errors`` run cancels two stripes while the blend holds pixels (a GAP in line 6 and a RESTART in a flush line), and the bench checks that the beat after a cut line starts a stripe with ``out_tuser``. The mutant fails ``errors``.
   * - ``tnr``: the search clock gate's enable stuck at 1
     - Caught by the search clock check in all eight runs, with ``search clock ran in cycle 22, outside every search run and core reset``. The ports do not show it, since the gated blocks hold no control state outside a run, so the extra edges change only data registers that refill before use. Sign-off still counts it as a survivor.
   * - ``tnr_mv_store``: ``read_active`` stuck at 1, so the vector read registers also load in cycles without a read
     - Caught by the vector store check in every run except ``table``, which has no stripe, with ``vector read registers changed from 0x1d2 to 0x000 in cycle 12432, with no read in cycle 12430``. The ports do not show it, since the window stage that uses the registers is empty in the cycle after a cycle without a read. Sign-off still counts it as a survivor.
   * - ``tnr_ref_buffer``: one slot bit of the reference write FIFO's entry 0 cleared when entry 1 is written
     - Equivalent. Entry 1 is written only in a cycle in which entry 0 is empty or written to its SRAM, so the bit is lost only after it has been used. The FIFO check asserts the property behind this and passes on the mutant in all eight runs, with at most one entry held.

The FIFO check was also run on a copy of the RTL that holds back the first
write of every line by one slot. It fails in seven runs (``reference write
FIFO holds 2 entries in cycle 8380`` in the workload run). With the mutant
added to that copy and the white-box checks left out, the design's row-tag
assertion fires in ``gaps`` and ``frame`` (``SRAM 0 returned row tag 4,
expected 0``), so the mutant shows as soon as an entry waits behind another.

4. Known gaps
=============

* The white-box checks name nets inside the design. They run only with
  ``tb/run.sh`` (``make sim``, in the continuous integration, and the own
  check ``port_latency``, which runs the workload and gaps cases), which defines
  ``TNR_WHITE_BOX``. The sign-off rules forbid a
  bench that reaches inside the design, and its netlists lack these names, so
  the sign-off runs of the bench (``bench``, ``coverage``, ``mutants`` and
  ``gatesim``) build it without them. Each run of the bench says which build
  it is.
* No case cancels a stripe in the first cycles of a search line or during a
  search run, and none resets the core during a run, so these parts of the
  clock-gating rule are not reached by the eight runs. They were tried once on
  edited copies of the workload stimulus that are not kept among the cases (a
  GAP in cycle 8 and in cycle 9 of line 5, and a five-cycle core reset during
  its run). The search clock check found no difference on any of them. The
  output checks fail there, since the expected beats were not regenerated.
* The bench accepts any prefix of a cancelled stripe's beats that leaves
  within the 3 cycles of interface specification, section 3, and fails a
  later beat. It does not check that the beats in that window do leave.
* The port latency and throughput are measured only in runs without a
  cancelled stripe or a second core reset.
* The row tag holds the row number modulo 16, so it cannot tell a stale row
  with the same tag.
* Icarus Verilog cannot compile ``tnr_window``, ``tnr_cur_buffer`` and
  ``tnr_ref_buffer``, so the four-state simulation runs on the synthesized
  netlist.
* From a random register state the buffers' assertions can fire at time 0,
  before the reset has acted. This affects only simulations of the RTL from a
  random start, which the bench does not use.
