# NETS KEPT FROM HOLD REPAIR
# The hold repair at global route loads the fast corner alone, and in
# top-final-4 and top-ghold-4 to -6 it put delay cells on paths that fail
# setup at SS. Its setup test cannot see the slow corner, so the global route
# stage writes the nets of the slow corner's worst paths (up to ten an
# endpoint) that come within a margin of failing, and the hold stage keeps
# them untouched.
#
# In top-ghold-6 the list was read on the global route's parasitics alone,
# within 60 ps, and missed the worst path of the placement estimates
# (m_axi_awready into the AXI lane select, -52.5 ps there), which then took
# an HB3 cell of 90.9 ps at SS. The list is therefore the union over every
# source of parasitics that the caller gives (each a command that sets
# them), and the margin must be more than one delay cell at SS.

proc setup_path_nets {margin} {
  set nets [dict create]
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 10 -sort_by_slack]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        set net [get_nets -quiet [get_full_name $pin]]
      } else {
        set net [$pin net]
      }
      if {$net eq "" || $net eq "NULL"} {
        error "setup_nets: no net at [get_full_name $pin] on a setup path"
      }
      dict set nets [get_full_name $net] 1
    }
  }
  return [list $nets [llength $paths]]
}

proc write_setup_nets {file margin sources} {
  set nets [dict create]
  set counts {}
  foreach source $sources {
    uplevel #0 $source
    lassign [setup_path_nets $margin] found count
    set nets [dict merge $nets $found]
    lappend counts "$count paths and [dict size $found] nets on {$source}"
  }
  set stream [open $file w]
  puts $stream "# nets of the slow corner's paths within $margin ps of failing setup: [join $counts {; }]; written by flow/hpe_top/setup_nets.tcl"
  puts $stream [join [lsort [dict keys $nets]] "\n"]
  close $stream
  puts "setup_nets: [dict size $nets] nets within $margin ps of failing setup at SS ([join $counts {; }])"
}
