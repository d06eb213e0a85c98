# NETLIST STATE
# Every net's pins, and every cell's master and location, so that the nets
# and cells that a repair touched can be found afterwards.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]}]]
  }
  return $pins
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# LEGALISATION OF NEW CELLS
# Unchanged cells are locked while the new and resized ones are legalised, so
# that only the repaired nets need new wires. Returns how many cells changed.
proc legalise_changed {old_cells} {
  set locked {}
  set changed 0
  set new_cells [cell_states]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [dict get $new_cells $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# WIRES TO ROUTE AGAIN
# Nets whose pins changed, whose cells were resized or moved, or that are named
# in extra_nets (a dict of net names) lose their wires. The rest keep theirs.
# Returns how many nets lost their wires.
proc destroy_changed_wires {old_pins old_cells extra_nets} {
  set new_pins [net_pins]
  set new_cells [cell_states]
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set dirty [expr {[dict exists $extra_nets $name] || ![dict exists $old_pins $name]
      || [dict get $old_pins $name] ne [dict get $new_pins $name]}]
    if {!$dirty} {
      foreach term [$net getITerms] {
        set inst [[$term getInst] getName]
        if {![dict exists $old_cells $inst] || [dict get $old_cells $inst] ne [dict get $new_cells $inst]} {
          set dirty 1
          break
        }
      }
    }
    if {$dirty && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# NETS WITHOUT WIRES
# Signal nets with two or more pins and no wire at all. The router reports no
# marker for them: in part-eco-4 it left bc_row[224], whose wires the ECO had
# taken, without a wire, and only sign-off found the open.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# DETAILED ROUTE OF AN ECO
# On a routed database detailed_route can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO did not touch. Each such pin's cell then
# loses the wires of all its signal nets and the route is run again, up to
# attempts times. Any other stop, or one that outlasts the attempts, is an
# error. Returns the number of attempts taken.
proc route_eco {attempts args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    # DRT-0206 (checkConnectivity) names no net. It stopped part-eco-6 after the
    # third of ten rounds, with 74 markers left, and the route is run again from
    # the wires it left.
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 && [string match *DRT-0206* $text]} {
      puts "route_eco: attempt $attempt stopped on a connectivity check (DRT-0206), routed again"
      continue
    }
    if {[llength $pins] == 0} {
      error "route_eco: detailed_route stopped ($message) and named no pin without access"
    }
    set destroyed 0
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "route_eco: no cell for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "route_eco: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, $destroyed nets lose their wires"
  }
  error "route_eco: detailed_route still stopped after $attempts attempts"
}

# SLEW DRIVERS
# With the extracted SPEF read, design repair falls back to wire-load models
# (EST-0027) and misses pins that the extraction puts over the limit, and on
# a global route rebuilt from the routed wires it stops with RSZ-0074. The
# driver of each such pin is swapped for the strongest equivalent cell of the
# same Vt that repair may use. The nets keep their wires, so the SPEF still
# holds. Returns how many drivers were swapped.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc size_slew_drivers {} {
  set swapped 0
  foreach name [slew_violators] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "size_slew_drivers: $name has no single driver"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    set cell_name [get_name $cell]
    set best ""
    set best_area [get_property $cell area]
    if {[regexp {^(.+?)x(\d+f?|p\d+)_(ASAP7_75t_\w+)$} $cell_name -> base drive library]} {
      foreach other [get_lib_cells -quiet */${base}x*_$library] {
        set other_name [get_name $other]
        if {![regexp "^${base}x\\d+f?_$library\$" $other_name]} continue
        if {[get_property $other area] > $best_area} {
          set best $other_name
          set best_area [get_property $other area]
        }
      }
    }
    if {$best eq ""} {
      puts "size_slew_drivers: $name, driver [get_full_name $inst] ($cell_name) has no stronger equivalent"
      continue
    }
    if {[catch {replace_cell $inst $best} message]} {
      puts "size_slew_drivers: $name, driver [get_full_name $inst] not swapped: $message"
      continue
    }
    puts "size_slew_drivers: $name, driver [get_full_name $inst] $cell_name to $best"
    incr swapped
  }
  return $swapped
}

# VT SWAPS
# An LVT cell and its SLVT twin have the same outline, and the same pin and
# obstruction shapes on every metal: their LEF macros differ only in the implant
# layers. A swap between them keeps every wire, so it needs no routing.
proc vt_twin {cell_name to} {
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $cell_name -> base vt] || $vt eq $to} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_$to]
  if {[llength $twin] == 0} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

# Cells that drive the data pins of a path, launching register included, by
# name. The path's pins run from its endpoint back to its start and then on
# through the clock tree: they are read up to the launching register's clock
# pin, so that clock tree cells stay as they are (in the first try of the
# stage, hold swaps took five of the tree's delay buffers). Clock gates stay too.
proc path_drivers {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} break
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin is_port]} continue
    set name [get_full_name $inst]
    if {[string match clkbuf_* $name] || [string match clkload* $name]} continue
    if {[string match ICG* [get_name [get_lib_cells -of_objects $inst]]]} continue
    lappend cells $name
  }
  return $cells
}

