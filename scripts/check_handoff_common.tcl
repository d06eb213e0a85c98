set failures 0

proc ok {text} {
  puts "ok $::level $text"
}

proc fail {text} {
  puts "FAIL $::level $text"
  incr ::failures
}

# Runs a reader and fails on a Tcl error or on any warning or error it logs.
# Only a Tcl error stops what depends on the reader.
proc read_clean {label script} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $script} message]
  set log [utl::teeStringEnd]
  if {$status} {
    fail "$label: [string trim $message]"
    return 0
  }
  set complaints [lsearch -all -inline -regexp [split $log "\n"] {\[(WARNING|ERROR|CRITICAL)}]
  if {[llength $complaints]} {
    fail "$label: [llength $complaints] warnings or errors, first: [string trim [lindex $complaints 0]]"
  }
  return 1
}
