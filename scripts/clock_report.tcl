# Clock tree insertion delay, skew and slew of a layout, by mode and corner

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc readable {file} {
    if {![file readable $file]} {
        puts "clock_report: cannot read $file"
        exit 2
    }
    return $file
}

# Limits of the specification, in ns
set insertion_limit 2.7
set skew_limit 0.6

set design [need DESIGN]
set def [readable [need DEF]]
set spef(slow) [readable [need SLOW_SPEF]]
set spef(fast) [readable [need FAST_SPEF]]
set libraries(slow) [list [readable [need SLOW_LIB]] [readable [need SRAM_SLOW_LIB]]]
set libraries(fast) [list [readable [need FAST_LIB]] [readable [need SRAM_FAST_LIB]]]
set modes [need MODES]
if {[llength $modes] % 2 || ![llength $modes]} {
    puts "clock_report: MODES must hold pairs of mode name and SDC file"
    exit 2
}
foreach {mode sdc} $modes { readable $sdc }

read_lef [readable [need TECH_LEF]]
read_lef [readable [need CELL_LEF]]
read_lef [readable [need SRAM_LEF]]
foreach corner {slow fast} {
    foreach library $libraries($corner) { read_liberty $library }
}
read_def $def
if {[[ord::get_db_block] getName] ne $design} {
    puts "clock_report: $def holds [[ord::get_db_block] getName], not $design"
    exit 2
}

# Mode constraints
# set_max_transition is wrapped while the SDC files are read, so that a
# clock-path slew limit of each mode is known here.
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        if {![dict exists $::clock_slew_limit $::reading_mode]
            || $value < [dict get $::clock_slew_limit $::reading_mode]} {
            dict set ::clock_slew_limit $::reading_mode $value
        }
    }
    uplevel 1 [list clock_report_set_max_transition {*}$args]
}

set clock_slew_limit {}
foreach {mode sdc} $modes {
    set reading_mode $mode
    read_sdc -mode $mode $sdc
}
rename set_max_transition {}
rename clock_report_set_max_transition set_max_transition

foreach corner {slow fast} {
    read_spef -name $corner $spef($corner)
}
foreach {mode sdc} $modes {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
    }
}

# Derates of 5 % and propagated clocks in every mode
foreach {mode sdc} $modes {
    sta::set_cmd_scene ${mode}_slow
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_propagated_clock [all_clocks]
}

# Rising-edge latency at a pin as {early late}, from the report of its arrival
proc latency {scene clock pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    foreach line [split $text "\n"] {
        if {[scan $line "($clock ^) r %f:%f" early late] == 2} {
            return [list [expr {$early - $rise}] [expr {$late - $rise}]]
        }
    }
    puts "clock_report: no rising arrival of $clock at [get_full_name $pin] in $scene:\n$text"
    exit 2
}

# Largest slew at a pin, rise or fall, early or late
proc slew {scene pin} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 6 $pin]
    set number {([-+0-9.eE]+)}
    if {[regexp " \\^ $number:$number v $number:$number" $text -> rise_min rise_max fall_min fall_max]} {
        return [tcl::mathfunc::max $rise_min $rise_max $fall_min $fall_max]
    }
    puts "clock_report: no slew at [get_full_name $pin] in $scene:\n$text"
    exit 2
}

# SRAM macros and the flops that take their read data
set macro_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == [$master getName]" *]
        }
    }
}
set macros [lmap cell $macro_cells {get_full_name $cell}]
if {![llength $macros]} {
    puts "clock_report: no macro in $def"
    exit 2
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

foreach macro $macros macro_cell $macro_cells {
    set capture {}
    set behind 0
    foreach output [get_pins -of_objects $macro_cell -filter "direction == output"] {
        if {![string match A_DOUT* [get_property $output lib_pin_name]]} continue
        # Buffers and inverters in front of a flop are followed, and counted
        set nets [list [get_nets -of_objects $output] 0]
        while {[llength $nets]} {
            set nets [lassign $nets net repeated]
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set type [get_property $cell liberty_cell]
                if {[dict exists $registers [get_full_name $cell]] && [get_property $load lib_pin_name] eq "D"} {
                    lappend capture [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
                    incr behind $repeated
                } elseif {[get_property $type is_buffer] || [get_property $type is_inverter]} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] 1
                }
            }
        }
    }
    if {![llength $capture]} {
        puts "clock_report: no flop captures the read data of $macro"
        exit 2
    }
    dict set capture_of $macro $capture
    dict set repeated_of $macro $behind
    dict set macro_clock_pin $macro [get_pins -of_objects $macro_cell -filter "lib_pin_name == A_CLK"]
}

