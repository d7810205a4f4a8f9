# Vryburg-TNR

Vryburg-TNR is a temporal noise reducer for 4:2:2 YCbCr video (10 bits a
component), hardened as one flat ASAP7 macro, `tnr`, at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C). It takes one pixel a cycle in stripes 192 pixels wide,
matches every 4x4 luma block against the previous denoised frame over +/-4
columns and +/-2 rows, and blends each sample with its motion-compensated
reference by a gain from its local difference energy and a noise-variance
table. Five 256x64 SRAMs hold the line buffers and one 256x32 SRAM holds the
table. The specification is in `doc/` (reStructuredText).

![cells by unit, release 1.2](runs/release_1_2_units.png)

The picture shows the cells of the routed macro coloured by unit (run
`release_1_2`, `make pictures`). The pixel and reference inputs enter on the
west edge, and the SRAM row stands along the south edge with the reference
buffer above its west end and the current buffer above its middle. The
window and the search lanes fill the middle band, and the blend and its
dividers sit in the south-east corner beside the output pins on the east
edge. The run record also has the routed layout with its metals.

## Release 1.2

Release 1.2 is the layout of commit `de28dfc` (the release list is
`doc/releases.rst`), and its figures come from run `release_1_2`
(`runs/release_1_2.rst`). It mends three faults of the release 1.1 RTL:
- A cancel one cycle after a line start let a whole output line leave.
- A DROP cleared the flush state, so BUSY read 0 and a later frame start set no RESTART.
- The Cr of an odd pixel did not take the co-sited luma gain.

Each fault has a bench run that fails before the mend (`cancel`,
`flush_drop` and `cosited`).

The layout is a new run of the whole flow from an empty build folder, with
the hold ECO on its routed database. The ECO now checks the resizer's hold
repair on the extracted parasitics. Its first run, without that check,
ended at +8.3 ps of hold at FF, under the 10 ps of specification 8.5.
The ECO is the flow's own stage, so no ECO script or patch of an earlier
layout is kept outside the flow.

`make signoff SIGNOFF_ARGS=--record` ran at commit `b6cbfb5` on that build
and gave SIGNOFF PASS at level `tnr`. 30 checks passed, `lock`, `rebuilt`
and `frozen` among them. Antenna, levels and faults were not applicable, and
`record` was written rather than compared. Commit `de28dfc` adds that run's
record and the pending list. `signoff run signoff/tnr.toml --release` then
ran in a clean clone of `de28dfc` beside the project's lock, on the same
build. It found nothing open and gave SIGNOFF PASS with 31 checks passed,
`record` (17 of 17) among them.

Sign-off figures are from `signoff run signoff/tnr.toml` (the machine's
`signoff`, version 1.6d): SS, TT and FF, both modes, parasitics extracted
from the routed layout, 5% derate. The SRAMs have typical-only Liberty views
and no layout, so every timing figure that crosses an SRAM pin, and the
power and IR-drop figures, are estimates.

The hand-off views changed with the layout. Both SDC are byte for byte
those of release 1.1. The LEF keeps outline, pin edges and grid, but 180 of
the 199 pins moved along their edges, by up to 26.5 um, because the pin
placer places from the netlist.

Release 1.0 (commit `d4ba083`) does not reproduce exactly from a clean
checkout (`doc/releases.rst`, section 2). Since release 1.1 the flow runs
OpenROAD without address-space randomization. In this build, `make signoff`
wrote every hand-off view a second time byte for byte.

