set build $::env(TOP_BUILD)
set views $::env(PART_VIEWS)
set platform $::env(PLATFORM_DIR)

# CORNERS
# A hardened view must be timed alone: with both corners loaded, hold at the
# fast corner read 75 ps better than in a session of its own. Reports and the
# repair stages after the tree therefore load one corner each. The clock
# tree stage loads both, to balance the tree at each corner, and its clock
# arrivals at the fast corner equal those of a fast session.
if {[info exists ::env(REPORT_CORNER)]} {
  set corners [list $::env(REPORT_CORNER)]
} elseif {[info exists ::env(TOP_CORNERS)]} {
  set corners $::env(TOP_CORNERS)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $views/hpe_part_$corner.lib
}

# POWER STRAPS OVER THE PARTITIONS
# Signal pins and wires on M7 keep clear of these straps, so the floorplan and
# the grid share them.
set m7_strap_width 0.544
set m7_strap_spacing 0.352
set m7_strap_pitch 17.28
set m7_strap_offset 4.32

# The SDC counts port budgets from the tree's mean arrival once the tree is
# built, so a stage after the tree says so before the SDC is read.
# A SPEF, where one is given, is read ahead of the SDC. The SDC times the
# port budgets from the register nearest the mean clock arrival
# (at_mean_arrival), which it picks on the wires that are loaded when it is
# read, and sign-off reads the SDC over the extraction. On the final
# database of part-final-13, an input read with the SDC first gave +15.0 ps
# of setup at SS (a reference register clocked at 314.6 ps), and with the
# SPEF first -1.7 ps, sign-off's figure (one clocked at 331.3 ps).
proc open_stage {name {tree 0} {spef ""}} {
  global build
  read_db $build/$name.odb
  if {$spef ne ""} {
    read_spef $spef
  }
  set ::clock_tree_built $tree
  read_sdc $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops power grid
  # analysis (PSM-0021). These are the values of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc set_cell_rules {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]
}

# INTERFACE BANDS
# The floorplan puts the stream and AXI flops in bands at the spine's south
# and north edges, and placement puts the port buffers in rows between those
# bands and the keep-out.
proc row_orient {y} {
  set block [ord::get_db_block]
  set target [expr {round($y * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $target} {
      return [$row getOrient]
    }
  }
  error "no row at y $y"
}

# Widths are those of the scan twins, which replace the flops before placement.
proc scan_width {inst} {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d)_ASAP7_75t_\w+$} [$master getName] {SDFH\1_ASAP7_75t_L} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A band is a few rows that are filled left to right, each cell at the first
# free site at or after its target centre that clears the taps already in the
# row.
proc row_blockages {y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {round($y * $dbu)}]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box yMin] == $target} {
      lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  return [lsort -real -index 0 $spans]
}

# The tap and port cells already fixed in each row of a band.
proc band_blockages {bottom rows} {
  set blockages {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend blockages [row_blockages [expr {$bottom + $row * 0.27}]]
  }
  return $blockages
}

# Places a cell, firm, in a band's row at a left edge in um.
proc place_in_band {inst bottom row left} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$bottom + $row * 0.27}]
  $inst setOrient [row_orient $y]
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc place_band {cells bottom rows} {
  set block [ord::get_db_block]
  set ends [lrepeat $rows 0.0]
  set blockages [band_blockages $bottom $rows]
  foreach entry $cells {
    lassign $entry name x
    set inst [$block findInst $name]
    set width [scan_width $inst]
    set best -1
    for {set row 0} {$row < $rows} {incr row} {
      set left [expr {ceil(max($x - $width / 2, [lindex $ends $row]) / 0.054 - 1e-6) * 0.054}]
      foreach span [lindex $blockages $row] {
        lassign $span start end
        if {$left < $end && $left + $width > $start} {
          set left [expr {ceil($end / 0.054 - 1e-6) * 0.054}]
        }
      }
      if {$best < 0 || $left < $best_left} {
        set best $row
        set best_left $left
      }
    }
    place_in_band $inst $bottom $best $best_left
    lset ends $best [expr {$best_left + $width}]
  }
  return [llength $cells]
}

# PORT BUFFER ROWS
# Inputs get a BUFx2 and outputs a BUFx12f. The rows hold them at half
# density over the span of their pins, so that each can sit right under its
# pin.
set input_buffer BUFx2_ASAP7_75t_L
set output_buffer BUFx12f_ASAP7_75t_L

