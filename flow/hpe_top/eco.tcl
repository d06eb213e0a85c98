source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. eco_nets.tcl]
source [file join [file dirname [info script]] setup_nets.tcl]

# ROUNDS
# The ECO on the routed top runs in two rounds, each in a session of one
# corner, as sign-off times them (a hardened view must be timed alone):
#  - setup (route to eco1, slow corner): port registers into sign-off's
#    window on the routed clock wires, then slew and setup;
#  - hold (eco1 to eco, fast corner): hold, on the extraction of eco1.
# top-final-7 read setup -224.1 ps at SS on its routed wires against -31.7 ps
# at the hold stage's global route: the line-return merge gate _39387_
# (OAI22x1) drove a spine wire of 24.0 fF and 4.4 kOhm, 287.6 ps at SS, which
# no repair before routing saw. This ECO's extraction and sign-off's give that
# net the same resistance and capacitance.
set round $::env(ECO_ROUND)
set from [dict get {setup route hold eco1} $round]
set to [dict get {setup eco1 hold eco} $round]
open_stage $from 1 $build/$from.spef
set_cell_rules
source $::env(TOP_ROUTING)
source [file join [file dirname [info script]] pin_tracks.tcl]
set block [ord::get_db_block]
set corner [lindex $corners 0]
set scene [sta::find_scene $corner]
set check [dict get {setup max hold min} $round]

proc worst {scene check} {
  list [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
}
lassign [worst $scene $check] wns tns
puts [format "eco: %s round on %s at %s, routed %s %.1f ps, %.1f ps in all, %d slew pins" \
  $round $from $corner $round $wns $tns [llength [slew_violators]]]

# Each round repairs only when its check misses within its margin. The
# margins cover the placement estimates of the new cells' nets.
set setup_margin 15
set hold_margin 8
set eco_enabled [expr {$::env(TOP_ECO) ni {0 vt hold}}]
# TOP_ECO=vt repairs setup in the setup round by swaps between LVT and SLVT
# twins alone (flow/eco_nets.tcl), which keep every wire, and routes nothing.
# The hold round then saves the top unchanged, since it has only the fast
# corner loaded and could not see what a swap back costs at SS.
set vt_swaps [expr {$::env(TOP_ECO) in {vt hold} && $round eq "setup"}]
# TOP_ECO=hold makes the same swaps, and then puts a delay cell right at
# each hold endpoint under the mend margin, in each round at its own corner
# (SS in the setup round, where setup at the endpoint is timed as it is,
# FF in the hold round, on the scaled late delays), and routes their nets.
# The hold repair at the global route reads hold before the detailed route
# and at FF alone: in top-final-11 it read +10.1 ps, the routed top -14.7
# ps at FF on this ECO's extraction, and sign-off -23.3 ps at FF and -30.5
# ps at SS. The margin covers the 8.6 ps between this ECO's reading at FF
# and sign-off's on the same wires in top-final-11.
set hold_cells [expr {$::env(TOP_ECO) eq "hold"}]
set mend_margin 20

# On top-final-9 the clock edits would have padded 454 early port
# registers with BUFx4 stages, each a new clock net in the bands, where the
# edits of top-eco-3 had already left the router with 1,405 violations.
# TOP_ECO_CLOCK=0 leaves the routed clock as it is.
set clock_edits [expr {$eco_enabled && $::env(TOP_ECO_CLOCK) ne "0"}]

# PIN NETS
# The nets from the stream and AXI pins to their buffers take no cell, so
# that each buffer stays alone under its pin (see ghold.tcl).
proc keep_pin_nets {keep} {
  foreach port [get_ports {s_axis_* m_axi_*}] {
    [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] setDoNotTouch $keep
  }
}

# SLEW DRIVERS WITHOUT A STRONGER TWIN
# 103 of top-final-7's 247 slew pins at SS were driven by OAI22x1 merge
# gates, the strongest OAI22 that repair may use, and 34 by flop outputs.
# Such a driver gets a BUFx6f beside it that takes over its net; the new
# net to the buffer is a few microns long. A buffer driver is sized to
# BUFx6f instead, and other drivers to their strongest twin (size_slew_drivers).
proc buffer_slew_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict set drivers [get_full_name $driver] [list $driver $net]
  }
  set buffered 0
  set sized 0
  foreach {name objects} $drivers {
    lassign $objects driver net
    set inst [get_cells -of_objects $driver]
    set cell_name [get_name [get_lib_cells -of_objects $inst]]
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] getType] ne "CORE" || [$db_inst isFixed]} continue
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $cell_name -> drive vt]} {
      if {$drive < 6} {
        replace_cell $inst BUFx6f_ASAP7_75t_$vt
        incr sized
      }
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net isDoNotTouch]} continue
    lassign [$db_inst getLocation] x y
    # Without names, insert_buffer stopped with a segmentation fault in
    # odb's name maker (first try of this stage).
    set tag eco_slew_[incr ::slew_buffers]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -buffer_name $tag -net_name ${tag}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr buffered
  }
  puts "eco: $buffered slew drivers buffered, $sized buffers sized to BUFx6f"
  return [expr {$buffered + $sized}]
}

