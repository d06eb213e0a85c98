source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. eco_nets.tcl]
open_stage groute 1
set_cell_rules
set_wire_rc -clock -layer M5
source $::env(TOP_ROUTING)
set_m7_pitch 0.068

# HOLD AT GLOBAL ROUTE
# The tree stages repair hold on placement estimates, and the routed clock
# wires then clock the gated groups and the column nodes late. In top-final-3
# sign-off read hold at -111.7 ps at FF over 2,753 endpoints, 2,342 of them
# data inputs (938 in u_node_col2's entries behind u_part6's ln_data, at up
# to -57.1 ps). The repair on the routed top made the router rework the
# whole top (top-eco-1), and with both corners loaded it had not ended after
# two hours (top-groute-8). It therefore runs here, ahead of detailed
# routing, in a session of the fast corner alone, as sign-off times hold, on
# the global route's parasitics. Until the closing global route, the nets of
# new cells get placement estimates. Setup at the slow corner is not loaded
# in this session; the route stage reports it.
global_route -allow_congestion -congestion_iterations 15 -verbose \
  -congestion_report_file $build/reports/ghold_congestion.rpt
file delete {*}[glob -nocomplain $build/ghold*.spef]
estimate_parasitics -global_routing -spef_file $build/ghold.spef
set fast [sta::find_scene fast]
puts [format "ghold: hold before repair %.1f ps, %.1f ps in all" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]

# The repair reads the global route's parasitics back from a SPEF, over
# placement estimates, so that the nets of new cells get placement estimates.
# With the global route as the source of estimates the repair had not printed
# a second line after 25 minutes (top-ghold-1), nor after 7 minutes with the
# SPEF read over it (top-ghold-2), while the tree stage's repair of 3,433
# endpoints on placement estimates took 36 seconds.
estimate_parasitics -placement
read_spef [lindex [glob $build/ghold*.spef] 0]

# The margin covers the gap between the global route and the extraction of
# the routed top.
#
# The closing global route is incremental: only the nets of new, resized or
# moved cells are routed again, and every other net keeps the route that the
# repair was timed on. In top-ghold-3 a second full global route moved the
# clock nets and clocked the AXI entry groups at 603.4 ps against 406.8 ps
# at the launch, so hold fell from +10.0 to -66.2 ps after its repair. For
# the same reason the cells that the repair left alone are locked while the
# new ones are legalised, so that their clock nets keep their pins.
#
# This session has no slow corner, so the repair would see setup only at the
# fast one, where every path passes. In top-final-4 the worst setup path
# (-204.5 ps at SS, against -122.3 ps after the global route's repair) ended
# in one of its delay cells. The late delays of data cells and nets are
# therefore scaled by 1.8 during the repair (1.89 with the SDC's 1.05), the
# ratio of the slow to the fast corner's delay in the library tables (1.7
# for a BUFx2 with a light load to 2.1 with a heavy one, 1.9 for an
# AO22x1), with -setup_margin 0. Early delays and the clock are not scaled,
# so hold is timed as before.
#
# This does not keep the delay cells off slow-critical paths. On the views
# of part-cts-7 (top-ghold-4) setup at SS fell from -89.6 ps after the
# global route's repair to -152.1 ps, the worst path through an HB3 delay
# cell behind the m_axi_awready port buffer. The repair's setup test takes
# the best setup slack among a driver's failing loads, and it undoes a cell
# only when the design's worst setup slack gets worse, which the scaled
# estimate (-708.4 ps, the partition views' clock to output scaled too)
# already sets elsewhere.
#
# The nets of the slow corner's near-critical paths, which the global route
# stage wrote (setup_nets.tcl), are therefore set dont_touch during the repair: the repair
# puts no delay cell on a driver whose net is dont_touch, and it repairs a
# hold miss on the path's other nets. A hold miss whose path is all on such
# nets stays, and the stage reports it.
set stream [open $build/groute_setup_nets.txt]
set setup_nets {}
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  set net [get_nets -quiet $line]
  if {[llength $net] != 1} {
    error "ghold: setup net $line of the global route stage not found"
  }
  lappend setup_nets $net
}
close $stream
if {[llength $setup_nets] > 0} {
  set_dont_touch $setup_nets
}
puts "ghold: [llength $setup_nets] nets of near-critical setup paths at SS kept from the repair"

# PIN NETS
# The nets from the stream and AXI pins to their buffers take no delay cell,
# so that each buffer stays alone under its pin and a hold miss at an input
# is repaired behind the buffer. In the first try of top-final-6 the repair
# put delay cells on 286 stream pin nets, and the legaliser then overlapped
# the buffers that the placement had fixed there (DPL-0033).
proc keep_pin_nets {keep} {
  foreach port [get_ports {s_axis_* m_axi_*}] {
    [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] setDoNotTouch $keep
  }
}

