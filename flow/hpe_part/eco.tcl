source flow/hpe_part/session.tcl
source flow/eco_nets.tcl
source flow/hpe_part/clock_cells.tcl
# ROUNDS
# The stage runs in two rounds, from the routed database to eco1 and from eco1 to
# eco, each on the SPEF of its own input (part-final-7: the second round took setup
# from -36.9 to -31.5 ps at sign-off and met hold at FF).
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
load_stage $eco_from

# PARASITICS
# Read ahead of the SDC, which picks the register that times the port budgets
# (at_mean_arrival) on the wires loaded when it is read. With the SDC first,
# this stage read +15.0 ps of setup at SS on part-final-13's extraction, and
# sign-off -1.7 ps (ln_ready into a line FIFO clock gate enable). With both
# corners loaded, the register is still picked over both at once: on the same
# database, a session of the slow corner alone with the SPEF first read
# sign-off's -1.7 ps, and one of both corners +0.8 ps.
foreach corner {slow fast} {
    read_spef -corner $corner $part_dir/$eco_from.spef
}
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_rules
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc slacks {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}
set before [slacks]
puts "eco: routed setup [format %.1f [lindex $before 0]] ps, hold [format %.1f [lindex $before 2]] ps"

# NETS AT ROUTER MARKERS
set marker_nets {}
set marker_text ""
set marker_file [report_file ${eco_from}_drc.rpt]
if {[file exists $marker_file]} {
    set channel [open $marker_file]
    set marker_text [read $channel]
    close $channel
}
set sources {}
set supply_vias {}
set signal_markers 0
foreach line [split $marker_text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"} {
                dict set marker_nets $name 1
            }
        }
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
        # SUPPLY VIAS AT PINS
        # Pins on the north edge fall on the x of some M5 straps, whose via stack down to
        # the top row's rail leaves no room for the pin's M3 wire (all ten spacing markers
        # of part-route-2). The rail is fed by every other strap, so the stacks that a
        # marker touches (vias and their pads) are taken out and the signal is routed again.
        set dbu [$block getDbUnitsPerMicron]
        set grow 0.05
        if {![regexp {net:(VDD|VSS)\M} $sources]} {
            incr signal_markers
        }
        foreach source $sources {
            if {![regexp {^net:(VDD|VSS)$} $source -> supply]} continue
            foreach swire [[$block findNet $supply] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getDX] > $dbu || [$box getDY] > $dbu} continue
                    if {[$box xMax] < ($x0 - $grow) * $dbu || [$box xMin] > ($x1 + $grow) * $dbu} continue
                    if {[$box yMax] < ($y0 - $grow) * $dbu || [$box yMin] > ($y1 + $grow) * $dbu} continue
                    dict set supply_vias $box 1
                }
            }
        }
        set sources {}
    }
}
foreach box [dict keys $supply_vias] {
    odb::dbSBox_destroy $box
}
if {[dict size $supply_vias] > 0} {
    check_power_grid -net VDD
    check_power_grid -net VSS
}
puts "eco: [dict size $marker_nets] nets at router markers, [dict size $supply_vias] supply via shapes taken out"

# A routed block that already meets both checks and has no markers is saved as it is,
# since every round costs a detailed route.
set changed 0
set rerouted 0
set timing_repair [expr {[lindex $before 0] < 20 || [lindex $before 2] < 6}]

