set design $::env(HANDOFF_DESIGN)
set lef $::env(HANDOFF_LEF)
set strap_layers $::env(HANDOFF_STRAP_LAYERS)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# POWER NETLIST
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $lef

# SUPPLY STRAPS AS PINS
# write_abstract_lef gives each supply pin its top layer's straps, but only
# the ends of lower straps where they meet the outline, and it covers the
# whole outline on every occupied layer, straps included. Where the chip grid
# lands on straps, the supply pins are rewritten with the straps of those
# layers, and the obstruction keeps the routing layers below them only.
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

if {[llength $strap_layers]} {
  set supplies {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND} || [llength [$net getBTerms]] == 0} continue
    set rects {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $strap_layers} continue
        dict lappend rects $layer "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
    foreach layer $strap_layers {
      if {![dict exists $rects $layer]} {
        error "[$net getName] has no strap on $layer"
      }
    }
    dict set supplies [$net getName] [list $type $rects]
  }
  if {[dict size $supplies] == 0} {
    error "$design has no supply net with a pin"
  }

  set lowest [[$tech findLayer [lindex $strap_layers 0]] getRoutingLevel]
  set blocked {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
      lappend blocked [$layer getName]
    }
  }

  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set skip ""
  set in_obs 0
  set keep_layer 0
  foreach line $lines {
    if {$skip ne ""} {
      if {[string trim $line] eq "END $skip"} {
        lassign [dict get $supplies $skip] type rects
        lappend out "  PIN $skip" "    DIRECTION INOUT ;" "    USE [expr {$type eq "POWER" ? "POWER" : "GROUND"}] ;" "    PORT"
        foreach layer $::strap_layers {
          lappend out "      LAYER $layer ;"
          foreach box [dict get $rects $layer] {
            lappend out "        RECT  $box ;"
          }
        }
        lappend out "    END" "  END $skip"
        dict unset supplies $skip
        set skip ""
      }
      continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supplies $name]} {
      set skip $name
      continue
    }
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set keep_layer [expr {$layer in $blocked}]
      if {!$keep_layer} continue
    } elseif {$in_obs && !$keep_layer} {
      continue
    }
    lappend out $line
  }
  if {[dict size $supplies]} {
    error "write_abstract_lef wrote no pin for [dict keys $supplies]"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
}

# PIN EDGES
set die [$block getDieArea]
set edges {south 0 north 0 west 0 east 0 inside 0}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    dict incr edges south
  } elseif {[$box yMax] == [$die yMax]} {
    dict incr edges north
  } elseif {[$box xMin] == [$die xMin]} {
    dict incr edges west
  } elseif {[$box xMax] == [$die xMax]} {
    dict incr edges east
  } else {
    dict incr edges inside
  }
}
puts "handoff: $design abstract [um [$die dx]] x [um [$die dy]] um, signal pins $edges, straps as pins on [expr {[llength $strap_layers] ? $strap_layers : {none}}]"
