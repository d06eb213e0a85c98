set session $::env(FLAT_SESSION)
set started [clock seconds]
set out $::env(FLAT_OUT)
set results $out/results
file mkdir $results $out/logs $out/reports

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc readable {file what} {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "$what '$file' is missing, unreadable or empty"
  }
}

# SUMMARY
# Every session wrote its figures to results/SESSION_CORNER_MODE.txt, one figure
# a line. The summary sets each flat figure beside the level's own and gives the
# verdict, which only the flat slack decides.
if {$session eq "summary"} {
  set corners $::env(FLAT_CORNERS)
  set modes $::env(FLAT_MODES)
  set partitions $::env(FLAT_PARTITIONS)
  set figures {}
  foreach corner $corners {
    foreach mode $modes {
      foreach level {flat top part} {
        set file $results/${level}_${corner}_$mode.txt
        readable $file "results of the $level session at $corner $mode"
        set stream [open $file]
        foreach line [split [read $stream] "\n"] {
          if {[llength $line] >= 2} {
            dict set figures $level $corner $mode [lindex $line 0] [lrange $line 1 end]
          }
        }
        close $stream
        if {![dict exists $figures $level $corner $mode complete]} {
          fail "the $level session at $corner $mode ended before its last section"
        }
      }
    }
  }

  proc figure {level key} {
    upvar corner corner mode mode figures figures
    if {![dict exists $figures $level $corner $mode $key]} {
      fail "section '$key' missing from the $level session at $corner $mode"
    }
    dict get $figures $level $corner $mode $key
  }

  proc row {name flat level {source ""}} {
    set difference ""
    if {[string is double -strict $flat] && [string is double -strict $level]} {
      set difference [format %+.2f [expr {$flat - $level}]]
    }
    puts [format "  %-36s %10s %10s %9s   %s" $name $flat $level $difference $source]
  }

  set failures {}
  foreach corner $corners {
    foreach mode $modes {
      puts ""
      puts "flat_timing: $corner $mode, times in ps"
      puts [format "  %-36s %10s %10s %9s   %s" figure flat level flat-level "level figure from"]
      set instances [figure flat partitions]

      # Slack
      foreach check {setup hold} {
        set wns [lindex [figure flat ${check}_wns] 0]
        set top_wns [lindex [figure top ${check}_wns] 0]
        set part_wns [lindex [figure part ${check}_wns] 0]
        set level_tns [expr {[lindex [figure top ${check}_tns] 0] + $partitions * [lindex [figure part ${check}_tns] 0]}]
        row "$check WNS" $wns [format %.2f [expr {min($top_wns, $part_wns)}]] "the worse of top and partition alone"
        row "$check TNS" [lindex [figure flat ${check}_tns] 0] [format %.2f $level_tns] "top + $partitions x partition alone"
        row "$check WNS, top endpoints" [lindex [figure flat ${check}_wns@top] 0] \
          [lindex [figure top ${check}_wns@top] 0] "top alone, endpoints off the views"
        foreach instance $instances {
          row "$check WNS, $instance endpoints" [lindex [figure flat ${check}_wns@$instance] 0] $part_wns "partition alone"
        }
        row "$check, worst across an edge" [lindex [figure flat ${check}_crossing] 0] \
          [lindex [figure top ${check}_crossing] 0] "top alone, to and from the views"
        row "" "" [lindex [figure part ${check}_crossing] 0] "partition alone, from and to its ports"
        if {$wns < 0} {
          lappend failures "$check WNS $wns ps at $corner $mode"
        }
      }

      # Clocks
      foreach clock [figure flat clocks] {
        if {[dict exists $figures flat $corner $mode reference@$clock]} {
          row "$clock port budgets, reference arrival" [lindex [figure flat reference@$clock] 0] \
            [lindex [figure top reference@$clock] 0] "top alone"
        }
        foreach region [concat all top $instances] {
          if {![dict exists $figures flat $corner $mode clock@$clock@$region]} continue
          set level [expr {$region eq "top" ? "top" : "part"}]
          set level_figures {"" "" "" "" "" "" ""}
          set source ""
          if {$region ne "all" && [dict exists $figures $level $corner $mode clock@$clock@$level]} {
            set level_figures [figure $level clock@$clock@$level]
            set source [expr {$level eq "top" ? "top alone" : "partition alone"}]
          }
          lassign [figure flat clock@$clock@$region] count memories low mean high skew slew
          lassign $level_figures level_count level_memories level_low level_mean level_high level_skew level_slew
          row "$clock $region, registers" $count $level_count $source
          row "$clock $region, SRAM clock pins" $memories $level_memories
          row "$clock $region, insertion min" $low $level_low
          row "$clock $region, insertion mean" $mean $level_mean
          row "$clock $region, insertion max" $high $level_high
          row "$clock $region, skew" $skew $level_skew
          row "$clock $region, worst clock-pin slew" $slew $level_slew
        }
      }
      set level_slew [expr {max([lindex [figure top network_slew] 0], [lindex [figure part network_slew] 0])}]
      row "slew on the clock network, worst" [lindex [figure flat network_slew] 0] [format %.2f $level_slew] \
        "the worse of top and partition alone"
      puts "  worst clock network slew flat at [lindex [figure flat network_slew] 1]"
    }
  }

  puts ""
  if {[llength $failures]} {
    foreach failure $failures {
      puts "flat_timing: FAIL negative $failure"
    }
    exit 1
  }
  puts "flat_timing: PASS setup and hold met flat at every corner and mode"
  exit 0
}

