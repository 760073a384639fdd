# Floorplan stage: outline, tracks, macros, pins, scan flops and power grid

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)

# Synthesized area
# Cells count at their Liberty area, and every flop already at the area of the scan flop
# that replaces it after the floorplan, so the outline is fixed by the netlist.
proc liberty_area {name} {
    return [get_property [lindex [get_lib_cells */$name] 0] area]
}
set scan_flop_area [liberty_area $scan_flop]
set cell_area 0.0
set swapped_area 0.0
set sram_area 0.0
set sram_count 0
set flop_count 0
set master_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_area $name]} {
        dict set master_area $name [liberty_area $name]
    }
    set area [dict get $master_area $name]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        set area $scan_flop_area
        incr flop_count
    }
    set swapped_area [expr {$swapped_area + $area}]
}

# Cells per unit
# Channel indices are folded, so each unit counts over all channels.
set units {}
foreach inst [$block getInsts] {
    set path [split [regsub -all {\[[0-9]+\]} [string map {\\ ""} [$inst getName]] {[*]}] .]
    for {set depth 1} {$depth < min([llength $path], 4)} {incr depth} {
        dict incr units [join [lrange $path 0 $depth-1] .]
    }
    if {[llength $path] == 1} {
        dict incr units "(top level)"
    }
    dict incr units "(all)"
}
set unit_file [open $stage_dir/units.txt w]
foreach unit [lsort [dict keys $units]] {
    puts $unit_file [format "%8d  %s" [dict get $units $unit] $unit]
}
close $unit_file

# Core outline
# The height is rounded to whole rows and the width to whole sites, so the core comes out a
# little over the exact figure.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_target [expr {($swapped_area + $sram_area) / $core_utilization}]
set derived_height [expr {ceil(sqrt($core_target / $core_aspect) / $row_height) * $row_height}]
set derived_width [expr {ceil($derived_height * $core_aspect / $site_width) * $site_width}]

# Since the RTL freeze the outline is fixed, and the derived figures are only reported. A
# netlist that would not fit at the frozen outline stops the flow here.
if {[info exists frozen_core_width]} {
    set core_width $frozen_core_width
    set core_height $frozen_core_height
    set frozen_utilization [expr {($swapped_area + $sram_area) / ($core_width * $core_height)}]
    if {$frozen_utilization > $frozen_utilization_limit} {
        error [format "netlist needs %.1f %% of the frozen core, over the %.0f %% limit" \
            [expr {100 * $frozen_utilization}] [expr {100 * $frozen_utilization_limit}]]
    }
} else {
    set core_width $derived_width
    set core_height $derived_height
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers

set summary [open $stage_dir/floorplan.txt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "cell_area_swapped_um2 %.1f" $swapped_area]
puts $summary "flops_to_swap $flop_count"
puts $summary [format "sram_area_um2 %.1f" $sram_area]
puts $summary "sram_count $sram_count"
puts $summary [format "core_derived_um %.2f %.2f" $derived_width $derived_height]
puts $summary [format "core_um %.2f %.2f" $core_width $core_height]
puts $summary [format "die_um %.2f %.2f" $die_width $die_height]
puts $summary [format "core_aspect %.4f" [expr {$core_width / $core_height}]]
puts $summary [format "utilization %.4f" [expr {($swapped_area + $sram_area) / ($core_width * $core_height)}]]

# Macros, pins, scan flops and power grid
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scan.tcl
swap_scan_flops
source [file dirname [info script]]/pdn.tcl

# Area after the scan swap
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts $summary [format "cell_area_scan_um2 %.1f" $scan_area]
puts $summary [format "utilization_scan %.4f" [expr {($scan_area + $sram_area) / ($core_width * $core_height)}]]
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
