source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. clock_leaves.tcl]
open_stage place
set_cell_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, where 19 ohm/um holds.
set_wire_rc -clock -layer M5

# PARTITIONS AND COLUMNS
# Column c holds u_part<c> (south row) and u_part<c+4> (north row), whose clk
# pins face each other across the spine at the same x.
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hpe_part"} continue
    set inst
  }]]
set column_xs {}
foreach column {0 1 2 3} {
  lassign [[[lindex $partitions $column] findITerm clk] getAvgXY] found x y
  lappend column_xs [expr {double($x) / $dbu}]
}
set spine_y [expr {([[[lindex $partitions 0] getBBox] yMax] + [[[lindex $partitions 4] getBBox] yMin]) / 2.0 / $dbu}]

# CLOCK GATE CLONES
# A gate whose registers lie in more than one column gets a copy in each other
# column, with the same enables, for the registers there. The AXI write
# entries (550 flops each, along the whole spine) otherwise had one tree that
# spread their clock over 108 ps and left them 46 ps after the mean.
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set by_column {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend by_column [nearest_column [expr {double($x) / $dbu}] $column_xs] $iterm
  }
  if {[dict size $by_column] < 2} continue
  lassign [$inst getLocation] x y
  set home [nearest_column [expr {double($x) / $dbu}] $column_xs]
  dict for {column sinks} $by_column {
    if {$column == $home} continue
    set name [$inst getName]_col$column
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    $clone setLocation [expr {round($x_sum / [llength $sinks])}] [expr {round($y_sum / [llength $sinks])}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "cts: $clones clock gate clones"

# CLOCK TRUNK
# One trunk from the clk pin at the south edge, up the centre channel to the
# spine and along it, with one tap per column. A tap drives the two partition
# clk pins of its column and, through a chain of delay buffers, the spine
# registers of that column, so a partition and the registers it talks to
# share the clock up to the tap. The channel has no rows, so the pin drives
# the wire up to the first buffer at the spine, and BUFx12f repeaters stand
# at most 70 um apart along the spine.
set clock_net [[$block findBTerm clk] getNet]
set spine_loads [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "hpe_part"} continue
  set iterm
}]
foreach inst $partitions {
  [$inst findITerm clk] disconnect
}
foreach iterm $spine_loads {
  $iterm disconnect
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_net [clock_buffer clktrunk BUFx12f_ASAP7_75t_L $trunk_x $spine_y $clock_net]
set half_xs [list [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}] \
  [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]]
set tap_nets {}
foreach side {west east} half_x $half_xs columns {{0 1} {2 3}} {
  set net [clock_buffer clktrunk_${side}_0 BUFx12f_ASAP7_75t_L [expr {($trunk_x + $half_x) / 2}] $spine_y $trunk_net]
  set net [clock_buffer clktrunk_${side}_1 BUFx12f_ASAP7_75t_L $half_x $spine_y $net]
  foreach column $columns {
    lappend tap_nets [clock_buffer clktap_$column BUFx12f_ASAP7_75t_L [lindex $column_xs $column] $spine_y $net]
  }
}
foreach column {0 1 2 3} {
  foreach row {0 4} {
    [[lindex $partitions [expr {$column + $row}]] findITerm clk] connect [lindex $tap_nets $column]
  }
}

# COLUMN REGISTER ROOTS
# A spine sink belongs to the column whose tap is nearest in x. The delay
# chain that brings the registers to the partitions' flops is built of the
# partition tree's own BUFx4, so that both sides scale alike between corners.
# Its length is set by the column balance after the tree.
proc delay_chain {prefix stages x y net} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [clock_buffer ${prefix}_$stage BUFx4_ASAP7_75t_L $x $y $net]
  }
  return $net
}

set column_nets [lmap column {0 1 2 3} tap_net $tap_nets {
  delay_chain clkdly_$column 6 [lindex $column_xs $column] $spine_y $tap_net
}]

# UNGATED REGISTER ROOTS
# Most spine registers sit behind a clock gate, whose cell and own tree put
# them about 60 ps after a register on the column tree itself (the AXI lane
# select flops, 59 ps early, set the worst setup path from m_axi_wready).
# Each column's ungated registers therefore hang on a root of their own,
# behind two more BUFx4 that the balance after the tree adjusts.
set ungated_nets [lmap column {0 1 2 3} column_net $column_nets {
  delay_chain clkflop_$column 2 [lindex $column_xs $column] $spine_y $column_net
}]
set column_loads {0 0 1 0 2 0 3 0}
foreach iterm $spine_loads {
  lassign [$iterm getAvgXY] found x y
  set column [nearest_column [expr {double($x) / $dbu}] $column_xs]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [lindex $column_nets $column]
  } else {
    $iterm connect [lindex $ungated_nets $column]
  }
  dict incr column_loads $column
}
puts "cts: column loads $column_loads"
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk(trunk|tap|dly|flop)} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "cts: %s at %.1f %.1f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# CLOCK TREE
# The builder gets the column nets, every gated net and pclk, and builds
# nothing above them. LVT buffers only, like the flops. No non-default rule,
# because the global router could not fit double-spaced clock nets into the
# spine.
set tree_nets [lmap net [concat $column_nets $ungated_nets] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
detailed_placement

# LEAF BUFFERS AMONG THEIR REGISTERS
# As in the partition (flow/clock_leaves.tcl), where this took the register
# clock pins over 60 ps of slew at TT from 33 to 0. top-final-11 had 86
# register clock pins over 60 ps at TT in sign-off (worst
# u_axi_write.entry0_q[88] at 131.6 ps); the balance below runs after it.
puts "cts: [move_leaf_buffers $block] leaf buffers moved to their registers"
detailed_placement

# GATED GROUPS, COLUMNS AND PORT REGISTERS
# On placement estimates here. The gated groups and each column's ungated
# registers come to the mean first, then each column's chain is set against
# its partitions at both corners, and last the port registers are brought
# into sign-off's window.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set balance_step 28.0
# The registers of stream and AXI inputs lead the mean by 25 ps at SS (about
# 20 ps at FF), so that with the 20 ps window and the drift of the routed
# clock nets they stay inside sign-off's 50 ps (INPUT REGISTERS in common.tcl).
set input_lead 25.0
set led [input_registers]
puts "cts: [dict size $led] registers capture stream or AXI inputs"
balance_gated_groups -placement $balance_step clkbal cts $input_lead $led
balance_ungated -placement cts
balance_columns $partitions -placement cts
balance_port_registers -placement $balance_step 20.0 clkport cts $input_lead $led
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
puts $report [column_report $partitions]
close $report
report_clock_skew -include_internal_latency > $build/reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt
