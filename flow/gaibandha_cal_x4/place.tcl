# Placement stage: band logic, capture flops, scan chains, port buffers, repair and antenna
# diodes

source [file dirname [info script]]/settings.tcl
set start_db $::env(START_DB)
source $flow_shared/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/antennas.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/place.txt w]

# Strips
# Global placement keeps out of the left strip below the band and out of the bottom strip.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channel_top [expr {$channel_y + $channel_height}]
set strip_blockages [list \
    [create_blockage -region [list $core_left $core_bottom $channel_x $channel_top] -max_density $strip_density] \
    [create_blockage -region [list $channel_x $core_bottom $core_right $channel_y] -max_density $strip_density]]

# Channel above the partitions
# The top's horizontal routes pass between the partitions' top edges and the lower SRAM row,
# so its cells are kept thin there.
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    }
}
lappend strip_blockages [create_blockage -region [list $channel_x $channel_top $core_right \
    [expr {$sram_bottom / double($dbu) - $sram_halo}]] -max_density $channel_density]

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
if {[llength $captures] != $sram_count * 32} {
    error "[llength $captures] read capture flops, the plan has [expr {$sram_count * 32}]"
}
puts $summary "capture_flops [llength $captures]"

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The legalizer takes any blockage as closed, so the strips open again for the cells that are
# put there by hand.
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}

# Scan chains 16 and 17 by location
stitch_top_chains

# Port buffers
# As released: every port meets a buffer of its own at its pin, scan_en gets its tree, which
# here also reaches the partitions, and scan_mode its buffer.
buffer_ports
build_top_scan_enable_tree

# A port wired straight to a partition pin gets its buffer here where buffer_ports left it out.
set partition_ports 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] in {core_clk axil_clk}} continue
    set cells [$net getITerms]
    if {[llength $cells] != 1 || [[[lindex $cells 0] getInst] getMaster] ne [[ord::get_db] findMaster $channel_master]} {
        continue
    }
    set name [string map {[ _ ] ""} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_1 -buffer_name port_$name -net_name ${name}_buffered
    incr partition_ports
}
puts $summary "partition_port_buffers $partition_ports"

# So does an input that buffer_ports left with more than one load. With release 2.1's
# partition views the timing-driven placement split the net of s_axil_wstrb[1] ahead of it.
set split_ports 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$port getName] in {core_clk axil_clk scan_en scan_mode}
            || [$net getSigType] in {POWER GROUND}} continue
    set cells [$net getITerms]
    if {[llength $cells] < 2} continue
    set name [string map {[ _ ] ""} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_1 -buffer_name port_$name -net_name ${name}_buffered
    incr split_ports
}
puts $summary "split_port_buffers $split_ports"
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
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Legalization
detailed_placement
check_placement -verbose
foreach {port buffer} [port_buffers] {
    $buffer setPlacementStatus FIRM
}

# Antenna diodes at the partitions
protect_partition_pins
puts $summary $partition_antenna_line
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_crossing_nets place
source $flow_shared/report.tcl
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
