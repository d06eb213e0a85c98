read_verilog -lib rtl/hpe_clock_gate.v
read_verilog rtl/hpe_line_node.v
read_verilog tests/cases/mutant_line_node/hpe_line_node_mutant.v
chparam -set CHAIN 1 hpe_line_node
chparam -set CHAIN 1 -set FLIP_ACTIVE 1 hpe_line_node_mutant
proc; opt_clean
rename hpe_line_node gold
rename hpe_line_node_mutant gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status -assert
