# Floorplan stage: outline, partitions and SRAMs, pins, scan flops and power grid

source [file dirname [info script]]/settings.tcl
source $flow_shared/setup.tcl
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/floorplan.txt w]

# Synthesized area
# Flops count at the area of the scan flop that replaces them.
proc liberty_area {name} {
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
        return 0.0
    }
    return [get_property [lindex $cells 0] area]
}
set scan_flop_area [liberty_area $scan_flop]
set cell_area 0.0
set swapped_area 0.0
set cell_count 0
set flop_count 0
set master_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $master_area $name]} {
        dict set master_area $name [liberty_area $name]
    }
    set area [dict get $master_area $name]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        set area $scan_flop_area
        incr flop_count
    }
    set swapped_area [expr {$swapped_area + $area}]
}
if {$flop_count != $plan_flops} {
    error "the netlist has $flop_count flops to swap, the plan $plan_flops"
}
puts $summary "cells $cell_count"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "cell_area_swapped_um2 %.1f" $swapped_area]
puts $summary "flops_to_swap $flop_count"
puts $summary "partition_views lef $channel_lef liberty [expr {[dict size $channel_libs] ? [dict values $channel_libs] : {none}}]"

# Outline
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
        [expr {$core_margin_y + $core_height}]]
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers
puts $summary [format "core_um %.2f %.2f" $core_width $core_height]
puts $summary [format "die_um %.2f %.2f" $die_width $die_height]

# Partitions and SRAMs, pins, scan flops and power grid
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/columns.tcl
report_crossing_nets floorplan
source [file dirname [file dirname [file normalize [info script]]]]/scan.tcl
swap_scan_flops
source [file dirname [info script]]/pdn.tcl

# Area after the scan swap
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set scan_area [expr {$scan_area + $area}]
    }
}
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
puts $summary [format "cell_area_scan_um2 %.1f" $scan_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "row_area_um2 %.1f" $free_area]
puts $summary [format "row_utilization_scan %.4f" [expr {$scan_area / $free_area}]]
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
