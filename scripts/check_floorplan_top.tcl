# Usage: CHECK_DESIGN=build/hpe_top/pdn.odb TOP_ROUTING=flow/hpe_top/routing.tcl openroad -exit scripts/check_floorplan_top.tcl

# FIGURES
set partition_master hpe_part
set partition_size {122.364 181.71}
set column_pitch 129.6
set channel_width 7.236
set channel_window {7.0 10.0}
set keep_out_x 2.0
set keep_out_y 1.08                     ;# four rows, halo_rows in the floorplan script
set spine_minimum 65.88                 ;# 244 rows, HPE specification, Floorplan, Top
set clock_gap 12.0
set partition_blocked {M1 M2 M3 M4 M5 M6}
set partition_pin_layers {M3 M5}
set partition_supply_layer M6
set blocked_share 0.99
set top_signal_layer M7
set top_supply_layers {M8 M9}

set failures 0
proc fail {message} {
    puts "check_floorplan_top: FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "check_floorplan_top: ok   $message"
}
proc give_up {message} {
    puts "check_floorplan_top: FAIL $message"
    puts "check_floorplan_top: FAIL (cannot check)"
    exit 1
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    return [$layer getRoutingLevel]
}

# Area covered by a set of rectangles, each counted once.
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set area 0.0
    for {set index 0} {$index < [llength $xs] - 1} {incr index} {
        set left [lindex $xs $index]
        set right [lindex $xs [expr {$index + 1}]]
        set spans [lsort -integer -index 0 [lmap box $boxes {
            if {[lindex $box 0] > $left || [lindex $box 2] < $right} continue
            list [lindex $box 1] [lindex $box 3]
        }]]
        set covered 0
        set reach ""
        foreach span $spans {
            lassign $span low high
            if {$reach eq "" || $low > $reach} {
                incr covered [expr {$high - $low}]
                set reach $high
            } elseif {$high > $reach} {
                incr covered [expr {$high - $reach}]
                set reach $high
            }
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return $area
}

# DESIGN
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set routing [expr {[info exists ::env(TOP_ROUTING)] ? $::env(TOP_ROUTING) : ""}]
if {$design eq "" || ![file readable $design]} {
    give_up "cannot read design '$design'"
}
if {$routing eq "" || ![file readable $routing]} {
    give_up "cannot read routing script '$routing'"
}
if {[catch {read_db $design} message]} {
    give_up "read_db $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$design holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [corners [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]

# Every check below runs inside one catch, so an object that cannot be read
# ends the run as a failure and not as a quiet pass.
set status [catch {

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    error "[llength $partitions] instances of $partition_master, expected 8"
}
set master [[lindex $partitions 0] getMaster]
lassign $partition_size part_width part_height
set faults {}
if {abs([um [$master getWidth]] - $part_width) > 0.0005 || abs([um [$master getHeight]] - $part_height) > 0.0005} {
    lappend faults [format "%s is %.3f x %.3f um" $partition_master [um [$master getWidth]] [um [$master getHeight]]]
}
set part_box {}
for {set column 0} {$column < 4} {incr column} {
    foreach {number orient y} [list $column R0 0.0 [expr {$column + 4}] MX [expr {$die_height - $part_height}]] {
        set inst [$block findInst u_part$number]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
            error "no partition u_part$number"
        }
        set box [corners [$inst getBBox]]
        dict set part_box $number $box
        set x [expr {$column * $column_pitch}]
        set at_x [um [lindex $box 0]]
        set at_y [um [lindex $box 1]]
        if {abs($at_x - $x) > 0.0005 || abs($at_y - $y) > 0.0005 || [$inst getOrient] ne $orient} {
            lappend faults [format "u_part%d %s at (%.3f, %.3f), expected %s at (%.3f, %.3f)" \
                $number [$inst getOrient] $at_x $at_y $orient $x $y]
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "u_part$number is [$inst getPlacementStatus], not fixed"
        }
    }
}
if {[llength $faults]} {
    fail "partitions: [llength $faults] misplaced, first [lindex $faults 0]"
} else {
    pass [format "partitions: u_part0-3 R0 on the south edge, u_part4-7 MX on the north edge, columns every %.1f um, all fixed" $column_pitch]
}

# SPINE
set die_expected [expr {3 * $column_pitch + $part_width}]
set south_top [tcl::mathfunc::max {*}[lmap number {0 1 2 3} {lindex [dict get $part_box $number] 3}]]
set north_bottom [tcl::mathfunc::min {*}[lmap number {4 5 6 7} {lindex [dict get $part_box $number] 1}]]
set spine [um [expr {$north_bottom - $south_top}]]
if {abs($die_width - $die_expected) > 0.0005 || $spine < $spine_minimum - 0.0005} {
    fail [format "spine: die %.3f x %.3f um with a spine of %.3f um, expected %.3f um wide and a spine of at least %.2f um" \
        $die_width $die_height $spine $die_expected $spine_minimum]
} else {
    pass [format "spine: die %.3f x %.3f um, spine %.3f um between the rows (at least %.2f um)" $die_width $die_height $spine $spine_minimum]
}

# CHANNELS
set channels {}
set widths {}
set faults {}
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lassign [dict get $part_box $west] x0 y0 x1 y1
        lassign [dict get $part_box $east] ex0 ey0 ex1 ey1
        set width [um [expr {$ex0 - $x1}]]
        lappend widths [format %.3f $width]
        lappend channels [list $x1 [expr {max($y0, $ey0)}] $ex0 [expr {min($y1, $ey1)}]]
        lassign $channel_window narrowest widest
        if {abs($width - $channel_width) > 0.0005 || $width < $narrowest || $width > $widest} {
            lappend faults [format "u_part%d to u_part%d %.3f um" $west $east $width]
        }
    }
}
if {[llength $faults]} {
    fail [format "channels: %s, expected %.3f um (%.0f to %.0f um)" [join $faults {, }] $channel_width {*}$channel_window]
} else {
    pass [format "channels: %d of %s um (%.3f um expected)" [llength $widths] [lindex $widths 0] $channel_width]
}

