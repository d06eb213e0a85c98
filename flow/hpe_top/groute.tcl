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
# Weak drivers of long wires (weak_drivers.tcl) get their buffers before the
# timing repair, which then sizes and moves them with the rest.
source [file join [file dirname [info script]] weak_drivers.tcl]
buffer_long_nets 60.0 BUFx6f_ASAP7_75t_L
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

# NETS KEPT FROM HOLD REPAIR (setup_nets.tcl)
# 100 ps is more than one HB3 delay cell at SS (90.9 ps in top-ghold-6).
source [file join [file dirname [info script]] setup_nets.tcl]
write_setup_nets $build/groute_setup_nets.txt 100 \
  {{estimate_parasitics -global_routing} {estimate_parasitics -placement}}

set_m7_pitch real
save_stage groute
