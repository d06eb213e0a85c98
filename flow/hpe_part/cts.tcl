source flow/hpe_part/session.tcl
source flow/clock_leaves.tcl
load_stage place
read_constraints
set_parasitics
set_cell_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE PLACEMENT
# The placer leaves a gate where its enable logic pulls it, up to 75 um from its
# registers. The builder roots the gated tree at the gate, so the branch then starts
# with a long wire and arrives late. Each gate is moved to the centre of its registers.
set gate_sinks {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks {}
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        lappend sinks [[$term getInst] getName]
        lassign [$term getAvgXY] found x y
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
    }
    dict set gate_sinks [$inst getName] $sinks
    set master [$inst getMaster]
    $inst setLocation [expr {int(($x_min + $x_max - [$master getWidth]) / 2)}] \
        [expr {int(($y_min + $y_max - [$master getHeight]) / 2)}]
}
detailed_placement
check_placement -verbose
puts "cts: [dict size $gate_sinks] clock gates moved to their registers"

# CLOCK TREE
# The SRAM clock pins and the clock gates are the builder's macro sinks. Its default
# macro clusters (4 sinks within 92 um) hung gates of different units on one leaf, so
# the clusters are kept to 25 um. LVT buffers only, so the tree shares the Vt of the flops.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -macro_clustering_size 4 -macro_clustering_max_diameter 25 \
    -repair_clock_nets
detailed_placement

# LEAF BUFFERS AMONG THEIR REGISTERS
# In part-final-10 three leaf nets of the fill pointers' first-stage clock,
# whose buffers the builder had left up to 77 um from their registers,
# carried the 33 register clock pins over 60 ps of slew at TT
# (flow/clock_leaves.tcl).
puts "cts: [move_leaf_buffers $block] leaf buffers moved to their registers"
detailed_placement

# GATED BRANCH BALANCE
# The builder pads the gated branches by its own delay model, which put the small
# groups 60 to 75 ps after the large ones. Port budgets count from the mean arrival at
# the registers, so every group is brought to that mean. An early group gets buffers in
# front of its gate. A late one has its gate moved up the chain of delay buffers that
# the builder put in front of it.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc register_arrivals {} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners slow] * 1e12}]
    }
    return $arrivals
}

proc pin_latency {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin [string map {\\ {}} $name]] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc group_report {arrivals gate_sinks} {
    set rows {}
    dict for {gate sinks} $gate_sinks {
        set times {}
        foreach sink $sinks {
            if {[dict exists $arrivals $sink]} {
                lappend times [dict get $arrivals $sink]
            }
        }
        if {$times eq ""} continue
        lappend rows [list $gate [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $rows
}

# Nets up the clock path of a pin, each with its latency, as far as the first cell
# that is not a buffer.
proc clock_ancestors {term} {
    set found {}
    set net [$term getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set net [$input getNet]
        if {[llength [$net getBTerms]] > 0} break
        lappend found [list $net [pin_latency [$driver getName]/A]]
    }
    return $found
}

# Every decision is taken on one timing state and applied afterwards, since timing
# queries between netlist edits stop on stale parasitics (EST-0104). For the same
# reason the buffers go in before the gates are moved. The wires to the moved gates
# slow the chain by 10 to 25 ps, so a late group comes only part of the way.
set balance_step 18.0
set arrivals [register_arrivals]
set target [mean [dict values $arrivals]]
set moves {}
set pads {}
foreach row [group_report $arrivals $gate_sinks] {
    lassign $row gate count average
    set offset [expr {$average - $target}]
    if {$offset > $balance_step / 2} {
        set gate_clock [[$block findInst $gate] findITerm CLK]
        set wanted [expr {[pin_latency $gate/CLK] - $offset}]
        set best ""
        set best_error $offset
        foreach ancestor [clock_ancestors $gate_clock] {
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

set balance_buffers 0
foreach pad $pads {
    lassign $pad gate stages
    set clock_pin [get_pins $gate/CLK]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] \
            -load_pins $clock_pin -buffer_name clkbal_${balance_buffers}_buf -net_name clkbal_${balance_buffers}
        incr balance_buffers
    }
}
foreach move $moves {
    lassign $move gate net
    set clock_pin [get_pins $gate/CLK]
    disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
    connect_pin [get_nets [$net getName]] $clock_pin
}
set balance_moves [llength $moves]
detailed_placement
estimate_parasitics -placement
puts "cts: target [format %.1f $target] ps, $balance_buffers buffers, $balance_moves gates moved up"

# TIMING REPAIR
# The delay cells (HB*xp67) are freed for hold alone, where one cell does the work of
# two or three BUFx2.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 30
set_cell_rules
detailed_placement
check_placement -verbose
connect_supplies

# REPORT
estimate_parasitics -placement
save_stage cts
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open [report_file cts.txt] w]
dict for {key value} [area_summary] {
    puts $report "$key $value"
}
puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"
puts $report "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]"
puts $report "mean_clock_arrival_slow_ps [format %.1f [mean_clock_arrival clk slow]]"
puts $report "mean_clock_arrival_fast_ps [format %.1f [mean_clock_arrival clk fast]]"
set hold_buffers 0
set slvt 0
set stdcells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr stdcells
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts $report "hold_buffers $hold_buffers"
puts $report "balance_buffers $balance_buffers"
puts $report "balance_moves $balance_moves"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $stdcells}]]"
set arrivals [register_arrivals]
set times [dict values $arrivals]
puts $report "register_arrival_slow_ps min [format %.1f [tcl::mathfunc::min {*}$times]] mean [format %.1f [mean $times]] max [format %.1f [tcl::mathfunc::max {*}$times]]"
puts $report "\ngated groups at the slow corner (registers, mean, min, max ps)"
foreach row [lsort -real -index 2 [group_report $arrivals $gate_sinks]] {
    lassign $row gate count average early late
    puts $report [format "%-55s %4d %6.1f %6.1f %6.1f" $gate $count $average $early $late]
}
close $report
report_clock_skew > [report_file cts_skew.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [report_file cts_setup.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [report_file cts_hold.txt]
