# Clock latency inside the partition, from its slow timing view

# Latency of the partition from its clock pin to its earliest and its latest register, as
# the slow view gives it in the rising clock tree paths of clk, at the slew that the pin sees.
# Without a view the settings' figure stands in for both.
proc table_at {index values slew} {
    if {[llength $index] != [llength $values]} {
        error "a clock tree path of [llength $values] values on an index of [llength $index]"
    }
    if {$slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index $i-1]
        set x1 [lindex $index $i]
        if {$slew <= $x1} {
            set y0 [lindex $values $i-1]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

proc channel_latency {slew} {
    global channel_libs channel_latency_plan
    if {![dict exists $channel_libs slow]} {
        return [list $channel_latency_plan $channel_latency_plan plan]
    }
    set handle [open [dict get $channel_libs slow]]
    set text [read $handle]
    close $handle
    set latency {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
            {timing_type\s*:\s*"?KIND_clock_tree_path"?\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\("([^"]*)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "the slow view [dict get $channel_libs slow] has no rising $kind clock tree path"
        }
        set pattern [string map [list TEMPLATE $template] \
            {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\("([^"]*)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "the slow view has no index of $template"
        }
        dict set latency $kind [table_at [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,] \
            $slew]
    }
    return [list [dict get $latency min] [dict get $latency max] view]
}

