source [file join [file dirname [info script]] common.tcl]
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
open_stage $stage 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PARTITION PORT PAIRS
# Every path into a partition's input pin, and every path out of its output
# pins, pairs a spine register with a partition register. The view holds the
# partition's clock tree only as its insertion delay, so the partition
# register is clocked at the pin's clock arrival plus that delay. A pair's
# skew is the capture register's clock arrival less the launch register's.
set partitions [get_cells -filter "ref_name == hpe_part" *]
if {[llength $partitions] != 8} {
  error "skew: [llength $partitions] partitions, expected 8"
}
set insertion [view_insertion $corner]
mean_clock_arrival clk $corner
set flops {}
foreach partition $partitions {
  set vertex [lindex [[sta::find_pin [get_full_name $partition]/clk] vertices] 0]
  dict set flops [get_full_name $partition] \
    [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12 + $insertion}]
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set skews {}
foreach {direction scope} [list in [list -to [get_pins -of_objects $partitions -filter "direction == input"]] \
    out [list -through [get_pins -of_objects $partitions -filter "direction == output"]]] {
  foreach path [find_timing_paths {*}$scope -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    # Ports, set_max_delay paths (timed without clock latency) and clock
    # gates' enables pair no two registers.
    if {[$path is_unconstrained] || [$path is_path_delay] || [string match */ENA $end]} continue
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} continue
    if {$direction eq "in"} {
      set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "name == CLK"]
      if {[llength $clock_pin] != 1} {
        error "skew: no clock pin at the start of $start -> $end"
      }
      set launch [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] clk $corner]
      set skew [expr {[dict get $flops [file dirname $end]] - $launch * 1e12}]
    } else {
      set skew [expr {[sta::time_sta_ui [$path target_clk_delay]] - [dict get $flops [file dirname $start]]}]
    }
    lappend skews [list $skew $start $end]
  }
}
if {![llength $skews]} {
  error "skew: no path across a partition pin"
}
set skews [lsort -real -index 0 $skews]
set over 0
foreach entry $skews {
  if {abs([lindex $entry 0]) > 50.0} {
    incr over
  }
}
set report [open $build/reports/${stage}_${corner}_skew.rpt w]
set summary [format "skew: %s %s, %d partition port paths, skew %.1f to %.1f ps, %d over 50 ps" \
  $stage $corner [llength $skews] [lindex $skews 0 0] [lindex $skews end 0] $over]
puts $summary
puts $report $summary
foreach entry [concat [lrange $skews 0 9] [lrange $skews end-9 end]] {
  puts $report [format "%8.1f  %s -> %s" {*}$entry]
}
close $report
