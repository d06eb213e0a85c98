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
proc open_stage {name {tree 0}} {
  global build
  read_db $build/$name.odb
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

proc place_band {cells bottom rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  set blockages {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend ends 0.0
    lappend blockages [row_blockages [expr {$bottom + $row * 0.27}]]
  }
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
    set y [expr {$bottom + $best * 0.27}]
    $inst setOrient [row_orient $y]
    $inst setLocation [expr {round($best_left * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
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
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells {}
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [[$iterm getMTerm] getBBox]
    set pin_offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    lappend cells [list [$inst getName] [expr {[pin_x $port] - $pin_offset + $width / 2}] $iterm $port]
  }
  return [lsort -real -index 1 $cells]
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
  foreach entry [concat $south $north] {
    [$block findInst [lindex $entry 0]] setPlacementStatus PLACED
  }
  place_band $south $core_bottom $south_rows
  place_band $north [expr {$core_top - $north_rows * 0.27}] $north_rows

  set beside 0
  foreach entry [concat $south $north] {
    lassign [[lindex $entry 2] getAvgXY] found x
    if {abs($x / double($dbu) - [pin_x [lindex $entry 3]]) > 0.2} {
      incr beside
    }
  }
  puts "port buffers: [llength $south] south and [llength $north] north in $south_rows and $north_rows rows, $beside more than 0.2 um beside their pin"
}
