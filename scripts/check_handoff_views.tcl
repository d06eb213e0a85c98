set level $::env(CHECK_LEVEL)
set dir $::env(CHECK_DIR)
set strap_layers $::env(CHECK_STRAP_LAYERS)
source [file join [file dirname [info script]] check_handoff_common.tcl]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ABSTRACT
if {![read_clean "tech LEF" [list read_lef $::env(CHECK_TECH_LEF)]]
    || ![read_clean "$level.lef" [list read_lef $dir/$level.lef]]} {
  puts "done"
  exit 1
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef holds no macro $level"
  puts "done"
  exit 1
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {[$master getType] ne "BLOCK"} {
  fail "$level.lef: class [$master getType], not BLOCK"
}

set lef_pins {}
set lef_supplies {}
set edges {south 0 north 0 west 0 east 0}
set inside {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies $name [$mterm getSigType]
    foreach box $boxes {
      dict set supply_layers $name [[$box getTechLayer] getName] 1
    }
    continue
  }
  dict set lef_pins $name [dict get {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
  set edge ""
  foreach box $boxes {
    if {[$box yMin] == 0} {
      set edge south
    } elseif {[$box yMax] == [$master getHeight]} {
      set edge north
    } elseif {[$box xMin] == 0} {
      set edge west
    } elseif {[$box xMax] == [$master getWidth]} {
      set edge east
    }
  }
  if {$edge eq ""} {
    lappend inside $name
  } else {
    dict incr edges $edge
  }
}
ok "LEF: $width x $height um, [dict size $lef_pins] signal pins ($edges), supplies [dict keys $lef_supplies]"
if {[llength $inside]} {
  fail "LEF: [llength $inside] pins off the outline, first [lindex $inside 0]"
}

# SUPPLY PINS AND OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
set obstructed [dict keys $obstructed]
if {[llength $strap_layers]} {
  set lowest [[[ord::get_db_tech] findLayer [lindex $strap_layers 0]] getRoutingLevel]
  set expected {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
      lappend expected [$layer getName]
    }
  }
  if {[lsort $obstructed] ne [lsort $expected]} {
    fail "LEF: obstructions on $obstructed, expected $expected"
  } else {
    ok "LEF: obstructions on [lindex $expected 0] to [lindex $expected end]"
  }
  if {[dict size $lef_supplies] == 0} {
    fail "LEF: no supply pin"
  }
  dict for {name layers} $supply_layers {
    if {[lsort [dict keys $layers]] ne [lsort $strap_layers]} {
      fail "LEF: supply pin $name on [dict keys $layers], expected $strap_layers"
    } else {
      ok "LEF: supply pin $name on $strap_layers"
    }
  }
} else {
  ok "LEF: obstructions on $obstructed"
}

set stream [open $::env(CHECK_PINS) w]
dict for {name direction} $lef_pins {
  puts $stream "$name $direction"
}
close $stream

# LIBERTY AGAINST THE ABSTRACT
suppress_message STA 1212
foreach corner $::env(CHECK_CORNERS) {
  set file ${level}_$corner.lib
  if {![read_clean $file [list read_liberty $dir/$file]]} continue
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cell] != 1} {
    fail "$file: no cell $level in library ${level}_$corner"
    continue
  }

  set lib_pins {}
  foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    if {![$pin is_bus]} {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
  }

  # get_lib_pins leaves pg_pin groups out, the port iterator does not.
  set lib_supplies {}
  set ports [[lindex $cell 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      dict set lib_supplies [get_name $port] [string toupper [get_property $port direction]]
    }
  }
  $ports finish

  set missing {}
  set extra {}
  set flipped {}
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend missing $name
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend flipped "$name ([dict get $lib_pins $name] in Liberty, $direction in LEF)"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    fail "$file: [llength $missing] LEF pins not in Liberty, first [lindex $missing 0]"
  }
  if {[llength $extra]} {
    fail "$file: [llength $extra] Liberty pins not in LEF, first [lindex $extra 0]"
  }
  if {[llength $flipped]} {
    fail "$file: [llength $flipped] pins with another direction, first [lindex $flipped 0]"
  }
  if {!([llength $missing] || [llength $extra] || [llength $flipped])} {
    ok "$file: [dict size $lib_pins] pins match the LEF in name and direction"
  }
  if {[lsort -stride 2 $lib_supplies] ne [lsort -stride 2 $lef_supplies]} {
    fail "$file: supply pins {$lib_supplies}, LEF has {$lef_supplies}"
  } else {
    ok "$file: supply pins [dict keys $lib_supplies] as in the LEF"
  }

  set area [get_property $cell area]
  set outline [expr {$width * $height}]
  if {abs($area - $outline) > 0.01} {
    fail "$file: area $area um2, LEF outline $outline um2"
  } else {
    ok "$file: area [format %.3f $area] um2 equals the LEF outline"
  }
}

puts "done"
exit [expr {$failures > 0}]
