# Queries by name, each held to the plan's count

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc expect_count {what found expected} {
    if {$found != $expected} {
        error "query of $what found $found, the plan has $expected"
    }
}

# Instances whose plain name matches a pattern
proc find_insts {what pattern expected} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    expect_count $what [llength $found] $expected
    return $found
}

# Cells of each unit, by the first part of their path; the empty name counts the cells of the
# partition's own level
proc check_units {} {
    global block plan_units
    set counts {}
    foreach inst [$block getInsts] {
        set path [split [plain_name $inst] .]
        dict incr counts [expr {[llength $path] > 1 ? [lindex $path 0] : ""}]
    }
    dict for {unit expected} $plan_units {
        set found [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
        expect_count "cells of unit [expr {$unit eq "" ? "(partition level)" : $unit}]" $found $expected
    }
    return $counts
}

# Ports by base name, bits counted
proc port_bits {} {
    global block
    set bits {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
        set base [$bterm getName]
        regexp {^(\w+)\[\d+\]$} $base -> base
        dict lappend bits $base $bterm
    }
    return $bits
}
