# WEAK DRIVERS OF LONG WIRES
# In top-final-7 the worst setup path at SS ran through the line-return merge
# gate _39387_ (OAI22x1, the strongest OAI22 that repair may use), which drove
# 24.0 fF and 4.4 kOhm of spine wire in 287.6 ps, with 363.8 ps of slew. The
# global route's estimate of that wire was light enough that neither design
# nor timing repair touched it, and 103 of the top's 247 slew pins at SS were
# driven by such gates. An ECO on the routed top that buffered them took
# setup at SS from -224.1 to -91.1 ps but left its detailed route with 1,117
# violations (runs/top-eco-2.rst). Here, ahead of detailed routing, every
# logic gate or flop whose net spans more than min_length microns (half the
# bounding box perimeter of its pins) gets a buffer beside it that takes over
# the net, so that the gate drives a few microns and the buffer the wire.
# Buffers, inverters, delay cells, clock gates, ties, partitions and the
# nets of ports and clocks are left alone. Returns the number of buffers.
proc buffer_long_nets {min_length buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    set clock_load 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
          set clock_load 1
        }
      }
    }
    if {$driver eq "" || $loads == 0 || $clock_load} continue
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB|ICG|TIE)} [$master getName]]} continue
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$length < $min_length} continue
    lappend found [list $net $driver $length]
  }
  set count 0
  set longest 0.0
  foreach entry $found {
    lassign $entry net driver length
    lassign [$driver getLocation] x y
    # The database keeps the escapes of a name's brackets, as the timer
    # reads them.
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "weak_drivers: net [$net getName] not found by the timer"
    }
    set tag longnet_[incr count]
    insert_buffer -buffer_cell $buffer_cell -net $sta_net \
      -buffer_name $tag -net_name ${tag}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set longest [expr {max($longest, $length)}]
  }
  puts [format "weak_drivers: %d nets of logic gates and flops over %.0f um buffered with %s (longest %.1f um)" \
    $count $min_length $buffer_cell $longest]
  return $count
}
