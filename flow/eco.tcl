# ECO stage: the last setup, hold and slew misses of the routed design, repaired on its own
# database with incremental routing

source $::env(LEVEL_FLOW_DIR)/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

# Steps of the level
# A level whose settings list eco_level.tcl adds its own steps to the repair there, and its
# lines to the summary.
proc eco_after_repair {} {}
set level_lines {}
if {"eco_level.tcl" in $level_scripts} {
    source $::env(LEVEL_FLOW_DIR)/eco_level.tcl
}

# Timing as routed
extract_corners $stage_dir/parasitics_before
set summary [open $stage_dir/eco_before.txt w]
source [file dirname [info script]]/report.tcl
close $summary

# Repair
# Fill cells make way for the new and resized cells, and only the nets that these touch are
# routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
eco_after_repair
detailed_placement
check_placement -verbose
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Timing after the repair
extract_corners $stage_dir/parasitics
set summary [open $stage_dir/eco.txt w]
foreach line $level_lines {
    puts $summary $line
}
source [file dirname [info script]]/report.tcl
file delete -force $reports/drc_check.rpt
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations 0
set report [open $reports/drc_check.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $report
puts $summary "drc_violations $violations"
puts $summary "antenna_violations [check_antennas -report_file $reports/antenna.rpt]"
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
