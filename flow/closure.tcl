# Closure stage: the routed design repaired on its extracted parasitics of both corners
#
# The clock-tree stage balances the taps and the ECO stage repairs on estimates and on an
# extraction that routing the design again moves by some tens of picoseconds. This stage
# rebalances the taps of the routed tree, sizes up cells on the paths that miss by a wide
# margin, and routes the design again.

source $::env(LEVEL_FLOW_DIR)/settings.tcl
source [file dirname [info script]]/parasitics.tcl
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]

# Steps of the level
# The released level has none. A level whose settings list closure_level.tcl defines its own
# there, and adds its lines to the summary.
proc closure_check_taps {taps} {}
proc closure_balance_tree {taps tree_late} {}
proc closure_may_resize {cell} {
    return 1
}
proc closure_after_hold {} {}
set level_lines {}
if {"closure_level.tcl" in $level_scripts} {
    source $::env(LEVEL_FLOW_DIR)/closure_level.tcl
}

# Libraries, database and constraints
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

# Parasitics as extracted, one file a corner, and estimates for the nets that change
extract_corners $stage_dir/parasitics
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

set summary [open $stage_dir/closure_before.txt w]
source [file dirname [info script]]/report.tcl
close $summary

# Sizing along the late paths
# The repair commands take back each change here, since they time a resized cell's nets on
# estimated wires. We size up the cells of each late path one at a time and keep a change
# where the sign-off parasitics show that path gaining, and the changes of a path only if the
# worst slack is no worse.
proc stronger {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
        return ""
    }
    foreach size {2 4 8 16} {
        if {$size > $drive && [llength [get_lib_cells -quiet */${base}_$size]]} {
            return ${base}_$size
        }
    }
    return ""
}
proc late_paths {margin} {
    find_timing_paths -path_delay max -scenes {func_slow shift_slow} -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin
}
proc worst_late {} {
    set worst Inf
    foreach path [find_timing_paths -path_delay max -scenes {func_slow shift_slow} -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc end_slack {pin} {
    get_property [lindex [find_timing_paths -path_delay max -scenes {func_slow shift_slow} -to $pin] 0] slack
}

# Places of the cells on clock nets
# The flops keep their sizes, and the clock nets keep their wires where no cell on them moves.
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set clock_cells [$inst getName] [$inst getLocation]
    }
}

remove_fillers

# Taps of the designed tree on the routed design
# The clock-tree stage balances the taps' mean arrival on estimated wires, before routing, and
# on the routed wires the taps that took the most balancing buffers can come out latest and
# set the insertion delay. A tap whose latest sink is later than the aim loses the balancing
# buffer in front of its driver, if the skew from the earliest flop to the latest sink of the
# tree then stays within its own aim, or does not grow. Every tap left as it is gets a line
# with the reason.
proc clock_arrivals {pin} {
    with_output_to_variable text {
        report_arrival -scene func_slow -digits 4 $pin
    }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "closure: no core_clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}
proc tap_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master findMTerm D] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[$master findMTerm GCLK] ne "NULL"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[$master findMTerm X] ne "NULL"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}
# Earliest arrival at a flop and latest at any sink of a tap, as the skew and the insertion
# delay take them
proc tap_spread {pins} {
    set early Inf
    set late -Inf
    foreach pin $pins {
        lassign [clock_arrivals $pin] e l
        if {[get_property $pin lib_pin_name] ne "A_CLK"} {
            set early [expr {min($early, $e)}]
        }
        set late [expr {max($late, $l)}]
    }
    return [list $early $late]
}
set taps {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_h(_[01])+$} [$inst getName]] || [$inst findITerm X] eq "NULL"} continue
    set out [[$inst findITerm X] getNet]
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength [lsearch -all -inline -regexp $loads {^clock_(h|balance)_}]]} continue
    dict set taps [$inst getName] [tap_sinks $out]
}
closure_check_taps $taps
set spread {}
dict for {tap pins} $taps {
    dict set spread $tap [tap_spread $pins]
}
set tree_early [tcl::mathfunc::min {*}[lmap value [dict values $spread] {lindex $value 0}]]
set tree_late [tcl::mathfunc::max {*}[lmap value [dict values $spread] {lindex $value 1}]]
puts "closure: [dict size $taps] taps, sinks from $tree_early to $tree_late ns"
set clock_nets_touched {}
set rebalanced 0
set tap_lines {}
foreach tap [lsort -command {apply {{a b} {
        expr {[lindex [dict get $::spread $b] 1] > [lindex [dict get $::spread $a] 1] ? 1 : -1}}}} [dict keys $taps]] {
    lassign [dict get $spread $tap] early late
    if {$late <= $closure_insertion_aim} {
        lappend tap_lines [format "closure_tap %s latest %.3f kept: within the aim" $tap $late]
        continue
    }
    set tap_inst [$block findInst $tap]
    set input [[$tap_inst findITerm A] getNet]
    set buffer ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_balance_* [[$iterm getInst] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        lappend tap_lines [format "closure_tap %s latest %.3f kept: no balancing buffer in front" $tap $late]
        continue
    }
    lassign [clock_arrivals [get_pins [$buffer getName]/A]] before_early before_late
    lassign [clock_arrivals [get_pins $tap/A]] after_early after_late
    # The skew with the tap earlier by the buffer's delay
    set others [dict remove $spread $tap]
    set new_early [expr {min($tree_early, $early - ($after_early - $before_early))}]
    set new_late [expr {max($late - ($after_late - $before_late),
        [tcl::mathfunc::max {*}[lmap value [dict values $others] {lindex $value 1}]])}]
    if {$new_late - $new_early > max($closure_skew_aim, $tree_late - $tree_early)} {
        lappend tap_lines [format "closure_tap %s latest %.3f kept: skew %.3f without its buffer" $tap $late \
            [expr {$new_late - $new_early}]]
        continue
    }
    set upstream [[$buffer findITerm A] getNet]
    [$tap_inst findITerm A] disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    [$tap_inst findITerm A] connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $input
    lappend clock_nets_touched [$upstream getName]
    incr rebalanced
    set after [tap_spread [dict get $taps $tap]]
    dict set spread $tap $after
    set tree_early [tcl::mathfunc::min {*}[lmap value [dict values $spread] {lindex $value 0}]]
    set tree_late [tcl::mathfunc::max {*}[lmap value [dict values $spread] {lindex $value 1}]]
    lappend tap_lines [format "closure_tap %s latest %.3f rebalanced: sinks from %.3f-%.3f to %.3f-%.3f ns" $tap $late \
        $early $late {*}$after]
}
set tree_late [tcl::mathfunc::max {*}[lmap pins [dict values $taps] {lindex [tap_spread $pins] 1}]]
puts "closure: $rebalanced balancing buffers removed, latest sink at $tree_late ns"
closure_balance_tree $taps $tree_late

