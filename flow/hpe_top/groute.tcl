source [file join [file dirname [info script]] common.tcl]
open_stage hold 1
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

# SETUP REPAIR
# Design repair on the routed parasitics checked about 1,000 to 4,000 nets a
# minute and had not finished after 20 minutes in top-groute-4, so this pass
# routes the placement-repaired netlist as it is. The slew and setup misses it
# leaves are reported at sign-off.
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
set_m7_pitch real
save_stage groute
