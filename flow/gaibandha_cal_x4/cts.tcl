# Clock tree stage: designed trees, leaves, balance of the levels, constraints behind the
# trees and repair at both corners

source [file dirname [info script]]/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source $flow_shared/setup.tcl
source [file dirname [info script]]/antennas.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/cts.txt w]

# Branch, trunks, H-tree and SRAM subtrees
source [file dirname [info script]]/clock_tree.tcl
detailed_placement
foreach inst $clock_tree_cells {
    $inst setPlacementStatus FIRM
}

# Trunk wiring
# The trunks, the branch to the partitions and the H-tree route on Metal4 and Metal5 at double
# width and spacing, as released.
create_ndr -name clock_trunk -width [list $trunk_rule_layers *2] -spacing [list $trunk_rule_layers *2]
set leaf_nets [concat $tap_nets [list $axil_leaf_net]]
set trunk_nets [list $root_net $axil_net]
foreach inst $clock_tree_cells {
    if {[string match sram_clock_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[lsearch -exact $leaf_nets $net] >= 0} continue
    lappend trunk_nets $net
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
puts $summary "clock_trunk_nets [llength $trunk_nets]"

# Leaves behind the clock gates, then below the taps and axil_clk's trunk, as released
estimate_parasitics -placement
set gated_nets {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend gated_nets [[$gated getNet] getName]
    }
}
puts $summary "clock_gates [llength $gated_nets]"
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $clock_leaf_fanout -buf_list $clock_buffers \
    -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -sink_clustering_size $clock_leaf_fanout \
    -max_skew $clock_max_skew -buf_list $clock_buffers -apply_ndr none

# Constraints behind the tree
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}
estimate_parasitics -placement

# Balance
source [file dirname [info script]]/clock_balance.tcl
detailed_placement
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Antenna diodes, now also at the partition clock pins on their leaf nets
protect_partition_pins
puts $summary $partition_antenna_line
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
source $flow_shared/report.tcl
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
