source [file join [file dirname [info script]] common.tcl]
open_stage place
set_cell_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, where 19 ohm/um holds.
set_wire_rc -clock -layer M5

# PARTITIONS OFF THE TREE
# The builder puts the partitions and the clock gates on one macro tree and
# pads the ungated flops to the partitions' insertion delay, which left the
# gated flops 300 ps early. The partitions are taken off the tree and given a
# branch of their own afterwards.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpe_part"} {
    lappend partitions $inst
    [$inst findITerm clk] disconnect
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# CLOCK TREE
# LVT buffers only, like the flops. The tree gets no non-default rule,
# because the global router could not fit the double-spaced clock nets into
# the spine and dropped the rule net by net without converging.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# PARTITION BRANCH
# A root buffer in the middle of the spine feeds one buffer between each pair
# of columns, and each of those the four clk pins around it, so every pin sees
# the same length of wire.
set clock_net [[$block findBTerm clk] getNet]
set tree_roots [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set spine_y [expr {([[[lindex $partitions 0] getBBox] yMax] + [[[lindex $partitions 4] getBBox] yMin]) / 2.0 / $dbu}]

proc clock_buffer {name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set root_net [odb::dbNet_create $block clk_part_root]
$root_net setSigType CLOCK
set pin_xs [lmap inst $partitions {
  lindex [[$inst findITerm clk] getAvgXY] 1
}]
set west_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0 / $dbu}]
set east_x [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2.0 / $dbu}]
clock_buffer clkpart_root [expr {($west_x + $east_x) / 2}] $spine_y $clock_net $root_net
foreach side {west east} x [list $west_x $east_x] columns {{0 1} {2 3}} {
  set branch_net [odb::dbNet_create $block clk_part_$side]
  $branch_net setSigType CLOCK
  clock_buffer clkpart_$side $x $spine_y $root_net $branch_net
  foreach column $columns {
    foreach row {0 4} {
      [[lindex $partitions [expr {$column + $row}]] findITerm clk] connect $branch_net
    }
  }
}
global_connect
detailed_placement

# GATED BRANCH BALANCE
# The builder pads the gated branches by its own delay model, which left
# groups of flops up to 160 ps apart. Each group is brought to the mean
# arrival of all flops. An early group gets buffers in front of its gate, and
# a late one has its gate moved up the chain of buffers that feeds it. Every
# decision is taken on one timing state and applied afterwards, because
# timing queries between netlist edits stop on stale parasitics (EST-0104).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

proc register_arrivals {corner} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $arrivals
}

proc pin_latency {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc downstream {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[downstream $output]
      }
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc clock_ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
    lappend found [list $net [pin_latency [$driver getName]/A]]
  }
  return $found
}

set arrivals [register_arrivals slow]
set target [mean [dict values $arrivals]]
set balance_step 28.0
set pads {}
set moves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set times {}
  foreach sink [downstream $gated] {
    if {[dict exists $arrivals $sink]} {
      lappend times [dict get $arrivals $sink]
    }
  }
  if {$times eq ""} continue
  set offset [expr {[mean $times] - $target}]
  set gate [$inst getName]
  if {$offset > $balance_step / 2} {
    set wanted [expr {[pin_latency $gate/CLK] - $offset}]
    set best ""
    set best_error $offset
    foreach ancestor [clock_ancestors [$inst findITerm CLK]] {
      lassign $ancestor net latency
      if {abs($latency - $wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($latency - $wanted)}]
      }
    }
    if {$best ne ""} {
      lappend moves [list $gate $best]
    }
  }
  set stages [expr {int(floor(-$offset / $balance_step + 0.5))}]
  if {$stages > 0} {
    lappend pads [list $gate $stages]
  }
}

set gate_buffers 0
foreach pad $pads {
  lassign $pad gate stages
  set clock_pin [get_pins $gate/CLK]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] \
      -load_pins $clock_pin -buffer_name clkbal_${gate_buffers}_buf -net_name clkbal_${gate_buffers}
    incr gate_buffers
  }
}
foreach move $moves {
  lassign $move gate net
  [[$block findInst $gate] findITerm CLK] disconnect
  [[$block findInst $gate] findITerm CLK] connect $net
}
detailed_placement
estimate_parasitics -placement
set times [dict values [register_arrivals slow]]
puts "cts: gated groups to [format %.1f $target] ps, $gate_buffers buffers, [llength $moves] gates moved up, registers [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps"

