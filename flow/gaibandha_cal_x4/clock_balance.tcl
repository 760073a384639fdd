# Balance of the designed trees after the tree builder, at the slow corner of the functional
# mode: the taps among themselves and each SRAM's capture leaves against its A_CLK, as
# released, then the partitions' registers against the top's, and axil_clk against core_clk.

source [file dirname [info script]]/latency.tcl

# Late rising arrival at a pin, in ns
proc late_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene func_slow -digits 4 $pin
    }
    if {![regexp {\((core_clk|axil_clk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Register clock pins below a net, through buffers and clock gates
proc tree_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm D] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [get_pins [$inst getName]/CLK]
            } elseif {[$master findMTerm GCLK] ne "NULL"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[$master findMTerm X] ne "NULL"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# A delay buffer in front of an input pin, placed at the pin's cell
proc delay_in_front {iterm master name} {
    global dbu
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
    return $buffer
}

# Taps, as released
set tap_sinks {}
foreach net $tap_nets {
    dict set tap_sinks [$net getName] [tree_sinks $net]
}
set latest ""
for {set round 0} {$round < $balance_rounds} {incr round} {
    set means {}
    dict for {name pins} $tap_sinks {
        dict set means $name [mean_arrival $pins]
    }
    if {$latest eq ""} {
        set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set added 0
    dict for {name mean} $means {
        if {$latest - $mean < $tap_balance_step} continue
        set driver [lindex [lmap iterm [[$block findNet $name] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        delay_in_front [[$driver getInst] findITerm A] $tap_delay_buffer clock_balance_${round}_[incr added]
    }
    puts $summary [format "clock_balance round %d aim %.3f latest %.3f earliest %.3f buffers %d" $round $latest \
        [tcl::mathfunc::max {*}[dict values $means]] [tcl::mathfunc::min {*}[dict values $means]] $added]
    if {!$added} break
}

# SRAM clock lead, as released
foreach subtree $sram_subtrees {
    lassign $subtree macro root macro_buffer leaves
    set clock_pin [get_pins [$macro getName]/A_CLK]
    foreach leaf $leaves {
        set flops [lmap iterm [[[$leaf findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        for {set step 0} {$step < $balance_rounds} {incr step} {
            set lead [expr {[mean_arrival [lmap iterm $flops {get_pins [[$iterm getInst] getName]/CLK}]] - [late_arrival $clock_pin]}]
            if {$lead >= $sram_clock_lead - $sram_lead_tolerance} break
            set pins [lmap iterm $flops {get_pins [[$iterm getInst] getName]/CLK}]
            lassign [$leaf getLocation] x y
            insert_buffer -buffer_cell $sram_delay_buffer -load_pins $pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name [$leaf getName]_delay_$step -net_name [$leaf getName]_delay_${step}_net
        }
        puts $summary [format "sram_clock_lead %s %s %.3f" [$macro getName] [$leaf getName] $lead]
    }
}

# Partitions against the top's registers
# The partitions' registers arrive at their clock pin plus the partition's latency, whose mean
# is taken between its earliest and its latest register with the late derate of the
# constraints, as the top's registers are timed. The side that is earlier by a step or more
# gets a delay buffer in front of its first trunk buffer at the corner, round by round, until
# it is no longer.
set top_pins [lsort -unique [concat {*}[dict values $tap_sinks] [lmap pin $capture_clock_pins {
    get_pins [[$pin getInst] getName]/CLK}]]]
set partition_clock_pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set pin_slew [tcl::mathfunc::max {*}[lmap pin $partition_clock_pins {get_property $pin slew_max_rise}]]
lassign [channel_latency $pin_slew] latency_min latency_max latency_source
set latency [expr {$latency_late_derate * ($latency_min + $latency_max) / 2}]
puts $summary [format "channel_latency min %.3f max %.3f at slew %.3f from %s, derated mean %.3f" $latency_min \
    $latency_max $pin_slew $latency_source $latency]
set earlier ""
for {set step 0} {$step < 4 * $balance_rounds} {incr step} {
    set top_mean [mean_arrival $top_pins]
    set pin_mean [mean_arrival $partition_clock_pins]
    set partition_mean [expr {$pin_mean + $latency}]
    if {abs($top_mean - $partition_mean) < $level_balance_step} break
    set side [expr {$top_mean > $partition_mean ? "partitions" : "top"}]
    if {$earlier ne "" && $side ne $earlier} break
    set earlier $side
    set first [lindex [expr {$side eq "partitions" ? $partition_trunk : $core_trunk}] 0]
    delay_in_front [$first findITerm A] $level_delay_buffer clock_level_delay_$step
}
set pin_arrivals [lmap pin $partition_clock_pins {format %.3f [late_arrival $pin]}]
puts $summary [format "clock_levels top_mean %.3f partition_pins %s latency %.3f partition_mean %.3f delays %d" \
    $top_mean $pin_arrivals $latency $partition_mean $step]

# axil_clk against core_clk
set axil_pins [tree_sinks $axil_leaf_net]
for {set step 0} {$step < 4 * $balance_rounds} {incr step} {
    set axil_mean [mean_arrival $axil_pins]
    if {$top_mean - $axil_mean < $tap_balance_step} break
    delay_in_front [[lindex $axil_trunk 0] findITerm A] $tap_delay_buffer axil_clock_delay_$step
}
puts $summary [format "axil_clock mean %.3f core_clk mean %.3f delays %d" [mean_arrival $axil_pins] $top_mean $step]
