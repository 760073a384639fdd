# Clock arrivals and delay buffers of the tree, at the slow corner of the functional mode

# Late rising arrival at a pin, in ns
proc late_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene func_slow -digits 4 $pin
    }
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc latest_arrival {pins} {
    set latest -Inf
    foreach pin $pins {
        set latest [expr {max($latest, [late_arrival $pin])}]
    }
    return $latest
}

# Flop clock pins below a net, through buffers and clock gates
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
    insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
}

# The cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# The buffer in front of a pin comes out again, and the pin's net with it
proc remove_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Leaves
# Below a tap the tree builder left the flops behind clock gates and the others up to 0.13 ns
# apart (run cc2), which tap buffers can't mend. Each leaf buffer whose flops are all early by
# a step or more gets a small buffer in front of it, round by round. A buffer that takes its
# leaf past the aim by more than the tolerance comes out again, and the next size is tried.
# Returns a line for each round.
proc balance_leaves {pins aim prefix} {
    global block balance_rounds leaf_balance_step leaf_balance_tolerance leaf_delay_buffers
    set leaf_flops {}
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        dict lappend leaf_flops [[[$inst findITerm CLK] getNet] getName] $pin
    }
    set lines {}
    set count 0
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set added 0
        set undone 0
        set earliest Inf
        dict for {name flops} $leaf_flops {
            set last [latest_arrival $flops]
            set earliest [expr {min($earliest, $last)}]
            if {$aim - $last < $leaf_balance_step} continue
            # A clock gate with a few flops may drive them without a leaf buffer, and then the
            # delay goes in front of the gate.
            set driver [net_driver [$block findNet $name]]
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set input [$driver findITerm CLK]
            }
            set kept 0
            foreach master $leaf_delay_buffers {
                delay_in_front $input $master ${prefix}_$count
                if {[latest_arrival $flops] <= $aim + $leaf_balance_tolerance} {
                    set kept 1
                    break
                }
                remove_delay [net_driver [$input getNet]]
            }
            if {!$kept} {
                incr undone
                continue
            }
            incr count
            incr added
        }
        lappend lines [format "round %d aim %.3f earliest leaf %.3f buffers %d undone %d" $round $aim $earliest \
            $added $undone]
        if {!$added} break
    }
    return $lines
}
