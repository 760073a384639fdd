# Designed clock tree of core_clk: a trunk from the corner, an H-tree to taps placed from the
# sink map, and a subtree of its own for each SRAM. The tree builder then makes the leaves
# below the taps.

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

# Sinks are {x y iterm}. Each level of the H-tree halves its sinks at their median, across x
# and y in turn, so every tap serves the same number of sinks. A tap stands at the centre of
# its sinks, and a branch point midway between its two children.
proc h_tree {sinks depth axis name} {
    global tap_buffer branch_buffer tap_nets clock_tree_cells
    if {$depth == 0} {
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
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set first [h_tree [lrange $sorted 0 $half-1] [expr {$depth - 1}] [expr {1 - $axis}] ${name}_0]
    set second [h_tree [lrange $sorted $half end] [expr {$depth - 1}] [expr {1 - $axis}] ${name}_1]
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
set root_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
set capture_clock_pins {}

# SRAM subtrees
# One buffer feeds the SRAM's A_CLK alone and leaf buffers of up to 8 read capture flops each,
# both from a root buffer of the SRAM in the bank channel. Each capture leaf has a delay buffer
# in front of it from the start, so that the tree builder sees the capture flops' lead behind
# the root and hangs the root higher in its tap's tree. Added only after the tree was built,
# that delay made a capture flop the latest sink of core_clk and widened the skew by about
# 0.1 ns (runs p2 and p4).
set sram_subtrees {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set index [llength $sram_subtrees]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend captures [list $bit [[$load getInst] findITerm CLK]]
            }
        }
    }
    set captures [lsort -integer -index 0 $captures]
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set toward [expr {[$inst getOrient] eq "MX" ? 1 : -1}]

    set root [clock_buffer sram_clock_$index $sram_root_buffer $pin_x [expr {$pin_y + $toward * $sram_root_offset}]]
    set macro [clock_buffer sram_clock_${index}_macro $sram_macro_buffer $pin_x [expr {$pin_y + $toward * $sram_pin_offset}]]
    drive $root [$macro findITerm A]
    drive $macro $clock_pin
    lappend clock_tree_cells $root $macro
    lappend sram_clock_pins $clock_pin

    set leaves {}
    for {set first 0} {$first < [llength $captures]} {incr first $clock_leaf_fanout} {
        set pins [lmap capture [lrange $captures $first [expr {$first + $clock_leaf_fanout - 1}]] {lindex $capture 1}]
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [$pin getAvgXY] found px py
            set x [expr {$x + $px / double($dbu)}]
            set y [expr {$y + $py / double($dbu)}]
        }
        set name sram_clock_${index}_leaf_[llength $leaves]
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set lead [clock_buffer ${name}_lead $sram_delay_buffer $x $y]
        set leaf [clock_buffer $name $sram_leaf_buffer $x $y]
        drive $root [$lead findITerm A]
        drive $lead [$leaf findITerm A]
        foreach pin $pins {
            drive $leaf $pin
            lappend capture_clock_pins $pin
        }
        lappend leaves $leaf
        lappend clock_tree_cells $lead $leaf
    }
    lappend sram_subtrees [list $inst $root $macro $leaves]
}

# Sink map
# Every other pin on core_clk, with the input of each SRAM root, is a sink of the H-tree.
set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
}
foreach subtree $sram_subtrees {
    set root [lindex $subtree 1]
    lassign [position $root] x y
    lappend sinks [list $x $y [$root findITerm A]]
}
puts $summary "clock_sinks core_clk [llength $sinks]"

# H-tree
set centre [h_tree $sinks $h_tree_levels 0 clock_h]

# Trunk
# From the port at the corner to the centre of the H-tree in even stages. The first buffer
# stands at the port, so the port's driver sees one short wire.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu)}]
lassign [position $centre] centre_x centre_y
set start_x [expr {$port_x + $trunk_port_offset}]
set start_y [expr {$port_y + $trunk_port_offset}]
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {max(1, int(round($length / $trunk_stage_length)))}]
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
drive [lindex $trunk end] [$centre findITerm A]
puts $summary [format "clock_trunk stages %d length %.1f" $stages $length]
