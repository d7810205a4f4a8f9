# Vryburg-TNR

Vryburg-TNR is a temporal noise reducer for 4:2:2 YCbCr video (10 bits a
component), hardened as one flat ASAP7 macro, `tnr`, at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C). It takes one pixel a cycle in stripes 192 pixels wide,
matches every 4x4 luma block against the previous denoised frame over +/-4
columns and +/-2 rows, and blends each sample with its motion-compensated
reference by a gain from its local difference energy and a noise-variance
table. Five 256x64 SRAMs hold the line buffers and one 256x32 SRAM holds the
table. The specification is in `doc/` (reStructuredText).

![cells by unit, release 1.1](runs/release_1_1_units.png)

The picture shows the cells of the routed macro coloured by unit (run
`release_1_1`, `make pictures`): pixel and reference inputs enter on the west
edge, the SRAM row stands along the south edge, the window and the search
lanes fill the middle band, and the blend and its dividers sit in the east
bay beside the table SRAM and the output pins. The run record also has the
routed layout with its metals.

## Release 1.1

Release 1.1 is commit `b21ef00` (the release list is
`doc/releases.rst`). Its figures come from run `release_1_1`
(`runs/release_1_1.rst`). It is the routed layout of the release 1.0 flow
(rebuilt, one cell orientation apart) with a hold ECO on it: 93 flavour
swaps and 48 buffers, every start cell in its place, and every signal net
routed again. `make signoff` ran at `f9b0024`, whose flow inputs and views
equal those of `b21ef00`. The Liberty views are filled from
the block's own timing, and the stand-alone SDC name fixed reference
registers. The flow runs OpenROAD without address-space randomization, so
that the tree stage repeats byte for byte (run `determinism`).

The flow was built from an empty build folder. `make signoff` and then
`signoff run signoff/tnr.toml --release` ran on that build, and both gave
SIGNOFF PASS at level `tnr` (31 checks passed, `lock`, `rebuilt` and
`frozen` among them; antenna, levels and faults not applicable). A separate
`signoff run --record` on the same build renewed `runs/signoff.csv`.

Sign-off figures are from `signoff run signoff/tnr.toml` (the machine's
`signoff`, version 1.6d): SS, TT and FF, both modes, parasitics extracted
from the routed layout, 5% derate. The SRAMs have typical-only Liberty views
and no layout, so every timing figure that crosses an SRAM pin, and the
power and IR-drop figures, are estimates.

Release 1.0 (commit `d4ba083`, run `release_1_0`) does not reproduce exactly
from a clean checkout. A rebuild matched it byte for byte through detailed
placement, and then `optimize_mirroring` oriented one cell differently. The
routing and every hand-off view followed that difference, so sign-off's
`rebuilt` check passes only the LEF there and `make signoff` from a clean
checkout of `d4ba083` gives SIGNOFF FAIL (`doc/releases.rst`, section 2).

