# OPEN NETS IN AN EXTRACTION
# The router reports no marker for a net whose wires miss one of its pins. In
# part-final-8 the ECO left bc_row[338] with wires that stop short of its port:
# the extraction listed only the input buffer's pin under the net's *CONN, and
# only sign-off found the open. This reads the SPEF that OpenRCX wrote for the
# database in memory and returns every signal net with two or more pins that
# either has no parasitic net, lists fewer pins than the database gives it, or
# whose resistors do not join all of its listed pins. A SPEF that names no net
# at all is an error, never an empty list.
proc spef_open_nets {spef_file} {
  set block [ord::get_db_block]
  set stream [open $spef_file]
  set names {}
  set section ""
  set net ""
  set listed {}
  set parent {}
  set seen {}
  set open {}
  set nets 0

  # Union-find over the nodes of one net.
  proc ::spef_root {parent_name node} {
    upvar 1 $parent_name parent
    set root $node
    while {[dict exists $parent $root] && [dict get $parent $root] ne $root} {
      set root [dict get $parent $root]
    }
    return $root
  }

  while {[gets $stream line] >= 0} {
    if {$section eq "names"} {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        dict set names $index $name
        continue
      }
      if {$line eq ""} continue
      set section ""
    }
    if {[string match "\*NAME_MAP*" $line]} {
      set section names
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
      set net [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      # The SPEF escapes dots and brackets, the database only brackets: both
      # are compared without escapes.
      set net [string map {\\ {}} $net]
      set listed {}
      set parent {}
      set section conn
      incr nets
      continue
    }
    if {$net eq ""} continue
    if {$line eq "*CAP"} {
      set section cap
      continue
    }
    if {$line eq "*RES"} {
      set section res
      continue
    }
    if {$line eq "*END"} {
      set roots {}
      foreach node $listed {
        dict set roots [spef_root parent $node] 1
      }
      dict set seen $net [list [llength $listed] [dict size $roots]]
      set net ""
      set section ""
      continue
    }
    if {$section eq "conn" && [regexp {^\*[PI]\s+(\S+)} $line -> node]} {
      lappend listed $node
      dict set parent $node $node
    } elseif {$section eq "res" && [regexp {^\d+\s+(\S+)\s+(\S+)\s+\S+} $line -> a b]} {
      foreach node [list $a $b] {
        if {![dict exists $parent $node]} {
          dict set parent $node $node
        }
      }
      set root_a [spef_root parent $a]
      set root_b [spef_root parent $b]
      if {$root_a ne $root_b} {
        dict set parent $root_a $root_b
      }
    }
  }
  close $stream
  if {$nets == 0} {
    error "spef_open_nets: $spef_file names no net"
  }

  foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
    if {$pins < 2} continue
    set name [$db_net getName]
    set key [string map {\\ {}} $name]
    if {![dict exists $seen $key]} {
      lappend open [list $name "no parasitic net"]
      continue
    }
    lassign [dict get $seen $key] count groups
    if {$count < $pins} {
      lappend open [list $name "$count of $pins pins listed"]
    } elseif {$groups > 1} {
      lappend open [list $name "pins in $groups unjoined groups"]
    }
  }
  puts "spef_open_nets: $nets parasitic nets read from [file tail $spef_file], [llength $open] open"
  return $open
}
