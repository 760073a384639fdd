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

# Setup of core_clk
# TNS sums the worst path of every failing endpoint.
with_output_to_variable ends {
    report_checks -path_delay max -path_group core_clk -format end -group_path_count 1000000 -slack_max 0 {*}$functional
}
set tns 0.0
set failing 0
foreach line [split $ends \n] {
    if {[regexp {(-[0-9.]+) \(VIOLATED\)\s*$} $line -> slack]} {
        set tns [expr {$tns + $slack}]
        incr failing
    }
}
puts $summary [format "setup core_clk wns %.3f tns %.3f failing %d" [worst_setup -path_group core_clk] $tns $failing]
report_checks -path_delay max -path_group core_clk -group_path_count 20 -fields {fanout capacitance slew} -digits 3 \
    {*}$functional > $reports/setup_core_clk.txt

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
}

# Port paths
# The worst setup slack from each group of inputs and to each group of outputs, which the port
# budgets of the constraints bound.
set port_groups {
    mod_sel {-from mod_sel*} config {-from {adapt_* elem_shift* lms_shift* offset_shift* gain_shift* pn_enable
        pn_seed* read_index*}} lms_shift {-from lms_shift*} rst_n {-from rst_n} scan_in {-from scan_in*}
    pn_out {-to pn_out} sample {-to {sample*}} read_data {-to read_data*} scan_out {-to scan_out*}
}
set port_report [open $reports/ports.txt w]
dict for {group options} $port_groups {
    lassign $options direction patterns
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "no port matches $patterns"
    }
    set slack [worst_setup $direction $ports]
    puts $summary [format "port %s %.3f" $group $slack]
    puts $port_report [format "%8.3f  %s" $slack $group]
}
close $port_report
report_checks -path_delay max -from [get_ports lms_shift*] -group_path_count 4 -fields {fanout capacitance slew} \
    -digits 3 {*}$functional >> $reports/ports.txt

# LMS weight update paths
# From each copy of the error sign to the tap registers, and the box that holds the taps.
set lms_report [open $reports/lms_update.txt w]
foreach inst [find_insts "LMS sign copies" $sign_copy_pattern $plan_sign_copies] {
    set slack [worst_setup -from [get_cells [plain_name $inst]]]
    lassign [$inst getLocation] x y
    puts $lms_report [format "%8.3f  %s at %.1f %.1f" $slack [plain_name $inst] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
    puts $summary [format "lms_update %.3f %s" $slack [plain_name $inst]]
}
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [regexp $tap_flop_pattern [plain_name $inst]]} {
        lappend taps $inst
    }
}
expect_count "LMS tap flops" [llength $taps] $plan_tap_flops
set xs [lmap inst $taps {expr {[lindex [$inst getLocation] 0] / double($dbu)}}]
set ys [lmap inst $taps {expr {[lindex [$inst getLocation] 1] / double($dbu)}}]
puts $summary [format "lms_taps box %.1f %.1f %.1f %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
close $lms_report

# scan_en tree
# Buffers from the port to the SCE pins and its depth in cells, and behind the clock tree its
# insertion from the port to the SCE pins with the worst slack there in shift mode.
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
expect_count "SCE pins on scan_en" [llength $scan_enable_sinks] [expr {$plan_flops + $plan_clock_gates}]
if {[lsort -unique $scan_enable_sinks] ne "SCE"} {
    error "scan_en reaches pins [lsort -unique $scan_enable_sinks]"
}
puts $summary "scan_enable cells $scan_enable_cells levels $scan_enable_levels sinks [llength $scan_enable_sinks]"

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
    set sce_pins [get_pins -hierarchical */SCE]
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

# Scan chains
source [file dirname [info script]]/scan_trace.tcl
foreach {index length} [trace_scan_chains] {
    puts $summary "scan_trace $index $length"
}

# Clock arrival at the registers
# Earliest, mean and latest arrival of core_clk at the flops' clock pins, at the slow corner
# with the derate of the functional mode, from the clock tree on.
if {[info exists timing_modes]} {
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            with_output_to_variable text {
                report_arrival -scene func_$corner -digits 4 $pin
            }
            if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend arrivals [list $early $late]
            }
        }
        expect_count "flop clock pins with an arrival at the $corner corner" [llength $arrivals] $plan_flops
        set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
        set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}}]] \
            / [llength $arrivals]}]
        puts $summary [format "clock_arrival %s min %.3f mean %.3f max %.3f skew %.3f" $corner $earliest $mean $latest \
            [expr {$latest - $earliest}]]
    }
    report_clock_skew > $reports/clock_skew.txt
}

# Port wires
# The longest wire from a port to a cell on its net, as routed where the net has wires and
# otherwise from the pin to the cell's pin. clk starts its tree and is left out.
set port_wire 0.0
set port_wire_name ""
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] eq "clk"} continue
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
set handle [open $reports/area.txt]
set area_text [read $handle]
close $handle
if {[regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_text -> area percent]} {
    puts $summary "design_area $area utilization $percent"
}
set cells 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts $summary "cells $cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
