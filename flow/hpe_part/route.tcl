source flow/hpe_part/session.tcl
load_stage groute
set ::clock_tree_built 1
read_constraints
set_parasitics
set block [ord::get_db_block]

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
set_thread_count $::env(NUM_CORES)

# In part-route-1 the markers fell to 14 by iteration 8 and stayed there until the
# run was stopped at iteration 19, each round taking one to four minutes. The router
# stops after 20 rounds. The nets at the markers that are left lose their wires in
# the ECO stage and are routed again there.
detailed_route \
    -output_drc [report_file route_drc.rpt] -droute_end_iter 20 -verbose 1

# The routed database is kept before fill. In part-route-2 the fill stopped on the
# SLVT implant (DPL-0050) after two hours of routing, and nothing was saved.
save_stage route_unfilled

# ANTENNAS
# The technology LEF has no antenna rules, so the check is expected to come back empty.
check_antennas -report_file [report_file route_antenna.rpt]

# FILL
# Plain fillers only: decap after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# REPORT
save_stage route
set markers 0
if {[file exists [report_file route_drc.rpt]]} {
    set channel [open [report_file route_drc.rpt]]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set antenna_nets 0
if {[file exists [report_file route_antenna.rpt]]} {
    set channel [open [report_file route_antenna.rpt]]
    set antenna_nets [regexp -all -line {^Net} [read $channel]]
    close $channel
}
set report [open [report_file route.txt] w]
puts $report "router_violations $markers"
puts $report "antenna_nets $antenna_nets"
close $report
