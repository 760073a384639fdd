# Report sections of the partition: port paths in place of the SRAM reads, the LMS taps by
# the plan's queries, the scan chains and the clock arrival at its flops

source [file dirname [info script]]/scan_trace.tcl

set report_sections {setup_by_clock scene_timing port_paths lms_taps scan_enable scan_enable_plan scan_enable_timing
    scan_chains clock_arrival port_wires area area_count}
set report_clocks core_clk
set report_clock_ports clk

# Port paths
# The worst setup slack from each group of inputs and to each group of outputs, which the port
# budgets of the constraints bound.
proc summary_port_paths {} {
    global summary reports functional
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
}

# LMS weight update paths
# From each copy of the error sign to the tap registers, and the box that holds the taps.
proc summary_lms_taps {} {
    global summary reports block dbu sign_copy_pattern plan_sign_copies tap_flop_pattern plan_tap_flops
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
}

# scan_en reaches every flop and clock gate of the plan
proc summary_scan_enable_plan {} {
    global scan_enable_sinks plan_flops plan_clock_gates
    expect_count "SCE pins on scan_en" [llength $scan_enable_sinks] [expr {$plan_flops + $plan_clock_gates}]
}

# Scan chains
proc summary_scan_chains {} {
    global summary
    foreach {index length} [trace_scan_chains] {
        puts $summary "scan_trace $index $length"
    }
}

# Clock arrival at the registers
# Earliest, mean and latest arrival of core_clk at the flops' clock pins, at the slow corner
# with the derate of the functional mode, from the clock tree on.
proc summary_clock_arrival {} {
    global summary reports timing_modes plan_flops
    if {![info exists timing_modes]} return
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

# Design area and cell count, fill left out
proc summary_area_count {} {
    global summary reports block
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
}
