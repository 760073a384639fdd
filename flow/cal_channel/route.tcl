# Routing stage: global route, antenna repair, fill cells and detailed route on Metal1 to Metal5

source [file dirname [info script]]/settings.tcl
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

source $flow_shared/routing.tcl

# Global route and its timing
# The shared step lets the detailed router take up to two tracks of overflow. Here it starts
# only from a global route with none.
route_globally $reports $summary
set overflow [report_count $reports/congestion.rpt {congestion:([0-9]+)}]
if {$overflow} {
    error "global route leaves an overflow of $overflow tracks, and detailed routing starts only from none"
}
estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
flush $summary

# Detailed route
route_in_detail $reports $summary
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
