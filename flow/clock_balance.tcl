# Balancing of the designed clock trees after the tree builder, at the slow corner of the
# functional mode. The leaves below the taps differ in depth, so early taps get buffers in
# front of them until they meet the latest, the capture leaves of each SRAM are delayed
# until A_CLK leads them, and axil_clk is delayed to core_clk's mean arrival.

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

# Taps
set tap_sinks {}
foreach net $tap_nets {
    dict set tap_sinks [$net getName] [tree_sinks $net]
}
# The aim is the latest tap as the tree builder left it, so that a buffer that overshoots
# does not raise the aim of the next round.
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

# SRAM clock lead
# Each capture leaf gets one more buffer in front of its flops while A_CLK leads them by less
# than the aim.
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

# axil_clk
# Its tree is short, so buffers go in at its root until its mean arrival meets core_clk's.
set core_mean [mean_arrival [lsort -unique [concat {*}[dict values $tap_sinks]]]]
set axil_net [[$block findBTerm axil_clk] getNet]
set axil_pins [tree_sinks $axil_net]
for {set step 0} {$step < 4 * $balance_rounds} {incr step} {
    set axil_mean [mean_arrival $axil_pins]
    if {$core_mean - $axil_mean < $tap_balance_step} break
    set first [lindex [lmap iterm [$axil_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [$axil_net getITerms] {expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}}]
    lassign [[$first getInst] getLocation] x y
    insert_buffer -buffer_cell $tap_delay_buffer -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name axil_clock_delay_$step -net_name axil_clock_delay_${step}_net
}
puts $summary [format "axil_clock mean %.3f core_clk mean %.3f" [mean_arrival $axil_pins] $core_mean]