# KEEP-OUTS
set keep_outs [lmap number [dict keys $part_box] {
    lassign [dict get $part_box $number] x0 y0 x1 y1
    set grow_x [expr {round($keep_out_x * $dbu)}]
    set grow_y [expr {round($keep_out_y * $dbu)}]
    list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]
}]
set keep_clear [concat $keep_outs $channels]
set faults {}
set row_count 0
foreach row [$block getRows] {
    incr row_count
    set box [corners [$row getBBox]]
    foreach area $keep_clear {
        if {[overlaps $box $area]} {
            lappend faults [format "row %s at y %.3f um" [$row getName] [um [lindex $box 1]]]
            break
        }
    }
}
set cell_count 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getName] eq $partition_master} continue
    incr cell_count
    set box [corners [$inst getBBox]]
    foreach area $keep_clear {
        if {[overlaps $box $area]} {
            lappend faults [format "%s at (%.3f, %.3f) um" [$inst getName] [um [lindex $box 0]] [um [lindex $box 1]]]
            break
        }
    }
}
if {$row_count == 0} {
    lappend faults "no rows"
}
if {[llength $faults]} {
    fail [format "keep-outs: %d intrusions within %.1f um (x) or %.2f um (y) of a partition or in a channel, first %s" \
        [llength $faults] $keep_out_x $keep_out_y [lindex $faults 0]]
} else {
    pass [format "keep-outs: no row or cell within %.1f um (x) or %.2f um (y) of a partition or in a channel (%d rows, %d placed cells)" \
        $keep_out_x $keep_out_y $row_count $cell_count]
}

# PINS
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set middle [list $column_pitch [expr {2 * $column_pitch + $part_width}]]
set along_spine [list $part_height [expr {$die_height - $part_height}]]
set grouped {}