# SESSION SETTINGS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label ${session}_${corner}_$mode
set memory_names $::env(FLAT_MEMORIES)
set role [dict get {SS slow TT typical FF fast} $corner]
switch $session {
  flat {
    set top hpe_top
    set netlists [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST)]
    set libraries [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_MEMORY_LIBS)]
    set sdc $::env(FLAT_TOP_SDC)
  }
  top {
    set top hpe_top
    set netlists [list $::env(FLAT_TOP_NETLIST)]
    set libraries [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_PART_VIEW)]
    set sdc $::env(FLAT_TOP_SDC)
  }
  part {
    set top hpe_part
    set netlists [list $::env(FLAT_PART_NETLIST)]
    set libraries [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_MEMORY_LIBS)]
    set sdc $::env(FLAT_PART_SDC)
  }
  default {
    fail "unknown session $session"
  }
}
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)

# INPUTS
if {[llength $::env(FLAT_CELL_LIBS)] == 0} {
  fail "no LVT or SLVT Liberty found for corner $corner"
}
if {$session ne "top" && [llength $::env(FLAT_MEMORY_LIBS)] != [llength $memory_names]} {
  fail "expected one Liberty for each of $memory_names, found '$::env(FLAT_MEMORY_LIBS)' (is the memory list built?)"
}
foreach file [concat $netlists $libraries $sdc] {
  readable $file "input"
}
foreach file [expr {$session eq "part" ? [list $part_spef] : $session eq "top" ? [list $top_spef] : [list $top_spef $part_spef]}] {
  readable $file "parasitics"
}

# LIBERTY
# The kit's ICG has a falling arc whose condition leaves no rising arc while ENA
# or SE is held at 1, which would leave every gated register untimed in shift.
# A copy without that condition is read instead, as the sign-off timer does.
suppress_msg 1212
set copies $out/liberty/$label
file mkdir $copies
foreach library $libraries {
  if {![string match *.gz $library]} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library $copies/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  if {[catch {read_liberty $library} message]} {
    fail "Liberty $library not read: $message"
  }
}

# NETLIST
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "netlist $netlist not read: $message"
  }
}
set code [catch {link_design $top} message]
if {$code || ![sta::network_is_linked]} {
  fail "$top not linked: $message"
}

# Every leaf instance needs a Liberty cell. The SRAMs are let through, as the
# sign-off command treats them as black boxes.
set black_boxes {}
set instances 0
set memories 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr instances
  set master [get_property $instance ref_name]
  if {$master in $memory_names} {
    incr memories
  }
  if {[$instance liberty_cell] eq "NULL" && $master ni $memory_names} {
    lappend black_boxes "[get_full_name $instance] ($master)"
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] unlinked or black-box instances: [join [lrange $black_boxes 0 9] ", "]"
}

set partitions {}
if {$session eq "flat"} {
  set partitions [lsort -dictionary [lmap instance [get_cells -filter "ref_name == hpe_part" *] { get_full_name $instance }]]
  if {[llength $partitions] != $::env(FLAT_PARTITIONS)} {
    fail "found [llength $partitions] instances of hpe_part, expected $::env(FLAT_PARTITIONS)"
  }
  foreach instance $partitions {
    if {![get_property [get_cells $instance] is_hierarchical]} {
      fail "$instance is not linked to the partition's netlist"
    }
  }
}
puts "flat_timing: $label linked $top, $instances leaf instances, $memories SRAMs, partitions: $partitions"

