# Routing stage: antenna diodes at the partitions, global route, antenna repair, fill cells and
# detailed route on Metal1 to Metal5, in the channels and the band

source [file dirname [info script]]/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antennas.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
set summary [open $stage_dir/route.txt w]
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

# Antenna diodes at the partitions, for the cells that repairs added since placement
set added [protect_partition_pins]
puts $summary $partition_antenna_line
if {$added} {
    global_connect
    detailed_placement
    check_placement -verbose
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
