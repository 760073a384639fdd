# Control reset stage: CONTROL's adapt bits reset to 0, made on a routed database
#
# Three AND gates go in front of the adapt registers' D pins, each beside its register, with
# every start cell locked. Fill makes way, and only the nets that change are routed again.

source $::env(LEVEL_FLOW_DIR)/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source flow/setup.tcl
source flow/routing.tcl
source [file dirname [info script]]/reset_clear.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}
set level_lines {}
proc eco_after_repair {} {}
if {"eco_level.tcl" in $level_scripts} {
    source $::env(LEVEL_FLOW_DIR)/eco_level.tcl
}

# Start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [[$inst getMaster] getName]]
}
set summary [open $stage_dir/control.txt w]

# Change
remove_fillers
global_route -start_incremental
set changes [clear_adapt_reset $block 1]
foreach change $changes {
    lassign $change bit register gate reset
    set box [$register getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    puts $summary "gate $bit [$gate getName] register [string map {\\ {}} [$register getName]] reset_net [$reset getName]"
}

# Places
# Start cells stay where they are, so the placer puts each gate in the nearest free sites.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
}
foreach change $changes {
    lassign $change bit register gate
    set gate_box [$gate getBBox]
    set box [$register getBBox]
    set distance [expr {(abs([$gate_box xMin] - [$box xMin]) + abs([$gate_box yMin] - [$box yMin])) / double($dbu)}]
    puts $summary [format "gate_distance %d %.2f" $bit $distance]
}

# Routing
eco_after_repair
global_route -end_incremental
route_in_detail $reports $summary

# Start cells moved or resized
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [dict get $start_cells $name] location orient status master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
puts $summary "start_cells_moved $moved"
puts $summary "start_cells_resized $resized"
foreach line $level_lines {
    puts $summary $line
}

# Timing after the change
extract_corners $stage_dir/parasitics
source flow/report.tcl
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
