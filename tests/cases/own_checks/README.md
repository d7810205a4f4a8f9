# Bad inputs of the own checks

Each own check in `scripts/` must give a verdict of failure on the input listed here. The target
`own-checks-bad` in `flow/own_checks.mk` runs every check on its bad input and passes only if each one
fails with a verdict of its own. A check that cannot run there counts against the target, since it
proves nothing about the input.

| Check          | Bad input                   | Made by                                                  | Expected verdict |
|----------------|-----------------------------|----------------------------------------------------------|------------------|
| `scan_shift`   | scan netlist with a cut link | `break_chain.py` ties the scan input of the middle flop of chain 3 low | chain 3 misses the pattern |
| `xprop`        | synthesized netlist         | `drop_reset.py` gives the `axil_bvalid` flop its next state without the reset | `axil_bvalid` unknown after reset |
| `clock_tree`   | `clock_tree_limits.txt`     | limits of 0 ps for skew and for the difference of the trees' mean insertion delays | every skew and difference over its limit |
| `hold_margin`  | `hold_margin_limits.txt`    | margins of 500 ps at every endpoint and at the SRAM inputs, over the fast corner's 889 ps period | both modes under both margins |
| `slvt_share`   | `slvt_bad.v`                | three SLVT cells in ten, beside tap, fill and decap cells that are not counted | 30% over the 28% limit |
| `port_latency` | `workload_blend_26.log` with `gaps_blend.log` | the workload log with the blend latency of pixel position 2 at line delay 1 given as 22 to 26 cycles, and its maximum and fixedness to match | 26 over the bound of 25, and not fixed |
| `readback_netlist` | hand-off netlist with a missing cell | `bad_views.py netlist` renames the cell of the first instance to one that no library holds | one instance without a Liberty cell, and OpenSTA's black-box warning |
| `readback_lef` | abstract LEF with VDD on M8 | `bad_views.py lef` moves every shape of the `VDD` pin from M7 to M8 | `VDD` not on M7 alone |
| `readback_gds` | GDS with a stray shape | `bad_views.py gds` adds a 1 um square 1 um beyond the north-east corner of the die | bounding box larger than the die |
| `readback_liberty` | slow Liberty view with one setup constraint 10 ps smaller | `bad_views.py liberty` lowers the setup constraint of the first data input of `tnr_slow.lib` (`axil_arvalid`) by 10 ps | that input's setup slack on the view about 10 ps above the block's |

The scripts write their netlists and views into `build/own/bad/` and never touch the flow's checkpoints. The
cut chain is found in the chain report by its order, and the flop without reset is named on the command
line of `drop_reset.py` (default `u_axil.write_response_valid_reg`), so both still apply after the
netlists are rebuilt. The clock tree check needs a database with a built tree to reach its limits, so
`own-checks-bad` fails while neither `build/flow/cts.odb` nor `build/flow/final.odb` exists.

The read-back checks take their bad views from `build/handoff/`, so they need `make handoff` first.

The check judges the blend latency on the workload and the gaps case together, since only the gaps
case reaches every line delay. `gaps_blend.log` is an unedited passing log of the gaps case, the partner
of each bad workload log. `workload_latency_57.log` is a second bad input of `port_latency`, run by hand
with `python3 scripts/check_port_latency.py --log tests/cases/own_checks/workload_latency_57.log
tests/cases/own_checks/gaps_blend.log`. It is the same workload log with the port latency changed from
56 to 57 cycles and the blend latency left as measured, so the check must fail on 57 against the
specified 56 alone. The two workload logs are edited copies of a passing workload log of the bench, and
none of the three logs is rebuilt by `model/gen_cases.py`.
