# Vryburg-TNR

Vryburg-TNR is a temporal noise reducer for 4:2:2 YCbCr video (10 bits a
component), hardened as one flat ASAP7 macro, `tnr`, at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C). It takes one pixel a cycle in stripes 192 pixels wide,
matches every 4x4 luma block against the previous denoised frame over +/-4
columns and +/-2 rows, and blends each sample with its motion-compensated
reference by a gain from its local difference energy and a noise-variance
table. Five 256x64 SRAMs hold the line buffers and one 256x32 SRAM holds the
table. The specification is in `doc/` (reStructuredText).

![routed layout, cells only](runs/gate_aim_layout.png)

## Targets and results

The figures below come from the run `gate_aim` (`runs/gate_aim.rst`): the
whole flow from an empty build folder with `make signoff
SIGNOFF_ARGS=--record`, equal to a run at commit `c52d52e` (the make process
was started again twice at a stage boundary to read new settings; the record
gives the details). Sign-off figures are from `signoff run signoff/tnr.toml`
(the machine's `signoff`, version 1.6d): SS, TT and FF, both modes,
parasitics extracted from the routed layout, 5% derate. The SRAMs have
typical-only Liberty views and no layout, so every timing figure that
crosses an SRAM pin, and the power and IR-drop figures, are estimates.

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps | setup slack +18.5 ps at SS (+218 ps TT, +267 ps FF), func mode; shift mode passes | sign-off, run `gate_aim` |
| AXI4-Lite clock | 1778 ps, clk / 2 | inside the same setup figure; paths between the clocks timed as related | sign-off, run `gate_aim` |
| hold | 8 ps uncertainty | met at every endpoint in both modes: +26.1 ps SS, +16.1 ps TT, +5.8 ps FF | sign-off, run `gate_aim` |
| hold margin (8.5) | 10 ps at FF, 20 ps at SRAM inputs | +5.8 ps at FF (`u_ref_buffer.fifo[119]_reg/D`); SRAM inputs +16.6 ps (estimate): missed, see Status | own check `hold_margin`, run `gate_aim` |
| clock trees (8.4) | skew within 30 ps at typical, trees' means within 30 ps | sign-off `clocks` passes (port skew 14.3 ps at SS against 44.5 ps, clock-pin slew 42.1 ps); own check: 36.0 ps of `clk` skew at typical, missed; means 20.4 ps apart | sign-off and own check `clock_tree`, run `gate_aim` |
| throughput | at least 1.0 pixel a cycle | 1.0000 over whole block rows | sign-off `bench`, goal `bench_pixels_per_cycle`, run `gate_aim` |
| latency, current-buffer read to registered output | at most 25 cycles, fixed | 23 cycles; port latency 56 cycles, constant in every checked row | own check `port_latency` and sign-off `bench`, run `gate_aim` |
| size | not a target (cells by unit in specification 8.2) | 63,812 after synthesis (sign-off `size` passes, limit 100,000); 84,584 routed, 61.0% utilization | sign-off, run `gate_aim` |
| SLVT share | at most 28% | 3.6% of the routed cells | flow report and own check `slvt_share`, run `gate_aim` |
| outline (frozen) | 239.76 x 119.88 um, die area at most 28,743 um2 | 239.76 x 119.88 um (28,742.4 um2), core 235.44 x 115.56 um; goal `die_area_um2` passes | sign-off `goals`, run `gate_aim`; specification 8.2 |
| scan | 8 balanced chains, 100 MHz shift | 8 chains, 15,501 flops, one lockup latch; every chain shifts with both clocks at 100 MHz on the final netlist | own check `scan_shift`, run `gate_aim` |
| no unknown control output after reset | four-state simulation | 10 control outputs known in every cycle from cycle 4 after reset | own check `xprop` on the synthesized netlist, run `gate_aim` |
| fanout | at most 24 loads | no violation (sign-off `electrical`, fanout items) | sign-off, run `gate_aim` |
| ports | a buffer or pad at every port | every port but the clocks has a `BUFx2` of its own (sign-off `electrical` passes, 19 of 19 items) | sign-off, run `gate_aim` |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers, no antenna violation | run `gate_aim` |
| static IR drop | at most 3% a rail | 1.58% (11.1 mV) from the M8 straps' feed points (estimate: SRAM powers of the limits) | sign-off `ir`, run `gate_aim` |
| power | not a target | 59.9 mW on the workload at 889 ps (estimate) | sign-off `power`, run `gate_aim` |
| netlist against RTL | proof | `rtl` proves the final netlist against the RTL; `equiv` proves it against the synthesized netlist | sign-off, run `gate_aim` |
| bench, coverage, mutants | pass; 90% of lines and branches; 85% of 30 and 70% of 20 control mutants | bench 12 of 12 items; lines 99.0%, branches 97.9%; mutants 90% and 100% (three survivors, each caught or shown equivalent by the bench's white-box checks, which sign-off does not build); gate-level bench on both netlists passes | sign-off, run `gate_aim`; `make sim` |
| CI from a clean clone, empty HOME | well inside 180 minutes | passed in 1,331 s at commit `28f9eb7` (model self-test, `make test` with coverage, the white-box bench, flow through global placement with the floorplan check, early sign-off); later commits change the README and the specification only | `bash .ci/run` |

## Status

RTL freeze is declared (specification 9), with the frozen outline of
specification 8.2, which the locked limits now hold as a goal.

Not signed off. Run `gate_aim` gives SIGNOFF PASS at level `tnr` (28 groups
passed, both modes, SS, TT and FF), but two of the project's own checks
fail, so the design is not signed off in the specification's sense. Both
stand in `signoff/pending` with their best figure and cause:

* own check `clock_tree`: 36.0 ps of `clk` skew at typical against the
  30 ps of specification 8.4 (best 35.9 ps, run `port_hold`). Three
  attempts at the tree missed it (`runs/gate_aim.rst`). At the slow corner
  the registers now spread over 39.3 ps (45.2 ps in run `port_hold`); SRAM
  clock pins, early small gated groups and the late `u_mv_store` gates set
  the ends.
* own check `hold_margin`: +5.8 ps of hold at FF against the 10 ps of
  specification 8.5, and +16.6 ps at the SRAM inputs against 20 ps. The
  margins are given at global route and by the ECO's flavour swaps; the
  routed ECO that would add buffers does not converge
  (`runs/eco_route.rst`), so `ECO_ROUTE` is 0.

Closed: the specification as built (`SEARCH_RANGE` 4, 45 offsets, cells by
unit); the bit-exact reference model and its cases; the full-size RTL; the
bench with coverage and mutants above their bars, with white-box checks for
the clock-gating, vector-store and write-FIFO rules; constraints of both
modes; the flow from synthesis to GDS and hand-off views under `make`, from
an empty build folder, with a saved database after each stage; a buffer at
every port; detailed routing with no marker, drc and lvs; setup and hold in
both modes at SS, TT and FF; IR drop; the own checks for scan shift,
four-state reset, SLVT share and port latency.

Known weaknesses: the hold figures at SRAM pins rest on the typical-only
views. The routed ECO (`ECO_ROUTE = 1`) stops on router markers and falls
back to the swaps alone; its cause is not isolated. The own check
`hold_margin` reads +11.4 ps in shift mode where sign-off reads +5.8 ps;
only the func-mode figure, which equals sign-off's, is relied on.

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
| `scripts/` | the project's own checks (floorplan, scan, four-state reset, clock tree, hold margin, SLVT share, port latency) and two diagnostics: cells by unit (`unit_cells.tcl`) and clock arrivals by gate group (`clock_groups.tcl`, `clock_groups.py`) |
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
| `make sim CASE=name` | build the bench with Verilator (assertions and white-box checks on) and run one case or `all` |
| `make synth`, `make floorplan`, `make place` | flow stages, each with its checkpoint in `build/flow/` |
| `make ci-flow` | synthesis through global placement with the flow's checks and the floorplan check |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the timing ECO with filler, and the final database, GDS and SPEF |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF, SDC of both modes, and a Liberty view for each corner, each written in a session of its own |
| `make signoff` | everything to GDS and the hand-off views, then `signoff run signoff/tnr.toml` and `make own-checks` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad input |
| `bash .ci/run` | continuous integration |

`build/` holds every result and is not committed.
