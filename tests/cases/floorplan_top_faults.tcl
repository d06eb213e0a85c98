# Usage: CHECK_DESIGN=build/hpe_top/pdn.odb TOP_ROUTING=flow/hpe_top/routing.tcl FAULT=moved FAULT_DIR=DIR openroad -exit tests/cases/floorplan_top_faults.tcl
# FAULT is one of moved, rotated, narrowed, spine, pins, ungrouped, keep_out, partition_layers, grid, routing.

set fault $::env(FAULT)
set out $::env(FAULT_DIR)
file mkdir $out
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc move {name dx dy {orient ""}} {
    set inst [[ord::get_db_block] findInst $name]
    set status [$inst getPlacementStatus]
    set x [expr {[[$inst getBBox] xMin] + round($dx * $::dbu)}]
    set y [expr {[[$inst getBBox] yMin] + round($dy * $::dbu)}]
    $inst setPlacementStatus PLACED
    if {$orient ne ""} {
        $inst setOrient $orient
    }
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

switch $fault {
    moved {
        move u_part1 0 0.54
    }
    rotated {
        move u_part5 0 0 R0
    }
    narrowed {
        move u_part2 -2.0 0
    }
    spine {
        # 5 um short of the specification's 65.88 um, above the 56.16 um that overflowed
        foreach name {u_part4 u_part5 u_part6 u_part7} {
            move $name 0 -5.0
        }
    }
    pins {
        set top [expr {double([[$block getDieArea] yMax]) / $dbu}]
        place_pin -pin_name s_axis_tvalid -layer M7 -location [list 300.0 $top] -pin_size {0.032 0.4} -force_to_die_boundary
        place_pin -pin_name m_axi_awready -layer M7 -location {300.0 0} -pin_size {0.032 0.4} -force_to_die_boundary
        place_pin -pin_name apb_psel -layer M5 -location {60.0 0} -pin_size {0.024 0.4} -force_to_die_boundary
        place_pin -pin_name clk -layer M4 -location {0 240.0} -pin_size {0.4 0.024} -force_to_die_boundary
        place_pin -pin_name scan_en -layer M7 -location [list 60.0 $top] -pin_size {0.032 0.4} -force_to_die_boundary
    }
    ungrouped {
        set net [odb::dbNet_create $block spare_in]
        set bterm [odb::dbBTerm_create $net spare_in]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer M4] 0 200012 400 200036
        $bpin setPlacementStatus FIRM
    }
    keep_out {
        # One row above the south row of partitions
        set south_top [[[$block findInst u_part0] getBBox] yMax]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
                move [$inst getName] 0 [expr {double($south_top - [[$inst getBBox] yMin]) / $dbu + 0.27}]
                break
            }
        }
    }
    partition_layers {
        set master [[ord::get_db] findMaster hpe_part]
        odb::dbBox_create $master [$tech findLayer M7] 0 0 [$master getWidth] [$master getHeight]
    }
    grid {
        set box [[$block findInst u_part0] getBBox]
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M5] 60000 [$box yMin] 60120 [$box yMax] STRIPE
    }
    routing {
        set stream [open $::env(TOP_ROUTING)]
        set text [read $stream]
        close $stream
        if {![regsub {layer_adjustment M8 1\.0} $text {layer_adjustment M8 0.5} text]} {
            error "no M8 adjustment in $::env(TOP_ROUTING)"
        }
        set stream [open $out/routing.tcl w]
        puts -nonewline $stream $text
        close $stream
        exit
    }
    default {
        error "unknown fault $fault"
    }
}
write_db $out/$fault.odb
