# LEAF BUFFERS AMONG THEIR REGISTERS
# The tree builder leaves some leaf buffers at the branch points of their
# gated tree, tens of um from their registers, and the long leaf wire then
# puts the register clock pins over sign-off's clock slew limit. Every leaf
# buffer (clkbuf_*) more than 20 um (in x plus y) from the centre of its
# loads is moved there. A leaf drives only registers and the builder's dummy
# loads (clkload*); a buffer that drives anything else is left. The caller
# legalises. Returns how many buffers were moved.
proc move_leaf_buffers {block} {
    set dbu [$block getDbUnitsPerMicron]
    set moves 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set x_sum 0.0
        set y_sum 0.0
        set loads 0
        set leaf 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {![[$load getMaster] isSequential] && ![string match clkload* [$load getName]]} {
                set leaf 0
                break
            }
            lassign [$term getAvgXY] found x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            incr loads
        }
        if {!$leaf || $loads == 0} continue
        lassign [$inst getLocation] x y
        set x_centre [expr {round($x_sum / $loads)}]
        set y_centre [expr {round($y_sum / $loads)}]
        if {abs($x_centre - $x) + abs($y_centre - $y) <= 20 * $dbu} continue
        $inst setLocation $x_centre $y_centre
        incr moves
    }
    return $moves
}
