# Floorplan stage: outline, tracks, pins, scan flops and power grid

source [file dirname [info script]]/settings.tcl
source $flow_shared/setup.tcl
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/floorplan.txt w]

# Netlist against the plan
proc liberty_area {name} {
    return [get_property [lindex [get_lib_cells */$name] 0] area]
}
set scan_flop_area [liberty_area $scan_flop]
set cell_area 0.0
set swapped_area 0.0
set flop_count 0
set gate_count 0
set master_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_area $name]} {
        dict set master_area $name [liberty_area $name]
    }
    set area [dict get $master_area $name]
    set cell_area [expr {$cell_area + $area}]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        set area $scan_flop_area
        incr flop_count
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        incr gate_count
    }
    set swapped_area [expr {$swapped_area + $area}]
}
expect_count cells [llength [$block getInsts]] $plan_cells
expect_count flops $flop_count $plan_flops
expect_count "clock gates" $gate_count $plan_clock_gates
set unit_file [open $stage_dir/units.txt w]
dict for {unit count} [check_units] {
    puts $unit_file [format "%8d  %s" $count [expr {$unit eq "" ? "(partition level)" : $unit}]]
}
close $unit_file

# Outline
set core_width [expr {$die_width - 2 * $core_inset_x}]
set core_height [expr {$die_height - 2 * $core_inset_y}]
set utilization [expr {$swapped_area / ($core_width * $core_height)}]
if {$utilization > $utilization_limit} {
    error [format "netlist needs %.1f %% of the core, over the %.0f %% limit" [expr {100 * $utilization}] \
        [expr {100 * $utilization_limit}]]
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers

puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "cell_area_swapped_um2 %.1f" $swapped_area]
puts $summary "flops_to_swap $flop_count"
puts $summary "clock_gates $gate_count"
puts $summary [format "core_um %.2f %.2f" $core_width $core_height]
puts $summary [format "die_um %.2f %.2f" $die_width $die_height]
puts $summary [format "utilization %.4f" $utilization]

# Pins, scan flops and power grid
source [file dirname [info script]]/pins.tcl
source $flow_shared/scan.tcl
swap_scan_flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        incr scan_flops
    }
}
expect_count "scan flops after the swap" $scan_flops $plan_flops
source [file dirname [info script]]/pdn.tcl

# Area after the scan swap
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary [format "cell_area_scan_um2 %.1f" $scan_area]
puts $summary [format "utilization_scan %.4f" [expr {$scan_area / ($core_width * $core_height)}]]
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