# PARASITICS
# A layout read flat can have slashes in its names, and the sign-off command then
# writes the SPEF with another divider. It is used while that file is read.
proc read_parasitics {file args} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $stream
  sta::set_path_divider $divider
  set code [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$code} {
    fail "SPEF $file not read: $message"
  }
}

if {$session ne "part"} {
  read_parasitics $top_spef
}
if {$session eq "part"} {
  read_parasitics $part_spef
}
foreach instance $partitions {
  read_parasitics $part_spef -path $instance
}

# A driver without parasitics fails only where its net has a load. The tree's
# dummy loads (clkload*) drive nothing and are reported here too.
report_parasitic_annotation -report_unannotated > $out/logs/${label}_annotation.rpt
set stream [open $out/logs/${label}_annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set bare {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[string match Found* $line] || [string trim $line] eq ""} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin eq ""} {
    fail "driver $name of the annotation report not found in the netlist"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads} {
    lappend bare $name
  } else {
    incr unloaded
  }
}
puts "flat_timing: $label parasitics: $unannotated unannotated and $partial partially annotated drivers, $unloaded of them with no load"
if {[llength $bare]} {
  fail "[llength $bare] nets with loads have no or partial parasitics, driven by [join [lrange $bare 0 9] ", "]"
}

# CONSTRAINTS
# The SDC counts port budgets from the mean clock arrival of the registers. The
# sign-off timer leaves macros out of that mean, and finds them as blocks in the
# layout, which this session does not read. The clock arrival procedures are
# therefore given the macro names each time an SDC sources them.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::macro_names [concat $memory_names [expr {$session eq "top" ? "hpe_part" : ""}]]
proc name_macros {args} {
  if {[namespace exists ::clock_arrival]} {
    proc ::clock_arrival::macros {} { return $::macro_names }
  }
}
trace add execution source leave name_macros

sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$code} {
  fail "SDC $sdc failed: $message"
}
if {[regexp -line {^.*(not found|no valid|ignored|unknown).*$} $sdc_messages line]} {
  fail "SDC name matches nothing: $line"
}
if {[info procs ::clock_arrival::macros] eq "" || [::clock_arrival::macros] ne $::macro_names} {
  fail "the clock arrival procedures did not take the macro names, so the port budgets would count the macros"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set stream [open $results/$label.txt w]

# SLACK
file delete $out/reports/${label}_worst.rpt
foreach {check side} {setup max hold min} {
  set wns [format %.2f [worst_slack -$side]]
  set tns [format %.2f [total_negative_slack -$side]]
  puts "flat_timing: $label $check WNS $wns TNS $tns"
  puts $stream "${check}_wns $wns"
  puts $stream "${check}_tns $tns"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $out/reports/${label}_worst.rpt
}

# Endpoints fall into regions: the top, each partition instance, or the
# views' pins when the top is timed alone.
proc region {name} {
  if {$::session eq "part"} {
    return part
  }
  if {[regexp {^(u_part[^/]*)/} $name -> instance]} {
    return [expr {$::session eq "flat" ? $instance : "view"}]
  }
  return top
}

set worst {}
foreach pin [sta::endpoints] {
  set region [region [get_full_name $pin]]
  foreach {check side} {setup max hold min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} continue
    if {![dict exists $worst $check $region]} {
      dict set worst $check $region [list $slack 0.0 0]
    }
    lassign [dict get $worst $check $region] wns tns count
    dict set worst $check $region [list [expr {min($wns, $slack)}] [expr {$tns + min($slack, 0.0)}] [incr count]]
  }
}
dict for {check regions} $worst {
  dict for {region values} $regions {
    lassign $values wns tns count
    puts $stream [format "%s_wns@%s %.2f" $check $region $wns]
    puts $stream [format "%s_tns@%s %.2f" $check $region $tns]
    puts [format "flat_timing: %s %s region %s, %d endpoints, WNS %.2f TNS %.2f" $label $check $region $count $wns $tns]
  }
}

