# Report sections of the top level: the released level's, with the clock levels of both
# levels, and the paths of the partitions in place of the LMS update

set report_sections {setup_by_clock setup_totals scene_timing clock_levels clock_reports sram_read partition_paths
    scan_enable scan_enable_timing port_wires area}

# scan_en reaches the SCE pins of the top's flops and the scan_en pins of the partitions.
set scan_enable_sink_names {SCE scan_en}
proc scan_enable_pins {} {
    global channel_master
    concat [get_pins -hierarchical */SCE] [get_pins -of_objects [get_cells -filter "ref_name == $channel_master" *] \
        -filter "name == scan_en"]
}

# Clock insertion and skew over the registers of both levels
# At the slow corner of the functional mode, with the derates of the constraints. A top
# register counts with its own early and late arrival, a partition's registers with the
# arrival at the partition's clock pin plus the latency to its earliest and latest register,
# which the slow view gives, each derated as the constraints derate cells. Skew runs from the
# earliest early arrival to the latest late one.
source [file dirname [info script]]/latency.tcl
proc pin_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene func_slow -digits 4 $pin
    }
    if {![regexp {\((core_clk|axil_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}
proc report_clock_levels {} {
    global summary channel_master channel_count plan_chain_flops latency_late_derate latency_early_derate
    foreach clock {core_clk axil_clk} {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {$master eq $channel_master || [string match RM_* $master]} continue
            lassign [pin_arrival $pin] e l
            lappend early $e
            lappend late $l
        }
        if {[llength $late] != [dict get $plan_chain_flops $clock]} {
            error "$clock reaches [llength $late] registers of the top, the plan has [dict get $plan_chain_flops $clock]"
        }
        set line [format "clock_levels %s top registers %d earliest %.3f mean %.3f latest %.3f" $clock [llength $late] \
            [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
            [tcl::mathfunc::max {*}$late]]
        set all_early [tcl::mathfunc::min {*}$early]
        set all_late [tcl::mathfunc::max {*}$late]
        if {$clock eq "core_clk"} {
            set pins [get_pins -of_objects [get_cells -filter "ref_name == $channel_master" *] -filter "name == clk"]
            if {[llength $pins] != $channel_count} {
                error "[llength $pins] partition clock pins, the plan has $channel_count"
            }
            foreach pin $pins {
                lassign [pin_arrival $pin] e l
                lassign [channel_latency [get_property $pin slew_max_rise]] inner_min inner_max source
                set all_early [expr {min($all_early, $e + $latency_early_derate * $inner_min)}]
                set all_late [expr {max($all_late, $l + $latency_late_derate * $inner_max)}]
                append line [format " | partition pin %.3f registers %.3f-%.3f" $l \
                    [expr {$e + $latency_early_derate * $inner_min}] [expr {$l + $latency_late_derate * $inner_max}]]
            }
            append line " ($source latency)"
        }
        puts $summary [format "%s | insertion %.3f skew %.3f" $line $all_late [expr {$all_late - $all_early}]]
    }
}

proc summary_clock_levels {} {
    global timing_modes
    if {![info exists timing_modes]} return
    report_clock_levels
}

# Paths into and out of the partitions
# The worst setup slack of the paths that end at a partition input and of those that start at
# a partition output, by the partition's Liberty view. Without a view there are none.
proc summary_partition_paths {} {
    global summary reports functional channel_master
    if {[llength [get_lib_cells -quiet */$channel_master]]} {
        set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $channel_master" *]]
        set into [lmap pin $partition_pins {
            expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] ? $pin : [continue]}}]
        set out_of [lmap pin $partition_pins {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
        puts $summary [format "partition_paths into %.3f out_of %.3f" [worst_setup -to $into] [worst_setup -through $out_of]]
        report_checks -path_delay max -to $into -group_path_count 4 -fields {fanout capacitance slew} -digits 3 \
            {*}$functional > $reports/partition_paths.txt
        report_checks -path_delay max -through $out_of -group_path_count 4 -fields {fanout capacitance slew} -digits 3 \
            {*}$functional >> $reports/partition_paths.txt
    } else {
        puts $summary "partition_paths none: no Liberty view of $channel_master"
    }
}
