# Placement stage: global placement, scan stitching, port buffers, repair and legalization

source [file dirname [info script]]/settings.tcl
set start_db $::env(START_DB)
source $flow_shared/setup.tcl
source $flow_shared/scan.tcl
source [file dirname [info script]]/scan.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/place.txt w]
set core [$block getCoreArea]

# LMS update loop
# The four copies of the error sign and the tap registers that they feed, as synthesis kept
# them. Timing-driven placement pulls each copy to its four taps, as at the released level.
find_insts "LMS sign copies" $sign_copy_pattern $plan_sign_copies
set tap_flops {}
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && [regexp $tap_flop_pattern [plain_name $inst]]} {
        lappend tap_flops $inst
    }
}
expect_count "LMS tap flops" [llength $tap_flops] $plan_tap_flops

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Scan chains by location
stitch_scan_columns

# Port buffers
# Every port but clk meets a buffer of its own at its pin. buffer_ports leaves out scan_en,
# which the functional mode holds low, and its tree brings its own port buffer.
buffer_ports
build_scan_enable_tree

# Each port buffer is put at its pin, and its port net is kept as it is, so that no repair
# moves the buffer away and a timing model of the partition keeps no long port wire.
proc port_buffers {} {
    global block
    set buffers {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] eq "clk"} continue
        set cells [$net getITerms]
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
set plan_port_bits [tcl::mathop::+ {*}[concat {*}[lmap {side groups} $plan_ports {dict values $groups}]]]
expect_count "port buffers" $port_count [expr {$plan_port_bits - 1}]
puts $summary "port_buffers $port_count"

# Repair at the slow corner
# The repair may fill the rows up to the placement density and no further. Release 2.1's
# netlist, 1,958 um2 larger, took 0.7435 of the rows here without the limit, over the density
# of 0.74 that the placement was planned at.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100.0 * $place_density}]

# Legalization
detailed_placement
check_placement -verbose
foreach {port buffer} [port_buffers] {
    $buffer setPlacementStatus FIRM
}
estimate_parasitics -placement

# Reports
source $flow_shared/report.tcl
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
