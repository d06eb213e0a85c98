source flow/hpe_part/session.tcl

# NETLIST
load_netlist $part_dir/synth.v
read_constraints

# AREA AS PLACED
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set flops 0
set sram_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area [$master getName]]}]
        foreach term [$master getMTerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && ![string match clk* [$term getName]]} {
                incr sram_inputs
            }
        }
        continue
    }
    set cell_area [expr {$cell_area + [master_area [$master getName]]}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}

# Every flop becomes an SDFH, and every SRAM input gets about four hold buffers
# because the fakeram views need 50 ps of hold at every corner. Repair and the
# clock tree then add about 8%.
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set hold_area [expr {4 * $sram_inputs * [master_area BUFx2_ASAP7_75t_L]}]
set placed_area [expr {1.08 * ($cell_area + $scan_area + $hold_area)}]

# OUTLINE
# The north edge is set by the bank group: two banks, each two macros with a 14 um pin
# channel between them, and about 15 um between the banks. The height follows from 56%
# utilization, taps included. Where that would pass 1.5:1, the block widens instead and
# the gap between the banks takes the extra width.
set target_utilization 0.56
set longest_aspect 1.48
set site_width 0.054
set row_height 0.270
set macro_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set pin_channel 14.0
set least_bank_gap 15.12

set tap_area_per_um2 [expr {[master_area TAPCELL_ASAP7_75t_L] / (25.0 * $row_height)}]
set core_area [expr {($placed_area + $macro_area) / ($target_utilization - $tap_area_per_um2)}]
set width [expr {max(4 * $macro_width + 2 * $pin_channel + $least_bank_gap, sqrt($core_area / $longest_aspect))}]
set width [expr {ceil($width / $site_width) * $site_width}]
set bank_gap [expr {$width - 4 * $macro_width - 2 * $pin_channel}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
set aspect [expr {$height / $width}]
puts [format "floorplan: cells %.0f um2, scan %.0f, hold %.0f, as placed %.0f, macros %.0f" \
    $cell_area $scan_area $hold_area $placed_area $macro_area]
puts [format "floorplan: outline %.3f x %.3f um, aspect %.2f, bank gap %.2f um" $width $height $aspect $bank_gap]
if {$aspect > 1.5} {
    error "outline $width x $height is longer than 1.5:1"
}

# The die is one row taller than the core at the south and north, so that the outer
# rails and their vias lie inside the die.
set die_margin $row_height
set die_height [expr {$height + 2 * $die_margin}]
initialize_floorplan -die_area "0 0 $width $die_height" -core_area "0 $die_margin $width [expr {$height + $die_margin}]" \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# The row buffer banks sit at the south edge, behind the logic, as a 2 x 2 group. Each
# bank is a pair side by side: the west macro is mirrored so that both pin edges face
# the channel between them, which holds the bank write register and the read capture.
# Macros stand flush with the core edges, and every gap between them is 14 um or more,
# because shorter rows beside a macro get no taps.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set row_buffer [macros_of fakeram_256x64]
set table [macros_of fakeram7_128x64]
if {[llength $row_buffer] != 8 || [llength $table] != 1} {
    error "expected 8 fakeram_256x64 and 1 fakeram7_128x64, found [llength $row_buffer] and [llength $table]"
}

# Macro y stays on a multiple of the M4 pitch, so the pins fall on tracks.
# The north bank of each column stands 0.96 um (20 M4 pitches) above the south one. Abutted,
# as in part-route-3, the wire to the first read-data pin, 0.048 um above the macro's south
# edge, broke M4 spacing to the macro below (four markers at sign-off).
set m4_pitch 0.048
set stack_gap [expr {20 * $m4_pitch}]
set bank_x [list 0.0 [expr {2 * $macro_width + $pin_channel + $bank_gap}]]
set bank_base [expr {ceil($die_margin / $m4_pitch) * $m4_pitch}]
set bank_y [list [expr {$bank_base + ceil($macro_height / $m4_pitch) * $m4_pitch + $stack_gap}] $bank_base]
for {set bank 0} {$bank < 4} {incr bank} {
    set x [lindex $bank_x [expr {$bank % 2}]]
    set y [lindex $bank_y [expr {$bank / 2}]]
    set west [lindex $row_buffer [expr {2 * $bank}]]
    set east [lindex $row_buffer [expr {2 * $bank + 1}]]
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $macro_width + $pin_channel}] $y] -orientation R0
    puts "floorplan: bank $bank is $west (MY) and $east (R0) at $x $y"
}

