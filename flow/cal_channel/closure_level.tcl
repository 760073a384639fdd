# Closure steps of the partition

source [file dirname [info script]]/queries.tcl
source [file dirname [info script]]/clock_leaves.tcl

proc closure_check_taps {taps} {
    global h_tree_axes plan_flops
    expect_count "taps of the H-tree" [dict size $taps] [expr {1 << [llength $h_tree_axes]}]
    expect_count "flops below the taps" [llength [concat {*}[dict values $taps]]] $plan_flops
}

# Leaves of the routed tree
# The leaves were balanced on estimated wires at the clock-tree stage. On the extracted wires
# some come out a step or more early again, and get their buffer here.
proc closure_balance_tree {taps tree_late} {
    global level_lines
    foreach line [balance_leaves [concat {*}[dict values $taps]] $tree_late closure_leaf] {
        puts "closure: leaves $line"
        lappend level_lines "leaf_balance $line"
    }
}

# The port buffers stand fixed at their pins, side by side, so a larger one could not be
# legalized.
proc closure_may_resize {cell} {
    expr {[[sta::sta_to_db_inst $cell] getPlacementStatus] ne "FIRM"}
}
