# Nets that cross between the columns
#
# A column runs from the middle of one gap between partitions to the middle of the next, the
# first from the die's left edge, the last to its right edge. A pin lies in the column of its
# place. Before placement, a cell of a channel's own unit (g_channel[k]) counts in column k and
# other cells of the band count nowhere, so the count at the floorplan is a floor that the
# placed count can only raise. A net crosses a boundary where its pins lie on both sides. Of
# these, the nets on a partition pin are the ones that a route over the partitions could
# shorten.

proc column_of {x} {
    global channel_x channel_pitch channel_count column_gap dbu
    set column 0
    for {set boundary 1} {$boundary < $channel_count} {incr boundary} {
        if {$x >= ($channel_x + $boundary * $channel_pitch - $column_gap / 2.0) * $dbu} {
            set column $boundary
        }
    }
    return $column
}

proc report_crossing_nets {stage} {
    global block summary stage_dir channel_count
    file mkdir $stage_dir/reports
    set report [open $stage_dir/reports/crossing_nets.txt w]
    set crossing 0
    set boundaries [lrepeat [expr {$channel_count - 1}] 0]
    set partition_nets 0
    set partition_crossing 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set columns {}
        set on_partition 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::channel_master} {
                set on_partition 1
            }
            if {[$inst isPlaced]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [$inst getLocation] x y
                }
                dict set columns [column_of $x] 1
            } elseif {[regexp {g_channel\\?\[([0-9]+)\\?\]} [$inst getName] -> channel]} {
                dict set columns $channel 1
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                dict set columns [column_of $x] 1
            }
        }
        incr partition_nets $on_partition
        if {[dict size $columns] < 2} continue
        incr crossing
        incr partition_crossing $on_partition
        set low [tcl::mathfunc::min {*}[dict keys $columns]]
        set high [tcl::mathfunc::max {*}[dict keys $columns]]
        for {set boundary $low} {$boundary < $high} {incr boundary} {
            lset boundaries $boundary [expr {[lindex $boundaries $boundary] + 1}]
        }
        puts $report [format "%-60s columns %s" [$net getName] [lsort -integer [dict keys $columns]]]
    }
    close $report
    if {!$partition_nets} {
        error "no net reaches a partition"
    }
    puts $summary "crossing_nets $stage $crossing boundaries [join $boundaries { }] partition_nets $partition_nets\
        partition_crossing $partition_crossing"
}
