# Vryburg-TNR

Vryburg-TNR is a temporal noise reducer for 4:2:2 YCbCr video (10 bits a
component), hardened as one flat ASAP7 macro, `tnr`, at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C). It takes one pixel a cycle in stripes 192 pixels wide,
matches every 4x4 luma block against the previous denoised frame over +/-4
columns and +/-2 rows, and blends each sample with its motion-compensated
reference by a gain from its local difference energy and a noise-variance
table. Five 256x64 SRAMs hold the line buffers and one 256x32 SRAM holds the
table. The specification is in `doc/` (reStructuredText).

![cells by unit, release 1.0](runs/release_1_0_units.png)

The picture shows the cells of the routed macro coloured by unit (run
`release_1_0`, `make pictures`): pixel and reference inputs enter on the west
edge, the SRAM row stands along the south edge, the window and the search
lanes fill the middle band, and the blend and its dividers sit in the east
bay beside the table SRAM and the output pins. The run record also has the
routed layout with its metals.

## Release 1.0

Release 1.0 is commit `d4ba083` (the release list is `doc/releases.rst`).
Its figures come from run `release_1_0` (`runs/release_1_0.rst`). The run
built the flow from an empty build folder in a clean clone. It then ran
`make signoff` beside the project's lock on that build, and
`signoff run signoff/tnr.toml --release` on the same build. Both gave
SIGNOFF PASS at level `tnr` (30 checks passed, `lock` and `rebuilt` among
them; frozen, antenna, levels and faults not applicable).

The release does not reproduce exactly from a clean checkout. A rebuild
from identical stage inputs matched byte for byte through detailed
placement. At the clock-tree stage, `optimize_mirroring` oriented one cell
differently, and the routing and every hand-off view followed that
difference. Sign-off's `rebuilt` check then passes only the LEF, so
`make signoff` from a clean checkout of `d4ba083` gives SIGNOFF FAIL
(`doc/releases.rst`, section 2).

Sign-off figures are from `signoff run signoff/tnr.toml` (the machine's
`signoff`, version 1.6d): SS, TT and FF, both modes, parasitics extracted
from the routed layout, 5% derate. The SRAMs have typical-only Liberty views
and no layout, so every timing figure that crosses an SRAM pin, and the
power and IR-drop figures, are estimates.

## Targets and results

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps | setup slack +18.3 ps at SS (+220 ps TT, +266 ps FF), func mode; shift mode passes | sign-off |
| AXI4-Lite clock | 1778 ps, clk / 2 | inside the same setup figure; paths between the clocks timed as related | sign-off |
| hold | 8 ps uncertainty | met at every endpoint in both modes: +26.0 ps SS, +16.2 ps TT, +5.8 ps FF | sign-off |
| hold margin (8.5) | 10 ps at FF, 20 ps at SRAM inputs | +5.8 ps at FF in func mode; SRAM inputs +16.4 ps (estimate): missed, see Status | own check `hold_margin` |
| clock trees (8.4) | skew within 30 ps at typical, trees' means within 30 ps | sign-off `clocks` passes (port skew 14.8 ps at SS against 44.5 ps, clock-pin slew 42.8 ps); own check: 35.8 ps of `clk` skew at typical, missed; means 20.7 ps apart | sign-off and own check `clock_tree` |
| throughput | at least 1.0 pixel a cycle | 1.0000 over whole block rows | sign-off `bench`, goal `bench_pixels_per_cycle` |
| latency, current-buffer read to registered output | at most 25 cycles, fixed | 23 cycles; port latency 56 cycles, constant in every checked row | own check `port_latency` and sign-off `bench` |
| size | not a target (cells by unit in specification 8.2) | 63,812 after synthesis (sign-off `size` passes, limit 100,000); 84,584 routed, 61.0% utilization | sign-off |
| SLVT share | at most 28% | 3.6% of the routed cells | own check `slvt_share` |
| outline (frozen) | 239.76 x 119.88 um, die area at most 28,743 um2 | 239.76 x 119.88 um (28,742.4 um2); goal `die_area_um2` passes | sign-off `goals` |
| scan | 8 balanced chains, 100 MHz shift | 8 chains of 1,937 or 1,938 flops, one lockup latch; every chain shifts with both clocks at 100 MHz on the final netlist | own check `scan_shift` |
| no unknown control output after reset | four-state simulation | 10 control outputs known in every cycle from cycle 4 after reset | own check `xprop` on the synthesized netlist |
| fanout | at most 24 loads | no violation (sign-off `electrical`) | sign-off |
| ports | a buffer or pad at every port | every port but the clocks has a `BUFx2` of its own (sign-off `electrical`) | sign-off |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router markers, no antenna violation; drc and lvs pass | sign-off |
| static IR drop | at most 3% a rail | 1.58% (11.1 mV) from the M8 straps' feed points (estimate) | sign-off `ir` |
| power | not a target | 59.9 mW on the workload at 889 ps, typical corner (estimate) | sign-off `power` |
| netlist against RTL | proof | `rtl` proves the final netlist against the RTL (279 of 47,463 compare points on 20,000 random cycles); `equiv` proves it against the synthesized netlist | sign-off |
| bench, coverage, mutants | pass; 90% of lines and branches; 85% of 30 and 70% of 20 control mutants | lines 99.0%, branches 97.9%; mutants 90% and 100% (three survivors, each caught or shown equivalent by the bench's white-box checks, which sign-off does not build); gate-level bench on both netlists passes | sign-off; `make sim` |
| hand-off views | read back as integration reads them | netlist links at SS and FF, LEF pins and supply, GDS top cell and outline pass; the Liberty views miss the block's port slacks by up to 37 ps (against 5 ps) | own checks `readback_*` |
| CI from a clean clone, empty HOME | well inside 180 minutes | passed in 1,592 s at commit `d4ba083` (model self-test, `make test` with coverage and mutants, the white-box bench, flow through global placement with the floorplan check, early sign-off), while the release sign-off ran beside it | `bash .ci/run` |

Every figure in the table is from run `release_1_0` unless it says
otherwise.

## Status

Not signed off. Release 1.0 gives SIGNOFF PASS at level `tnr` in `make
signoff` and in the release run (both modes, SS, TT and FF), but three of
the project's own checks fail, so the design is not signed off in the
specification's sense. Each stands in `signoff/pending` with its best
figure and cause. The release goes on from this routed database, the first
two misses after three attempts each, the third with its cause measured
and a margin for the SoC in the integration notes:

* own check `clock_tree`: 35.8 ps of `clk` skew at typical against the
  30 ps of specification 8.4 (best figure). Three attempts at the tree
  missed it (`runs/gate_aim.rst`). SRAM clock pins, early small gated groups
  and the late `u_mv_store` gates set the ends of the spread.
* own check `hold_margin`: +5.8 ps of hold at FF against the 10 ps of
  specification 8.5, and +16.4 ps at the SRAM inputs against 20 ps. The
  margins are given at global route and by the ECO's flavour swaps. The
  routed ECO that would add buffers does not converge
  (`runs/eco_route.rst`), so `ECO_ROUTE` is 0.
* own check `readback_liberty`: the Liberty views give the input ports 23
  to 37 ps more slack than the block at SS (16 to 20 ps at FF), in setup and
  hold alike, and the outputs 11 to 19 ps less (5 to 12 ps at FF), against
  5 ps. `write_timing_model` leaves the macro's clock-tree spread out of the
  input checks. The integration notes (section 4.3) give the margin that the
  SoC must add at the macro's inputs, or the flat timing from the netlist,
  SPEF and hand-off SDC that reproduces the block's own.

Signed off by `signoff`: function (bench, coverage, mutants, gate-level
bench), logic (size, equivalence, RTL match, structure, crossings), layout
(placement, macros, grid, routing, power, IR drop, drc, lvs), timing (both
modes at SS, TT and FF, clocks, electrical, SDC, exceptions), the committed
hand-off views equal to the built ones (`rebuilt`), and the die-area goal.

Closed: the specification as built; the bit-exact reference model and its
cases; the full-size RTL; the bench with coverage and mutants above their
bars, with white-box checks for the clock-gating, vector-store and
write-FIFO rules; constraints of both modes; the flow from synthesis to GDS
and hand-off views under `make`, from an empty build folder, with a saved
database after each stage; stand-alone hand-off SDC of both modes; the
committed views; the integration notes; the own checks for scan shift,
four-state reset, SLVT share, port latency and the netlist, LEF and GDS
read-backs.

Known weaknesses: the hold figures at SRAM pins rest on the typical-only
views. A routed ECO that locked every start cell was tried on the release
build. The router reworked the whole die, taking 48 minutes and 27 GB for
its first pass, which ended with 897 markers, and the trial was stopped.
The cause is not isolated, so the ECO stage still only swaps flavours.
Release 1.1 (hold margin by the ECO, Liberty views from the block's own
timing, a reproducible build) is not built. Its hand-off work is on branch
`handoff-views` and is not finished. Since commit
`d434382` the own check `hold_margin` reads +5.8 ps in shift mode on the
release build, as sign-off does. Before that it lost the registers behind
clock gates while scan enable was held high. The
Liberty read-back also fails on the good views, so its damaged view shows
only that it reads the view it is given. `runs/signoff.csv` still holds the
figures of run `gate_aim`, within sign-off's 2% of the release's.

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
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the timing ECO with filler, and the final database, GDS and SPEF |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF, stand-alone SDC of both modes written from the final database, and a Liberty view for each corner, each written in a session of its own, with `manifest.txt` of sizes and checksums |
| `make views` | copies the small hand-off views into `views/` |
| `make pictures` | cells coloured by unit and the routed layout, in `build/pictures/` |
| `make signoff` | everything to GDS and the hand-off views, then `signoff run signoff/tnr.toml` and `make own-checks` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad input |
| `bash .ci/run` | continuous integration |

`build/` holds every result and is not committed.
