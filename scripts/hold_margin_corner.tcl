# ============================================================================
# hold_margin_corner.tcl : worst hold slack at FF, one mode
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries, design and constraints
# ----------------------------------------------------------------------------
# The fast corner alone, as sign-off times it, with the clock gates from the
# check's own copies of the sequential libraries.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(HOLD_MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_MARGIN_DB)
read_spef $::env(HOLD_MARGIN_SPEF)

# The port budgets count from the registers' mean clock arrival over the
# built tree, which the SDC measures when it is read.
set ::clock_tree_built 1
read_sdc $::env(HOLD_MARGIN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Every endpoint, and the data inputs of the SRAMs on their own.
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
puts [format "hold all %.2f %s" $worst [get_full_name [$path pin]]]

# A register clock pin that misses the rising or the falling clock edge has
# no hold check on that edge, and its endpoints drop out of the figures above
# without a word. Every register must see both.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    if {[sta::vertex_worst_arrival_path_rf $vertex $edge min] eq "NULL"} {
      if {$unclocked < 5} {
        puts "unclocked [get_full_name $pin] $edge"
      }
      incr unclocked
      break
    }
  }
}
puts "unclocked $unclocked"

set sram_worst 1e9
set sram_pin ""
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $sram_worst} {
      set sram_worst $slack
      set sram_pin [get_full_name $pin]
    }
  }
}
if {$sram_pin eq ""} {
  puts "hold_margin: no timed SRAM input"
  exit 1
}
puts [format "hold sram %.2f %s" $sram_worst $sram_pin]
