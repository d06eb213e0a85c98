# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "hpe_top.sdc: unknown mode $mode"
}

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# CASE ANALYSIS
# scan_en is held in each mode: 0 for functional capture, 1 for scan shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_axi_*]

# The partition views carry no slew limit on their pins, so the kit's own
# limit is set on the whole design. Without it the broadcast nets reached the
# partitions unbuffered, with a slew of 2.5 ns at global route.
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories with only a typical view get 10%. At the top they exist only when
# the partitions are read flat, so the derate is applied where they are found.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Scan shift gives every port 30% of the period of its clock.
set shift_share 0.3
set stream_budget [expr {$mode eq "shift" ? $shift_share * $core_period : 400}]
set axi_budget [expr {$mode eq "shift" ? $shift_share * $core_period : 500}]
set apb_budget [expr {$mode eq "shift" ? $shift_share * $apb_period : 4500}]

set stream_in [get_ports -filter "direction == input" s_axis_*]
set stream_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_clock -min 0 $stream_in
set_input_delay {*}$core_clock -max $stream_budget $stream_in
set_output_delay {*}$core_clock -min 0 $stream_out
set_output_delay {*}$core_clock -max $stream_budget $stream_out

set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_clock -min 0 $axi_in
set_input_delay {*}$core_clock -max $axi_budget $axi_in
set_output_delay {*}$core_clock -min 0 $axi_out
set_output_delay {*}$core_clock -max $axi_budget $axi_out

# The highest scan bit is the chain on pclk, every other chain shifts on clk.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {$shift_share * $core_period}]
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out

# APB CLOCK INTERFACES
set apb_clock [at_mean_arrival pclk]

set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" {apb_* irq}]
set_input_delay {*}$apb_clock -min 0 $apb_in
set_input_delay {*}$apb_clock -max $apb_budget $apb_in
set_output_delay {*}$apb_clock -min 0 $apb_out
set_output_delay {*}$apb_clock -max $apb_budget $apb_out

set apb_scan_budget [expr {$shift_share * $apb_period}]
set_input_delay {*}$apb_clock -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_clock -min 0 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports "scan_out\[$apb_chain\]"]

# RESETS
# rst_n and presetn reach only the asynchronous pins of reset synchronisers, whose
# second stage removes metastability on release. The bound keeps the assertion
# within half a core cycle, and hold does not apply to an asynchronous input.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# Every path from pclk to clk ends on the first stage of a two-flop synchroniser
# (request toggle) or on data that the APB side holds while the request is open.
# A bound of one core cycle keeps the held data ahead of the synchronised toggle,
# and hold is not checked because the clocks are asynchronous.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Paths from clk to pclk end on synchronisers (acknowledge toggle, interrupt)
# or on read data held until the acknowledge is seen. The same
# bound applies, and hold is not checked for the same reason.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