# The tree leaves the clock port driving both the root buffer and the builder's delay
# chain. Timed flat, the wire from the top's last buffer to those two is then not common
# to both branches, and hold inside the partition read 9 to 12 ps worse than alone.
# One buffer at the port makes everything after it common.
set clock_port [$block findBTerm clk]
set clock_port_loads [llength [[$clock_port getNet] getITerms]]
# PART_ECO=vt repairs by Vt swaps alone (flow/eco_nets.tcl), which keep every
# wire: no cell is added, moved or resized and no net is routed again. It adds
# no clock port buffer, and a marker that no supply shape explains stops it.
set eco_mode $::env(PART_ECO)
set eco_enabled [expr {$eco_mode eq "1"}]
if {$eco_mode eq "0"} {
    puts "eco: PART_ECO=0, no timing repair, clock port buffer or rerouting"
} elseif {$eco_mode eq "vt"} {
    if {$signal_markers > 0} {
        error "eco: $signal_markers router markers between signal nets need a route, which PART_ECO=vt does not run"
    }
    set old_pins [net_pins]
    set old_cells [cell_states]
    set_cell_rules
    # The first tries of this branch on part-route-9's routed block crashed three
    # times, twice at 12 threads and once at one: an assertion in the timing graph
    # once the slew report was printed, then twice a segmentation fault after the
    # slew swaps, where the setup swaps read path ends that an earlier swap had
    # freed. paths_below now reads paths out first, and no crash came since. The
    # swaps run on one thread, and more threads were not tried again.
    set_thread_count 1
    set slew_swaps [swap_vt_slew]
    # Margins as in the repair below: setup 20 ps, hold 11 ps.
    set setup_swaps [swap_vt_setup 20 4000]
    set hold_swaps [swap_vt_hold 11 20]
    set capture_swaps [swap_vt_capture_clock 20]
    set after [slacks]
    set changed [vt_swap_changes $old_pins $old_cells]
    puts "eco: Vt swaps, [dict size $slew_swaps] slew drivers, [dict size $setup_swaps] on setup paths, [dict size $hold_swaps] back to LVT on hold paths, [dict size $capture_swaps] capture clock buffers, $changed cells changed"
    puts "eco: after the swaps setup [format %.1f [lindex $after 0]] ps (TNS [format %.1f [lindex $after 1]]), hold [format %.1f [lindex $after 2]] ps (TNS [format %.1f [lindex $after 3]])"
}
if {$eco_enabled && ($timing_repair || [dict size $marker_nets] > 0 || $clock_port_loads > 1)} {
    # REPAIR
    # The margins cover the gap between this extraction and sign-off's. Unchanged cells are
    # locked while the new ones are legalised, so that only repaired nets need new wires.
    set old_pins [net_pins]
    set old_cells [cell_states]
    remove_fillers
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
    set_global_routing_layer_adjustment M2 0.55
    set_global_routing_layer_adjustment M3 0.45
    global_route -start_incremental
    if {$clock_port_loads > 1} {
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [[$clock_port getNet] getName]] \
            -buffer_name clk_port_buffer -net_name clk_port -location [list $x $y]
        puts "eco: clock port buffer for $clock_port_loads loads"
    }
    # Slew and capacitance first: part-final-1 had one scan input at 339.6 ps against
    # the SDC's 320 ps limit. On the SPEF, design repair falls back to wire-load models
    # (EST-0027) and left part-final-7's 7 slew pins, so their drivers are sized on the
    # extracted wires (size_slew_drivers). On part-final-7 with sign-off's SPEF that
    # cleared those 7 and left the worst setup slack as it was.
    hold_clock_cells 1
    repair_design -slew_margin 5 -cap_margin 5
    puts "eco: [size_slew_drivers] slew drivers sized"
    if {$timing_repair} {
        # Margins from part-route-3: OpenROAD's extraction read setup -32.7 ps and hold
        # -8.0 ps, sign-off -47.6 ps and -1.7 ps, so setup is 15 ps worse at sign-off.
        # A second round repairs by sizing alone: its rebuffering stopped with RSZ-0074
        # (a global route that reached 1 of a net's 3 pins). Hold gets the 5 ps that
        # flat timing reads worse inside a copy on top of the 6 ps margin that left
        # part-final-2 at -1.7 ps.
        set buffering [expr {$eco_from eq "route" ? {} : {-skip_buffering}}]
        repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal {*}$buffering
        unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
        repair_timing -hold -hold_margin 11 -max_buffer_percent 5
        set_cell_rules
        puts "eco: [size_slew_drivers] slew drivers sized after the timing repair"
    }
    hold_clock_cells 0

    set changed [legalise_changed $old_cells]
    check_placement -verbose
    connect_supplies

    # REROUTE
    # Nets at router markers lose their wires too.
    set rerouted [destroy_changed_wires $old_pins $old_cells $marker_nets]
    puts "eco: $changed cells new or changed, $rerouted nets to route again"
    global_route -end_incremental
    set_thread_count $::env(NUM_CORES)

    # detailed_route on a routed block can stop with DRT-1231 on nets that were not touched
    # (part-final-2's ECO, on a flop's D pin). route_eco then routes that cell's nets again;
    # rerouting every signal net instead left 13,535 markers after five rounds. The router
    # stops after 10 rounds: with 64, the first round alone took ten minutes.
    set attempts [route_eco 5 -output_drc [report_file ${eco_to}_drc.rpt] -droute_end_iter 10 -verbose 1]
    puts "eco: detailed route ended in attempt $attempts"

    # NETS LEFT WITHOUT WIRES
    # A net without wires is given to the global router again (a pin is
    # disconnected and connected, which marks the net for the incremental
    # route) and routed once more; a net still without wires stops the stage.
    set unrouted [unrouted_nets]
    if {[llength $unrouted] > 0} {
        puts "eco: [llength $unrouted] nets without wires after the detailed route: [lmap net $unrouted {$net getName}]"
        global_route -start_incremental
        foreach net $unrouted {
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
        }
        global_route -end_incremental
        set attempts [route_eco 5 -output_drc [report_file ${eco_to}_drc.rpt] -droute_end_iter 10 -verbose 1]
        set unrouted [unrouted_nets]
        if {[llength $unrouted] > 0} {
            error "eco: nets still without wires: [lmap net $unrouted {$net getName}]"
        }
        puts "eco: every net has wires after a second detailed route"
    }
    check_antennas -report_file [report_file eco_antenna.rpt]

    # FILL
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    connect_supplies
    check_placement -verbose
}

# REPORT
save_stage $eco_to
set markers 0
set drc_file [expr {$rerouted > 0 ? [report_file ${eco_to}_drc.rpt] : $marker_file}]
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
# Without a route, the markers left are those that no supply shape explains.
if {$eco_mode eq "vt"} {
    set markers $signal_markers
}
set report [open [report_file $eco_to.txt] w]
puts $report "setup_wns_routed_ps [format %.1f [lindex $before 0]]"
puts $report "setup_tns_routed_ps [format %.1f [lindex $before 1]]"
puts $report "hold_wns_routed_ps [format %.1f [lindex $before 2]]"
puts $report "hold_tns_routed_ps [format %.1f [lindex $before 3]]"
puts $report "clock_port_loads $clock_port_loads"
puts $report "cells_changed $changed"
puts $report "marker_nets [dict size $marker_nets]"
puts $report "supply_vias_removed [dict size $supply_vias]"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $markers"
close $report
