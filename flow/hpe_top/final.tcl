source [file join [file dirname [info script]] common.tcl]
open_stage eco 1

# DATABASE, DEF AND NETLIST
save_stage final
write_def $build/final.def
write_verilog $build/final.v

