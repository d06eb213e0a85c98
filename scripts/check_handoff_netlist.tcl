set level $::env(CHECK_LEVEL)
set dir $::env(CHECK_DIR)
source [file join [file dirname [info script]] check_handoff_common.tcl]

proc stop {} {
  puts "done"
  exit 1
}

# VIEWS THE NETLIST LINKS AGAINST
suppress_message STA 1212
foreach lef $::env(CHECK_LEFS) {
  if {![read_clean [file tail $lef] [list read_lef $lef]]} stop
}
foreach lib $::env(CHECK_LIBS) {
  if {![read_clean [file tail $lib] [list read_liberty $lib]]} stop
}

# NETLIST
# The kit's fillers, taps and decaps have no Liberty, and link_design warns
# about each master (ORD-2011). Instances without a Liberty cell are counted
# below instead.
suppress_message ORD 2011
if {![read_clean $level.v [list read_verilog $dir/$level.v]]} stop
if {![read_clean "link $level" [list link_design $level]]} stop
set block [ord::get_db_block]
set instances [$block getInsts]
set unbound {}
set blocks {}
foreach inst $instances {
  set cell [get_cells [$inst getName]]
  set liberty [get_property $cell liberty_cell]
  if {$liberty eq ""} {
    lappend unbound [$inst getName]
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    dict lappend blocks "[get_name $liberty] from [get_name [get_property $liberty library]]" [$inst getName]
  }
}
if {[llength $unbound]} {
  fail "$level.v: [llength $unbound] instances without a Liberty cell, first [lindex $unbound 0]"
} else {
  ok "$level.v: [llength $instances] instances linked, each to a LEF macro and a Liberty cell"
}
dict for {name members} $blocks {
  ok "$level.v: [llength $members] blocks of $name"
}

set stream [open $::env(CHECK_PORTS) w]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  puts $stream "[$bterm getName] [dict get {INPUT input OUTPUT output INOUT bidirect} [$bterm getIoType]]"
}
close $stream

# PARASITICS
if {![read_clean $level.spef [list read_spef $dir/$level.spef]]} stop
utl::teeStringBegin
set status [catch {report_parasitic_annotation -report_unannotated} message]
set report [utl::teeStringEnd]
if {$status} {
  fail "report_parasitic_annotation: $message"
  stop
}

# Every line of the report is read. A listed driver whose net has no load
# has no wire to extract (the tree's dummy loads, unread inputs) and is only
# counted. Any other listed driver, a count missing and a line of another
# form fail.
proc load_count {name} {
  set block [ord::get_db_block]
  set driver [$block findITerm $name]
  if {$driver eq "NULL"} {
    set driver [$block findBTerm $name]
  }
  if {$driver eq "NULL"} {
    return -1
  }
  set net [$driver getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

set counts {}
set kind ""
set unloaded 0
set loaded {}
set unparsed {}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    continue
  }
  if {$kind eq "" || ![regexp {^\S+$} $line]} {
    lappend unparsed $line
    continue
  }
  set loads [load_count $line]
  if {$loads < 0} {
    lappend unparsed $line
  } elseif {$loads == 0} {
    incr unloaded
  } else {
    lappend loaded "$line ($kind, $loads loads)"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    fail "$level.spef: report_parasitic_annotation has no count of $kind drivers"
  }
}
if {[dict size $counts] == 2 && [tcl::mathop::+ {*}[dict values $counts]] != $unloaded + [llength $loaded]} {
  fail "$level.spef: report_parasitic_annotation counts [dict values $counts] drivers, lists [expr {$unloaded + [llength $loaded]}]"
}
if {[llength $loaded]} {
  fail "$level.spef: [llength $loaded] drivers with loads but no parasitics, first [lindex $loaded 0]"
}
if {[llength $unparsed]} {
  fail "$level.spef: [llength $unparsed] report lines not understood, first '[lindex $unparsed 0]'"
}
if {[dict size $counts] == 2 && ![llength $loaded] && ![llength $unparsed]} {
  ok "$level.spef: every driver with a load annotated ([llength [get_nets *]] nets, $unloaded drivers without a load)"
}

puts "done"
exit [expr {$failures > 0}]
