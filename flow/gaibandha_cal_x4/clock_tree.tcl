# Designed clock trees of the top level
#
# core_clk: a branch along the bottom strip to the four partition clock pins, and a trunk up
# the left strip and along the channel to an H-tree in the band, whose taps serve the top's
# registers and the SRAM subtrees. axil_clk: a trunk up the left strip to the register file.
# The tree builder then makes the leaves below the taps and below axil_clk's trunk.

# A clock buffer centred at a place in microns, with its own output net
proc clock_buffer {name master x y} {
    global block dbu
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2.0)}] [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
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

proc pin_position {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# As released: each level halves its sinks at their median, across x and y in turn. A tap
# stands at the centre of its sinks, and a branch point midway between its two children.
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

# A trunk of equal stages along a path of corner points, from a first buffer at the start to
# the load pin at the end. Returns the trunk's buffers and its length.
proc trunk {name points source load} {
    global trunk_buffer trunk_stage_length clock_tree_cells
    set legs {}
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $leg]
        set length [expr {$length + $leg}]
    }
    set stages [expr {max(1, int(round($length / $trunk_stage_length)))}]
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 size
            if {$along <= $size || $leg eq [lindex $legs end]} {
                set share [expr {$size > 0 ? min(1.0, $along / $size) : 0.0}]
                set x [expr {$x0 + $share * ($x1 - $x0)}]
                set y [expr {$y0 + $share * ($y1 - $y0)}]
                break
            }
            set along [expr {$along - $size}]
        }
        set buffer [clock_buffer ${name}_$stage $trunk_buffer $x $y]
        if {[llength $buffers]} {
            drive [lindex $buffers end] [$buffer findITerm A]
        } else {
            [$buffer findITerm A] connect $source
        }
        lappend buffers $buffer
        lappend clock_tree_cells $buffer
    }
    drive [lindex $buffers end] $load
    return [list $buffers $length]
}

set clock_tree_cells {}
set tap_nets {}
set root_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Sinks of core_clk by kind
set partition_pins {}
set sram_insts {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $channel_master} {
        lappend partition_pins $iterm
    } elseif {[$master getName] eq $sram_master} {
        lappend sram_insts [$iterm getInst]
    }
}
if {[llength $partition_pins] != $channel_count || [llength $sram_insts] != $sram_count} {
    error "core_clk reaches [llength $partition_pins] partitions and [llength $sram_insts] SRAMs, the plan has\
        $channel_count and $sram_count"
}

# SRAM subtrees, as released
# One buffer feeds the SRAM's A_CLK alone and leaf buffers of up to 8 read capture flops each,
# both from a root buffer of the SRAM in the bank channel. Each capture leaf has a delay
# buffer in front of it from the start, so that the tree builder sees the capture flops'
# lead behind the root.
set sram_clock_pins {}
set capture_clock_pins {}
set sram_subtrees {}
foreach inst $sram_insts {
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
    if {[llength $captures] != 32} {
        error "SRAM [$inst getName] has [llength $captures] capture flops"
    }
    set captures [lsort -integer -index 0 $captures]
    set clock_pin [$inst findITerm A_CLK]
    lassign [pin_position $clock_pin] pin_x pin_y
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
            lassign [pin_position $pin] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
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

# Branch to the partitions
# A split between each pair of partition clock pins and one between the splits, so that every
# pin sees the same buffers and the same wire. The branch runs in the middle row of the bottom
# strip, and the first splits drive the pins themselves, which keeps the partitions' registers
# as early as the top's can be made.
set branch_y [expr {$core_bottom + 2.5 * $row_height}]
set partition_pins [lsort -command {apply {{a b} {
    expr {[lindex [pin_position $a] 0] < [lindex [pin_position $b] 0] ? -1 : 1}}}} $partition_pins]
proc join_pair {name first second} {
    global branch_buffer branch_y clock_tree_cells
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set split [clock_buffer $name $branch_buffer $x $branch_y]
    drive $split [lindex $first 1]
    drive $split [lindex $second 1]
    lappend clock_tree_cells $split
    return [list $x [$split findITerm A]]
}
set partition_leaves [lmap pin $partition_pins {list [lindex [pin_position $pin] 0] $pin}]
set depth 0
while {[llength $partition_leaves] > 1} {
    set next {}
    set index 0
    foreach {first second} $partition_leaves {
        lappend next [join_pair clock_partition_split_${depth}_$index $first $second]
        incr index
    }
    set partition_leaves $next
    incr depth
}
set branch_centre [[lindex $partition_leaves 0 1] getInst]
lassign [position $branch_centre] centre_x centre_y
lassign [trunk clock_partition_trunk [list [expr {$port_x + $trunk_port_offset}] $branch_y $centre_x $branch_y] \
    $root_net [$branch_centre findITerm A]] partition_trunk partition_trunk_length
puts $summary [format "clock_branch partitions %d splits %d trunk stages %d length %.1f" $channel_count $depth \
    [llength $partition_trunk] $partition_trunk_length]

# Sink map of the H-tree
# Every other pin on core_clk, with the input of each SRAM root, is a sink of the H-tree.
set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $clock_tree_cells $inst] >= 0} continue
    lassign [pin_position $iterm] x y
    lappend sinks [list $x $y $iterm]
}
foreach subtree $sram_subtrees {
    set root [lindex $subtree 1]
    lassign [position $root] x y
    lappend sinks [list $x $y [$root findITerm A]]
}
puts $summary "clock_sinks core_clk [llength $sinks]"

# H-tree, and the trunk to its root up the left strip and along the channel
set centre [h_tree $sinks $h_tree_levels 0 clock_h]
lassign [position $centre] centre_x centre_y
lassign [trunk clock_trunk [list [expr {$core_left + $strip_clock_x}] [expr {$port_y + $trunk_port_offset}] \
    [expr {$core_left + $strip_clock_x}] $channel_clock_y $centre_x $channel_clock_y $centre_x $centre_y] \
    $root_net [$centre findITerm A]] core_trunk core_trunk_length
puts $summary [format "clock_trunk stages %d length %.1f" [llength $core_trunk] $core_trunk_length]

# axil_clk
# A trunk up the left strip to the centre of its sinks, whose last buffer's net the tree
# builder takes.
set axil_net [[$block findBTerm axil_clk] getNet]
set axil_sinks [lmap iterm [$axil_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $axil_sinks]} {
    error "axil_clk reaches no sink"
}
set x 0.0
set y 0.0
foreach iterm $axil_sinks {
    lassign [pin_position $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
}
set axil_centre_x [expr {$x / [llength $axil_sinks]}]
set axil_centre_y [expr {$y / [llength $axil_sinks]}]
set axil_root [clock_buffer axil_clock_root $tap_buffer $axil_centre_x $axil_centre_y]
lappend clock_tree_cells $axil_root
foreach iterm $axil_sinks {
    drive $axil_root $iterm
}
set axil_strip_x [expr {$core_left + $strip_axil_x}]
lassign [trunk axil_clock_trunk [list $axil_strip_x [expr {$port_y + 2 * $trunk_port_offset}] \
    $axil_strip_x $axil_centre_y $axil_centre_x $axil_centre_y] $axil_net [$axil_root findITerm A]] \
    axil_trunk axil_trunk_length
set axil_leaf_net [[$axil_root findITerm X] getNet]
puts $summary [format "axil_clock sinks %d trunk stages %d length %.1f" [llength $axil_sinks] [llength $axil_trunk] \
    $axil_trunk_length]
