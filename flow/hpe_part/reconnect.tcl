source flow/hpe_part/session.tcl
source flow/eco_nets.tcl
source flow/open_nets.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints
set_parasitics
set block [ord::get_db_block]

# OPEN NETS AFTER THE ECO
# The ECO's detailed route can leave a net whose wires miss one of its pins
# and report no marker for it: in part-final-8 the first round stopped with
# DRT-0206 (a connectivity check that names no net), routed again from the
# wires it had left, and bc_row[338] kept wires that stop short of its port.
# The ECO's extraction (eco.spef, written by the stage before this one in a
# session of its own) is read for such nets; each loses its wires, is given
# to the global router again and is routed once more. Cells do not move.
set open [spef_open_nets $part_dir/eco.spef]
set markers 0
if {[llength $open] > 0} {
    foreach item $open {
        puts "reconnect: [lindex $item 0], [lindex $item 1]"
    }
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
    set_global_routing_layer_adjustment M2 0.55
    set_global_routing_layer_adjustment M3 0.45
    global_route -start_incremental
    foreach item $open {
        set net [$block findNet [lindex $item 0]]
        if {$net eq "NULL"} {
            error "reconnect: net [lindex $item 0] not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        # A pin disconnected and connected again marks the net for the
        # incremental global route.
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    set_thread_count $::env(NUM_CORES)
    set attempts [route_eco 5 -output_drc [report_file reconnect_drc.rpt] -droute_end_iter 10 -verbose 1]
    puts "reconnect: detailed route ended in attempt $attempts"
    set unrouted [unrouted_nets]
    if {[llength $unrouted] > 0} {
        error "reconnect: nets without wires after the detailed route: [lmap net $unrouted {$net getName}]"
    }
    set channel [open [report_file reconnect_drc.rpt]]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    connect_supplies
}

# REPORT
# The final stage extracts the saved database and checks it for open nets again.
save_stage reconnect
set report [open [report_file reconnect.txt] w]
puts $report "open_nets [llength $open]"
puts $report "router_violations $markers"
close $report
puts "reconnect: [llength $open] open nets routed again, $markers router violations"