# PATHS ACROSS A PARTITION'S EDGE
# Flat, a path crosses a hierarchical pin of a partition instance. Alone, the
# top's paths end at or leave a view's pins, and the partition's start or end
# at its ports.
set count $::env(FLAT_PATHS)
switch $session {
  flat {
    set scopes [list [list -through [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]]]]
  }
  top {
    set views [get_cells -filter "ref_name == hpe_part" *]
    set scopes [list [list -to [get_pins -of_objects $views -filter "direction == input"]] \
      [list -through [get_pins -of_objects $views -filter "direction == output"]]]
  }
  part {
    set scopes [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
  }
}

# The timer frees the paths of one search at the next, so each is read at once.
proc worst_paths {args} {
  set paths {}
  foreach path [find_timing_paths {*}$args -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1] {
    lappend paths [list [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $paths
}

set report $out/reports/${label}_crossing.rpt
file delete $report
foreach {check side} {setup max hold min} {
  set paths {}
  foreach scope $scopes {
    lappend paths {*}[worst_paths {*}$scope -path_delay $side]
  }
  set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
  if {![llength $paths]} {
    fail "no $check path crosses a partition's edge in the $session session"
  }
  puts $stream [format "%s_crossing %.2f" $check [lindex $paths 0 0]]
  puts "flat_timing: $label worst $check paths across an edge (slack ps, from, to)"
  set stream_report [open $report a]
  puts $stream_report "$check paths across an edge, $corner $mode, session $session"
  foreach path $paths {
    lassign $path slack start end
    set line [format "%9.2f  %s (%s) -> %s (%s)" $slack $start [region $start] $end [region $end]]
    puts "flat_timing:   $line"
    puts $stream_report $line
  }
  puts $stream_report ""
  close $stream_report
  foreach scope $scopes {
    report_checks {*}$scope -path_delay $side -fields {slew cap fanout} -digits 2 >> $report
  }
}

# CLOCK
# A clock pin's arrival is the midpoint of its early and late arrival, as in the
# sign-off timer's clock figures. Clock gates are no sinks. The views' clock pins
# are left out of the top alone, since a view holds the partition's tree.
set skip [expr {$session eq "top" ? "hpe_part" : ""}]
set sinks [::clock_arrival::latencies $skip]
set clocks [dict keys $sinks]
if {![llength $clocks]} {
  fail "no propagated clock reaches a register"
}
puts $stream "clocks $clocks"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  set arrival ""
  if {[dict exists $sinks $clock $::clock_arrival::chosen($key)]} {
    set arrival [ps [lindex [dict values [dict get $sinks $clock $::clock_arrival::chosen($key)]] 0]]
  }
  puts "flat_timing: $label port budgets of $clock count from $pin at $arrival ps"
  puts $stream "reference@$clock $arrival $pin"
}
puts $stream "partitions [expr {[llength $partitions] ? $partitions : "none"}]"
foreach clock $clocks {
  set groups {}
  dict for {pin corners} [dict get $sinks $clock] {
    set name [get_full_name $pin]
    set arrival [lindex [dict values $corners] 0]
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    set memory [expr {[get_property [$pin instance] ref_name] in $memory_names}]
    foreach region [list all [region $name]] {
      dict lappend groups $region [list $arrival $slew $memory $name]
    }
  }
  dict for {region pins} $groups {
    set arrivals [lmap one $pins { lindex $one 0 }]
    set memories [llength [lsearch -all -index 2 $pins 1]]
    set count [expr {[llength $pins] - $memories}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set slowest [lindex [lsort -real -decreasing -index 1 $pins] 0]
    puts $stream [list clock@$clock@$region $count $memories [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] [ps [lindex $slowest 1]]]
    puts "flat_timing: $label clock $clock $region: $count registers, $memories SRAM clock pins, insertion min [ps $low] mean [ps $mean] max [ps $high], skew [ps [expr {$high - $low}]], worst clock-pin slew [ps [lindex $slowest 1]] at [lindex $slowest 3]"
  }
}

# CLOCK NETWORK SLEW
set network_slew 0.0
set network_pin ""
set network_pins 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  foreach vertex [$pin vertices] {
    incr network_pins
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew > $network_slew} {
      set network_slew $slew
      set network_pin [get_full_name $pin]
    }
  }
}
if {!$network_pins} {
  fail "no pin carries a clock"
}
puts $stream "network_slew [ps $network_slew] $network_pin"
puts "flat_timing: $label worst slew on the clock network [ps $network_slew] ps at $network_pin, $network_pins pins"

puts $stream "complete 1"
close $stream
puts "flat_timing: $label done in [expr {[clock seconds] - $started}] s"
