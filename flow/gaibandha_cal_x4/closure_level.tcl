# Closure steps of the top level

source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/latency.tcl

# Levels on the routed tree
# The clock-tree stage balances the partitions' registers against the top's on estimated
# wires, and the routed trunks can come out apart. On the extracted parasitics, while the two
# means differ by a step or more and the same side stays later, that side loses a delay buffer
# of the level balance in front of its trunk, or else the earlier side gets one more.
proc level_means {} {
    global channel_master latency_late_derate
    set late {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq $channel_master || [string match RM_* $master]} continue
        lappend late [lindex [clock_arrivals $pin] 1]
    }
    set partition {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $channel_master" *] -filter "name == clk"] {
        lassign [channel_latency [get_property $pin slew_max_rise]] inner_min inner_max
        lappend partition [expr {[lindex [clock_arrivals $pin] 1] + $latency_late_derate * ($inner_min + $inner_max) / 2}]
    }
    return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        [expr {[tcl::mathop::+ {*}$partition] / [llength $partition]}]]
}
proc level_delay_in_front {trunk} {
    global block
    set driver [[[[$block findInst $trunk] findITerm A] getNet] getITerms]
    foreach iterm $driver {
        if {[$iterm isOutputSignal] && [string match clock_level_delay_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc closure_balance_tree {taps tree_late} {
    global block dbu balance_rounds level_balance_step level_delay_buffer clock_nets_touched level_lines
    set first_later ""
    for {set round 0} {$round < $balance_rounds} {incr round} {
        lassign [level_means] top_mean partition_mean
        lappend level_lines [format "closure_levels round %d top_mean %.3f partition_mean %.3f" $round $top_mean \
            $partition_mean]
        if {abs($top_mean - $partition_mean) < $level_balance_step} break
        if {$partition_mean > $top_mean} {
            lassign {clock_partition_trunk_0 clock_trunk_0} later earlier
        } else {
            lassign {clock_trunk_0 clock_partition_trunk_0} later earlier
        }
        if {$first_later ne "" && $later ne $first_later} break
        set first_later $later
        set delay [level_delay_in_front $later]
        if {$delay ne ""} {
            set trunk_pin [[$block findInst $later] findITerm A]
            set upstream [[$delay findITerm A] getNet]
            set removed [$trunk_pin getNet]
            set name [$delay getName]
            $trunk_pin disconnect
            [$delay findITerm A] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $removed
            $trunk_pin connect $upstream
            lappend clock_nets_touched [$upstream getName]
            lappend level_lines "closure_levels removed $name before $later"
        } else {
            set first [$block findInst $earlier]
            set upstream [[[$first findITerm A] getNet] getName]
            lassign [$first getLocation] x y
            set buffer [insert_buffer -buffer_cell $level_delay_buffer -load_pins [get_pins $earlier/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_level_delay_closure_$round -net_name clock_level_delay_closure_${round}_net]
            lappend clock_nets_touched $upstream
            lappend level_lines "closure_levels added a delay before $earlier"
        }
    }
}

# Antenna diodes at the partitions, for the cells that the hold repair added
proc closure_after_hold {} {
    global partition_antenna_line level_lines
    protect_partition_pins
    lappend level_lines $partition_antenna_line
    global_connect
}
