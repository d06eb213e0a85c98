# EARLY LAUNCH
# A register that launches failing setup paths at SS, and whose own inputs
# have setup slack to spare, is clocked earlier by moving its clock pin up its
# chain of clock buffers, to the earliest net whose latency leaves its inputs
# the margin. In top-final-6, 124 of the 164 endpoints that missed setup at SS
# were the AXI write entries launched by u_node_col1.head_q[1] and head_q[0]
# (-147.3 ps): the select fans out to both entries through a chain of seven
# buffers along the spine, and head_q was clocked 94 ps after the entries.
# Few registers are moved (at most max_moves, worst first), since moving
# hundreds at once loaded single clock nets with long wires (top-balance-3).
# Returns the number of registers moved.
proc early_launch {parasitics margin min_shift max_moves stage} {
  set block [ord::get_db_block]
  set needs [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    set db_inst [sta::sta_to_db_inst [$start instance]]
    if {[$db_inst findITerm CLK] eq "NULL" || [string match ICG* [[$db_inst getMaster] getName]]} continue
    if {[[$db_inst getMaster] getType] ne "CORE"} continue
    set inst [$db_inst getName]
    set need [expr {-[sta::time_sta_ui [$end slack]]}]
    if {![dict exists $needs $inst] || [dict get $needs $inst] < $need} {
      dict set needs $inst $need
    }
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $needs]
  set moves {}
  foreach {inst need} $order {
    if {[llength $moves] >= $max_moves} break
    # The register's own inputs at SS: the setup slack of its worst path.
    set spare ""
    foreach pin_name {D SI} {
      set pin [get_pins -quiet $inst/$pin_name]
      if {$pin eq ""} continue
      set paths [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
      foreach path_end $paths {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$spare eq "" || $slack < $spare} {
          set spare $slack
        }
      }
    }
    if {$spare eq ""} continue
    set shift [expr {min($need + $margin, $spare - $margin)}]
    if {$shift < $min_shift} {
      puts [format "%s: %s not moved (needs %.1f ps, its inputs have %.1f ps)" $stage $inst $need $spare]
      continue
    }
    set clock_pin [[$block findInst $inst] findITerm CLK]
    set now [dict get [pin_latencies $inst/CLK] slow]
    set best ""
    set best_latency $now
    foreach ancestor [clock_ancestors $clock_pin] {
      lassign $ancestor net latency
      if {$latency >= $now - $shift && $latency < $best_latency} {
        set best $net
        set best_latency $latency
      }
    }
    if {$best eq "" || $now - $best_latency < $min_shift} {
      puts [format "%s: %s not moved (needs %.1f ps, no clock net within %.1f ps earlier)" $stage $inst $need $shift]
      continue
    }
    puts [format "%s: %s clocked %.1f ps earlier at SS (needs %.1f ps, its inputs have %.1f ps) from [$best getName]" \
      $stage $inst [expr {$now - $best_latency}] $need $spare]
    lappend moves [list $inst $best]
  }
  find_timing_paths -path_delay max -group_path_count 1
  apply_clock_edits $parasitics {} $moves early
  return [llength $moves]
}
