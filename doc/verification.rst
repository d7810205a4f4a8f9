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

2. Bench runs
=============

The bench has eight runs. The table below gives what each covers.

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
   * - ``table``
     - ID, register defaults and byte strobes, every table entry written and read back, partial writes, unmapped addresses, write and read together

The AXI4-Lite master of the bench varies the order of the write address and
write data channels and holds off ``bready`` and ``rready`` for up to three
cycles.

3. Results
==========

All eight runs pass with ``tb/run.sh all`` (Verilator, assertions on) and with
``signoff run signoff/tnr.toml --only lock,design,bench,mutants`` at commit
``bb4ba9f``. The workload run gives 1.0000 pixels a cycle and a port latency
of 56 cycles in every checked row. At commit ``5ec2d16`` the runs together
reach 99.0% of the RTL's lines and 97.9% of its branches, and catch 27 of 30
mutants drawn over all modules (90%) and 20 of 20 in control logic.

From RTL freeze on, the test command (``make test``, run by the continuous
integration) is ``signoff run signoff/tnr.toml --only
lock,design,bench,coverage,mutants``, so coverage is judged at every push.
Its run for commit ``cb9ceb3`` passed every group: lines 99.0%, branches
97.9%, mutants 90% and 100% in control logic, with the same three survivors
as below; 25 points in constant functions, or in code that constants switch
off, are not counted by the tool.

Four of the drawn mutants survived the bench at commit ``bb4ba9f``. Each was
applied by hand to a copy of the RTL and run on all eight cases, with every
output port recorded in every cycle and compared with the real design. One
was caught by a better test. The other three change no output port for any
input that the specification allows, for the reasons below.

.. list-table:: Mutants that survived
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``tnr_blend``: stage 10 of the valid pipeline shifts while reset or a cancel clears the rest
     - Caught since. A one-cycle cancel with a pixel in stage 9 let that pixel out as a lone beat after the output had stopped. The ``errors`` run now cancels two stripes while the blend holds pixels (a GAP in line 6 and a RESTART in a flush line), and the bench checks that the beat after a cut line starts a stripe with ``out_tuser``. The mutant fails ``errors``.
   * - ``tnr_mv_store``: ``read_active`` stuck at 1, so the vector read registers also load in cycles without a read
     - Not observable. The registers differ only in the cycle after a cycle without a read, and the window stage that uses them is then always empty. Over the eight runs the vector was used in 35,348 cycles and never after a cycle without a read.
   * - ``tnr``: the search clock gate's enable stuck at 1
     - Not observable. The gate saves power only. In every gated cycle of the eight runs the search inputs and the control state of the gated blocks were zero, so the extra clock edges change only data registers that refill before use.
   * - ``tnr_ref_buffer``: one slot bit of the reference write FIFO's entry 0 cleared when entry 1 is written
     - Not observable. Reference writes come exactly three cycles apart and no entry is held longer than three cycles (13,559 pops measured), so entry 1 is written in the cycle in which entry 0 is read, and the bit is lost only after it has been used.

4. Known gaps
=============

* The number of beats of a cancelled stripe that still leave is left open by
  the specification, so the bench accepts any prefix of them.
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
