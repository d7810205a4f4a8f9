# ============================================================================
# cts.tcl : clock trees, tree balance and timing repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
read_db $build_dir/place.odb
read_constraints
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the registers. Their clock pins leave the net here and join the
# register tree once it is built.
set delay_master_gate [$db findMaster $::env(CTS_DELAY_BUFFER)]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend srams [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Lockup latches beside their launching flops
# ----------------------------------------------------------------------------
# Scan stitching puts a lockup latch where its chain crosses to the
# axil_clk flops, far from the gated branch whose clock it shares with the
# flop before it, so the tree reached it 47 ps after that branch's mean
# (run cts_route). Beside the launching flop it hangs on that flop's leaf;
# the long wire then carries shift data at the scan period instead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LOCKUP_CELL)} continue
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "cts: [$inst getName] moved beside [[$driver getInst] getName]"
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $::env(CTS_BUFFER) \
  -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets
report_cts -out_file $report_dir/cts_builder.txt

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM joins the leaf net nearest to its clock pin among the nets that
# a tree buffer drives into registers of the SRAM's own clock.
foreach sram $srams {
  lassign $sram iterm root_name
  set leaves  {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master_name [[[$load getInst] getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[string match SDF* $master_name] || [string match DFF* $master_name]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register leaf under $root_name for [[$iterm getInst] getName]" }
  $iterm connect $best
  puts [format "cts: %s/clk on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Gated branches balanced to the free register tree
# ----------------------------------------------------------------------------
# The tree builder balances the branches behind clock gates only coarsely:
# on the first tree each gated group was within 8 ps, but the groups' means
# lay from 364 to 425 ps at the slow corner against 411 ps for the registers
# on the free tree (run cts_route, 77 ps of skew). Routing then moves the
# small gated groups 12 to 20 ps later against the free registers, and the
# two largest 2 and 8 ps later (run port_hold and trials of this stage on
# its placement). Balanced to the free tree's mean here, one delay buffer
# put the reference window's 3,260 registers 12 ps after the free tree and
# 21 ps after it once routed, and small groups 20 ps after it. So a gated
# group of up to CTS_GATE_LARGE registers aims at CTS_GATE_OFFSET_PS ahead
# of the free tree's mean, and a larger one, which has a tree of its own
# below the gate, at CTS_LARGE_OFFSET_PS ahead. A group more than a quarter
# of a delay buffer after its aim gets a faster clock gate (CTS_GATE_FAST),
# and one still more than half a delay buffer after the mean moves its gate
# up to the net ahead of the gate's driver. Early groups then get delay
# buffers ahead of the gate's clock input, as many as bring them nearest to
# the aim.
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc gated_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set gate [gate_of $iterm]
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend groups $key [sta::time_sta_ui [dict get $corners slow]]
  }
  set result {}
  dict for {key times} $groups {
    dict set result $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set ::group_sizes $key [llength $times]
  }
  return $result
}

# The aim of a gated group at the slow corner.
proc group_aim {groups key} {
  set offset [expr {[dict get $::group_sizes $key] > $::env(CTS_GATE_LARGE) ? $::env(CTS_LARGE_OFFSET_PS) : $::env(CTS_GATE_OFFSET_PS)}]
  return [expr {[dict get $groups free] - $offset}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set step_guess 24.0
set gate_master [$db findMaster $::env(CTS_GATE_FAST)]
set gates_faster 0
set groups [gated_groups]
dict for {key mean} $groups {
  if {$key eq "free" || $mean <= [group_aim $groups $key] + $step_guess / 4} continue
  set gate [$block findInst $key]
  if {[[$gate getMaster] getName] eq $::env(CTS_GATE_FAST)} continue
  $gate swapMaster $gate_master
  incr gates_faster
}
detailed_placement
estimate_parasitics -placement
set gates_moved 0
set groups [gated_groups]
dict for {key mean} $groups {
  if {$key eq "free" || $mean <= [dict get $groups free] + $step_guess / 2} continue
  set clock  [[$block findInst $key] findITerm CLK]
  set driver [[[$clock getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  $clock disconnect
  $clock connect [[$driver findITerm A] getNet]
  puts [format "cts: gate %s %.1f ps after the free tree, moved ahead of %s" $key [expr {$mean - [dict get $groups free]}] [$driver getName]]
  incr gates_moved
}
estimate_parasitics -placement
set gate_padding 0
for {set round 0} {$round < 3} {incr round} {
  set groups [gated_groups]
  set target [dict get $groups free]
  set lowest $target
  dict for {key mean} $groups { set lowest [expr {min($lowest, $mean)}] }
  puts [format "cts: round %d, free tree mean %.1f ps, earliest gated group %.1f ps, %d delay buffers so far" \
    $round $target $lowest $gate_padding]
  set added 0
  dict for {key mean} $groups {
    if {$key eq "free"} continue
    set count [expr {int(round(([group_aim $groups $key] - $mean) / $step_guess))}]
    if {$count <= 0} continue
    set gate  [$block findInst $key]
    set clock [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    for {set i 0} {$i < $count} {incr i} {
      set name   "clkpad_gate_${gate_padding}"
      set buffer [odb::dbInst_create $block $delay_master_gate $name]
      set net    [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set source [$clock getNet]
      $clock disconnect
      $clock connect $net
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $buffer setLocation $gate_x $gate_y
      $buffer setPlacementStatus PLACED
      incr gate_padding
      incr added
    }
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
set groups [gated_groups]
set lowest [dict get $groups free]
set highest $lowest
dict for {key mean} $groups { set lowest [expr {min($lowest, $mean)}]; set highest [expr {max($highest, $mean)}] }
puts [format "cts: %d faster gates, %d gates moved up, %d gate delay buffers, gated and free group means from %.1f to %.1f ps at the slow corner" \
  $gates_faster $gates_moved $gate_padding $lowest $highest]

# ----------------------------------------------------------------------------
# axil_clk balanced to clk
# ----------------------------------------------------------------------------
# The axil_clk tree is small and comes out early. Delay buffers go in at its
# root, next to the port, one first to find a buffer's delay and then as many
# as the gap needs, taking some out again on an overshoot, until the mean
# insertion delays at the slow corner are within half a buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clk_mean     [lindex [dict get [tree_latency clk] slow] 1]
set axil_sinks   [clock_sinks axil_clk]
set gap          [expr {$clk_mean - [lindex [dict get [tree_latency axil_clk $axil_sinks] slow] 1]}]
set delay_master [$db findMaster $::env(CTS_DELAY_BUFFER)]
set port_net     [[$block findBTerm axil_clk] getNet]
lassign [[$block findBTerm axil_clk] getFirstPinLocation] found port_x port_y
set pad_y        [expr {[[$block getCoreArea] yMax] - 2 * $dbu}]
set step         0.0
set padding      {}
puts [format "cts: axil_clk is %.1f ps ahead of clk before padding" $gap]
for {set round 0} {$round < 6 && abs($gap) > max($step / 2, $::env(CTS_BALANCE_PS))} {incr round} {
  set count [expr {$step > 0 ? round($gap / $step) : 1}]
  if {$count == 0 || [llength $padding] + $count < 0} break
  if {[llength $padding] + $count > $::env(CTS_PAD_LIMIT)} {
    error [format "cts: axil_clk %.1f ps ahead of clk needs more than %d delay buffers" $gap $::env(CTS_PAD_LIMIT)]
  }
  for {set i 0} {$i < $count} {incr i} {
    set name   "clkpad_axil_clk_[llength $padding]"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach load [$port_net getITerms] {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $port_x $pad_y
    $buffer setPlacementStatus PLACED
    lappend padding $name
  }
  for {set i 0} {$i > $count} {incr i -1} {
    set buffer [$block findInst [lindex $padding end]]
    set net    [[$buffer findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $buffer} continue
      $load disconnect
      $load connect $port_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set padding [lrange $padding 0 end-1]
  }
  estimate_parasitics -placement
  set next [expr {$clk_mean - [lindex [dict get [tree_latency axil_clk $axil_sinks] slow] 1]}]
  set step [expr {($gap - $next) / $count}]
  set gap  $next
  puts [format "cts: %d delay buffers of %.1f ps, axil_clk %.1f ps ahead of clk" [llength $padding] $step $gap]
}
set padding [llength $padding]
global_connect

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the registers'
# mean clock arrival. The hold margin covers the SRAM inputs' 50 ps hold
# needs together with the drift from placement estimates to extraction.
# Hold repair takes no iteration bound, since the resizer counts each
# repaired endpoint as an iteration and a bound ends it after one pass.
read_tree_constraints
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) -max_iterations $::env(REPAIR_MAX_ITERATIONS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# ----------------------------------------------------------------------------
# Tree reports
# ----------------------------------------------------------------------------
# Reports are in functional mode, with scan_en held low again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_constraints

set out [open $report_dir/cts_trees.txt w]
puts $out "# generated by flow/cts.tcl: register clock pin latency (ps), placement parasitics"
puts $out [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner sinks min mean max skew]
set latency(clk)      [tree_latency clk]
set latency(axil_clk) [tree_latency axil_clk]
foreach corner {slow fast} {
  foreach clock {clk axil_clk} {
    lassign [dict get $latency($clock) $corner] low mean high count
    set means($clock,$corner) $mean
    puts $out [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
  }
}
puts $out ""
puts $out [format "%-34s %8s %8s" item slow fast]
puts $out [format "%-34s %8.1f %8.1f" "clk mean minus axil_clk mean" \
  [expr {$means(clk,slow) - $means(axil_clk,slow)}] [expr {$means(clk,fast) - $means(axil_clk,fast)}]]
foreach sram $srams {
  set name "[[[lindex $sram 0] getInst] getName]/clk"
  set sram_latency [pin_latency $name clk]
  puts $out [format "%-34s %8.1f %8.1f" "$name minus clk mean" \
    [expr {[dict get $sram_latency slow] - $means(clk,slow)}] [expr {[dict get $sram_latency fast] - $means(clk,fast)}]]
}
puts $out [format "%-34s %8d" "axil_clk root delay buffers" $padding]
puts $out [format "%-34s %8d" "faster clock gates" $gates_faster]
puts $out [format "%-34s %8d" "gates moved up" $gates_moved]
puts $out [format "%-34s %8d" "gate delay buffers" $gate_padding]
close $out
puts [exec cat $report_dir/cts_trees.txt]

report_clock_skew -setup -digits 1 > $report_dir/cts_skew.txt
report_clock_latency -digits 1 >> $report_dir/cts_skew.txt
set slvt_share [write_timing_summary $report_dir/cts_timing.txt cts]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/cts_hold_paths.txt

write_db $build_dir/cts.odb

if {$slvt_share > $::env(SLVT_LIMIT_PCT)} {
  error [format "cts: SLVT share %.1f%% is over the %s%% limit" $slvt_share $::env(SLVT_LIMIT_PCT)]
}
