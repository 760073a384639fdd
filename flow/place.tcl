# Placement stage: channel regions, global placement, scan stitching, repair and legalization

source [file dirname [info script]]/settings.tcl
set start_db $::env(START_DB)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/place.txt w]

# Channel regions
# Each channel's cells are held in its own column below the SRAM band during global
# placement. The regions leave a gap between columns for the shared logic, and cells of no
# channel are kept out of them.
set core [$block getCoreArea]
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    }
}
set members {}
foreach inst [$block getInsts] {
    if {[regexp $channel_pattern [string map {\\ ""} [$inst getName]] -> channel]} {
        dict lappend members $channel $inst
    }
}
set channel_count [dict size $members]
# Every region gets the same width, so the middle one, with gaps on both sides, is not the
# densest.
set gap [expr {round($region_gap * $dbu)}]
set region_width [expr {([$core xMax] - [$core xMin] - ($channel_count - 1) * $gap) / double($channel_count)}]
dict for {channel insts} $members {
    set left [expr {round([$core xMin] + $channel * ($region_width + $gap))}]
    set right [expr {round($left + $region_width)}]
    set top [expr {$sram_bottom - round($sram_halo * $dbu) - $gap / 2}]
    set region [odb::dbRegion_create $block "channel_$channel"]
    odb::dbBox_create $region $left [$core yMin] $right $top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region "channel_$channel"]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    puts $summary [format "region %d %.2f %.2f %.2f %.2f cells %d density %.3f" $channel [expr {$left / double($dbu)}] \
        [expr {[$core yMin] / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] \
        [llength $insts] [expr {$area / (($right - $left) * double($top - [$core yMin]))}]]

    # Strip under the SRAM band
    # The routes from the column up to the bank channel cross the top of the region, so its
    # cells are kept thinner there.
    set strip_bottom [expr {$top - round($band_strip_height * $dbu)}]
    create_blockage -region [list [expr {$left / double($dbu)}] [expr {$strip_bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]] -max_density $band_strip_density
}

# Read capture flops
# The flop that takes each A_DOUT bit stands at its pin, in the first two rows clear of the
# halo, odd bits one row further out. Its D net is held as it is, so that no repair puts a
# buffer or inverter in front of it, and the flop stays fixed, so that legalization can't
# push it away from its pin.
proc row_at {x y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return $row
        }
    }
    error "no row at $x $y"
}

set row_site [[lindex [$block getRows] 0] getSite]
set row_pitch [$row_site getHeight]
set site_pitch [$row_site getWidth]
set halo_pin_side [expr {round($sram_halo_pin_side * $dbu)}]
set captures {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set net [$iterm getNet]
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "A_DOUT\[$bit\] of [$inst getName] does not feed exactly one flop"
        }
        set flop [[lindex $loads 0] getInst]
        $net setDoNotTouch 1

        lassign [$iterm getAvgXY] found pin_x pin_y
        set width [[$flop getMaster] getWidth]
        set x [expr {[$core xMin] + round(($pin_x - $width / 2.0 - [$core xMin]) / $site_pitch) * $site_pitch}]
        set offset [expr {$bit % 2}]
        if {$pins_up} {
            set first [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo_pin_side - [$core yMin]) / $row_pitch)) * $row_pitch}]
            set y [expr {$first + $offset * $row_pitch}]
        } else {
            set last [expr {[$core yMin] + int(floor(double([$box yMin] - $halo_pin_side - [$core yMin]) / $row_pitch)) * $row_pitch}]
            set y [expr {$last - (1 + $offset) * $row_pitch}]
        }
        $flop setOrient [[row_at $x $y] getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend captures $flop
    }
}
puts $summary "capture_flops [llength $captures]"

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The regions are released once the channels have their columns. The configuration
# registers of the core drive all four columns, and with the regions in place their buffer
# trees could only run through the gaps between them. Legalization moves cells only
# locally, so the channels stay in their columns.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Scan chains by location
stitch_scan_chains

# Port buffers
# Every port meets a buffer of its own, and no logic, at the die edge. buffer_ports leaves out
# scan_en, which the functional mode holds low, so its tree brings its own. It also leaves out
# constant ports. scan_mode gets its buffer here, and the tied outputs keep the buffers of
# synthesis.
buffer_ports
build_scan_enable_tree
set scan_mode_pin [[$block findBTerm scan_mode] getBBox]
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_1 -buffer_name scan_mode_port -net_name scan_mode_buffered \
    -location [list [expr {[$core xMin] / double($dbu)}] [expr {[$scan_mode_pin yMin] / double($dbu)}]]

# Each port buffer is put at its pin, and its port net is kept as it is. Setup repair would
# otherwise take out some port buffers and buffer the pin again deep in the core, and a timing
# model of the macro keeps the step delay of such a wire at every input transition, so it
# disagrees with flat timing. The buffer itself may still be sized.
proc port_buffers {} {
    global block
    set buffers {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in {core_clk axil_clk}} continue
        set cells [$net getITerms]
        if {![llength $cells]} continue
        set buffer [[lindex $cells 0] getInst]
        if {[llength $cells] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            error "port [$port getName] meets [llength $cells] cells, not a buffer of its own"
        }
        lappend buffers $port $buffer
    }
    return $buffers
}

set port_count 0
foreach {port buffer} [port_buffers] {
    set pin [$port getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax] - $width) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax] - $height) / 2))}]
    $buffer setLocation $x $y
    [$port getNet] setDoNotTouch 1
    incr port_count
}
puts $summary "port_buffers $port_count"

# Repair at the slow corner
# scan_mode is held by case analysis in both modes, so its net is buffered on request.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Legalization
detailed_placement
check_placement -verbose

# The port buffers stay where they now stand. The repairs behind the clock tree move cells
# along late paths and off sagging rails, and took some of them up to 76 um from their pins.
foreach {port buffer} [port_buffers] {
    $buffer setPlacementStatus FIRM
}
estimate_parasitics -placement

# Reports
source [file dirname [info script]]/report.tcl
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
