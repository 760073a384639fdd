# Designed clock tree of clk: a trunk from the pin at the bottom centre and an H-tree to taps
# placed from the sink map. The tree builder then makes the leaves below the taps.

# A clock buffer at a place in microns, with its own output net
proc clock_buffer {name master x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc drive {driver iterm} {
    $iterm disconnect
    $iterm connect [[$driver findITerm X] getNet]
}

proc position {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sinks are {x y iterm flops}. Each level of the H-tree halves its sinks across the axis that
# the list names for it (0 for x, 1 for y) where half of their flops lie on either side, so
# every tap serves about the same number of flops. A clock gate counts with the flops behind it:
# split by pins, one tap got 815 flops against 305 of another, and its deeper leaves set the
# latest arrival of the whole tree. A tap stands at the centre of its sinks, and a branch point
# midway between its two children.
proc h_tree {sinks axes name} {
    global tap_buffer branch_buffer tap_nets clock_tree_cells
    if {![llength $axes]} {
        set x [tcl::mathfunc::double [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]]]
        set y [tcl::mathfunc::double [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]]
        set tap [clock_buffer $name $tap_buffer [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
        foreach sink $sinks {
            drive $tap [lindex $sink 2]
        }
        lappend tap_nets [[$tap findITerm X] getNet]
        lappend clock_tree_cells $tap
        return $tap
    }
    set sorted [lsort -real -index [lindex $axes 0] $sinks]
    set total [tcl::mathop::+ {*}[lmap sink $sorted {lindex $sink 3}]]
    set below 0
    set half 0
    foreach sink [lrange $sorted 0 end-1] {
        if {2 * ($below + [lindex $sink 3]) > $total && $half > 0} break
        incr below [lindex $sink 3]
        incr half
    }
    set first [h_tree [lrange $sorted 0 $half-1] [lrange $axes 1 end] ${name}_0]
    set second [h_tree [lrange $sorted $half end] [lrange $axes 1 end] ${name}_1]
    lassign [position $first] x0 y0
    lassign [position $second] x1 y1
    set branch [clock_buffer $name $branch_buffer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    drive $branch [$first findITerm A]
    drive $branch [$second findITerm A]
    lappend clock_tree_cells $branch
    return $branch
}

set clock_tree_cells {}
set tap_nets {}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    error "no clock port clk"
}
set root_net [$clock_port getNet]

# Sink map
# Every pin on clk: the flops that no clock gate drives, and the clock gates.
set sinks {}
set gates 0
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set flops 1
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL"} {
        incr gates
        set flops [llength [lmap load [[$gated getNet] getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm $flops]
}
expect_count "clock gates on clk" $gates $plan_clock_gates
puts $summary "clock_sinks clk [llength $sinks] gates $gates"

# H-tree
set centre [h_tree $sinks $h_tree_axes clock_h]
expect_count "taps of the H-tree" [llength $tap_nets] [expr {1 << [llength $h_tree_axes]}]

# Trunk
# From the pin to the centre of the H-tree in even stages. The first buffer stands at the pin,
# so the pin's driver sees one short wire. Where the centre is nearer than half a stage, the
# root of the H-tree itself moves to the pin and drives its two halves from there.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu)}]
lassign [position $centre] centre_x centre_y
set start_x [expr {$port_x + $trunk_port_offset}]
set start_y [expr {$port_y + $trunk_port_offset}]
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {int(round($length / $trunk_stage_length))}]
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set buffer [clock_buffer clock_trunk_$stage $trunk_buffer \
        [expr {$start_x + $share * ($centre_x - $start_x)}] [expr {$start_y + $share * ($centre_y - $start_y)}]]
    if {[llength $trunk]} {
        drive [lindex $trunk end] [$buffer findITerm A]
    } else {
        [$buffer findITerm A] connect $root_net
    }
    lappend trunk $buffer
    lappend clock_tree_cells $buffer
}
if {[llength $trunk]} {
    drive [lindex $trunk end] [$centre findITerm A]
} else {
    $centre setLocation [expr {round($start_x * $dbu)}] [expr {round($start_y * $dbu)}]
    [$centre findITerm A] connect $root_net
}
puts $summary [format "clock_trunk stages %d length %.1f centre %.1f %.1f" $stages $length $centre_x $centre_y]
