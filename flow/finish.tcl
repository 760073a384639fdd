# Finishing stage: supplies, parasitics and timing of the routed design, and its final views

source $::env(LEVEL_FLOW_DIR)/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/finish.txt w]
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

# Supplies
# Every cell, fill included, must sit on VDD and VSS, and each net must pass the grid check.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Parasitics of the routed wires
extract_corners $stage_dir/parasitics
source [file dirname [info script]]/report.tcl
close $summary

# Final views
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells $fill_cells $final/$::env(DESIGN).v
foreach corner {slow fast} {
    file copy -force $stage_dir/parasitics/$corner.spef $final/$::env(DESIGN)_$corner.spef
}
