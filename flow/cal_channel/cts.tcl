# Clock tree stage: clock tree, constraints behind it, repair at both corners

source [file dirname [info script]]/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source $flow_shared/setup.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/cts.txt w]

# Trunk and H-tree
source [file dirname [info script]]/clock_tree.tcl
detailed_placement
foreach inst $clock_tree_cells {
    $inst setPlacementStatus FIRM
}

# Trunk wiring
create_ndr -name clock_trunk -width [list $trunk_rule_layers *2] -spacing [list $trunk_rule_layers *2]
foreach inst $clock_tree_cells {
    set net [[$inst findITerm X] getNet]
    if {[lsearch -exact $tap_nets $net] >= 0} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
assign_ndr -ndr clock_trunk -net [$root_net getName]
set_net_routing -layers $trunk_layers [get_nets [$root_net getName]]

# Leaves behind the clock gates, then below the taps
# A clock gate is too weak to give its flops the sharp edge that a clock pin needs, so every
# gated net gets a leaf of its own. These leaves are built first, so that the trees below the
# taps see the delay behind each gate and balance it.
estimate_parasitics -placement
set gated_nets {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend gated_nets [[$gated getNet] getName]
    }
}
expect_count "gated clock nets" [llength $gated_nets] $plan_clock_gates
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $clock_leaf_fanout -buf_list $clock_buffers \
    -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -sink_clustering_size $clock_leaf_fanout \
    -max_skew $clock_max_skew -buf_list $clock_buffers -apply_ndr none

# Constraints behind the tree
# Port delays now count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}
estimate_parasitics -placement

# Balance of the taps
source [file dirname [info script]]/clock_balance.tcl
detailed_placement
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# Buffer chains on late paths
# The repair can leave a string of single-load buffers of rising size on a late path: a buf_1,
# buf_2 and buf_8 in series in front of the select that fans out to the LMS taps cost 0.2 ns
# there. A buffer whose only load is another buffer comes out, and the paths are repaired
# again. The port buffers stand fixed and stay.
proc chain_buffers {margin} {
    set names {}
    foreach path [find_timing_paths -path_delay max -scenes {func_slow shift_slow} -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
            set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]
                    && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$inst getName]]} {
                lappend names [$inst getName]
            }
        }
    }
    return [lsort -unique $names]
}
set chained [chain_buffers $cts_setup_margin]
puts $summary "chain_buffers_removed [llength $chained]"
# remove_buffers with no name, or a name that it does not find, strips every buffer, so
# only plain names go to it, and the count of cells is held to what it must remove.
if {[llength $chained]} {
    set before [llength [$block getInsts]]
    remove_buffers {*}$chained
    if {[llength [$block getInsts]] != $before - [llength $chained]} {
        error "remove_buffers took [expr {$before - [llength [$block getInsts]]}] cells for [llength $chained] names"
    }
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
source $flow_shared/report.tcl
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
