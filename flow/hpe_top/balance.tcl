source [file join [file dirname [info script]] common.tcl]
open_stage hold 1
set_cell_rules
set_wire_rc -clock -layer M5
source $::env(TOP_ROUTING)
set_m7_pitch 0.068

# COLUMN BALANCE ON ROUTED WIRES
# The chains were set on placement estimates. They are set again on the
# global route's parasitics, in a session of its own: in top-groute-5, repair
# in the session that had moved the chains stopped with EST-0104
# (inconsistent parasitics state).
global_route -allow_congestion -congestion_iterations 15 -verbose \
  -congestion_report_file $build/reports/balance_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# GATED GROUPS AND PORT REGISTERS
# Their balances are not repeated here on the global route's parasitics. In
# top-balance-3 the port-register balance moved 314 registers up their clock
# chains at once, each onto the net of its leaf buffer's parent, and that
# net's wire then took 180.5 ps at FF (u_axi_write.entry1_q[11]): hold read
# -346.2 ps at global route, against -64.4 ps without the second balance.

set block [ord::get_db_block]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hpe_part"} continue
    set inst
  }]]
balance_columns $partitions -global_routing balance

# NO EARLY LAUNCH
# Registers are not moved up their clock chains here. In top-final-10 four
# such moves took setup at SS from -159.2 to -239.3 ps (TNS -15.9 to
# -59.8 ns) on the global route's parasitics: two of the registers went onto
# the root nets of column 2's ungated tree (clkflop_2_1_net and its first
# tree net), whose drivers then took the wire out to them, and every other
# register of that tree was clocked later. The AXI source select
# u_axi_write.source_q, on that tree, then launched 226 of the 338 paths
# that failed sign-off, and the moved reset synchroniser's output carries
# two delay cells of the hold repair.
set report [open $build/reports/balance_clock.rpt w]
puts $report [column_report $partitions]
close $report
check_placement -verbose
set_m7_pitch real
save_stage balance
