# ============================================================================
# readback_timing.tcl : hand-off netlist or Liberty view in OpenSTA
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set process      $::env(READBACK_PROCESS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's suppressions need OpenROAD's message commands, so the Liberty
# warnings are left in the log, ahead of the netlist marker.
if {[info commands suppress_message] ne ""} {
  source $platform_dir/liberty_suppressions.tcl
}
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT,RVT}_${process}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {[info exists ::env(READBACK_LIBERTY)]} {
  read_liberty $::env(READBACK_LIBERTY)
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
puts "readback netlist"
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

set instances 0
set missing 0
set known [dict create]
foreach cell [get_cells *] {
  incr instances
  set reference [get_property $cell ref_name]
  if {![dict exists $known $reference]} {
    dict set known $reference [expr {[llength [get_lib_cells -quiet */$reference]] > 0}]
  }
  if {![dict get $known $reference]} {
    incr missing
    if {$missing <= 5} { puts "readback: no Liberty cell $reference for [get_full_name $cell]" }
  }
}
puts "readback link $instances $missing"

if {![info exists ::env(READBACK_SDC)]} { exit 0 }

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
if {[info exists ::env(READBACK_SPEF)]} {
  read_spef $::env(READBACK_SPEF)
  report_parasitic_annotation
}
read_sdc $::env(READBACK_SDC)

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# The worst setup and hold slack of every port group, from inputs and to
# outputs, in ps.
foreach {group direction patterns} $::env(READBACK_GROUPS) {
  set ports [get_ports $patterns]
  foreach side {max min} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
      puts "readback slack $group $side none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "readback slack %s %s %.2f %s" $group $side [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}

# The worst setup and hold slack of each port of the groups, in ps. A port
# that no path reaches, such as an unused address bit, has none.
foreach {group direction patterns} $::env(READBACK_GROUPS) {
  foreach port [get_ports $patterns] {
    set worst [dict create max none min none]
    set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach path [find_timing_paths $from_to $port -path_delay min_max -group_path_count 1] {
      set side [$path min_max]
      set slack [sta::time_sta_ui [$path slack]]
      if {[dict get $worst $side] eq "none" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
    foreach side {max min} {
      set slack [dict get $worst $side]
      puts "readback port [get_full_name $port] $side [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]"
    }
  }
}

# ----------------------------------------------------------------------------
# Paths between the clocks
# ----------------------------------------------------------------------------
if {[info exists ::env(READBACK_CROSS)]} {
  foreach {from to} {clk axil_clk axil_clk clk} {
    foreach side {max min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts "readback cross $from $to $side none"
        continue
      }
      puts [format "readback cross %s %s %s %.2f" $from $to $side [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
}
