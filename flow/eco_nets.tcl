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