# Figures by mode, corner and clock
set misses {}
foreach {mode sdc} $modes {
    sta::set_cmd_scene ${mode}_slow
    set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *]

    foreach clock [lmap found [all_clocks] {expr {[$found is_virtual] ? [continue] : [get_name $found]}}] {
        set flops {}
        set sinks {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            lappend sinks $pin
            if {$cell ni $macros} { lappend flops $pin }
        }
        foreach gate $gates {
            set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
            if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} { lappend sinks $pin }
        }
        set sink_names [lmap pin $sinks {get_full_name $pin}]
        if {![llength $flops]} {
            puts "clock_report: $clock reaches no flop in mode $mode"
            exit 2
        }

        foreach corner {slow fast} {
            set scene ${mode}_$corner
            foreach pin $sinks name $sink_names {
                set times($name) [latency $scene $clock $pin]
            }

            set insertion [tcl::mathfunc::max {*}[lmap name $sink_names {lindex $times($name) 1}]]
            set latest [tcl::mathfunc::max {*}[lmap pin $flops {lindex $times([get_full_name $pin]) 1}]]
            set earliest_late [tcl::mathfunc::min {*}[lmap pin $flops {lindex $times([get_full_name $pin]) 1}]]
            set earliest [tcl::mathfunc::min {*}[lmap pin $flops {lindex $times([get_full_name $pin]) 0}]]

            # Skew is taken with OCV, from the latest late arrival to the earliest early one
            set skew [expr {$latest - $earliest}]
            puts [format "%-6s %-5s %-9s sinks %6d  insertion %6.3f ns  skew %6.3f ns  (late only %6.3f ns)" \
                $mode $corner $clock [llength $sinks] $insertion $skew [expr {$latest - $earliest_late}]]
            if {$insertion > $insertion_limit} {
                lappend misses [format "%s %s %s: insertion %.3f ns over %.1f ns" $mode $corner $clock $insertion $insertion_limit]
            }
            if {$skew > $skew_limit} {
                lappend misses [format "%s %s %s: skew %.3f ns over %.1f ns" $mode $corner $clock $skew $skew_limit]
            }

            # SRAM clock against its capture flops
            foreach macro $macros {
                set macro_pin [dict get $macro_clock_pin $macro]
                if {[get_full_name $macro_pin] ni $sink_names} continue
                lassign $times([get_full_name $macro_pin]) macro_early macro_late
                set worst 0.0
                foreach pin [dict get $capture_of $macro] {
                    set name [get_full_name $pin]
                    if {![info exists times($name)]} {
                        puts "clock_report: capture flop $name of $macro is not a sink of $clock"
                        exit 2
                    }
                    lassign $times($name) early late
                    set worst [tcl::mathfunc::max $worst [expr {$late - $macro_early}] [expr {$macro_late - $early}]]
                }
                puts [format "%-6s %-5s %-9s   %s  A_CLK %6.3f ns  %d capture flops (%d behind a buffer or inverter)  skew %6.3f ns" \
                    $mode $corner $clock $macro $macro_late [llength [dict get $capture_of $macro]] \
                    [dict get $repeated_of $macro] $worst]
                if {$worst > $skew_limit} {
                    lappend misses [format "%s %s %s: skew to its capture flops %.3f ns over %.1f ns" \
                        $mode $corner $macro $worst $skew_limit]
                }
            }
            array unset times
        }
    }

    # Slew on the clock tree
    if {![dict exists $clock_slew_limit $mode]} {
        puts "$mode: the SDC sets no clock-path max transition, so clock slews are not checked"
        continue
    }
    set limit [dict get $clock_slew_limit $mode]
    set tree [lmap pin [get_pins -hierarchical *] {expr {[sta::is_clock $pin] ? $pin : [continue]}}]
    if {![llength $tree]} {
        puts "clock_report: no clock tree pin found in mode $mode"
        exit 2
    }
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $tree {
            set value [slew $scene $pin]
            if {$value > $worst} {
                set worst $value
                set worst_pin [get_full_name $pin]
            }
            if {$value > $limit} {
                incr over
                if {$over <= 10} { puts "  $scene slew [format %.3f $value] ns at [get_full_name $pin]" }
            }
        }
        puts [format "%-6s %-5s clock tree  pins %6d  worst slew %6.3f ns at %s  limit %.3f ns  %d over" \
            $mode $corner [llength $tree] $worst $worst_pin $limit $over]
        if {$over} {
            lappend misses "$mode $corner: $over clock tree pins over the slew limit of $limit ns"
        }
    }
}

puts ""
if {[llength $misses]} {
    foreach miss $misses { puts "MISS: $miss" }
    puts "FAIL: [llength $misses] clock tree figures over the limits"
    exit 1
}
puts "PASS: insertion at most $insertion_limit ns and skew at most $skew_limit ns in every mode and corner"
exit 0