## Targets and results

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps | setup slack +16.9 ps at SS (+221 ps TT, +270 ps FF), func mode; shift mode passes | sign-off |
| AXI4-Lite clock | 1778 ps, clk / 2 | inside the same setup figure; paths between the clocks timed as related | sign-off |
| hold | 8 ps uncertainty | met at every endpoint in both modes: +27.1 ps SS, +18.2 ps TT, +12.2 ps FF | sign-off |
| hold margin (8.5) | 10 ps at FF, 20 ps at SRAM inputs | +12.2 ps at FF in func and shift mode; SRAM inputs +22.4 ps (estimate) | own check `hold_margin` |
| clock trees (8.4) | skew within 30 ps at typical, trees' means within 30 ps | sign-off `clocks` passes (port skew 14.5 ps at SS, clock-pin slew 42.7 ps); own check: 35.4 ps of `clk` skew at typical, missed; means 8.3 ps apart | sign-off and own check `clock_tree` |
| throughput | at least 1.0 pixel a cycle | 1.0000 over whole block rows | sign-off `bench`, goal `bench_pixels_per_cycle` |
| latency, current-buffer read to registered output | at most 25 cycles, fixed | measured on every output pixel of the workload and gaps runs: 19 to 23 cycles, one value for each pixel position in its word and line delay (`19 + p + (2 - d)`); port latency 56 cycles in every checked row | own check `port_latency` (white-box bench) and sign-off `bench` |
| cancelled stripe | no beat after the cancel reaches the output | at most 3 beats within 3 cycles of the cancelling beat on the 11 bench runs; the bench fails any later beat | bench (`make test`, `make sim`) |
| size | not a target (cells by unit in specification 8.2) | 63,862 after synthesis (sign-off `size` passes, limit 100,000); 84,036 routed, 60.8% utilization | sign-off |
| SLVT share | at most 28% | 3.5% of the routed cells | own check `slvt_share` |
| outline (frozen) | 239.76 x 119.88 um, die area at most 28,743 um2 | 239.76 x 119.88 um (28,742.4 um2); goal `die_area_um2` passes | sign-off `goals` |
| scan | 8 balanced chains, 100 MHz shift | 7 chains of 1,939 flops and one of 1,938, one lockup latch; every chain shifts with both clocks at 100 MHz on the final netlist | own check `scan_shift` |
| no unknown control output after reset | four-state simulation | 10 control outputs known in every cycle from cycle 4 after reset | own check `xprop` on the synthesized netlist |
| fanout | at most 24 loads | no violation (sign-off `electrical`) | sign-off |
| ports | a buffer or pad at every port | every port but the clocks has a `BUFx2` of its own (sign-off `electrical`) | sign-off |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers after the ECO's route, no antenna violation; drc and lvs pass | sign-off |
| static IR drop | at most 3% a rail | 1.58% (11.1 mV) from the M8 straps' feed points (estimate) | sign-off `ir` |
| power | not a target | 59.7 mW on the workload at 889 ps, typical corner (estimate) | sign-off `power` |
| netlist against RTL | proof | `rtl` proves the final netlist against the RTL (229 of 47,493 compare points on 20,000 random cycles); `equiv` proves it against the synthesized netlist | sign-off |
| bench, coverage, mutants | pass; 90% of lines and branches; 85% of 30 and 70% of 20 control mutants | 11 runs pass; lines 99.0%, branches 97.9%; mutants 90% and 100% (three survivors, each caught or shown equivalent by the bench's white-box checks, which sign-off does not build); gate-level bench on both netlists passes | sign-off; `make sim` |
| hand-off views | read back as integration reads them | netlist links at SS and FF, LEF pins and supply, GDS top cell and outline pass; every port slack on the Liberty views lies 0.11 to 0.28 ps under the block's (limit 0.5 ps over, none over) | own checks `readback_*` |
| CI from a clean clone, empty HOME | well inside 180 minutes | passed 5 of 5 steps in 565 s at commit `2f53f16` (model self-test, `make test` with coverage and mutants, the white-box bench, flow through global placement with the floorplan check, early sign-off), while the release sign-off ran beside it | `bash .ci/run` |

Every figure in the table is from run `release_1_2` unless it says
otherwise.

## Status

Signed off by `signoff` at level `tnr` (SIGNOFF PASS in `make signoff` and
in the release run):
function (bench, coverage, mutants, gate-level bench), logic (size,
equivalence, RTL match, structure, crossings, and `frozen` against the
routed database before the ECO), layout (placement, macros, grid, routing,
power, IR drop, drc, lvs), timing (both modes at SS, TT and FF, clocks,
electrical, SDC, exceptions), the committed hand-off views equal to the
built ones (`rebuilt`), the die-area goal and the record.

Not signed off in the specification's sense: one of the project's own checks
fails and stands in `signoff/pending` with its best figure and cause.

* own check `clock_tree`: 35.4 ps of `clk` skew at typical against the
  30 ps of specification 8.4 (run `release_1_2`; best figure 35.3 ps, run
  `release_1_1`). Three attempts at the tree missed it (`runs/gate_aim.rst`),
  and releases 1.1 and 1.2 did not try again. SRAM clock pins, early small
  gated groups and the late `u_mv_store` gates set the ends of the spread.

Closed after release 1.2 (documents only, commit `df0c6f9`, no layout run):
- Interface specification, section 3: the beats ignored after a DROP are those without `tuser` on both inputs.
- Interface specification, section 5: the 1017 cycles to the end of a flush hold at `SEARCH_RANGE` 4.

Closed in release 1.2:
- The three RTL faults above, each with its bench run.
- The bound on a cancelled stripe's remaining beats (interface specification, section 3), which the bench now enforces.
- The blend latency, now measured on every output pixel rather than taken from a document.
- The interface specification's timing of STATUS, of register writes against a stripe start, and of events around a core reset.
- The reference model's WAIT after a DROP.

Closed in release 1.1:
- The hold margin of specification 8.5, by a routed ECO.
- The Liberty views, whose port slacks lie just under the block's (integration notes, section 4.3).
- A build whose tree stage repeats byte for byte.
- Stand-alone SDC that carry no measured figures.

Closed before:
- The specification as built.
- The bit-exact reference model and its cases.
- The full-size RTL.
- The bench, with coverage and mutants above their bars.
- The constraints of both modes.
- The flow from synthesis to GDS and hand-off views under `make`, with a saved database after each stage.
- The integration notes.
- The own checks.

Known weaknesses:

* The hold figures at SRAM pins rest on the typical-only views.
* The ECO's router routes every signal net again, so the parasitics that
  the ECO repairs against change after it. Here every endpoint but the one
  the extracted check now catches moved by at most about 1 ps (13 ps aimed,
  12.2 ps at the end). Keeping the standing wires stalled the router in
  release 1.1 on about 700 markers in standing wires. Those markers lie
  between supply rails and the tree's non-default-rule clock nets. A trial
  after release 1.1 routed only the changed nets and the non-default-rule
  nets, and it converged (`runs/release_1_1.rst`). That mode is not in the
  flow.
* The extracted check of the ECO leaves the new cells' nets without wire,
  so it can only over-pad. It judges setup on the same parasitics.
* Detailed routing was not repeated from one database. The tree stage is
  shown to repeat (run `determinism`), and in this build the hand-off
  repeated byte for byte.
* The shift-mode SDC's reference register for `clk` lies 3.95 ps from the
  registers' mean at SS, close to the hand-off's 4 ps limit.
* The Liberty views' 0.2 ps guard and their 5 to 80 ps slew index were set
  from the release 1.1 runs, and they rely on OpenSTA keeping an early arc
  set apart by its `sdf_cond`. The reset ports' arcs are not read back.
* The bench checks the bound on a cancelled stripe's remaining beats, but not
  that the beats inside the bound do leave.
* Specification 3.1 gives the first beat after a flush as at least 1017
  cycles after the last input beat without naming `SEARCH_RANGE` 4; at 5 to 8
  the Schedule's port latencies make it 1020 or 1023 cycles.
* `make lint` fails as committed: it names `tb/models/*.v`, while the models
  are `.sv` files. It is not part of CI.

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
| `scripts/` | the project's own checks (floorplan, scan, four-state reset, clock tree, hold margin, SLVT share, port latency, read-back of the hand-off views) and two diagnostics: cells by unit (`unit_cells.tcl`) and clock arrivals by gate group (`clock_groups.tcl`, `clock_groups.py`) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | the hand-off views that integration takes (abstract LEF, Liberty at SS and FF, stand-alone SDC of both modes), generated by `make handoff` and held equal to the built ones by sign-off |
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
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the hold ECO on the routed database (flavour swaps, buffers, a new detailed route) with filler, and the final database, GDS and SPEF |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF, stand-alone SDC of both modes written from the final database, and a Liberty view for each corner filled from the block's own timing, each written in a session of its own, with `manifest.txt` of sizes and checksums |
| `make views` | copies the small hand-off views into `views/` |
| `make pictures` | cells coloured by unit and the routed layout, in `build/pictures/` |
| `make signoff` | everything to GDS and the hand-off views, then `signoff run signoff/tnr.toml` and `make own-checks` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad input |
| `bash .ci/run` | continuous integration |

`build/` holds every result and is not committed.