proc port_span {ports} {
  set xs [lmap port $ports {pin_x $port}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
}

proc pin_x {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_buffer_rows {ports} {
  set width 0.0
  foreach port $ports {
    set io [[[ord::get_db_block] findBTerm $port] getIoType]
    set master [[ord::get_db] findMaster [expr {$io eq "INPUT" ? $::input_buffer : $::output_buffer}]]
    set width [expr {$width + double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  return [expr {int(ceil($width / (0.5 * [port_span $ports])))}]
}

# PORT BUFFERS UNDER THEIR PINS
# A pin wire whose buffer pin lies even one routing cell to the side needs a
# horizontal step, and the global router put those steps over the partitions,
# which have no horizontal track. Each stream and AXI buffer is therefore
# fixed in the rows that the floorplan left free, with its pin under the
# port. Repair resizes these buffers in place, so every stage that repairs
# places them again before legalisation.
proc port_buffers {ports} {
  set cells {}
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend cells [list [$inst getName] [pin_x $port] $iterm $port]
  }
  return [lsort -real -index 1 $cells]
}

# ACCESS POINTS
# The router reaches a pin at one access point, and for the BUFx12f output
# that point is not the middle of its wide M1 shape: pin_access on the
# top-ghold-3 database put it 0.945 um from the cell's left edge on even
# sites (x a multiple of 0.108 um) and 0.351 um on odd ones, for every one of
# the 608 AXI output buffers. Placed by the middle of the shape (0.632 um),
# 609 of them reached their pin wire 0.2 to 0.4 um beside the pin's track,
# on a neighbour's track. Track assignment then gave neighbouring pin wires
# each other's tracks across the partitions, and in top-route-7 they crossed
# or overlapped just inside the die edge (224 M6 and 58 M7 shorts at the
# north edge). Other buffers are reached at the middle of the pin, within
# 0.05 um (the stream inputs' BUFx2).
set access_offsets [dict create \
  BUFx12f_ASAP7_75t_L {0.945 0.351} BUFx12f_ASAP7_75t_SL {0.945 0.351}]

proc access_offset {iterm parity} {
  set master [[$iterm getInst] getMaster]
  if {[dict exists $::access_offsets [$master getName]]} {
    return [lindex [dict get $::access_offsets [$master getName]] $parity]
  }
  set box [[$iterm getMTerm] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Where the router will reach a placed buffer's pin, in um.
proc access_x {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left [lindex [[$iterm getInst] getLocation] 0]
  set parity [expr {round($left / (0.054 * $dbu)) % 2}]
  return [expr {double($left) / $dbu + [access_offset $iterm $parity]}]
}

# A band of port buffers is filled left to right. Each buffer takes the row
# and the site (of either parity) that brings its access point closest to
# its pin, at or after the row's last cell and clear of the taps.
proc place_port_band {cells bottom rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends [lrepeat $rows 0.0]
  set blockages [band_blockages $bottom $rows]
  foreach entry $cells {
    lassign $entry name px iterm
    set inst [$block findInst $name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set best {}
    for {set row 0} {$row < $rows} {incr row} {
      foreach parity {0 1} {
        set offset [access_offset $iterm $parity]
        set site [expr {int(round(($px - $offset) / 0.054))}]
        if {$site % 2 != $parity} {
          set site [expr {($px - $offset) / 0.054 > $site ? $site + 1 : $site - 1}]
        }
        # Step right by two sites, keeping the parity, past the row's last
        # cell and any tap in the way.
        set bound [lindex $ends $row]
        set moved 1
        while {$moved} {
          set moved 0
          if {$site * 0.054 < $bound - 1e-6} {
            incr site 2
            set moved 1
            continue
          }
          foreach span [lindex $blockages $row] {
            lassign $span start end
            if {$site * 0.054 < $end - 1e-6 && $site * 0.054 + $width > $start + 1e-6} {
              incr site 2
              set moved 1
              break
            }
          }
        }
        set left [expr {$site * 0.054}]
        set error [expr {abs($left + $offset - $px)}]
        if {$best eq {} || $error < [lindex $best 0] - 1e-6} {
          set best [list $error $row $left]
        }
      }
    }
    lassign $best error row left
    place_in_band $inst $bottom $row $left
    lset ends $row [expr {$left + $width}]
  }
  return [llength $cells]
}

proc place_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_ys [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
  set core_bottom [expr {double([lindex $row_ys 0]) / $dbu}]
  set core_top [expr {double([lindex $row_ys end]) / $dbu + 0.27}]
  set stream_ports [lmap port [get_ports s_axis_*] {get_full_name $port}]
  set axi_ports [lmap port [get_ports m_axi_*] {get_full_name $port}]
  set south_rows [port_buffer_rows $stream_ports]
  set north_rows [port_buffer_rows $axi_ports]
  set south [port_buffers $stream_ports]
  set north [port_buffers $axi_ports]
  # A buffer that an earlier call fixed in a band but that no longer drives
  # or loads its port alone (repair can put a cell between the two) is
  # released to the legaliser. In the place stage of top-final-6, kept firm,
  # nine such cells overlapped the buffers placed over them (DPL-0033).
  set current {}
  foreach entry [concat $south $north] {
    dict set current [lindex $entry 0] 1
    [$block findInst [lindex $entry 0]] setPlacementStatus PLACED
  }
  # Only the port buffers are firm buffers (the partitions and the port
  # register bands are the other firm cells).
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [dict exists $current [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus PLACED
    incr released
  }
  place_port_band $south $core_bottom $south_rows
  place_port_band $north [expr {$core_top - $north_rows * 0.27}] $north_rows

  set beside 0
  foreach entry [concat $south $north] {
    if {abs([access_x [lindex $entry 2]] - [lindex $entry 1]) > 0.1} {
      incr beside
    }
  }
  puts "port buffers: [llength $south] south and [llength $north] north in $south_rows and $north_rows rows, $beside with the access point more than 0.1 um beside their pin, $released released"
}

# After pin_access, counts the port buffers whose access point, as the
# router chose it, lies more than 0.1 um beside their pin, and names the
# first few. A buffer without an access point counts as beside.
proc report_port_access {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [lmap port [get_ports {s_axis_* m_axi_*}] {get_full_name $port}]
  set checked 0
  set beside {}
  foreach entry [port_buffers $ports] {
    lassign $entry name px iterm port
    incr checked
    set points [$iterm getPrefAccessPoints]
    if {[llength $points] == 0} {
      lappend beside "$port (none)"
      continue
    }
    set inst [$iterm getInst]
    set point [[lindex $points 0] getPoint]
    set x [lindex $point 0]
    if {[$inst getOrient] in {MY R180}} {
      set x [expr {[[$inst getMaster] getWidth] - $x}]
    }
    set x [expr {double([lindex [$inst getLocation] 0] + $x) / $dbu}]
    if {abs($x - $px) > 0.1} {
      lappend beside [format "%s (%.3f um)" $port [expr {$x - $px}]]
    }
  }
  puts "port access: $checked port buffers, [llength $beside] with the access point more than 0.1 um beside their pin[expr {[llength $beside] ? ": [join [lrange $beside 0 4] {, }]" : ""}]"
  return [llength $beside]
}

# COLUMN BALANCE
# A partition's own tree is seen here only through the insertion delay of its
# view (clock tree path), so its flops are clocked at the pin's arrival plus
# that delay. Each column's chain of delay buffers, between its tap and its
# spine registers, gains or loses BUFx4 until the registers' mean arrival
# meets its partitions' flops at the worse of the two corners. Each round
# measures what a buffer did in the round before. Both corners must be
# loaded.
proc view_insertion {corner} {
  set stream [open $::views/hpe_part_$corner.lib]
  set text [read $stream]
  close $stream
  if {![regexp {pin\("clk"\).*?min_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([\d.]+)"\).*?max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} \
      $text -> early late]} {
    error "no clock tree path on clk in $::views/hpe_part_$corner.lib"
  }
  return [expr {($early + $late) / 2}]
}

proc nearest_column {x column_xs} {
  set best 0
  foreach column_x $column_xs index {0 1 2 3} {
    if {abs($x - $column_x) < abs($x - [lindex $column_xs $best])} {
      set best $index
    }
  }
  return $best
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The delay buffers of a column, from its tap down.
proc column_chain {column} {
  set chain {}
  set net [[[[ord::get_db_block] findInst clktap_$column] findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkdly_${column}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# A delay buffer comes out: its loads move to its input net.
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  [$inst findITerm A] disconnect
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Column of every partition and clk register, and each column's mean
# register arrival and partition flop arrival at a corner, in ps.
proc column_arrivals {partitions corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_xs {}
  foreach column {0 1 2 3} {
    lassign [[[lindex $partitions $column] findITerm clk] getAvgXY] found x y
    lappend column_xs [expr {double($x) / $dbu}]
  }
  set insertion [view_insertion $corner]
  set sums {0 {0.0 0} 1 {0.0 0} 2 {0.0 0} 3 {0.0 0}}
  dict for {name arrival} [register_arrivals $corner] {
    lassign [[$block findInst $name] getLocation] x y
    set column [nearest_column [expr {double($x) / $dbu}] $column_xs]
    lassign [dict get $sums $column] total count
    dict set sums $column [list [expr {$total + $arrival}] [incr count]]
  }
  set found {}
  foreach column {0 1 2 3} {
    set flops {}
    foreach row {0 4} {
      set vertex [lindex [[sta::find_pin [[lindex $partitions [expr {$column + $row}]] getName]/clk] vertices] 0]
      lappend flops [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12 + $insertion}]
    }
    lassign [dict get $sums $column] total count
    dict set found $column [list [expr {$total / $count}] [mean $flops]]
  }
  return $found
}

# parasitics: -placement, or -global_routing, where each round's edits are
# routed incrementally before they are measured. stage names the log lines.
proc balance_columns {partitions parasitics stage} {
  set delays {0 {28.0 18.5} 1 {28.0 18.5} 2 {28.0 18.5} 3 {28.0 18.5}}
  set last {}
  set added 0
  set removed 0
  set routed [expr {$parasitics eq "-global_routing"}]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics $parasitics
    mean_clock_arrival clk slow
    set slow [column_arrivals $partitions slow]
    set fast [column_arrivals $partitions fast]
    set edits {}
    foreach column {0 1 2 3} {
      lassign [dict get $slow $column] registers flops
      set slow_lag [expr {$flops - $registers}]
      lassign [dict get $fast $column] registers flops
      set fast_lag [expr {$flops - $registers}]
      lassign [dict get $delays $column] slow_delay fast_delay
      if {[dict exists $last $column]} {
        lassign [dict get $last $column] last_slow last_fast stages
        if {$stages != 0 && abs($slow_lag - $last_slow) > 1.0} {
          set slow_delay [expr {abs($slow_lag - $last_slow) / abs($stages)}]
          set fast_delay [expr {abs($fast_lag - $last_fast) / abs($stages)}]
          dict set delays $column [list $slow_delay $fast_delay]
        }
      }
      set chain [column_chain $column]
      set stages 0
      set best_error [expr {max(abs($slow_lag), abs($fast_lag))}]
      for {set count [expr {-[llength $chain]}]} {$count <= 16} {incr count} {
        set error [expr {max(abs($slow_lag - $count * $slow_delay), abs($fast_lag - $count * $fast_delay))}]
        if {$error < $best_error - 1.0} {
          set stages $count
          set best_error $error
        }
      }
      dict set last $column [list $slow_lag $fast_lag $stages]
      puts [format "%s: round %d, column %d, partitions %+.1f ps (slow) and %+.1f ps (fast) after its registers, chain of %d %+d" \
        $stage $round $column $slow_lag $fast_lag [llength $chain] $stages]
      if {$stages != 0} {
        lappend edits $column $stages
      }
    }
    if {![llength $edits]} break

    if {$routed} {
      global_route -start_incremental
    }
    foreach {column stages} $edits {
      for {set index 0} {$index < abs($stages)} {incr index} {
        set chain [column_chain $column]
        if {$stages < 0} {
          remove_delay_buffer [lindex $chain 0]
          incr removed
        } else {
          set name clkdly_${column}_${stage}_$added
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_pins clktap_$column/Y]] \
            -load_pins [get_pins [[lindex $chain 0] getName]/A] -buffer_name $name -net_name ${name}_net
          incr added
        }
      }
    }
    detailed_placement
    if {$routed} {
      global_route -end_incremental -allow_congestion
    }
  }
  puts "$stage: column balance added $added and removed $removed delay buffers"
}

# UNGATED REGISTERS
# Each column's ungated registers hang behind a chain of BUFx4 (clkflop_*),
# which gains or loses stages until their mean arrival meets the mean of all
# registers at the worse of the two corners.
proc ungated_chain {column} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkflop_${column}_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  set first ""
  foreach inst $chain {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match clkflop_${column}_* [$driver getName]]} {
      set first $inst
    }
  }
  return [list $first [llength $chain]]
}

proc ungated_root {column} {
  lassign [ungated_chain $column] inst
  set net [[$inst findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkflop_${column}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    set net [[$next findITerm Y] getNet]
  }
  return $net
}

proc balance_ungated {parasitics stage} {
  set added 0
  set removed 0
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics $parasitics
    set edits {}
    foreach corner {slow fast} {
      mean_clock_arrival clk $corner
      set arrivals($corner) [register_arrivals $corner]
      set target($corner) [mean [dict values $arrivals($corner)]]
    }
    foreach column {0 1 2 3} {
      set sinks [downstream [ungated_root $column]]
      # A column can be left with no ungated register: on the RTL with the merge
      # bus select in 16 copies, column 3's only 2 spine loads were clock gates.
      # Its chain then has nothing to balance.
      set timed [lmap sink $sinks {expr {[dict exists $arrivals(slow) $sink] ? $sink : [continue]}}]
      if {![llength $timed]} {
        puts [format "%s: round %d, column %d, no ungated register, chain left as it is" $stage $round $column]
        continue
      }
      foreach corner {slow fast} {
        set times {}
        foreach sink $sinks {
          if {[dict exists $arrivals($corner) $sink]} {
            lappend times [dict get $arrivals($corner) $sink]
          }
        }
        set lag($corner) [expr {$target($corner) - [mean $times]}]
      }
      lassign [ungated_chain $column] first length
      set stages 0
      set best_error [expr {max(abs($lag(slow)), abs($lag(fast)))}]
      for {set count [expr {-$length}]} {$count <= 8} {incr count} {
        set error [expr {max(abs($lag(slow) - $count * 28.0), abs($lag(fast) - $count * 18.5))}]
        if {$error < $best_error - 1.0} {
          set stages $count
          set best_error $error
        }
      }
      puts [format "%s: round %d, column %d, %d ungated registers %+.1f ps (slow) and %+.1f ps (fast) before the mean, chain of %d %+d" \
        $stage $round $column [llength $sinks] $lag(slow) $lag(fast) $length $stages]
      if {$stages != 0} {
        lappend edits $column $stages
      }
    }
    if {![llength $edits]} break
    foreach {column stages} $edits {
      for {set index 0} {$index < abs($stages)} {incr index} {
        lassign [ungated_chain $column] first
        if {$stages < 0} {
          remove_delay_buffer $first
          incr removed
        } else {
          set name clkflop_${column}_${stage}_$added
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_pins [$first getName]/A]] \
            -load_pins [get_pins [$first getName]/A] -buffer_name $name -net_name ${name}_net
          incr added
        }
      }
    }
    detailed_placement
  }
  puts "$stage: ungated balance added $added and removed $removed delay buffers"
}

proc column_report {partitions} {
  set lines {}
  foreach corner {slow fast} {
    mean_clock_arrival clk $corner
    set arrivals [column_arrivals $partitions $corner]
    foreach column {0 1 2 3} {
      lassign [dict get $arrivals $column] registers flops
      lappend lines [format "%s column %d: registers %.1f ps, partition flops %.1f ps (insertion %.1f), difference %+.1f ps, chain %d" \
        $corner $column $registers $flops [view_insertion $corner] [expr {$flops - $registers}] [llength [column_chain $column]]]
    }
  }
  return [join $lines "\n"]
}

# GATED BRANCH BALANCE
# The builder pads the gated branches by its own delay model, which left
# groups of flops up to 160 ps apart. Each group is brought to the mean
# arrival of all flops. An early group gets buffers in front of its gate, and
# a late one has its gate moved up the chain of buffers that feeds it. Every
# decision is taken on one timing state and applied afterwards, because
# timing queries between netlist edits stop on stale parasitics (EST-0104).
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

# Clock pin edits: pads are (pin, stages) with BUFx4 stages in front of the
# pin, moves are (instance, net) with the clock pin taken to that net. On the
# global route's parasitics the edits are routed incrementally.
proc apply_clock_edits {parasitics pads moves prefix} {
  set block [ord::get_db_block]
  set routed [expr {$parasitics eq "-global_routing"}]
  if {$routed} {
    global_route -start_incremental
  }
  set count 0
  foreach pad $pads {
    lassign $pad name stages
    set clock_pin [get_pins $name/CLK]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] \
        -load_pins $clock_pin -buffer_name ${prefix}_${count}_buf -net_name ${prefix}_${count}
      incr count
    }
  }
  foreach move $moves {
    lassign $move name net
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  detailed_placement
  if {$routed} {
    global_route -end_incremental -allow_congestion
  }
  estimate_parasitics $parasitics
  return $count
}

proc balance_gated_groups {parasitics balance_step prefix stage {lead 0} {led {}}} {
  set block [ord::get_db_block]
  set arrivals [register_arrivals slow]
  set target [mean [dict values $arrivals]]
  set pads {}
  set moves {}
  set led_groups 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set times {}
    set inputs 0
    foreach sink [downstream $gated] {
      if {[dict exists $arrivals $sink]} {
        lappend times [dict get $arrivals $sink]
        if {[dict exists $led $sink]} {
          incr inputs
        }
      }
    }
    if {$times eq ""} continue
    # A group whose registers mostly capture stream or AXI inputs is set
    # ahead of the mean by the lead (see INPUT REGISTERS).
    set group_target $target
    if {2 * $inputs > [llength $times]} {
      set group_target [expr {$target - $lead}]
      incr led_groups
    }
    set offset [expr {[mean $times] - $group_target}]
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
  set gate_buffers [apply_clock_edits $parasitics $pads $moves $prefix]
  set times [dict values [register_arrivals slow]]
  puts "$stage: gated groups to [format %.1f $target] ps ($led_groups of input registers to [format %.1f [expr {$target - $lead}]] ps), $gate_buffers buffers, [llength $moves] gates moved up, registers [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps"
}

# PORT REGISTERS
# Port budgets count from the mean register arrival, and sign-off holds every
# register on a port path to within 50 ps of that mean at each corner. The
# group balance leaves single flops outside it (the awready capture flop was
# 97 ps early), so each port register that is more than the window off at
# either corner gets delay buffers in front of its clock pin if early, or is
# moved up its chain of clock buffers if late. A buffer's delay at the fast
# corner is taken to scale like the mean arrival. Returns the mean arrivals
# at the slow and the fast corner from before the edits.
# INPUT REGISTERS
# Stream and AXI inputs have a minimum input delay of 0 against the mean
# register arrival, so their capture registers meet hold only when they are
# clocked no later than the mean, less the derates on both clock paths (a
# reference pin gets no common-path credit), the uncertainty and the flop's
# hold time. In top-final-6 the stream input registers were clocked within
# the port-register window but after the mean: on the global route at FF
# u_stream_in.beat_data[475] was clocked at 465.7 ps against the reference
# register's 390.1 ps and missed hold by 28.5 ps over 3,100 endpoints' repair,
# and the repair's two HB3 delay cells then cost 534 ps at SS (setup -264.7
# ps at sign-off). Their groups are therefore set ahead of the mean by a
# lead that keeps them inside sign-off's window of 50 ps.
proc input_registers {} {
  set inputs [get_ports -filter "direction == input" {s_axis_* m_axi_*}]
  set names [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_check]} {
      dict set names [[sta::sta_to_db_inst [[$end pin] instance]] getName] 1
    }
  }
  find_timing_paths -path_delay max -group_path_count 1
  if {[dict size $names] == 0} {
    error "input_registers: no register captures a stream or AXI input"
  }
  return $names
}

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

proc balance_port_registers {parasitics balance_step window prefix stage {lead 0} {led {}}} {
  set block [ord::get_db_block]
  set port_names [port_registers]
  set slow_arrivals [register_arrivals slow]
  set fast_arrivals [register_arrivals fast]
  set slow_mean [mean [dict values $slow_arrivals]]
  set fast_mean [mean [dict values $fast_arrivals]]
  set slow_step $balance_step
  set fast_step [expr {$balance_step * $fast_mean / $slow_mean}]
  set fast_lead [expr {$lead * $fast_mean / $slow_mean}]
  set port_pads {}
  set port_moves {}
  set checked 0
  foreach name $port_names {
    if {![dict exists $slow_arrivals $name]} continue
    incr checked
    set slow_offset [expr {[dict get $slow_arrivals $name] - $slow_mean}]
    set fast_offset [expr {[dict get $fast_arrivals $name] - $fast_mean}]
    # An input register may lie anywhere from the window after the mean to
    # the window before its lead, so the led groups' registers stay where
    # their gate puts them; one outside that range is brought to the lead.
    if {[dict exists $led $name]} {
      if {$slow_offset <= $window && $fast_offset <= $window
          && $slow_offset >= -$lead - $window && $fast_offset >= -$fast_lead - $window} continue
      set slow_offset [expr {$slow_offset + $lead}]
      set fast_offset [expr {$fast_offset + $fast_lead}]
    }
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
  set port_buffers [apply_clock_edits $parasitics $port_pads $port_moves $prefix]
  puts "$stage: $checked port registers, [llength $port_pads] padded with $port_buffers buffers, [llength $port_moves] moved up"
  return [list $slow_mean $fast_mean]
}