# Paths as plain values: endpoint pin name, slack in ps and driver names. A path
# end that the timer returns is freed once a swap changes the netlist, so every
# path is read out before the first swap (reading one afterwards crashed).
proc paths_below {delay scene margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend paths [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] [path_drivers $path_end]]
  }
  return $paths
}

proc cell_by_name {name} {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

# A register's pin carries its bus index in the instance name, which the
# lookup escapes; a partition's bus pin
# (u_part4/bc_radix[28]) carries it in the pin name, and an output port
# (scan_out[14]) is a port, and neither may be escaped. Paths end
# at all three, so the lookup tries the escaped pin name, then the name
# as it stands, then the port.
proc pin_by_name {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "pin_by_name: no pin or port $name"
  }
  return $pin
}

proc worst_slack_through {pin scene delay} {
  set ends [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Setup: every LVT cell on a path whose slow-corner slack is under the margin
# (ps) becomes SLVT, worst path first, until no such path has an LVT cell left
# or max_swaps is reached. Returns a dict of swapped cell names.
proc swap_vt_setup {margin max_swaps} {
  set swapped {}
  set stuck {}
  set progress 1
  while {$progress && [dict size $swapped] < $max_swaps} {
    set progress 0
    foreach path [paths_below max slow $margin] {
      lassign $path end slack drivers
      if {[dict exists $stuck $end]} continue
      # An earlier swap in this list may have met this path already.
      if {[get_property [pin_by_name $end] slack_max] >= $margin} continue
      set count 0
      foreach name $drivers {
        set inst [cell_by_name $name]
        set twin [vt_twin [get_name [get_lib_cells -of_objects $inst]] SL]
        if {$twin eq ""} continue
        replace_cell $inst $twin
        dict set swapped $name SL
        incr count
      }
      if {$count == 0} {
        dict set stuck $end 1
      } else {
        puts "swap_vt_setup: $end at [format %.1f $slack] ps, $count cells"
        set progress 1
      }
    }
  }
  return $swapped
}

# Hold: on a path whose fast-corner hold slack is under hold_margin, each SLVT
# cell goes back to LVT unless that leaves its slow-corner setup slack under
# setup_margin. Returns a dict of swapped cell names.
proc swap_vt_hold {hold_margin setup_margin} {
  set swapped {}
  foreach path [paths_below min fast $hold_margin] {
    lassign $path end slack drivers
    foreach name $drivers {
      set inst [cell_by_name $name]
      set cell [get_name [get_lib_cells -of_objects $inst]]
      set twin [vt_twin $cell L]
      if {$twin eq ""} continue
      replace_cell $inst $twin
      set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      if {[worst_slack_through $output slow max] < $setup_margin} {
        replace_cell $inst $cell
        continue
      }
      puts "swap_vt_hold: $end, $name $cell to $twin"
      dict set swapped $name L
    }
  }
  return $swapped
}

# Hold, last: where a hold miss at the fast corner has no data cell left to
# swap, the clock buffer that drives the capture pin becomes SLVT, so that the
# capture clock comes earlier. A buffer of the tree (clkbuf_*, delaybuf_*,
# clkbal_*) is swapped only if it is LVT, and the swap is kept only if the
# design's worst hold at FF gets better and its worst setup at SS stays at or
# above the lower of its value before and the setup margin (ps). In
# part-final-11 the one miss (-3.4 ps, a row-buffer register into its SRAM's
# wd_in[28]) was captured through clkbuf_leaf_26_clk, an LVT BUFx12f with
# 51.5 fF of load; as SLVT, in an STA session on the final database, hold
# there read +0.8 ps and setup at SS did not move.
proc swap_vt_capture_clock {setup_margin} {
  set swapped {}
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  foreach path [paths_below min fast 0.0] {
    lassign $path end slack drivers
    # By the database's names: a bus pin of an SRAM is not found with its
    # brackets escaped, as pin_by_name does.
    set name [string range $end 0 [expr {[string last / $end] - 1}]]
    set db_inst [[ord::get_db_block] findInst $name]
    if {$db_inst eq "NULL"} {
      set db_inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$db_inst eq "NULL"} {
      error "swap_vt_capture_clock: no instance for $end"
    }
    set buffer ""
    foreach iterm [$db_inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [regexp {^(clkbuf|delaybuf|clkbal)} [[$driver getInst] getName]]} {
          set buffer [[$driver getInst] getName]
        }
      }
    }
    if {$buffer eq "" || [dict exists $swapped $buffer]} continue
    set cell [get_name [get_lib_cells -of_objects [cell_by_name $buffer]]]
    set twin [vt_twin $cell SL]
    if {$twin eq ""} continue
    set hold_before [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    set setup_before [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    replace_cell [cell_by_name $buffer] $twin
    set hold_after [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    set setup_after [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    if {$hold_after <= $hold_before || $setup_after < min($setup_before, $setup_margin)} {
      replace_cell [cell_by_name $buffer] $cell
      puts [format "swap_vt_capture_clock: %s, %s not kept (hold %.1f to %.1f ps, setup %.1f to %.1f ps)" \
        $end $buffer $hold_before $hold_after $setup_before $setup_after]
      continue
    }
    puts [format "swap_vt_capture_clock: %s, %s %s to %s (hold %.1f to %.1f ps, setup %.1f to %.1f ps)" \
      $end $buffer $cell $twin $hold_before $hold_after $setup_before $setup_after]
    dict set swapped $buffer SL
  }
  return $swapped
}

# Slew: the driver of each pin over its limit becomes SLVT.
proc swap_vt_slew {} {
  set swapped {}
  foreach name [slew_violators] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    set twin [vt_twin $cell SL]
    if {$twin eq ""} continue
    puts "swap_vt_slew: $name, driver [get_full_name $inst] $cell to $twin"
    replace_cell $inst $twin
    dict set swapped [get_full_name $inst] SL
  }
  return $swapped
}

# Cells that changed between two states of the netlist, where every change
# must be a swap between Vt twins in place: same pins, same nets, same
# location, same cell apart from the Vt. Anything else stops the stage.
proc vt_swap_changes {old_pins old_cells} {
  set new_cells [cell_states]
  if {[dict size $old_cells] != [dict size $new_cells] || $old_pins ne [net_pins]} {
    error "eco: the Vt swaps changed the netlist"
  }
  set changed 0
  foreach name [dict keys $new_cells] {
    set old [dict get $old_cells $name]
    set now [dict get $new_cells $name]
    if {[lrange $old 1 end] ne [lrange $now 1 end]
        || [regsub {_ASAP7_75t_S?L$} [lindex $old 0] ""] ne [regsub {_ASAP7_75t_S?L$} [lindex $now 0] ""]} {
      error "eco: $name changed beyond a Vt swap ($old to $now)"
    }
    if {$old ne $now} {
      incr changed
    }
  }
  return $changed
}

# The worst slack of the paths that end at an endpoint pin, in ps.
proc slack_at {pin scene delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# DELAY CELLS AT HOLD ENDPOINTS
# repair_timing -hold leaves some endpoints under its margin (RSZ-0064), for
# instance where the delay cell would go on a net that the endpoint shares
# with loads that have no room for it: in part-groute-20 an SRAM data input
# behind one INVx1 kept -7.4 ps. Each data endpoint whose hold slack in the
# scene is under margin (ps) gets a delay cell of its own, right at its pin,
# the smallest of HB1 to HB3 that takes it to the margin. A larger size is
# kept only while the endpoint's worst setup slack stays at or above
# setup_floor (ps). An output port, a clock or dont_touch net, and an
# endpoint whose setup slack is already under setup_floor are left, and
# counted. The delay cells must be free for use (unset_dont_use) when this
# runs. Returns {cells put in, endpoints left under the margin}.
proc mend_hold_endpoints {scene margin setup_floor prefix} {
  set sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Names first: a path end is freed once the netlist changes.
  set ends [lmap path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    list [get_full_name [$path_end pin]] [get_property [$path_end pin] is_port] [sta::time_sta_ui [$path_end slack]]
  }]
  set put 0
  set left 0
  foreach end $ends {
    lassign $end name is_port slack
    if {$is_port} {
      puts [format "mend_hold: %s left at %.1f ps (output port)" $name $slack]
      incr left
      continue
    }
    set pin [pin_by_name $name]
    set slack [slack_at $pin $scene min]
    if {$slack >= $margin} continue
    if {[get_property $pin slack_max] < $setup_floor} {
      puts [format "mend_hold: %s left at %.1f ps (setup under %.1f ps)" $name $slack $setup_floor]
      incr left
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      puts [format "mend_hold: %s left at %.1f ps (clock or dont_touch net)" $name $slack]
      incr left
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Named, since insert_buffer without names stopped in odb's name maker
    # (top ECO, first try); it adds a number to both names.
    set tag ${prefix}_[incr ::mend_hold_count]
    if {[catch {insert_buffer -buffer_cell [lindex $sizes 0] -net $net -load_pins $pin \
        -location [list $x $y] -buffer_name $tag -net_name ${tag}_net} cell]} {
      puts [format "mend_hold: %s left at %.1f ps (insert_buffer: %s)" $name $slack $cell]
      incr left
      continue
    }
    incr put
    set size 0
    while {[slack_at $pin $scene min] < $margin && $size < [llength $sizes] - 1} {
      incr size
      replace_cell $cell [lindex $sizes $size]
      if {[get_property $pin slack_max] < $setup_floor} {
        incr size -1
        replace_cell $cell [lindex $sizes $size]
        break
      }
    }
    set after [slack_at $pin $scene min]
    puts [format "mend_hold: %s %.1f to %.1f ps with %s" $name $slack $after [lindex $sizes $size]]
    if {$after < $margin} {
      incr left
    }
  }
  return [list $put $left]
}
