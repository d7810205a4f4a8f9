# Vryburg-TNR

Vryburg-TNR is a temporal noise reducer for 4:2:2 YCbCr video (10 bits a
component), hardened as one flat ASAP7 macro, `tnr`, at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C). It takes one pixel a cycle in stripes 192 pixels wide,
matches every 4x4 luma block against the previous denoised frame over +/-4
columns and +/-2 rows, and blends each sample with its motion-compensated
reference by a gain from its local difference energy and a noise-variance
table. Five 256x64 SRAMs hold the line buffers and one 256x32 SRAM holds the
table. The specification is in `doc/` (reStructuredText).

![routed layout, cells only](runs/port_hold_layout.png)

## Targets and results

The figures below come from the run `port_hold` (`runs/port_hold.rst`): the
whole flow of commit `ef940d7` from an empty build folder with
`make signoff SIGNOFF_ARGS=--record`, then the sign-off step again on the same
layout with the pending list that this run left (the hold rows that no
longer fail removed). Sign-off figures are from `signoff run signoff/tnr.toml`
(the machine's `signoff`, version 1.6d): SS, TT and FF, both modes,
parasitics extracted from the routed layout, 5% derate. The SRAMs have
typical-only Liberty views and no layout, so every timing figure that
crosses an SRAM pin, and the power and IR-drop figures, are estimates.

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps | setup slack +11.4 ps at SS (+235 ps TT, +279 ps FF), func mode; shift mode passes | sign-off, run `port_hold` |
| AXI4-Lite clock | 1778 ps, clk / 2 | inside the same setup figure; paths between the clocks timed as related | sign-off, run `port_hold` |
| hold | 8 ps uncertainty | met at every endpoint in both modes: +20.6 ps SS, +12.3 ps TT, +2.4 ps FF (the FF figure at an SRAM data input: estimate) | sign-off, run `port_hold` |
| clock trees | port registers near the mean; own target: skew within 30 ps at typical, trees balanced | sign-off `clocks` passes (port skew 23.8 ps at SS against 44.5 ps, clock-pin slew 39.6 ps); own check: see Status | sign-off and own check `clock_tree`, run `port_hold` |
| throughput | at least 1.0 pixel a cycle | 1.0000 over whole block rows | sign-off `bench`, goal `bench_pixels_per_cycle`, run `port_hold` |
| latency, current-buffer read to registered output | at most 25 cycles, fixed | 23 cycles; port latency 56 cycles, constant in every checked row | own check `port_latency` and sign-off `bench`, run `port_hold` |
| size | not a target (cells by unit in specification 8.2) | 63,812 after synthesis (sign-off `size` passes, limit 100,000); 82,224 routed, 60.4% utilization | sign-off, run `port_hold` |
| SLVT share | at most 28% | 3.2% of the routed cells | flow report and own check `slvt_share`, run `port_hold` |
| outline (frozen) | 2:1, 54% utilization at the floorplan | 239.76 x 119.88 um, core 235.44 x 115.56 um, 54.3% | run `place_r4`; specification 8.2 |
| scan | 8 balanced chains, 100 MHz shift | 8 chains, 15,501 flops, one lockup latch; every chain shifts with both clocks at 100 MHz on the final netlist | own check `scan_shift`, run `port_hold` |
| no unknown control output after reset | four-state simulation | 10 control outputs known in every cycle from cycle 4 after reset | own check `xprop` on the synthesized netlist, run `port_hold` |
| fanout | at most 24 loads | no violation (sign-off `electrical`, fanout items) | sign-off, run `port_hold` |
| ports | a buffer or pad at every port | every port but the clocks has a `BUFx2` of its own (sign-off `electrical` passes, 19 of 19 items) | sign-off, run `port_hold` |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers, no antenna violation | run `port_hold` |
| static IR drop | at most 3% a rail | 1.58% VSS, 1.53% VDD (10.7 mV) from the M8 straps' feed points (estimate: SRAM powers of the limits) | sign-off `ir`, run `port_hold` |
| power | not a target | 59.7 mW on the workload at 889 ps (estimate) | sign-off `power`, run `port_hold` |
| netlist against RTL | proof | `rtl` proves the final netlist against the RTL (279 of 47,463 points on random cycles, as the check allows); `equiv` proves it against the synthesized netlist | sign-off, run `port_hold` |
| bench, coverage, mutants | pass; 90% of lines and branches; 85% of 30 and 70% of 20 control mutants | bench 12 of 12 items; lines 99.0%, branches 97.9%; mutants 90% and 100%; gate-level bench on both netlists passes | sign-off, run `port_hold` |
| CI from a clean clone, empty HOME | well inside 180 minutes | passed in 1,256 s at commit `fb4f35b` (model self-test, `make test` with coverage, flow through global placement with the floorplan check, early sign-off); later commits change the README only | `bash .ci/run` |

## Status

RTL freeze is declared (specification 9), with the frozen outline of
specification 8.2; coverage is part of the test command from freeze on.

Signed off: run `port_hold` (commit `ef940d7`, the whole flow from an empty
build folder) gives SIGNOFF PASS at level `tnr`, 28 groups passed, both
modes, SS, TT and FF (`runs/port_hold.rst`). The first sign-off run of
`make signoff` failed only on the six stale pending rows of the hold miss of
run `rebuild`, which no longer failed; with those rows removed, the same
sign-off command on the same layout passed.

Closed: the specification, interface and schedule; the bit-exact reference
model and its cases; the full-size RTL at `SEARCH_RANGE` 4; the bench with
coverage and mutants above their bars; constraints of both modes; the flow
from synthesis to GDS and hand-off views under `make`, from an empty build
folder, with a saved database after each stage; synthesis that keeps the
RTL's register names; a buffer at every port; clock trees balanced between
the gated groups, the free tree and `axil_clk`; detailed routing with no
marker, drc and lvs; setup and hold in both modes at SS, TT and FF (the
input paths get 20 ps more hold margin at global route, which closed the
`scan_in[0]` miss of run `rebuild`); IR drop; the own checks for scan shift,
four-state reset, SLVT share and port latency.

Open (in `signoff/pending`):

* own check `clock_tree`: 35.9 ps of `clk` skew at typical against the
  project's own target of 30 ps (not a limit of the specification); the two
  trees' means are 13.5 ps apart. Sign-off's `clocks` group passes.

Known weaknesses: hold at FF has +2.4 ps, at an SRAM data input whose timing
rests on the typical-only view; the routed ECO (`ECO_ROUTE = 1`) is off,
since its detailed route did not converge on the routed database of run
`rebuild` (this run needed no ECO).

The design is flat, so there is one sign-off level and no flat timing across
a hierarchy.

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
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the timing ECO with filler, and the final database, GDS and SPEF |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF, SDC of both modes, and a Liberty view for each corner, each written in a session of its own |
| `make signoff` | everything to GDS and the hand-off views, then `signoff run signoff/tnr.toml` and `make own-checks` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad input |
| `bash .ci/run` | continuous integration |

`build/` holds every result and is not committed.
