source [file join [file dirname [info script]] common.tcl]
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
open_stage $stage [expr {$stage ni {floorplan pdn scan place}}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# GLOBAL ROUTE
# Asked for on its own, to measure the routing demand of the spine and of
# the pin wires that cross the partitions on M7. Ten rounds of rip-up show
# where the overflow lies, and each round takes most of a minute here.
if {[info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE)} {
  source $::env(TOP_ROUTING)
  set_m7_pitch 0.068
  global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $build/reports/${stage}_congestion.rpt
} else {
  # TIMING
  set report $build/reports/${stage}_$corner.rpt
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -format end >> $report

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
    }
  }
  set summary [format "report: %s %s at %s, WNS %.1f ps, TNS %.1f ps, %d cells" $stage $check $corner \
    [worst_slack -$side] [total_negative_slack -$side] $cells]
  puts $summary
  set stream [open $report a]
  puts $stream $summary
  close $stream
}
