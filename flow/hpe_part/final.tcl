source flow/hpe_part/session.tcl
source flow/open_nets.tcl
load_stage reconnect
set block [ord::get_db_block]

# The SDC is read before extraction. Read after it, 9,582 endpoints came out
# unconstrained in part-final-1, so this report gives func only and the shift
# figures come from sign-off.
set ::clock_tree_built 1
read_constraints func

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
save_stage final
write_def $part_dir/final.def
write_verilog $part_dir/final.v

# TIMING
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $part_dir/final.spef

# OPEN NETS
# A net whose wires miss a pin stops the stage, and the final database is
# taken away so that make runs the stage again.
set open [spef_open_nets $part_dir/final.spef]
if {[llength $open] > 0} {
    file delete $part_dir/final.odb
    error "final: open nets in the extraction: [lmap item [lrange $open 0 9] {join $item {, }}]"
}
set report [open [report_file final.txt] w]
dict for {key value} [area_summary] {
    puts $report "$key $value"
}
set slvt 0
set stdcells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]]} continue
    incr stdcells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts $report "open_nets [llength $open]"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $stdcells}]]"
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set mode func
puts $report "setup_wns_${mode}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $report "setup_tns_${mode}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
puts $report "hold_wns_${mode}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"
puts $report "hold_tns_${mode}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]"
puts $report "mean_clock_arrival_${mode}_slow_ps [format %.1f [mean_clock_arrival clk slow]]"
puts $report "mean_clock_arrival_${mode}_fast_ps [format %.1f [mean_clock_arrival clk fast]]"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [report_file final_${mode}_setup.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [report_file final_${mode}_hold.txt]
close $report
report_clock_skew > [report_file final_skew.txt]
