set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# LIBRARIES AND DATABASE
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PART_DB)

# PARASITICS
# The SPEF is read ahead of the SDC. Read after it, the output ports' nets lost
# their wires (1.82 against 5.38 fF at flush_done), and every clock-to-output
# arc of the views of part-final-7 came out 12.0 to 16.8 ps early.
source $::env(PLATFORM_DIR)/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {[info exists ::env(PART_SPEF)] && [file exists $::env(PART_SPEF)]} {
  read_spef $::env(PART_SPEF)
} elseif {$placed} {
  estimate_parasitics -placement
}

# CONSTRAINTS WITHOUT DRIVERS
# The SDC is read without set_driving_cell, because write_timing_model would
# otherwise count the driver of the clock port into every arc of the view.
set stream [open $::env(PART_SDC)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    continue
  }
  lappend kept $line
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
eval [join $kept "\n"]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TIMING VIEW
# The insertion delay of the tree stays in the view, the source latency does not.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hpe_part_$corner -cell_name hpe_part $views/hpe_part_$corner.lib
puts "views: $corner view from [file tail $::env(PART_DB)], placed $placed, tree $::clock_tree_built"

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hpe_part.lef
  write_verilog $views/hpe_part.v
}
