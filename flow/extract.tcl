# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of their own
# ============================================================================
# extract_parasitics drops the router's patches from the database in memory,
# so a stage that still writes its database extracts in this child session.
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.

source $::env(FLOW_DIR)/load.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
