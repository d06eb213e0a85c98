set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# LIBRARIES, DATABASE AND PARASITICS
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The SPEF is read ahead of the SDC. Read after the SDC, the nets at the
# output ports lost their wires (1.82 fF in place of 5.38 fF at flush_done of
# part-final-7), and every clock-to-output arc came out 15 ps early.
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS WITHOUT DRIVERS
# Every set_driving_cell is left out. write_timing_model would count the clock
# port's driver into every arc (25 ps), and a data input's driver into its
# setup and hold, while the chip times its own drivers into our pins.
set stream [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "$::env(HANDOFF_SDC) has no set_driving_cell to leave out"
}
set stripped [file rootname $out]_without_drivers.sdc
set stream [open $stripped w]
puts $stream [join $kept "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]

# TIMING MODEL
# The insertion delay of the tree stays in the view, the source latency does not.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out

# OUTLINE AREA AND SUPPLY PINS
# The model's area is that of its cells. Integration places the block by its
# outline, so the area becomes the outline's, as in the LEF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set stream [open $out]
set text [read $stream]
close $stream
if {[regsub {(\n\s*cell \("?[^)"]+"?\) \{\s*\n\s*area\s*:)[ \t]*[0-9.eE+-]+[ \t]*;?} $text "\\1 $outline ;" text] != 1} {
  error "no cell area in $out"
}

# The supply ports come out as plain inputs, which a netlist with supply
# connections would time as signals. They are written as pg_pin groups.
if {![regexp {\n(\s*)(nom_voltage\s*:\s*([0-9.]+)\s*;\n)} $text -> voltage_indent voltage_line voltage]} {
  error "no nom_voltage in $out"
}
set maps {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set start [string first "pin(\"$name\") \{" $text]
  set end [string first "\}" $text $start]
  if {$start < 0 || ![regexp {^pin\("[^"]+"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}$} \
      [string range $text $start $end]]} {
    error "no plain supply pin $name in $out"
  }
  set indent [string range $text [expr {[string last "\n" $text $start] + 1}] [expr {$start - 1}]]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set text [string replace $text $start $end \
    "pg_pin(\"$name\") \{\n$indent  voltage_name : $name;\n$indent  pg_type : $pg_type;\n$indent\}"]
  lappend maps "voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
if {$maps eq ""} {
  error "$design has no supply port"
}
set at [expr {[string first $voltage_line $text] + [string length $voltage_line]}]
set text "[string range $text 0 [expr {$at - 1}]]$voltage_indent[join $maps "\n$voltage_indent"]\n[string range $text $at end]"

set stream [open $out w]
puts -nonewline $stream $text
close $stream
puts "handoff: $design $corner Liberty, area $outline um2, $dropped set_driving_cell left out"
