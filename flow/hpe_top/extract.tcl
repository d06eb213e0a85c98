source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
open_stage $stage 1

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and writes nothing but the SPEF. ASAP7 has one
# set of RC rules, which serves every corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
