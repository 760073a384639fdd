# Timing and area reports of a stage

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

# Sections
# Each section is a procedure that writes its lines to the summary, and the list gives their
# order. The list and the sections here are the released level's. A level whose settings list
# report_level.tcl replaces the list there, and adds or replaces sections.
set report_sections {setup_by_clock setup_totals scene_timing clock_reports sram_read lms_update scan_enable
    scan_enable_timing port_wires area}
set report_clocks {core_clk axil_clk}
set report_clock_ports {core_clk axil_clk}
set scan_enable_sink_names SCE
proc scan_enable_pins {} {
    get_pins -hierarchical */SCE
}

# Setup by clock
# Each clock is its own path group. TNS sums the worst path of every failing endpoint.
proc summary_setup_by_clock {} {
    global summary reports functional report_clocks
    foreach clock $report_clocks {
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
}

proc summary_setup_totals {} {
    global reports
    report_wns > $reports/wns.txt
    report_tns > $reports/tns.txt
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

proc summary_scene_timing {} {
    global summary reports timing_modes
    if {![info exists timing_modes]} return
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
}

proc summary_clock_reports {} {
    global reports timing_modes
    if {![info exists timing_modes]} return
    report_clock_skew > $reports/clock_skew.txt
    report_clock_latency > $reports/clock_latency.txt
}

# SRAM read paths
# From the SRAM clock through A_DOUT to the capture flops, SRAM by SRAM.
proc summary_sram_read {} {
    global summary reports functional block sram_master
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
}

# LMS weight update paths
# From each copy of the error sign that feeds the taps to the tap registers.
proc summary_lms_update {} {
    global summary reports functional
    set lms_report [open $reports/lms_update.txt w]
    set sign_copies 0
    foreach copy {sign_copy_0 sign_copy_1 sign_copy_2 sign_copy_3} {
        foreach cell [get_cells -hierarchical *.$copy*] {
            set slack [worst_setup -from $cell]
            puts $lms_report [format "%8.3f  %s" $slack [get_full_name $cell]]
            puts $summary [format "lms_update %.3f %s" $slack [get_full_name $cell]]
            incr sign_copies
        }
    }
    if {$sign_copies < 4} {
        error "$sign_copies copies of the LMS error sign"
    }
    close $lms_report
    report_checks -path_delay max -from [get_cells -hierarchical *.sign_copy_*] -group_path_count 4 \
        -fields {fanout capacitance slew} -digits 3 {*}$functional >> $reports/lms_update.txt
}

# scan_en tree
# Buffers and inverters from the port to its sinks, and its depth in cells. Antenna diodes on
# its nets are no sinks.
proc summary_scan_enable {} {
    global summary block antenna_diode scan_enable_sink_names scan_enable_sinks sce_pins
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
    set sce_pins [scan_enable_pins]
    if {[lsort -unique $scan_enable_sinks] ne [lsort -unique $scan_enable_sink_names]
            || [llength $scan_enable_sinks] != [llength $sce_pins]} {
        error "scan_en reaches [llength $scan_enable_sinks] pins ([lsort -unique $scan_enable_sinks]), and the design has\
            [llength $sce_pins] pins that it must reach ($scan_enable_sink_names)"
    }
    puts $summary "scan_enable cells $scan_enable_cells levels $scan_enable_levels sinks [llength $sce_pins]"
}

# Behind the clock tree, the insertion of the scan_en tree from the port to its sinks, with
# the worst slack there in shift mode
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

proc summary_scan_enable_timing {} {
    global summary timing_modes sce_pins
    if {![info exists timing_modes]} return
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
proc summary_port_wires {} {
    global summary block dbu report_clock_ports
    set port_wire 0.0
    set port_wire_name ""
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $report_clock_ports} continue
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
}

# Area and placement
proc summary_area {} {
    global reports
    report_design_area > $reports/area.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
}

if {"report_level.tcl" in $level_scripts} {
    source $::env(LEVEL_FLOW_DIR)/report_level.tcl
}
foreach section $report_sections {
    summary_$section
}
