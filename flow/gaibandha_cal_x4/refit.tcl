# Refit stage: release 2.0's routed top level with the re-hardened partition's views
#
# Release 2.1 changes only the partition's inside, so the top keeps release 2.0's netlist,
# placement and wiring where the new views' timing allows. The start is release 2.0's
# closure database, rebuilt from its commit, and it goes to the finish stage as it is unless a
# scene misses its margin and the start's own slack. Then the ECO stage's repair runs on it,
# which the summary and the frozen check show.

source $::env(LEVEL_FLOW_DIR)/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source $flow_shared/setup.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

proc eco_after_repair {} {}
set level_lines {}
source $::env(LEVEL_FLOW_DIR)/eco_level.tcl

# Timing of the kept layout
extract_corners $stage_dir/parasitics_before
set summary [open $stage_dir/refit_before.txt w]
source $flow_shared/report.tcl
close $summary

# A scene misses when its slack is under the margin and under the slack that the start's own
# final report gave: release 2.0 signed off with the flow reading an AXI4-Lite setup slack of
# 0.036 ns, which the new views do not touch and which is no reason to change the layout.
set start_slacks {}
set start_summary [open $::env(START_SUMMARY)]
foreach line [split [read $start_summary] \n] {
    if {[regexp {^(setup|hold) ((func|shift)_(slow|fast)) wns (-?[0-9.]+) } $line -> check scene - - slack]} {
        dict set start_slacks "$check $scene" $slack
    }
}
close $start_summary
set misses {}
foreach {mode sdc} $timing_modes {
    foreach corner {slow fast} {
        foreach {delay check margin} [list max setup $refit_setup_margin min hold $refit_hold_margin] {
            set scene ${mode}_$corner
            if {![dict exists $start_slacks "$check $scene"]} {
                error "refit: no $check slack of $scene in $::env(START_SUMMARY)"
            }
            set worst [lindex [scene_slacks $delay $scene] 0]
            set floor [expr {min($margin, [dict get $start_slacks "$check $scene"])}]
            puts [format "refit: %s %s %.3f, start %.3f" $scene $check $worst [dict get $start_slacks "$check $scene"]]
            if {$worst < $floor - 0.0005} {
                lappend misses [format "%s %s %.3f" $scene $check $worst]
            }
        }
    }
}

# Repair, only for a miss
if {[llength $misses]} {
    puts "refit: repair for [join $misses {, }]"
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $refit_setup_margin
    repair_timing -hold -hold_margin $refit_hold_margin
    eco_after_repair
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    extract_corners $stage_dir/parasitics
}

set summary [open $stage_dir/refit.txt w]
if {[llength $misses]} {
    foreach miss $misses {
        puts $summary "refit_miss $miss"
    }
    foreach line $level_lines {
        puts $summary $line
    }
} else {
    puts $summary "refit_kept no scene under its margin and the start's slack, no repair"
}
source $flow_shared/report.tcl
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
