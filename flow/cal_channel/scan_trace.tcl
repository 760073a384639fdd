# Trace of the scan chains
# Each chain is traced from its scan_in port to its scan_out port, from scan input to output
# of each flop, through the buffers and inverter pairs that the repairs put on the way. Every
# scan flop must lie on exactly one chain, and no chain may invert.
proc scan_successor {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName] -> kind]} {
                set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
                lappend nets [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $iterm $inverted]
            }
        }
    }
    return $found
}

# Chain index and length of each chain, in order
proc trace_scan_chains {} {
    global block scan_chain_count scan_chain_limit plan_flops
    set lengths {}
    set chained {}
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        while 1 {
            set next [scan_successor $net]
            if {[llength $next] != 1} {
                error "scan chain $index has [llength $next] successors after $length flops"
            }
            lassign [lindex $next 0] kind next inverted
            if {$inverted} {
                error "scan chain $index inverts after $length flops"
            }
            if {$kind eq "port"} break
            set inst [$next getInst]
            if {[dict exists $chained [$inst getName]]} {
                error "[plain_name $inst] lies on two scan chains"
            }
            dict set chained [$inst getName] $index
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        if {[$next getName] ne "scan_out\[$index\]"} {
            error "scan chain $index ends at [$next getName]"
        }
        if {$length > $scan_chain_limit} {
            error "scan chain $index holds $length flops, over the limit of $scan_chain_limit"
        }
        lappend lengths $index $length
    }
    expect_count "scan flops on the traced chains" [dict size $chained] $plan_flops
    return $lengths
}