proc ports {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# Returns one fault per port that is off its edge, off its layer or outside
# the span (x on the north and south edges, y on the west edge).
proc pin_faults {bterms edge layer span} {
    lassign $::die x0 y0 x1 y1
    lassign $span low high
    set faults {}
    foreach bterm $bterms {
        lappend ::grouped [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {![llength $boxes]} {
            lappend faults "[$bterm getName] has no pin shape"
            continue
        }
        foreach box $boxes {
            set on [[$box getTechLayer] getName]
            lassign [centre $box] x y
            switch $edge {
                south {set touches [expr {[$box yMin] == $y0}]; set place [um $x]}
                north {set touches [expr {[$box yMax] == $y1}]; set place [um $x]}
                west {set touches [expr {[$box xMin] == $x0}]; set place [um $y]}
            }
            if {!$touches || $on ne $layer || $place < $low || $place > $high} {
                lappend faults [format "%s on %s at (%.3f, %.3f)" [$bterm getName] $on [um $x] [um $y]]
                break
            }
        }
    }
    return $faults
}

proc bit_order {bterms} {
    set bits {}
    foreach bterm $bterms {
        if {[regexp {\[(\d+)\]$} [$bterm getName] -> bit]} {
            lappend bits [list $bit [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]]
        }
    }
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
        if {$previous ne "" && [lindex $entry 1] <= $previous} {
            return 0
        }
        set previous [lindex $entry 1]
    }
    return 1
}

proc report_pins {group expected bterms faults text} {
    if {[llength $bterms] != $expected} {
        lappend faults "[llength $bterms] ports, expected $expected"
    }
    if {[llength $faults]} {
        fail "pins $group: [llength $faults] misplaced, first [lindex $faults 0]"
    } else {
        pass "pins $group: [llength $bterms] $text"
    }
}

set stream [ports {s_axis_*}]
set faults [pin_faults $stream south M7 $middle]
foreach bterm $stream {
    set x [lindex [centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] 0]
    if {abs($x - $centre) < $clock_gap / 2 * $dbu} {
        lappend faults [format "%s in the clock gap at x %.3f" [$bterm getName] [um $x]]
    }
}
if {![bit_order [ports {s_axis_tdata*}]]} {
    lappend faults "s_axis_tdata out of bit order"
}
report_pins stream 579 $stream $faults [format \
    "s_axis_* on the south edge on M7 over x %.3f to %.3f um, clear of the %.0f um centre gap, tdata in bit order" {*}$middle $clock_gap]

set axi [ports {m_axi_*}]
set faults [pin_faults $axi north M7 $middle]
if {![bit_order [ports {m_axi_wdata*}]]} {
    lappend faults "m_axi_wdata out of bit order"
}
report_pins AXI 624 $axi $faults [format \
    "m_axi_* on the north edge on M7 over x %.3f to %.3f um, wdata in bit order" {*}$middle]

set apb [ports {apb_* irq}]
report_pins APB 82 $apb [pin_faults $apb west M4 $along_spine] [format \
    "apb_* and irq on the west edge on M4 along the spine (y %.3f to %.3f um)" {*}$along_spine]

set centre_span [list [um [expr {$centre - $clock_gap / 2 * $dbu}]] [um [expr {$centre + $clock_gap / 2 * $dbu}]]]
set south_clocks [ports {clk rst_n}]
set west_clocks [ports {pclk presetn}]
set faults [concat [pin_faults $south_clocks south M5 $centre_span] [pin_faults $west_clocks west M4 $along_spine]]
report_pins clock 4 [concat $south_clocks $west_clocks] $faults [format \
    "clk and rst_n on the south edge on M5 within x %.3f to %.3f um, pclk and presetn on the west edge on M4" {*}$centre_span]

set scan [ports {scan_*}]
report_pins scan 129 $scan [pin_faults $scan west M4 $along_spine] \
    "scan_* on the west edge on M4 along the spine"

set others [lmap bterm [ports *] {
    if {[$bterm getName] in $grouped} continue
    $bterm getName
}]
if {[llength $others]} {
    fail "pins: [llength $others] signal ports in no group, first [lindex $others 0]"
} else {
    pass "pins: all [llength $grouped] signal ports are in a group"
}

# PARTITION LAYERS
set faults {}
set outline [expr {double([$master getWidth]) * [$master getHeight]}]
set blocked_by_layer [dict create]
foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] > [level [lindex $partition_blocked end]]} {
        lappend faults "obstruction on [$layer getName]"
    }
    dict lappend blocked_by_layer [$layer getName] [corners $obstruction]
}
set shares {}
foreach name $partition_blocked {
    set share [expr {[dict exists $blocked_by_layer $name] ? [union_area [dict get $blocked_by_layer $name]] / $outline : 0.0}]
    lappend shares $share
    if {$share < $blocked_share} {
        lappend faults [format "%s blocked over %.1f%% of the outline" $name [expr {100 * $share}]]
    }
}
foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set name [[$box getTechLayer] getName]
            if {($supply && $name ne $partition_supply_layer) || (!$supply && $name ni $partition_pin_layers)} {
                lappend faults "pin [$mterm getName] on $name"
                break
            }
        }
    }
}
if {[llength $faults]} {
    fail "partition layers: [join [lrange $faults 0 3] {, }]"
} else {
    pass [format "partition layers: %s blocks %s over at least %.2f%% of its outline and nothing above, signal pins on %s, supply on %s" \
        $partition_master [join $partition_blocked /] [expr {100 * [tcl::mathfunc::min {*}$shares]}] \
        [join $partition_pin_layers /] $partition_supply_layer]
}

