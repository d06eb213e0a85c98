source [file join [file dirname [info script]] common.tcl]
open_stage balance 1
set_cell_rules
set_wire_rc -clock -layer M5
source $::env(TOP_ROUTING)
set_m7_pitch 0.068

# GLOBAL ROUTE
global_route -allow_congestion -congestion_iterations 15 -verbose \
  -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/groute_routed.rpt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end >> $build/reports/groute_routed.rpt

# DESIGN AND SETUP REPAIR
# top-final-1 was routed without repair here and read -444.6 ps at sign-off,
# on weak drivers of long wires (413 ps of slew on one flop's output). The
# repair reads the global route's parasitics (in top-groute-4 design repair
# here had not ended after 20 minutes, and is now given the time), and only the nets of new and
# changed cells are routed again. Hold is not repaired here: in
# top-groute-8 the repair of 3,985 endpoints, skew of the routed clock nets,
# had not ended after two hours.
# Congestion is allowed in the incremental routes too: in top-groute-7 the
# reroute inside design repair stopped with GRT-0232 at an overflow of 23.
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100

place_port_buffers
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/groute_congestion_repair.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/groute_repaired.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/groute_repaired_hold.rpt

# NETS KEPT FROM HOLD REPAIR
# The hold repair at global route loads the fast corner alone, and in
# top-final-4 and top-ghold-4 and -5 it put delay cells on paths that fail
# setup at SS. Its setup test cannot see the slow corner, so the nets of the
# slow corner's worst paths (up to ten an endpoint) within 60 ps of failing
# are written here, on this session's parasitics, and the hold stage keeps
# them untouched. 60 ps is about two HB delay cells at SS.
set setup_nets [dict create]
set setup_paths [find_timing_paths -path_delay max -corner slow -slack_max 60 \
  -group_path_count 100000 -endpoint_path_count 10 -sort_by_slack]
foreach path_end $setup_paths {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [$pin net]
    }
    if {$net eq "" || $net eq "NULL"} {
      error "groute: no net at [get_full_name $pin] on a setup path"
    }
    dict set setup_nets [get_full_name $net] 1
  }
}
set stream [open $build/groute_setup_nets.txt w]
puts $stream "# nets of [llength $setup_paths] paths within 60 ps of failing setup at SS, written by flow/hpe_top/groute.tcl"
puts $stream [join [lsort [dict keys $setup_nets]] "\n"]
close $stream
puts "groute: [dict size $setup_nets] nets on [llength $setup_paths] paths within 60 ps of failing setup at SS"

set_m7_pitch real
save_stage groute
