source flow/hpe_part/session.tcl
source flow/hpe_part/clock_cells.tcl
source flow/eco_nets.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_rules
set block [ord::get_db_block]

# ROUTING LAYERS
# M7 and above belong to the top, which crosses the partitions there.
# In part-route-5 the router's first round left 24,145 markers, 7,734 of them
# M2 end-of-line keep-out and 2,031 M2 shorts, and its first four rounds took
# 14 to 20 minutes each, while the global route used 37% of M2, 50% of M3 and
# only 21% of M4 and 15% of M6. M2 and M3 are held back further, so that the
# wires move up to M4 and M5. From the tree database of the run after
# part-route-5, a global route of its own with these settings used 45% of a
# smaller M2, 60% of M3 and 33% of M4, without overflow, for 4.6% more wire.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45

# GLOBAL ROUTE
global_route -congestion_report_file [report_file groute_congestion.rpt] -verbose
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set before [list [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts "groute: before repair setup [format %.1f [lindex $before 0]] ps, tns [format %.1f [lindex $before 1]] ps, hold [format %.1f [lindex $before 2]] ps"

# DESIGN REPAIR
# The global route's parasitics read the slews of long nets low: this repair
# found 29 slew misses in part-final-10 and left none, and the routed block
# then had 28 pins over the 320 ps limit at SS in sign-off (the worst six at
# about 0.66 ns on net7509, 51.5 fF of wire). The margins take the repair
# down to 256 ps and 80% of each pin's capacitance limit.
# scan_en's case is lifted for this repair too, as at placement: repair_design
# leaves a constant net alone, and placement's buffer tree of scan_en, read on
# routed wires after the clock tree, put two clock gates' SE pins at 321 ps
# against the 320 ps limit at FF in sign-off. The clock gates are held with the
# tree, and a held SE pin takes no buffer ahead of it (RSZ-3006), so they are
# let go for this repair alone: it resizes only the drivers of signal nets, and
# a clock gate drives a clock net.
proc repair_slew {} {
    set clock_gates [lsearch -all -inline -glob -index 1 \
        [lmap inst [clock_cells] {list $inst [[$inst getMaster] getName]}] ICG*]
    foreach gate $clock_gates {
        [lindex $gate 0] setDoNotTouch 0
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports scan_en]
    foreach gate $clock_gates {
        [lindex $gate 0] setDoNotTouch 1
    }
    puts "groute: [llength $clock_gates] clock gates let go for the design repair"
}

proc unset_delay_cells {} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
}

# Legalises the new and resized cells and routes their nets.
proc close_incremental {name} {
    hold_clock_cells 0
    set_cell_rules
    detailed_placement
    check_placement -verbose
    connect_supplies
    global_route -end_incremental -congestion_report_file [report_file $name]
    estimate_parasitics -global_routing
}

# TIMING REPAIR
# Repair reads the routed wire parasitics. Its new and resized cells are legalised and
# only their nets are routed again.
global_route -start_incremental
hold_clock_cells 1
repair_slew
# part-groute-4 met setup here within 2 ps at a margin of 5 ps, and the routed block then
# read -32.7 ps in OpenROAD's extraction and -47.6 ps at sign-off: the margin covers that.
repair_timing -setup -setup_margin 40 -repair_tns 100
unset_delay_cells
# A margin of 8 ps left -5.9 ps at FF after routing (part-final-2). At 12 ps
# setup held at global route (part-groute-8), where 25 ps cost 26 ps of it.
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
close_incremental groute_congestion_repair.rpt

# DESIGN REPAIR ON THE DELAY CELLS' WIRES
# The hold repair's delay cells come after the design repair, and their nets
# get wires only at the incremental route above. In part-final-12 the
# routed block then had two pins over the slew limit at SS on the net of
# one of them (_47217_/A at 335.3 ps, hold10748/Y at 325.5 ps), and on the
# global route's own parasitics _47217_/A already read 459 ps there. The
# design repair therefore runs again on every net's routed wires. A second
# incremental round mends the hold endpoints that the repair left under its
# margin with a delay cell at each pin (part-groute-20 left -7.4 ps at FF,
# and part-final-12 read -10.1 ps there at sign-off). The setup floor is
# the setup repair's margin.
set slew_before [llength [slew_violators]]
global_route -start_incremental
hold_clock_cells 1
repair_slew
unset_delay_cells
lassign [mend_hold_endpoints fast 12 40 holdmend] mended hold_left
puts "groute: $slew_before slew pins before the second design repair, $mended delay cells at hold endpoints, $hold_left endpoints left under 12 ps"
close_incremental groute_congestion_mend.rpt
set slew_after [llength [slew_violators]]
puts "groute: $slew_after slew pins after the second design repair"

# REPORT
save_stage groute
set report [open [report_file groute.txt] w]
dict for {key value} [area_summary] {
    puts $report "$key $value"
}
puts $report "setup_wns_before_repair_ps [format %.1f [lindex $before 0]]"
puts $report "setup_tns_before_repair_ps [format %.1f [lindex $before 1]]"
puts $report "hold_wns_before_repair_ps [format %.1f [lindex $before 2]]"
puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"
puts $report "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]"
set slvt 0
set stdcells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr stdcells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts $report "slew_pins_before_second_repair $slew_before"
puts $report "slew_pins $slew_after"
puts $report "hold_endpoints_mended $mended"
puts $report "hold_endpoints_left $hold_left"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $stdcells}]]"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [report_file groute_setup.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [report_file groute_hold.txt]