# PORT REGISTERS ON THE ROUTED CLOCK
# Sign-off holds every register on a stream or AXI path to within 50 ps of
# the mean register arrival. The tree stage balances them on placement
# estimates; on top-final-7's routed clock wires 399 of 1,694 were outside
# at SS, the AXI write entry groups of the west column's gate copies
# (u_axi_write.u_entry0_gate.u_icg_col1 and u_entry1_gate.u_icg_col1) 46 to
# 66 ps late and 13 registers on clkflop_1_1 78 to 95 ps late. The decision
# is taken on one timing state of the extracted wires:
#  - a clock gate whose port registers reach past the window is moved up its
#    chain of clock buffers to the net whose arrival best brings their mean
#    to the mean of all registers;
#  - a port register outside the window and under no moved gate is moved up
#    its chain if late, or gets BUFx4 stages (28 ps each at SS) if early.
# Returns the edits as {gates registers pads}; apply 1 makes them.
proc routed_clock_edits {window apply} {
  set block [ord::get_db_block]
  set arrivals [register_arrivals slow]
  set target [mean [dict values $arrivals]]
  set offsets {}
  foreach name [port_registers] {
    if {[dict exists $arrivals $name]} {
      dict set offsets $name [expr {[dict get $arrivals $name] - $target}]
    }
  }
  set gate_moves {}
  set covered {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set times {}
    set members {}
    foreach sink [downstream $gated] {
      if {[dict exists $offsets $sink]} {
        lappend times [dict get $offsets $sink]
        lappend members $sink
      }
    }
    if {$times eq "" || [tcl::mathfunc::max {*}$times] <= $window} continue
    set shift [mean $times]
    set wanted [expr {[pin_latency [$inst getName]/CLK] - $shift}]
    set best ""
    set best_error $shift
    foreach ancestor [clock_ancestors [$inst findITerm CLK]] {
      lassign $ancestor net latency
      if {abs($latency - $wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($latency - $wanted)}]
      }
    }
    if {$best eq ""} continue
    lappend gate_moves [list [$inst getName] $best]
    foreach member $members {
      dict set covered $member 1
    }
    puts [format "eco: gate %s, %d port registers %+.1f to %+.1f ps, moved up to %s (%.1f ps off)" \
      [$inst getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [$best getName] $best_error]
  }
  set register_moves {}
  set pads {}
  dict for {name offset} $offsets {
    if {[dict exists $covered $name] || abs($offset) <= $window} continue
    if {$offset > 0} {
      set wanted [expr {[pin_latency $name/CLK] - $offset}]
      set best ""
      set best_error $offset
      foreach ancestor [clock_ancestors [[$block findInst $name] findITerm CLK]] {
        lassign $ancestor net latency
        if {abs($latency - $wanted) < $best_error} {
          set best $net
          set best_error [expr {abs($latency - $wanted)}]
        }
      }
      if {$best ne ""} {
        lappend register_moves [list $name $best]
      }
    } else {
      set stages [expr {int(floor(-$offset / 28.0 + 0.5))}]
      if {$stages > 0} {
        lappend pads [list $name $stages]
      }
    }
  }
  set outside 0
  dict for {name offset} $offsets {
    if {abs($offset) > $window} {
      incr outside
    }
  }
  puts [format "eco: mean register arrival %.1f ps at SS, %d of %d port registers outside %.0f ps; %d gates and %d registers moved up, %d registers padded" \
    $target $outside [dict size $offsets] $window \
    [llength $gate_moves] [llength $register_moves] [llength $pads]]
  if {$apply} {
    foreach move [concat $gate_moves $register_moves] {
      lassign $move name net
      set inst [$block findInst $name]
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    set count 0
    foreach pad $pads {
      lassign $pad name stages
      for {set stage 0} {$stage < $stages} {incr stage} {
        set clock_pin [get_pins $name/CLK]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] \
          -load_pins $clock_pin -buffer_name ecoclk_${count}_buf -net_name ecoclk_${count}
        incr count
      }
    }
  }
  return [concat $gate_moves $register_moves $pads]
}

