source [file join [file dirname [info script]] common.tcl]
open_stage cts 1
set_cell_rules
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# HOLD REPAIR
# This session holds the fast corner alone, as sign-off does. The delay cells
# (HB*xp67) are freed for hold, where one does the work of two or three BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 15
set_cell_rules
place_port_buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min
save_stage hold

# CLOCK REPORT
set block [ord::get_db_block]
set report [open $build/reports/hold_clock.rpt w]
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hpe_part"} continue
  set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk fast]
  lappend pins "[$inst getName] [format %.1f [expr {$arrival * 1e12}]]"
}
puts $report "fast: mean register arrival [format %.1f [mean_clock_arrival clk fast]] ps, partition clk pins [join $pins {, }] ps"
close $report
report_clock_skew -include_internal_latency > $build/reports/hold_skew.rpt