set resized 0
for {set round 1} {$round <= $closure_sizing_rounds} {incr round} {
    set ends [lmap path [late_paths $closure_setup_margin] {get_property $path endpoint}]
    if {![llength $ends]} break
    set kept 0
    foreach end $ends {
        set path [lindex [find_timing_paths -path_delay max -scenes {func_slow shift_slow} -to $end] 0]
        if {[get_property $path slack] >= $closure_setup_margin} continue
        set cells {}
        foreach point [lrange [get_property $path points] 1 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
            set cell [get_property $pin instance]
            if {[string match sg13g2_*df* [get_property [get_property $cell liberty_cell] name]]} continue
            if {![closure_may_resize $cell]} continue
            lappend cells $cell
        }
        set worst [worst_late]
        set slack [get_property $path slack]
        set sized {}
        foreach cell $cells {
            set master [get_property [get_property $cell liberty_cell] name]
            set bigger [stronger $master]
            if {$bigger eq ""} continue
            replace_cell $cell $bigger
            set gained [end_slack $end]
            if {$gained > $slack + 0.005} {
                set slack $gained
                lappend sized $cell $master
            } else {
                replace_cell $cell $master
            }
        }
        if {[worst_late] < $worst} {
            foreach {cell master} $sized {
                replace_cell $cell $master
            }
        } else {
            incr kept [expr {[llength $sized] / 2}]
        }
    }
    incr resized $kept
    puts "closure: round $round, [llength $ends] late paths, $kept cells sized up"
    if {!$kept} break
}
puts "closure: $resized cells sized up, worst late slack [worst_late]"

# Legalization and hold, which the stronger cells may have cut
# Larger cells that overlap their neighbours go to the legalizer first. Left to the hold
# repair, they were placed anew, up to 80 um away in the crowded halfband filters, which cost
# their paths 0.2 ns in longer wires.
detailed_placement
repair_timing -hold -hold_margin $closure_hold_margin -skip_placing_again -skip_cell_moves
closure_after_hold
detailed_placement
check_placement -verbose

# Routing
# Wires that the placement no longer fits would leave the incremental routers to detour
# round the crowded halfband filters: in a trial that way, the worst path lost 0.2 to
# 0.4 ns to longer wires. So every signal net is routed again from its pins, and each clock
# net too if one of its cells moved.
proc clock_net_kept {net} {
    global clock_cells clock_nets_touched
    if {[$net getName] in $clock_nets_touched} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $clock_cells [$inst getName]] || [dict get $clock_cells [$inst getName]] ne [$inst getLocation]} {
            return 0
        }
    }
    return 1
}
set clock_nets_kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" && [clock_net_kept $net]} {
        incr clock_nets_kept
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
source [file dirname [info script]]/routing.tcl
set summary [open $stage_dir/closure.txt w]
puts $summary "sized_up $resized"
puts $summary "clock_nets_kept $clock_nets_kept"
puts $summary "balancing_buffers_removed $rebalanced"
foreach line [concat $tap_lines $level_lines] {
    puts $summary $line
}
puts $summary [format "latest_sink_before_routing %.3f" $tree_late]
route_globally $reports $summary
route_in_detail $reports $summary
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