# NETS AT ROUTER MARKERS
# The detailed route of the setup round stopped improving after its fifth
# pass (trial of the setup round alone: 6,993 violations after the first
# pass, 1,117 from the sixth to the tenth, shorts between nets that it had
# moved). The hold round therefore takes the wires off every signal net at
# a marker of the round before and routes them again with its own changes,
# as the partition's ECO does.
# A round's own report is removed first, so that the next round never reads
# one left by an earlier run (the hold round of top-final-8, with TOP_ECO=0,
# counted 715 nets from the report of an ECO try before it).
file delete $build/reports/${to}_drc.rpt
set marker_nets {}
set marker_file $build/reports/${from}_drc.rpt
if {$round eq "hold" && [file exists $marker_file]} {
  set stream [open $marker_file]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set marker_nets [$net getName] 1
    }
  }
  close $stream
}
puts "eco: [dict size $marker_nets] signal nets at router markers of $from"

set repair 0
if {$vt_swaps} {
  set old_pins [net_pins]
  set old_cells [cell_states]
  # One thread, as in the partition's ECO; the route after TOP_ECO=hold's
  # delay cells gets the session's threads back.
  set threads [thread_count]
  set_thread_count 1
  set slew_swaps [swap_vt_slew]
  set setup_swaps [swap_vt_setup $setup_margin 4000]
  # A path that starts at a partition's output runs back through the
  # partition's clock pin into the top's tree, where the walk for drivers
  # may not stop at a register's clock pin. Every swapped cell that drives
  # a clock net goes back to its LVT cell.
  set clock_swaps 0
  foreach name [dict keys [dict merge $slew_swaps $setup_swaps]] {
    # The timer's name of a register holds its bus index unescaped, and the
    # database's escaped, so the cell is found through the timer.
    set inst [sta::sta_to_db_inst [cell_by_name $name]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        replace_cell [cell_by_name $name] [lindex [dict get $old_cells [$inst getName]] 0]
        incr clock_swaps
        break
      }
    }
  }
  puts "eco: $clock_swaps swapped cells on clock nets taken back"
  set vt_changed [vt_swap_changes $old_pins $old_cells]
  puts "eco: Vt swaps, [dict size $slew_swaps] slew drivers, [dict size $setup_swaps] on setup paths, $vt_changed cells changed"
  set_thread_count $threads
}
if {$hold_cells} {
  lassign [worst $scene min] hold_wns hold_tns
  puts [format "eco: hold at %s %.1f ps, %.1f ps in all" $corner $hold_wns $hold_tns]
  set repair [expr {$hold_wns < $mend_margin || [dict size $marker_nets] > 0}]
} elseif {!$eco_enabled} {
  puts "eco: TOP_ECO=$::env(TOP_ECO), no repair or rerouting"
} elseif {$round eq "setup"} {
  set repair [expr {$wns < $setup_margin || [llength [slew_violators]] > 0
    || ($clock_edits && [llength [routed_clock_edits 50.0 0]] > 0)}]
} else {
  set repair [expr {$wns < $hold_margin || [dict size $marker_nets] > 0}]
}
set ::slew_buffers 0
set changed 0
set rerouted 0
set markers 0
if {$repair} {
  set old_pins [net_pins]
  set old_cells [cell_states]
  remove_fillers
  # CLOCK EDITS
  # Made on the extracted wires alone: after placement estimates the first
  # BUFx4 stage stopped with EST-0104 (first try of the edits, then in a
  # round of their own).
  if {$round eq "setup" && $clock_edits} {
    routed_clock_edits 50.0 1
  }
  # The nets of new cells get placement estimates, every other net keeps its
  # extracted wires (as in ghold.tcl). With the SPEF alone, a net split by a
  # new buffer kept its whole wire on the driver's side (560 ps of slew at
  # the input of a slew buffer, second try of this stage). The clock nets
  # that the edits changed get the estimates too.
  estimate_parasitics -placement
  read_spef $build/$from.spef
  keep_pin_nets 1
  # FIRM CELLS
  # The port buffers and the stream and AXI registers sit firm in their
  # bands, packed side by side. The repair sized up four stream registers
  # in place, and the legaliser, which moves no firm cell, failed on their
  # overlaps (DPL-0033, setup round, first and second tries). Firm cells
  # are therefore dont_touch during the repairs.
  # They are set so after the clock edits, since a dont_touch register took
  # no BUFx4 stage in front of its clock pin (RSZ-3017).
  # Delay cells at hold endpoints resize nothing, and a dont_touch register
  # would take no cell at its data pin, so they leave firm cells free.
  set firm [lmap inst [$block getInsts] {
    if {$hold_cells || [$inst getPlacementStatus] ne "FIRM" || [$inst isDoNotTouch]} continue
    set inst
  }]
  foreach inst $firm {
    $inst setDoNotTouch 1
  }
  puts "eco: [llength $firm] firm cells kept from the repair"
  if {$hold_cells} {
    # DELAY CELLS AT HOLD ENDPOINTS
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
    if {$round eq "setup"} {
      lassign [mend_hold_endpoints $scene $mend_margin $setup_margin eco_hold_ss] mended hold_left
    } else {
      set_timing_derate -late -data -cell_delay 1.89
      set_timing_derate -late -data -net_delay 1.89
      lassign [mend_hold_endpoints $scene $mend_margin 0 eco_hold_ff] mended hold_left
      set_timing_derate -late -data -cell_delay 1.05
      set_timing_derate -late -data -net_delay 1.05
    }
    set_cell_rules
    lassign [worst $scene min] hold_wns hold_tns
    puts [format "eco: %d delay cells at hold endpoints, %d endpoints left under %d ps; hold at %s %.1f ps (new wires estimated)" \
      $mended $hold_left $mend_margin $corner $hold_wns]
  } elseif {$round eq "setup"} {
    # SLEW, THEN SETUP
    buffer_slew_drivers
    puts "eco: [size_slew_drivers] slew drivers sized"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 2
    lassign [worst $scene max] repaired_wns repaired_tns
    puts [format "eco: setup after repair %.1f ps, %.1f ps in all (new nets on placement estimates)" $repaired_wns $repaired_tns]
    buffer_slew_drivers
    puts "eco: [size_slew_drivers] slew drivers sized after the timing repair"
    # The hold round cannot see this corner, so it keeps the nets of its
    # near-critical paths, as the hold stage at the global route does.
    write_setup_nets $build/eco1_setup_nets.txt 60 {{set parasitics extracted}}
  } else {
    # HOLD
    # The late delays of data cells and nets are scaled by 1.89 (slow to
    # fast, with the SDC's 1.05), as in ghold.tcl, and the nets of the slow
    # corner's paths within 60 ps of failing (written by the setup round)
    # take no delay cell.
    set stream [open $build/eco1_setup_nets.txt]
    set setup_nets {}
    foreach line [split [read $stream] "\n"] {
      if {$line eq "" || [string match "#*" $line]} continue
      set net [get_nets -quiet $line]
      if {[llength $net] != 1} {
        error "eco: setup net $line of the setup round not found"
      }
      lappend setup_nets $net
    }
    close $stream
    if {[llength $setup_nets] > 0} {
      set_dont_touch $setup_nets
    }
    puts "eco: [llength $setup_nets] nets of near-critical setup paths at SS kept from the repair"
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
    set_timing_derate -late -data -cell_delay 1.89
    set_timing_derate -late -data -net_delay 1.89
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 2
    if {[llength $setup_nets] > 0} {
      unset_dont_touch $setup_nets
    }
    set left [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$left < $hold_margin} {
      puts [format "eco: hold after the first pass %.1f ps, second pass with no net kept" $left]
      repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 2
    }
    set late 0
    foreach inst [$block getInsts] {
      if {[dict exists $old_cells [$inst getName]]} continue
      set output [get_pins -quiet [$inst getName]/Y]
      if {$output eq ""} continue
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < 0} {
        incr late
      }
    }
    puts "eco: $late new cells fail setup with scaled late delays"
    set_timing_derate -late -data -cell_delay 1.05
    set_timing_derate -late -data -net_delay 1.05
    set_cell_rules
  }
  keep_pin_nets 0
  foreach inst $firm {
    $inst setDoNotTouch 0
  }

  # A new cell beside a port register in the stream or AXI bands failed the
  # legaliser's overlap check with the unchanged cells locked (DPL-0033,
  # setup round, first try), so the legaliser then runs with every placed
  # cell free, as in ghold.tcl; a cell it moves loses its wires below.
  set movable [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set inst
  }]
  if {[catch {legalise_changed $old_cells} changed]} {
    puts "eco: legalisation with the unchanged cells locked failed ($changed), so every placed cell may move"
    foreach inst $movable {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    set changed [llength [lmap {name state} [cell_states] {
      if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq $state} continue
      set name
    }]]
  }
  check_placement -verbose
  global_connect

  # REROUTE
  # The global route of a routed top routes only the nets without wires, so
  # it runs after the changed nets have lost theirs, and gives the detailed
  # route their guides. The incremental global route (global_route
  # -start_incremental ahead of the repair, as in the partition's ECO)
  # stopped the placement estimates with EST-0104 (first try of this
  # stage) and the repair with GRT-0703 (third try), and started after the
  # repair it routed nothing: the detailed route of 218 such nets read
  # 4,726 violations after its first round (fourth try).
  set rerouted [destroy_changed_wires $old_pins $old_cells $marker_nets]
  puts "eco: $changed cells new or changed, $rerouted nets to route again"
  set_m7_pitch 0.068
  global_route -allow_congestion -congestion_iterations 15 -verbose \
    -congestion_report_file $build/reports/${to}_congestion.rpt
  set_m7_pitch real

  # DETAILED ROUTE
  # As in the route stage, M8 stays out. The router stops after 10 rounds,
  # since each round checks the whole top. A pin left without access
  # (DRT-1231) gets its cell's nets routed again (route_eco).
  set_routing_layers -signal M2-M7 -clock M4-M7
  block_free_m7_tracks
  set attempts [route_eco 5 -output_drc $build/reports/${to}_drc.rpt -droute_end_iter 10 -verbose 1]
  unblock_free_m7_tracks
  puts "eco: detailed route ended in attempt $attempts"
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    error "eco: nets without wires after the detailed route: [lmap net $unrouted {$net getName}]"
  }

  # FILL
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  set stream [open $build/reports/${to}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
} elseif {$round eq "setup" && $eco_enabled} {
  write_setup_nets $build/eco1_setup_nets.txt 60 {{set parasitics extracted}}
}

save_stage $to
lassign [worst $scene $check] after_wns after_tns
puts [format "eco: %s after the round %.1f ps, %.1f ps in all (new wires estimated), %d slew pins" \
  $round $after_wns $after_tns [llength [slew_violators]]]
puts "eco: $changed cells new or changed, $rerouted nets routed again, $markers router violations"