global_route -start_incremental
set old_cells [cell_states]
keep_pin_nets 1
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
set_timing_derate -late -data -cell_delay 1.89
set_timing_derate -late -data -net_delay 1.89
puts [format "ghold: setup with scaled late data delays %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast max]]]
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
puts [format "ghold: setup with scaled late data delays after repair %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast max]]]
if {[llength $setup_nets] > 0} {
  unset_dont_touch $setup_nets
}
keep_pin_nets 1

# SECOND PASS
# dont_touch keeps a whole net, also from a delay cell that would split off
# a failing load alone. In top-ghold-6 hold stayed at -32.7 ps on scan
# inputs driven from kept nets (u_axi_write.aw_select_q[0] into
# u_regs.gen_base[3].high_q[6] SI), and top-final-5 read -48.6 ps there. The
# few endpoints left after the first pass are therefore repaired again with
# no net kept.
set left [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
if {$left < 10} {
  puts [format "ghold: hold after the first pass %.1f ps, second pass with no net kept" $left]
  repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 20
}

# DELAY CELLS ON SLOW PATHS
# Counted with the scaled late delays still set: a new delay cell whose
# output fails setup there is on a path that the slow corner may fail.
set late_cells {}
set new_cells 0
set worst_cell ""
set worst_slack 1e9
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]} continue
  incr new_cells
  set output [get_pins -quiet $name/Y]
  if {$output eq ""} continue
  set slack [get_property $output slack_max]
  if {![string is double -strict $slack]} continue
  if {$slack < 0} {
    lappend late_cells $name
  }
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_cell $name
  }
}
puts [format "ghold: %d of %d new cells fail setup with scaled late delays (worst %.1f ps at %s)" \
  [llength $late_cells] $new_cells $worst_slack $worst_cell]

keep_pin_nets 0
set_timing_derate -late -data -cell_delay 1.05
set_timing_derate -late -data -net_delay 1.05
set_cell_rules
place_port_buffers
set movable [lmap inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set inst
}]
if {[catch {legalise_changed $old_cells} changed]} {
  puts "ghold: legalisation with the unchanged cells locked failed ($changed), so every cell may move"
  foreach inst $movable {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set changed [llength [lmap {name state} [cell_states] {
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq $state} continue
    set name
  }]]
}
puts "ghold: $changed cells new, resized or moved"
check_placement -verbose
global_connect

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/ghold_congestion_repair.rpt
estimate_parasitics -global_routing

# DESIGN REPAIR ON THE DELAY CELLS' WIRES
# The delay cells come after the global route stage's design repair, and
# their nets get wires only at the incremental route above. In
# top-final-11 sign-off then read 73 pins over the 320 ps slew limit at SS
# (43 at TT, 33 at FF), the worst _40080_/A2 at 504.5 ps behind the delay
# cell hold15588, whose output was also over its capacitance limit. The
# design repair therefore runs again here, on every net's global route.
# This session has the fast corner alone, and a cell's output slew at SS is
# about 2.2 times that at FF (HB3xp67's tables: 205.8 against 94.4 ps at
# 160 ps in and the same load), so the limit is taken down by 60%, to
# 128 ps at FF, about 280 ps at SS.
# A second pass then mends, with a delay cell at each pin, the hold
# endpoints that the repair left under its margin or that the design
# repair's new cells put there, with setup checked on the scaled late
# delays, as in the repair.
# As in the first pass, the repair reads the global route back from a SPEF
# over placement estimates, so that the nets of new cells get placement
# estimates.
set slew_before [llength [slew_violators]]
file delete {*}[glob -nocomplain $build/mend_ghold*.spef]
estimate_parasitics -global_routing -spef_file $build/mend_ghold.spef
estimate_parasitics -placement
read_spef [lindex [glob $build/mend_ghold*.spef] 0]
global_route -start_incremental -allow_congestion
set old_cells [cell_states]
keep_pin_nets 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 60 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
set_timing_derate -late -data -cell_delay 1.89
set_timing_derate -late -data -net_delay 1.89
lassign [mend_hold_endpoints $fast 10 0 ghold_mend] mended hold_left
set_timing_derate -late -data -cell_delay 1.05
set_timing_derate -late -data -net_delay 1.05
keep_pin_nets 0
set_cell_rules
place_port_buffers
if {[catch {legalise_changed $old_cells} changed]} {
  puts "ghold: legalisation of the second pass with the unchanged cells locked failed ($changed), so every cell may move"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/ghold_congestion_mend.rpt
estimate_parasitics -global_routing
puts "ghold: $slew_before slew pins at FF before the second design repair, [llength [slew_violators]] after; $mended delay cells at hold endpoints, $hold_left endpoints left under 10 ps"
report_design_area
puts [format "ghold: hold after repair %.1f ps, %.1f ps in all" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/ghold_hold.rpt
set_m7_pitch real
save_stage ghold
