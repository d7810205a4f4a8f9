# ============================================================================
# route.tcl : global and detailed routing and antennas
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $build_dir/cts.odb
read_tree_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# global_route stops with an error while any overflow is left. The
# adjustments are given layer by layer, as pairs of layer and fraction.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose
write_db $build_dir/route_global.odb

estimate_parasitics -global_routing
write_timing_summary $report_dir/route_global_timing.txt "global route, before repair"

# ----------------------------------------------------------------------------
# Hold margin of input ports
# ----------------------------------------------------------------------------
# Input budgets count from the registers' mean clock arrival, so an input
# whose capturing register is clocked late keeps only what its short path
# adds. Global-route parasitics put such paths' wires slower than extraction
# did: in run rebuild, scan_in[0] to the first flop of chain 0 had +6.2 ps of
# hold at global route and -14.6 ps once extracted, at the fast corner (the
# port buffer and the wire to the flop were 17 ps slower in the estimate,
# and the flop's clock 4 ps later against the mean). This
# lowers the minimum input delay of every input other than the clocks and
# resets by margin_ps, for a hold repair of the flow's own; the constraints
# are read again afterwards (read_tree_constraints). scan_en and scan_mode
# are left out: sign-off holds both by case analysis in either mode, and
# scan_en alone reaches every scan flop. Inputs named axil_* are budgeted
# against axil_clk, all others against clk, as in the SDC.
proc lower_input_hold_budgets {margin_ps} {
  set core {}
  set axil {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk axil_clk rst_n axil_rst_n scan_en scan_mode}} continue
    if {[string match axil_* $name]} { lappend axil $port } else { lappend core $port }
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin_ps}] $core
  set_input_delay {*}[at_mean_arrival axil_clk] -min [expr {-$margin_ps}] $axil
  return [expr {[llength $core] + [llength $axil]}]
}

# ----------------------------------------------------------------------------
# Timing repair at global route
# ----------------------------------------------------------------------------
# Global-route parasitics replace the placement estimate, so slew,
# capacitance and paths that moved are repaired once more. Hold is repaired
# to ROUTE_HOLD_MARGIN_PS, and the SRAM inputs to SRAM_ROUTE_HOLD_PS. The
# resizer ends a hold pass as soon as it backs out one buffer, so hold repair
# is called again for as long as the total hold slack still improves.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) -max_iterations $::env(REPAIR_MAX_ITERATIONS)
for {set round 0} {$round < $::env(HOLD_ROUNDS)} {incr round} {
  set before [sta::total_negative_slack_cmd min]
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
  set after [sta::total_negative_slack_cmd min]
  puts [format "route: hold round %d, hold TNS %.1f ps" $round [sta::time_sta_ui $after]]
  if {$after == 0.0 || $after <= $before} break
}
# Paths from inputs get PORT_HOLD_MARGIN_PS more (see
# lower_input_hold_budgets above), then the constraints are read again.
set buffers_before [llength [get_cells -quiet hold*]]
set lowered [lower_input_hold_budgets $::env(PORT_HOLD_MARGIN_PS)]
for {set round 0} {$round < $::env(HOLD_ROUNDS)} {incr round} {
  set before [sta::total_negative_slack_cmd min]
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
  set after [sta::total_negative_slack_cmd min]
  puts [format "route: input hold round %d, hold TNS %.1f ps with input budgets %d ps lower" $round [sta::time_sta_ui $after] $::env(PORT_HOLD_MARGIN_PS)]
  if {$after == 0.0 || $after <= $before} break
}
read_tree_constraints
puts "route: [expr {[llength [get_cells -quiet hold*]] - $buffers_before}] hold buffers for $lowered inputs at $::env(PORT_HOLD_MARGIN_PS) ps more margin"
lassign [pad_sram_inputs $::env(SRAM_ROUTE_HOLD_PS) $::env(SRAM_SETUP_FLOOR_PS) $::env(SRAM_HOLD_BUFFER) sram_hold_route] sram_buffers sram_short
puts "route: $sram_buffers buffers at SRAM inputs for $::env(SRAM_ROUTE_HOLD_PS) ps of hold, [llength $sram_short] inputs left short"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_timing_summary $report_dir/route_global_repaired_timing.txt "global route, after repair"

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------
repair_antennas -iterations 5
write_db $build_dir/route_global.odb

file delete -force $report_dir/route_drc.rpt
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 5 \
  -verbose 1
write_db $build_dir/route_detail.odb
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]

# Filler cells go in at the ECO stage, which reads this database.

# ----------------------------------------------------------------------------
# Route reports
# ----------------------------------------------------------------------------
# Markers from the router's last check, grouped by rule and layer.
# The router writes no report when it leaves no marker.
set markers {}
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set rule ""
  while {[gets $handle line] >= 0} {
    if {[regexp {violation type:\s*(.+)$} $line -> found]} { set rule [string trim $found] }
    if {[regexp {on Layer (\S+)} $line -> layer]} { dict incr markers "$rule $layer" }
  }
  close $handle
}

# The signal wire length is the router's, in the stage log (sign-off
# reports it as well); dbWire getLength returns no number in this release.

set total [tcl::mathop::+ 0 {*}[dict values $markers]]
set out [open $report_dir/route_summary.txt w]
puts $out "# generated by flow/route.tcl"
puts $out [format "%-30s %12s" item value]
puts $out [format "%-30s %12d" "global route overflow" 0]
puts $out [format "%-30s %12d" "router DRC markers" $total]
dict for {key count} $markers { puts $out [format "%-30s %12d" "  $key" $count] }
puts $out [format "%-30s %12d" "antenna violating nets" $antenna_nets]
close $out
puts [exec cat $report_dir/route_summary.txt]

# A routed database is written even with markers left, so that the GDS and
# the sign-off run show them; the count stands in route_summary.txt and any
# marker fails sign-off's routing and DRC checks.
if {$total > 0 || $antenna_nets > 0} {
  puts "route: WARNING $total DRC markers and $antenna_nets antenna nets left after detailed route"
}
write_db $build_dir/route.odb