## Targets and results

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps | setup slack +18.4 ps at SS (+218 ps TT, +266 ps FF), func mode; shift mode passes | sign-off |
| AXI4-Lite clock | 1778 ps, clk / 2 | inside the same setup figure; paths between the clocks timed as related | sign-off |
| hold | 8 ps uncertainty | met at every endpoint in both modes: +28.3 ps SS, +18.2 ps TT, +12.1 ps FF | sign-off |
| hold margin (8.5) | 10 ps at FF, 20 ps at SRAM inputs | +12.1 ps at FF in func and shift mode; SRAM inputs +23.4 ps (estimate), given by the routed ECO | own check `hold_margin` |
| clock trees (8.4) | skew within 30 ps at typical, trees' means within 30 ps | sign-off `clocks` passes (port skew 14.0 ps at SS against 44.5 ps, clock-pin slew 42.7 ps); own check: 35.3 ps of `clk` skew at typical, missed; means 20.4 ps apart | sign-off and own check `clock_tree` |
| throughput | at least 1.0 pixel a cycle | 1.0000 over whole block rows | sign-off `bench`, goal `bench_pixels_per_cycle` |
| latency, current-buffer read to registered output | at most 25 cycles, fixed | 23 cycles; port latency 56 cycles, constant in every checked row | own check `port_latency` and sign-off `bench` |
| size | not a target (cells by unit in specification 8.2) | 63,812 after synthesis (sign-off `size` passes, limit 100,000); 84,632 routed, 61.0% utilization | sign-off |
| SLVT share | at most 28% | 3.6% of the routed cells | own check `slvt_share` |
| outline (frozen) | 239.76 x 119.88 um, die area at most 28,743 um2 | 239.76 x 119.88 um (28,742.4 um2); goal `die_area_um2` passes | sign-off `goals` |
| scan | 8 balanced chains, 100 MHz shift | 8 chains of 1,937 or 1,938 flops, one lockup latch; every chain shifts with both clocks at 100 MHz on the final netlist | own check `scan_shift` |
| no unknown control output after reset | four-state simulation | 10 control outputs known in every cycle from cycle 4 after reset | own check `xprop` on the synthesized netlist |
| fanout | at most 24 loads | no violation (sign-off `electrical`) | sign-off |
| ports | a buffer or pad at every port | every port but the clocks has a `BUFx2` of its own (sign-off `electrical`) | sign-off |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers after the ECO's route, no antenna violation; drc and lvs pass | sign-off |
| static IR drop | at most 3% a rail | 1.58% (11.1 mV) from the M8 straps' feed points (estimate) | sign-off `ir` |
| power | not a target | 59.9 mW on the workload at 889 ps, typical corner (estimate) | sign-off `power` |
| netlist against RTL | proof | `rtl` proves the final netlist against the RTL (279 of 47,463 compare points on 20,000 random cycles); `equiv` proves it against the synthesized netlist | sign-off |
| bench, coverage, mutants | pass; 90% of lines and branches; 85% of 30 and 70% of 20 control mutants | lines 99.0%, branches 97.9%; mutants 90% and 100% (three survivors, each caught or shown equivalent by the bench's white-box checks, which sign-off does not build); gate-level bench on both netlists passes | sign-off; `make sim` |
| hand-off views | read back as integration reads them | netlist links at SS and FF, LEF pins and supply, GDS top cell and outline pass; every port slack on the Liberty views lies 0.12 to 0.27 ps under the block's (limit 5 ps, none over) | own checks `readback_*` |
| CI from a clean clone, empty HOME | well inside 180 minutes | passed in 965 s at commit `b21ef00` (model self-test, `make test` with coverage and mutants, the white-box bench, flow through global placement with the floorplan check, early sign-off), while the release sign-off ran beside it | `bash .ci/run` |

Every figure in the table is from run `release_1_1` unless it says
otherwise.

## Status

Signed off by `signoff` at level `tnr` (SIGNOFF PASS in `make signoff` and
in the release run): function (bench, coverage, mutants, gate-level bench),
logic (size, equivalence, RTL match, structure, crossings, and `frozen`
against the routed database before the ECO), layout (placement, macros,
grid, routing, power, IR drop, drc, lvs), timing (both modes at SS, TT and
FF, clocks, electrical, SDC, exceptions), the committed hand-off views equal
to the built ones (`rebuilt`), the die-area goal and the record.

Not signed off in the specification's sense: one of the project's own checks
fails and stands in `signoff/pending` with its best figure and cause.

* own check `clock_tree`: 35.3 ps of `clk` skew at typical against the
  30 ps of specification 8.4 (best figure, run `release_1_1`). Three
  attempts at the tree missed it (`runs/gate_aim.rst`), and release 1.1 did
  not try again. SRAM clock pins, early small gated groups and the late
  `u_mv_store` gates set the ends of the spread.

Closed since release 1.0: the hold margin of specification 8.5 (own check
`hold_margin`, +12.1 ps at FF in both modes and +23.4 ps at the SRAM inputs)
by a routed ECO on the released layout; the Liberty views, whose port slacks
now lie 0.12 to 0.27 ps under the block's at SS and FF (own check
`readback_liberty`), so the SoC adds no margin at the macro's ports
(integration notes, section 4.3); a build whose tree stage repeats byte for
byte; stand-alone SDC that no longer carry measured figures.

Closed before: the specification as built; the bit-exact reference model and
its cases; the full-size RTL; the bench with coverage and mutants above their
bars, with white-box checks for the clock-gating, vector-store and
write-FIFO rules; constraints of both modes; the flow from synthesis to GDS
and hand-off views under `make`, from an empty build folder, with a saved
database after each stage; the integration notes; the own checks for scan
shift, four-state reset, SLVT share, port latency and the netlist, LEF and
GDS read-backs.

Known weaknesses:

* The hold figures at SRAM pins rest on the typical-only views.
* The ECO's router routes every signal net again. A run that kept the
  standing wires and routed only the 97 changed nets stalled in its third
  pass with about 700 spacing markers on M1 and M2 in standing wires. The
  router finds the same 699 on the routed database with no change at all,
  almost all between a supply rail and a clock net of the tree's
  non-default rules (`runs/release_1_1.rst`). So the release keeps
  placement, logic, pins and clock trees, but not the wires. A trial after
  the release that routed the 97 changed nets and the 277 nets with a
  non-default rule, and kept every other wire, converged to 0 markers in
  four passes (38 min for the stage, hold +11.7 ps at FF in the flow's
  timing). It is not in the committed flow and was not signed off.
* Detailed routing was not repeated from one database. Only the tree stage
  is shown to repeat (run `determinism`), so a rebuild of release 1.1 is
  expected, not shown, to give the committed views.
* The Liberty views' 0.2 ps guard and their 5 to 80 ps slew index were set
  from these runs, and they rely on OpenSTA keeping an early arc set apart by
  its `sdf_cond`. The reset ports' arcs are not read back.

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
