# Routing stage: global route, antenna repair, fill cells and detailed route on Metal1 to Metal5

source $::env(LEVEL_FLOW_DIR)/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
set summary [open $stage_dir/route.txt w]
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

# Steps of the level before routing
if {"route_level.tcl" in $level_scripts} {
    source $::env(LEVEL_FLOW_DIR)/route_level.tcl
}

source [file dirname [info script]]/routing.tcl

# Global route and its timing
route_globally $reports $summary
estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
flush $summary

# Detailed route
route_in_detail $reports $summary
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
