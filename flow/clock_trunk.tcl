# Core clock trunk

# A net's height is one more than the highest of the nets that its clock
# buffers and clock gates drive, and 0 when it drives none. The trunk runs
# from the pad down to the level above the leaf buffers, so it is every net
# of height 2 or more, and the nets that feed only leaf buffers are left out.
proc clock_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]]
}

proc clock_tree_outputs {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_tree_cell [$iterm getInst]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
        }
    }
    return $outputs
}

proc clock_tree_height {net} {
    global clock_tree_heights
    set name [$net getName]
    if {![info exists clock_tree_heights($name)]} {
        set highest -1
        foreach output [clock_tree_outputs $net] {
            set highest [expr {max($highest, [clock_tree_height $output])}]
        }
        set clock_tree_heights($name) [expr {$highest + 1}]
    }
    return $clock_tree_heights($name)
}

proc core_clock_trunk {} {
    global clock_tree_heights
    array unset clock_tree_heights
    set block [ord::get_db_block]
    set trunk {}
    set queue [list [[[$block findInst pad_core_clk] findITerm p2c] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[clock_tree_height $net] >= 2} {
            lappend trunk $net
            lappend queue {*}[clock_tree_outputs $net]
        }
    }
    return $trunk
}