# The table serves the drain and the tbl_ bus, both next to the north edge. It stands
# against the east edge below the pin band, pins facing west into the logic.
set table_width [expr {[[$db findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set table_height [expr {[[$db findMaster fakeram7_128x64] getHeight] / double($dbu)}]
set pin_band 12.0
set table_y [expr {floor(($die_margin + $height - $pin_band - $table_height) / $m4_pitch) * $m4_pitch}]
place_macro -macro_name [lindex $table 0] -location [list [expr {$width - $table_width}] $table_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUTS
# A 2 um halo on every macro keeps cells off the macro edges, which leaves room for the
# pin access on M4 and for the SRAM power straps of the macro grid.
set halo 2.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set margin [expr {round($halo * $dbu)}]
        odb::dbBox_create $inst $margin $margin $margin $margin
    }
}

# Every macro in the die, on the grid and clear of the others.
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] lies outside the die"
    }
    set grid [[$db getTech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "macros [$inst getName] and $name overlap"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS
suppress_message PPL 70
# Every signal pin is on the north edge, which faces the spine, on M3 and M5 in turn.
# Each bus is in bit order from west to east as on the spine, with the broadcast in the
# west half, the clock in the middle, the line return east of it and the table bus and
# status at the east end next to the table.
proc ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

set pin_order [concat \
    [ports scan_in*] [ports scan_en] [ports rst_n] [ports part_id*] \
    [ports bc_valid*] [ports bc_last] [ports bc_radix*] [ports bc_row*] \
    [ports clk] \
    [ports ln_valid] [ports ln_ready] [ports ln_rows*] [ports ln_offset*] [ports ln_data*] \
    [ports stall] [ports flush_done] [ports region_full] [ports region_full_index*] \
    [ports tbl_req] [ports tbl_write] [ports tbl_index*] [ports tbl_wdata*] [ports tbl_ack] [ports tbl_rdata*] \
    [ports scan_out*]]
set signal_ports [llength [get_ports *]]
if {[llength $pin_order] != $signal_ports || [llength [lsort -unique $pin_order]] != $signal_ports} {
    error "pin order holds [llength [lsort -unique $pin_order]] of $signal_ports ports"
}

set pin_layers {M3 M5}
set track_offset {M3 0.009 M5 0.012}
set track_pitch {M3 0.036 M5 0.048}
set pin_width {M3 0.018 M5 0.024}
set edge_margin 1.0
set step [expr {($width - 2 * $edge_margin) / [llength $pin_order]}]
set index 0
foreach name $pin_order {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    set pitch [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set x [expr {$edge_margin + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
        -pin_size [list [dict get $pin_width $layer] 0.2] -force_to_die_boundary -placed_status
    incr index
}
puts "floorplan: [llength $pin_order] pins on the north edge, [format %.3f $step] um apart"

# REPORT
save_stage floorplan
set summary [area_summary]
set report [open [report_file floorplan.txt] w]
puts $report "outline_um [format %.3f $width] x [format %.3f $height]"
puts $report "aspect [format %.3f $aspect]"
puts $report "estimated_placed_cell_area_um2 [format %.1f $placed_area]"
puts $report "planned_utilization_pct [format %.1f [expr {100 * $target_utilization}]]"
dict for {key value} $summary {
    puts $report "$key $value"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
close $report