# PORT REGISTERS
# Port budgets count from the mean register arrival, and sign-off holds every
# register on a port path to within 50 ps of that mean at each corner. The
# group balance leaves single flops outside it (the awready capture flop was
# 97 ps early), so each port register that is more than 20 ps off at either
# corner gets delay buffers in front of its clock pin if early, or is moved
# up its chain of clock buffers if late. A buffer's delay at the fast corner
# is taken to scale like the mean arrival.
proc port_registers {} {
  set inputs [get_ports -filter "direction == input" {s_axis_* m_axi_* scan_in*}]
  set outputs [get_ports -filter "direction == output" {s_axis_* m_axi_* scan_out*}]
  set names {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_check]} {
      lappend names [[sta::sta_to_db_inst [[$end pin] instance]] getName]
    }
  }

  # A path's pins run from its end back to the clock source, so the launching
  # register is the first clock pin met.
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 64 -unique_paths_to_endpoint] {
    foreach pin [[$end path] pins] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend names [[sta::sta_to_db_inst [$pin instance]] getName]
        break
      }
    }
  }

  # Searches from or to a set of pins leave the arrivals filtered, and clock
  # arrivals read afterwards came back empty. An open search restores them.
  find_timing_paths -path_delay max -group_path_count 1
  return [lsort -unique $names]
}

proc pin_latencies {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set found {}
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
    dict set found $corner [expr {$time * 1e12}]
  }
  return $found
}

set window 20.0
set port_names [port_registers]
set slow_arrivals [register_arrivals slow]
set fast_arrivals [register_arrivals fast]
set slow_mean [mean [dict values $slow_arrivals]]
set fast_mean [mean [dict values $fast_arrivals]]
set slow_step $balance_step
set fast_step [expr {$balance_step * $fast_mean / $slow_mean}]
set port_pads {}
set port_moves {}
set checked 0
foreach name $port_names {
  if {![dict exists $slow_arrivals $name]} continue
  incr checked
  set slow_offset [expr {[dict get $slow_arrivals $name] - $slow_mean}]
  set fast_offset [expr {[dict get $fast_arrivals $name] - $fast_mean}]
  if {max(abs($slow_offset), abs($fast_offset)) <= $window} continue
  if {$slow_offset < 0} {
    set best 0
    set best_error [expr {max(abs($slow_offset), abs($fast_offset))}]
    for {set stages 1} {$stages <= 8} {incr stages} {
      set error [expr {max(abs($slow_offset + $stages * $slow_step), abs($fast_offset + $stages * $fast_step))}]
      if {$error < $best_error} {
        set best $stages
        set best_error $error
      }
    }
    if {$best > 0} {
      lappend port_pads [list $name $best]
    }
  } else {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set wanted [expr {[dict get [pin_latencies $name/CLK] slow] - $slow_offset}]
    set best ""
    set best_error $slow_offset
    foreach ancestor [clock_ancestors $clock_pin] {
      lassign $ancestor net latency
      if {abs($latency - $wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($latency - $wanted)}]
      }
    }
    if {$best ne ""} {
      lappend port_moves [list $name $best]
    }
  }
}

set port_buffers 0
foreach pad $port_pads {
  lassign $pad name stages
  set clock_pin [get_pins $name/CLK]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] \
      -load_pins $clock_pin -buffer_name clkport_${port_buffers}_buf -net_name clkport_${port_buffers}
    incr port_buffers
  }
}
foreach move $port_moves {
  lassign $move name net
  set clock_pin [[$block findInst $name] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
}
detailed_placement
estimate_parasitics -placement
puts "cts: $checked port registers, [llength $port_pads] padded with $port_buffers buffers, [llength $port_moves] moved up"

# PARTITION BALANCE
# The partition branch or the register tree gets delay buffers until the
# partitions' flops meet the registers at both corners (balance_partitions).
balance_partitions $partitions -placement [expr {$balance_step * $fast_mean / $slow_mean}] cts
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SETUP REPAIR
repair_design
repair_timing -setup -repair_tns 100
place_port_buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
save_stage cts

# CLOCK REPORT
set report [open $build/reports/cts_clock.rpt w]
puts $report "partition insertion delay [format %.1f [view_insertion slow]] ps (slow), [format %.1f [view_insertion fast]] ps (fast), [llength [lindex [register_delay_chain] 0]] delay buffers on the registers' side, [llength [partition_delay_chain]] on the partitions' side"
foreach corner $corners {
  set registers [format %.1f [mean_clock_arrival clk $corner]]
  set pins {}
  foreach inst $partitions {
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    lappend pins "[$inst getName] [format %.1f [expr {$arrival * 1e12}]]"
  }
  puts $report "$corner: mean register arrival $registers ps, partition clk pins [join $pins {, }] ps"
}
close $report
report_clock_skew -include_internal_latency > $build/reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt
