# Hand-off views

Generated files. `make handoff` writes them from the final database into
`build/handoff/`, and `make views` copies them here. Sign-off's `rebuilt`
check holds each file here equal to the one just built (Liberty figures
within 1%).

| File | Generator | Content |
|---|---|---|
| `tnr.lef` | `flow/handoff.tcl`, `write_abstract_lef` in the SS session | abstract: outline, pins, M7 supply pins, obstructions on M1 to M7 |
| `tnr_slow.lib` | `flow/liberty_view.tcl` in a session with SS alone, on the pins that `write_timing_model` gives (`flow/handoff.tcl`) | Liberty timing view at SS, tables from the block's own timing |
| `tnr_fast.lib` | `flow/liberty_view.tcl` in a session with FF alone, on the pins that `write_timing_model` gives (`flow/handoff.tcl`) | Liberty timing view at FF, tables from the block's own timing |
| `tnr_func.sdc` | `flow/handoff_sdc.tcl` | stand-alone constraints, functional mode |
| `tnr_shift.sdc` | `flow/handoff_sdc.tcl` | stand-alone constraints, shift mode |

The arrivals measured at the SDC's reference registers are written beside
the SDC (`tnr_references_func.txt`, `tnr_references_shift.txt`) and are not
kept here, so the committed SDC holds no measured figure.

The GDS, the netlist and both SPEF files are too large to keep here.
`make handoff` builds them, and `build/handoff/manifest.txt` lists the size
and SHA-256 checksum of every view.
