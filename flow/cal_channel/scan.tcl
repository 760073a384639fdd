# Scan chains of the partition, stitched by location

# A list cut into parts of equal count, in order
proc equal_parts {items count} {
    set parts {}
    set size [expr {double([llength $items]) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $items [expr {int(round($part * $size))}] [expr {int(round(($part + 1) * $size)) - 1}]]
    }
    return $parts
}

# The scan ports stand together at the top edge. The flops are cut into as many columns of
# equal count as there are chains, from the left, and each column into lanes of equal count.
# A chain runs down its first lane and up the next, and so on, so that with an even number of
# lanes it starts and ends at the top edge. The partition has no reset synchronizer, so no
# chain can end on one's first stage.
proc stitch_scan_columns {} {
    global block scan_chain_limit scan_chain_count scan_lanes synchronizer_first_stage summary dbu plan_flops

    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        if {[string match $synchronizer_first_stage [plain_name $inst]]} {
            error "[plain_name $inst] is a synchronizer's first stage, which no chain of the partition may hold"
        }
        set domain [clock_domain $inst]
        if {$domain ne "clk"} {
            error "[plain_name $inst] is clocked from $domain, not from clk"
        }
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
    }
    expect_count "scan flops to stitch" [llength $flops] $plan_flops
    set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
    expect_count "scan input ports" $ports $scan_chain_count
    if {[llength $flops] > $scan_chain_count * $scan_chain_limit} {
        error "[llength $flops] flops need more than $scan_chain_count chains of at most $scan_chain_limit"
    }

    set index 0
    foreach column [equal_parts [lsort -real -index 0 $flops] $scan_chain_count] {
        set chain {}
        set lane 0
        foreach members [equal_parts [lsort -real -index 0 $column] $scan_lanes] {
            set order [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
            foreach unit [lsort -real $order -index 1 $members] {
                lappend chain [lindex $unit 2]
            }
            incr lane
        }
        if {[llength $chain] > $scan_chain_limit} {
            error "scan chain $index holds [llength $chain] flops, over the limit of $scan_chain_limit"
        }
        connect_chain $index $chain
        puts $summary [format "scan_chain %d clk %d" $index [llength $chain]]
        incr index
    }
    puts $summary "scan_chains $index"
    puts $summary "scan_flops [llength $flops]"
}
