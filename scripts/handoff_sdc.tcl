suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# As at sign-off, the SPEF is read first, so that the port budgets count from
# the register nearest the mean arrival of the routed tree.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_DESIGN) SDC of mode $::env(SIGNOFF_MODE), [llength [all_clocks]] clocks"
