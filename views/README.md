# Hand-off views

Generated files. `make handoff` writes them from the final database into
`build/handoff/`, and `make views` copies them here. Sign-off's `rebuilt`
check holds each file here equal to the one just built (Liberty figures
within 1%).

| File | Generator | Content |
|---|---|---|
| `tnr.lef` | `flow/handoff.tcl`, `write_abstract_lef` in the SS session | abstract: outline, pins, M7 supply pins, obstructions on M1 to M7 |
| `tnr_slow.lib` | `flow/handoff.tcl`, `write_timing_model` in a session with SS alone | Liberty timing view at SS |
| `tnr_fast.lib` | `flow/handoff.tcl`, `write_timing_model` in a session with FF alone | Liberty timing view at FF |
| `tnr_func.sdc` | `flow/handoff_sdc.tcl` | stand-alone constraints, functional mode |
| `tnr_shift.sdc` | `flow/handoff_sdc.tcl` | stand-alone constraints, shift mode |

The GDS, the netlist and both SPEF files are too large to keep here.
`make handoff` builds them, and `build/handoff/manifest.txt` lists the size
and SHA-256 checksum of every view.
