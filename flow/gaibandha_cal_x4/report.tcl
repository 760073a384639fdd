# Timing and area reports of a stage, after the released level's, with the paths of the
# partitions in place of the LMS update

set reports $stage_dir/reports
file mkdir $reports

# Worst setup slack of the paths that the options select; a report without one is an error.
# Behind the clock tree these are the paths of the functional mode at the slow corner.
set functional [expr {[info exists timing_modes] ? {-scenes func_slow} : {}}]
proc worst_setup {args} {
    global functional
    with_output_to_variable text {
        report_checks -path_delay max -format slack_only -digits 4 {*}$functional {*}$args
    }
    if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> slack]} {
        error "no setup slack for $args"
    }
    return $slack
}

# Setup by clock
# Each clock is its own path group. TNS sums the worst path of every failing endpoint.
foreach clock {core_clk axil_clk} {
    with_output_to_variable ends {
        report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 -slack_max 0 \
            {*}$functional
    }
    set tns 0.0
    set failing 0
    foreach line [split $ends \n] {
        if {[regexp {(-[0-9.]+) \(VIOLATED\)\s*$} $line -> slack]} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    set wns [worst_setup -path_group $clock]
    puts $summary [format "setup %s wns %.3f tns %.3f failing %d" $clock $wns $tns $failing]
    report_checks -path_delay max -path_group $clock -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 3 {*}$functional > $reports/setup_$clock.txt
}
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt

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

# Setup and hold by scene
# From the clock tree on, both modes are timed at both corners. A scene without a slack is an
# error.
proc scene_slacks {delay scene} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -format slack_only -digits 4
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\S.*?\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    if {$worst eq ""} {
        error "no $delay slack in scene $scene"
    }
    with_output_to_variable ends {
        report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1000000 -slack_max 0
    }
    set tns 0.0
    set failing 0
    foreach line [split $ends \n] {
        if {[regexp {(-[0-9.]+) \(VIOLATED\)\s*$} $line -> slack]} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    return [list $worst $tns $failing]
}

if {[info exists timing_modes]} {
    foreach {mode sdc} $timing_modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            foreach {check delay} {setup max hold min} {
                lassign [scene_slacks $delay $scene] wns tns failing
                puts $summary [format "%s %s wns %.3f tns %.3f failing %d" $check $scene $wns $tns $failing]
            }
            report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {fanout capacitance slew} \
                -digits 3 > $reports/hold_$scene.txt
        }
    }
    report_clock_skew > $reports/clock_skew.txt
    report_clock_latency > $reports/clock_latency.txt
    report_clock_levels
}

# SRAM read paths
# From the SRAM clock through A_DOUT to the capture flops, SRAM by SRAM.
set read_report [open $reports/sram_read.txt w]
set sram_paths 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set slack [worst_setup -through [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ A_DOUT*"]]
    puts $read_report [format "%8.3f  %s" $slack [$inst getName]]
    puts $summary [format "sram_read %.3f %s" $slack [$inst getName]]
    incr sram_paths
}
if {!$sram_paths} {
    error "no SRAM read path"
}
close $read_report
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -group_path_count 4 \
    -fields {fanout capacitance slew} -digits 3 {*}$functional >> $reports/sram_read.txt

# Paths into and out of the partitions
# The worst setup slack of the paths that end at a partition input and of those that start at
# a partition output, by the partition's Liberty view. Without a view there are none.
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

# scan_en tree
# Buffers and inverters from the port to the SCE pins, its depth in cells, and behind the clock
# tree its insertion from the port to the SCE pins with the worst slack there in shift mode.
set scan_enable_cells 0
set scan_enable_levels 0
set scan_enable_sinks {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $antenna_diode} continue
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                incr scan_enable_cells
                lappend next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            } else {
                lappend scan_enable_sinks [[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $next]} {
        incr scan_enable_levels
    }
    set frontier $next
}
set sce_pins [concat [get_pins -hierarchical */SCE] [get_pins -of_objects [get_cells -filter "ref_name == $channel_master" *] \
    -filter "name == scan_en"]]
if {[lsort -unique $scan_enable_sinks] ne "SCE scan_en" || [llength $scan_enable_sinks] != [llength $sce_pins]} {
    error "scan_en reaches [llength $scan_enable_sinks] pins ([lsort -unique $scan_enable_sinks]), and the design has\
        [llength $sce_pins] SCE and partition scan_en pins"
}
puts $summary "scan_enable cells $scan_enable_cells levels $scan_enable_levels sinks [llength $sce_pins]"

proc core_arrival {scene pin} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        error "no core_clk arrival at [get_full_name $pin] in $scene"
    }
    return [list [expr {min($rise_min, $fall_min)}] [expr {max($rise_max, $fall_max)}]]
}

proc scan_enable_slack {scene delay} {
    with_output_to_variable text {
        report_checks -path_delay $delay -from [get_ports scan_en] -scenes $scene -format end -group_path_count 1
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {/SCE .*\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    if {$worst eq ""} {
        error "no $delay path from scan_en to an SCE pin in $scene"
    }
    return $worst
}

if {[info exists timing_modes]} {
    foreach corner {slow fast} {
        set scene shift_$corner
        lassign [core_arrival $scene [get_ports scan_en]] port_min port_max
        set earliest Inf
        set latest -Inf
        foreach pin $sce_pins {
            lassign [core_arrival $scene $pin] early late
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
        }
        puts $summary [format "scan_enable %s insertion min %.3f max %.3f setup %.3f hold %.3f" $scene \
            [expr {$earliest - $port_min}] [expr {$latest - $port_max}] [scan_enable_slack $scene max] \
            [scan_enable_slack $scene min]]
    }
}

# Port wires
# The longest wire from a port to a cell on its net, as routed where the net has wires and
# otherwise from the pin to the cell's pin. The clock ports start their trees and are left
# out, as are the inputs that drive nothing.
set port_wire 0.0
set port_wire_name ""
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in {core_clk axil_clk}} continue
    lassign [$port getFirstPinLocation] found pin_x pin_y
    if {!$found} {
        error "port [$port getName] has no pin"
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on port [$port getName] is not placed"
        }
        if {[$net getWire] ne "NULL"} {
            set length [expr {[[$net getWire] getLength] / double($dbu)}]
        } else {
            set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        }
        if {$length > $port_wire} {
            set port_wire $length
            set port_wire_name "[$port getName] [[$iterm getInst] getName]"
        }
    }
}
if {$port_wire_name eq ""} {
    error "no port drives or is driven by a cell"
}
puts $summary [format "port_wire %.1f %s" $port_wire $port_wire_name]

# Area and placement
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
