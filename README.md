# Vryburg-TNR

Vryburg-TNR is a temporal noise reducer for 4:2:2 YCbCr video (10 bits a
component), hardened as one flat ASAP7 macro, `tnr`, at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C). It takes one pixel a cycle in stripes 192 pixels wide,
matches every 4x4 luma block against the previous denoised frame over +/-4
columns and +/-2 rows, and blends each sample with its motion-compensated
reference by a gain from its local difference energy and a noise-variance
table. Five 256x64 SRAMs hold the line buffers and one 256x32 SRAM holds the
table. The specification is in `doc/` (reStructuredText).

![placed layout](runs/place_layout.png)

## Targets and results

The figures below come from the commits and runs named in the last column.
Setup and hold at placement are before clock tree synthesis (ideal clocks,
wires estimated from placement), so they are not sign-off figures. The SRAMs
have typical-only Liberty views, so every timing figure that crosses an SRAM
pin is an estimate.

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps | setup WNS -0.3 ps after placement; -2.5 ps (TNS -8.0 ps) after global routing and repair (estimates) | runs `place_r4` (commit `045c2bb`), `cts_route` (commit `84b0bef`) |
| AXI4-Lite clock | 1778 ps, clk / 2 | in the same timing run, no failing path | run `place_r4` |
| hold at FF | 8 ps uncertainty | WNS -0.2 ps after placement; +2.6 ps after global routing and repair (estimates) | runs `place_r4`, `cts_route` |
| clock trees | skew within 30 ps at typical, trees balanced | clk skew 55.3 ps at typical (check fails), axil_clk 5.6 ps; mean insertion delays 0.5 ps apart | own check `clock_tree` on the CTS database, commit `84b0bef` |
| throughput | at least 1.0 pixel a cycle | 1.0000 over whole block rows | bench `test=workload`, commit `f920cb4` |
| latency, current-buffer read to registered output | at most 25 cycles, fixed | at most 23 cycles by the schedule; port latency 56 cycles, constant in every checked row | `doc/schedule.rst`; bench, commit `f920cb4` |
| size | about 50,000 cells | 64,039 after synthesis, 65,321 placed, at `SEARCH_RANGE` 4 | runs `size`, `place_r4` |
| SLVT share | at most 28% | 1.6% placed, 2.2% after global routing | run `place_r4`, own check `slvt_share`; run `cts_route` |
| outline | 2:1, 54% utilization | 239.76 x 119.88 um, 54.3% | run `place_r4` |
| scan | 8 balanced chains, 100 MHz shift | 8 chains of 1,938 or 1,939 flops, one lockup latch; every chain shifts a pattern through with both clocks at 100 MHz | run `place_r4`; own check `scan_shift` on the placed netlist |
| no unknown control output after reset | four-state simulation | 10 control outputs known in every cycle from cycle 4 after reset | own check `xprop` on the synthesized netlist |
| fanout | at most 24 loads | no violation in the placed netlist's report; sign-off check not run yet | run `place_r4` |
| signal layers | M1 to M7 | global routing on M2 to M7, no overflow; detailed routing not finished | run `cts_route` |
| static IR drop | at most 3% a rail | not run yet | |
| bench, coverage, mutants | pass; 90% of lines and branches; 85% of 30 and 70% of 20 control mutants | bench 8 of 8; lines 99.0%, branches 97.9%; mutants 90% and 100%, the 3 survivors shown unobservable in `doc/verification.rst` | `signoff --only bench,mutants` in CI at `84b0bef`; `--only coverage,mutants` at `5ec2d16` |
| CI from a clean clone, empty HOME | well inside 180 minutes | passed in 1,614 s (model self-test, function sign-off with mutants, flow through global placement with the floorplan check, early sign-off) | `bash .ci/run` at commit `84b0bef` |

## Status

Closed: the specification, interface and schedule; the bit-exact reference
model and its cases; the full-size RTL at `SEARCH_RANGE` 4 (set from the first
synthesis count, see `runs/size.rst`); the self-checking bench with eight runs,
all passing; coverage and mutants above their bars, with every survivor
answered; constraints of both modes; the flow through detailed placement on
the designed floorplan, with placed timing within 0.3 ps of the period; CI
through global placement with the floorplan check and the early sign-off; the
project's own checks (scan shift, four-state reset, clock trees, SLVT share,
port latency), each seen to fail on a bad input.

Open: detailed routing, GDS and the full sign-off run at level `tnr` have not
completed (the last run reached global routing with no overflow, see
`runs/cts_route.rst`); the clk tree's skew (55.3 ps at typical against 30 ps);
RTL freeze and the frozen outline. Both misses stand in `signoff/pending` with
their figures and causes. The block is not signed off. The design is
flat, so there is one sign-off level and no flat timing across a hierarchy.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tnr` |
| `tb/` | self-checking testbench `tnr_tb`, simulation models for own runs, `run.sh` |
| `model/` | bit-exact reference model, its self-test, and the case generator |
| `tests/cases/` | generated bench cases (committed with their generator) and the floorplan check's bad input |
| `constraints/` | SDC of the `func` and `shift` modes (ps, fF) |
| `flow/` | Yosys and OpenROAD Tcl scripts, one per stage, and their settings |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, schedule, interface, integration notes, design review |
| `runs/` | run table and run records with report excerpts and pictures |

## Tools

The project needs the `signoff` command (the sign-off tool installed on the
build machine, version 1.6d), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Python 3 with NumPy, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only a SIGNOFF PASS from `signoff` is
a sign-off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants` |
| `make model-test` | reference model self-test |
| `make cases` | regenerate the bench cases from the model |
| `make sim CASE=name` | build the bench with Verilator (assertions on) and run one case or `all` |
| `make synth`, `make floorplan`, `make place` | flow stages, each with its checkpoint in `build/flow/` |
| `make ci-flow` | synthesis through global placement with the flow's checks and the floorplan check |
| `make cts`, `make route`, `make final` | clock trees, routing, and the final database, GDS and SPEF |
| `make signoff` | everything to GDS, then `signoff run signoff/tnr.toml` and `make own-checks` |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad input |
| `bash .ci/run` | continuous integration |

`build/` holds every result and is not committed.