# TOP ROUTING LAYERS
# The routing script is run on the database with its layer commands recorded,
# since neither the layer range nor the adjustments are kept in the database.
# It runs in a scope of its own, so that its variables leave these alone.
set layer_calls {}
foreach command {set_routing_layers set_global_routing_layer_adjustment} {
    rename $command real_$command
    proc $command {args} [format {lappend ::layer_calls [list %s {*}$args]; real_%s {*}$args} $command $command]
}
apply {{script} {source $script}} $routing

proc layer_range {text} {
    lassign [split $text -] low high
    if {$high eq ""} {
        set high $low
    }
    return [list [level $low] [level $high]]
}
set signal_range ""
set clock_range ""
set adjustment [dict create]
foreach call $layer_calls {
    set arguments [lrange $call 1 end]
    if {[lindex $call 0] eq "set_routing_layers"} {
        if {[dict exists $arguments -signal]} {
            set signal_range [layer_range [dict get $arguments -signal]]
        }
        if {[dict exists $arguments -clock]} {
            set clock_range [layer_range [dict get $arguments -clock]]
        }
    } else {
        lassign [layer_range [lindex $arguments 0]] low high
        for {set number $low} {$number <= $high} {incr number} {
            dict set adjustment $number [lindex $arguments 1]
        }
    }
}
set faults {}
if {$signal_range eq "" || $clock_range eq ""} {
    error "$routing sets no signal or no clock layers"
}
set highest_signal 0
for {set number [lindex $signal_range 0]} {$number <= [lindex $signal_range 1]} {incr number} {
    if {![dict exists $adjustment $number] || [dict get $adjustment $number] < 1.0} {
        set highest_signal $number
    }
}
proc layer_name {number} {
    return [[[ord::get_db_tech] findRoutingLayer $number] getName]
}
set top_level [level $top_signal_layer]
if {$highest_signal != $top_level} {
    lappend faults "signals reach [layer_name $highest_signal] with capacity"
}
if {[lindex $clock_range 1] > $top_level} {
    lappend faults "clocks reach [layer_name [lindex $clock_range 1]]"
}
if {[llength $faults]} {
    fail "top layers: [join $faults {, }] in $routing, expected nothing above $top_signal_layer"
} else {
    set held [lmap number [dict keys $adjustment] {
        if {[dict get $adjustment $number] < 1.0 || $number <= $highest_signal} continue
        layer_name $number
    }]
    pass [format "top layers: signals %s to %s%s and clocks %s to %s in %s" \
        [layer_name [lindex $signal_range 0]] [layer_name $highest_signal] \
        [expr {[llength $held] ? " ([join $held /] held at no capacity)" : ""}] \
        [layer_name [lindex $clock_range 0]] [layer_name [lindex $clock_range 1]] $routing]
}

# TOP GRID
# The top's straps below M7 stay in the spine. The upper straps must cross
# every partition for both supplies.
set faults {}
set crossing [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set shape [corners $box]
            dict for {number area} $part_box {
                if {![overlaps $shape $area]} continue
                if {[$layer getRoutingLevel] <= [level [lindex $partition_blocked end]]} {
                    lappend faults [format "%s on %s over u_part%d at (%.3f, %.3f)" \
                        [$net getName] [$layer getName] $number [um [lindex $shape 0]] [um [lindex $shape 1]]]
                } else {
                    dict set crossing $number,[$layer getName],[$net getSigType] 1
                }
            }
        }
    }
}
dict for {number area} $part_box {
    foreach name $top_supply_layers {
        foreach type {POWER GROUND} {
            if {![dict exists $crossing $number,$name,$type]} {
                lappend faults "no $type strap on $name over u_part$number"
            }
        }
    }
}
if {[llength $faults]} {
    fail "top grid: [llength $faults] misplaced or missing straps, first [lindex $faults 0]"
} else {
    pass "top grid: no strap below M7 over a partition, [join $top_supply_layers { and }] straps of both supplies over every partition"
}

} message]

if {$status} {
    fail "stopped: $message"
}
if {$failures} {
    puts "check_floorplan_top: FAIL ($failures)"
    exit 1
}
puts "check_floorplan_top: PASS"
