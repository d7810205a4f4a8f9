# ============================================================================
# finish.tcl : final database, netlist, GDS, parasitics and timing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
read_db $build_dir/eco.odb
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# These are written before extraction, which drops the router's patches.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_only [$master getName] }
  }
}
write_db $build_dir/final.odb.partial
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the DEF with the LEF paths of a run-time copy of the
# platform's technology file. Those paths count from the DEF's folder, and a
# wrong one loses the vias with only a warning, so the copy is written next
# to the DEF, which is named by its resolved path since build/ is a link.
# The SRAMs have no layout and stay empty cells.
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set def_dir [file normalize [file dirname [file normalize $build_dir/final.def]]]
set lef_entries ""
foreach lef $lef_files {
  set relative [exec python3 -c {import os, sys; print(os.path.relpath(os.path.realpath(sys.argv[1]), os.path.realpath(sys.argv[2])))} $lef $def_dir]
  append lef_entries "<lef-files>$relative</lef-files>"
}
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
regsub -all {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set handle [open $build_dir/final.lyt w]
puts -nonewline $handle $technology
close $handle

set gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$::env(DESIGN) \
  -rd in_def=[file normalize $build_dir/final.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=$build_dir/final.lyt \
  -rd out_file=$build_dir/final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $::env(FLOW_BUILD)/logs/final_gds.log
puts [exec python3 $::env(FLOW_DIR)/gds_check.py $build_dir/final.gds $build_dir/final.def $::env(DESIGN)]

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Filler cells would paint every free site, so the picture is drawn from a
# copy of the DEF without them.
set picture_def $build_dir/final_picture.def
exec python3 -c {import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(re.sub(r"^\s*- \S+ FILLER\S* [^;]*;\n", "", text, flags=re.M))} \
  $build_dir/final.def $picture_def
exec python3 -c {import sys; sys.path.insert(0, sys.argv[1]); import pictures; pictures.layout_picture(sys.argv[2], sys.argv[3])} \
  $::env(FLOW_DIR) $picture_def $report_dir/final_layout.png
file delete $picture_def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so the slow and the fast SPEF hold
# the same values. Each is read for its own corner, since a SPEF read once
# reaches only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------
# Reports are in functional mode, with scan_en held low again.
read_tree_constraints
set_case_analysis 0 [get_ports scan_en]
check_constraints
write_timing_summary $report_dir/final_timing.txt "final, extracted"
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_clock_skew -setup -digits 1 > $report_dir/final_skew.txt
report_design_area

file rename -force $build_dir/final.odb.partial $build_dir/final.odb
