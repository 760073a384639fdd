# Change stage: the remainder form of each channel's divided-error stage, made on the routed
# database of release 1.1
#
# The traced cone goes, the reference's cells and registers come in at the same register pins,
# and only the new cells move, are sized or get buffers. The database is saved after each step.

source $::env(LEVEL_FLOW_DIR)/settings.tcl
source [file dirname [info script]]/cone.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source flow/setup.tcl
source [file dirname [info script]]/plan.tcl
source flow/scan.tcl
source flow/routing.tcl
source $::env(REFERENCE)
set db [ord::get_db]
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

# Start
# Timing on the extracted wires of the start, and estimates for the nets that change
extract_corners $stage_dir/parasitics_before
set_parasitics
set summary [open $stage_dir/change_before.txt w]
source flow/report.tcl
close $summary

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [[$inst getMaster] getName]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
set plan [plan_change $block $reference]
set lines {}
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}
set held_cells {}
set held_nets {}
proc hold_start_design {} {
    global block start_cells start_nets touched held_cells held_nets
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells [$inst getName]
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isDoNotTouch]} continue
        if {([dict exists $start_nets $name] && ![dict exists $touched $name]) || [$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
            lappend held_nets $name
        }
    }
}
proc release_start_design {} {
    global block held_cells held_nets
    foreach name $held_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 0
        }
    }
    foreach name $held_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
    set held_cells {}
    set held_nets {}
}
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}
proc centre {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# Windows
# Each channel's new cells go round its old cone and its u1_error and u2_error registers. Fill
# cells inside the window make way for them.
set windows [dict create]
dict for {channel cells} [dict get $plan channel_cells] {
    set insts [lmap name $cells {$block findInst $name}]
    set box [bounding_box [concat $insts [correlator_registers $block $channel $target_register] \
        [correlator_registers $block $channel u1_error]]]
    dict set windows $channel [widen $box [expr {int($window_margin * $dbu)}]]
    lassign [box_centre [bounding_box $insts]] x y
    dict set cone_centres $channel [list $x $y]
}

# Removal
# The cone's cells go, and with them the nets that are left with no pin. The u2_error data
# pins wait open for the new stage.
global_route -start_incremental
set removed 0
foreach name [dict get $plan removed_cells] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr removed
}
foreach channel $channels {
    foreach inst [correlator_registers $block $channel $target_register] {
        set iterm [$inst findITerm D]
        touch [$iterm getNet]
        $iterm disconnect
    }
}
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr nets_removed
    }
}
lappend lines "removed_cells $removed" "removed_nets $nets_removed"
foreach {key value} [list channel_cells [dict get $plan channel_cells]] {
    dict for {channel cells} $value {
        lappend lines "removed_cone $channel [llength $cells]"
    }
}
lappend lines "removed_shift_tree [llength [dict get $plan tree_removed]]" \
    "kept_shift_tree [llength [dict get $plan tree_kept]]"

# New stage
# Cells take names of the ECO's own and registers their reference names. A reference net is
# the net of the same register pin where a start register drives it, a shift tap of the plan
# for the element shift, and a new net otherwise.
set taps [dict create]
foreach {channel bit net kept} [dict get $plan shift_taps] {
    dict set taps $channel $bit $net
}
set added [dict create]
set new_flops [dict create]
set new_cells [dict create]
set net_count 0
dict for {channel data} $reference {
    set nets [dict create]
    foreach item [dict get $data boundary] {
        lassign $item refnet register pin
        if {[starts_with $register $shift_register_prefix]} {
            regexp {\[([0-9]+)\]} $register -> bit
            set net [$block findNet [dict get $taps $channel $bit]]
        } else {
            set inst [$block findInst [escaped $register]]
            if {$inst eq "NULL"} {
                error "change: register $register of the reference is not in the start database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_remainder_net_[incr net_count]"]
                $iterm connect $net
            }
        }
        dict set nets $refnet $net
        touch $net
    }
    proc net_of {refnet} {
        upvar nets nets
        global block net_count
        if {![dict exists $nets $refnet]} {
            dict set nets $refnet [odb::dbNet_create $block "eco_remainder_net_[incr net_count]"]
        }
        return [dict get $nets $refnet]
    }
    set count 0
    foreach cell [dict get $data cells] {
        lassign $cell refname master pins
        set inst [odb::dbInst_create $block [$db findMaster $master] "eco_remainder_${channel}_[incr count]"]
        foreach {pin refnet} $pins {
            [$inst findITerm $pin] connect [net_of $refnet]
        }
        dict lappend new_cells $channel $inst
        dict incr added logic
    }
    foreach flop [dict get $data flops] {
        lassign $flop refname master - d - q
        set inst [odb::dbInst_create $block [$db findMaster $scan_flop] [escaped $refname]]
        [$inst findITerm D] connect [net_of $d]
        [$inst findITerm Q] connect [net_of $q]
        dict lappend new_flops $channel $inst
        dict incr added flops
    }
    foreach end [dict get $data ends] {
        lassign $end register pin refnet
        set inst [$block findInst [escaped $register]]
        [$inst findITerm $pin] connect [net_of $refnet]
    }
    dict for {refnet net} $nets {
        touch $net
    }
}
global_connect
write_db $stage_dir/netlist.odb

# Placement
# Each new cell starts at the mean place of the pins on its nets, found by a few rounds from
# the old cone's centre, and the detailed placer puts it in the nearest free sites with every
# start cell locked. Fill cells in each window are taken out first and put back after.
set moving [dict create]
dict for {channel insts} [concat $new_cells] {
    foreach inst $insts {
        dict set moving [$inst getName] [dict get $cone_centres $channel]
    }
}
dict for {channel insts} $new_flops {
    foreach inst $insts {
        dict set moving [$inst getName] [dict get $cone_centres $channel]
    }
}
for {set round 0} {$round < $placement_rounds} {incr round} {
    set next [dict create]
    dict for {name place} $moving {
        set inst [$block findInst $name]
        set sx 0
        set sy 0
        set n 0
        foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                set peer_name [$peer getName]
                if {[dict exists $moving $peer_name]} {
                    lassign [dict get $moving $peer_name] px py
                } else {
                    lassign [centre $peer] px py
                }
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
                incr n
            }
        }
        dict set next $name [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $place}]
    }
    set moving $next
}

set fill_removed 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    lassign [centre $inst] x y
    dict for {channel window} $windows {
        lassign $window x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
lappend lines "fill_removed $fill_removed"
set fill_kept 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        incr fill_kept
    }
}

proc lock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        }
    }
}

lock_start_cells
dict for {name place} $moving {
    set inst [$block findInst $name]
    lassign $place x y
    $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
hold_start_design
set_opt_config -keep_logic $repair_keep_logic
global_placement -density $placement_density {*}$placement_options
detailed_placement
check_placement -verbose
release_start_design
unlock_start_cells
write_db $stage_dir/placed.odb
dict for {channel window} $windows {
    set insts [dict get $new_flops $channel]
    foreach inst [$block getInsts] {
        if {[string match "eco_remainder_${channel}_*" [$inst getName]]} {
            lappend insts $inst
        }
    }
    lappend lines "window $channel [box_microns $window] new_cells [box_microns [bounding_box $insts]]"
}

# Clock
# A new register takes the nearest leaf of the clock that drives its channel's u2_error
# registers (the ungated core clock), as many buffers deep as theirs, with load to spare below
# the fanout limit, within clock_leaf_reach. Shallower leaves feed the clock gates, which the
# tree reaches early: a trial that hung new registers on them had them 0.3 ns early, over the
# skew limit. Registers left over are grouped by place in eights under new leaf buffers. Each
# new leaf is a sibling of a u2_error leaf, of its size and on its parent net where that has an
# input to spare, so that it arrives with the u2_error registers.
proc clock_depth {net} {
    set depth 0
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $depth
        }
        incr depth
        set net [[lindex [signal_iterms [$driver getInst] input] 0] getNet]
    }
}
proc leaf_tap {name} {
    if {[regexp {^clknet_leaf_[0-9]+_(.*)_net$} $name -> tap]} {
        return $tap
    }
    return ""
}
set clock_loads [dict create]
set on_leaves [dict create]
set clock_leaves_added 0
dict for {channel flops} $new_flops {
    set taps_of_channel [dict create]
    set u2_parents [dict create]
    set leaf_depths [dict create]
    foreach inst [correlator_registers $block $channel $target_register] {
        set leaf [[$inst findITerm CLK] getNet]
        dict set taps_of_channel [leaf_tap [$leaf getName]] 1
        dict set clock_roots $channel [clock_root $leaf]
        set leaf_driver [[driver_iterm $leaf] getInst]
        set parent [[lindex [signal_iterms $leaf_driver input] 0] getNet]
        dict set u2_parents [$parent getName] [$leaf_driver getMaster]
        dict set leaf_depths [clock_depth $leaf] 1
    }
    set leaves {}
    foreach net [$block getNets] {
        set tap [leaf_tap [$net getName]]
        if {$tap eq ""} continue
        set loads [load_count $net]
        if {$loads < 8 && [clock_root $net] eq [dict get $clock_roots $channel]
                && [dict exists $leaf_depths [clock_depth $net]]} {
            lappend leaves [list $net [centre [[driver_iterm $net] getInst]] [expr {8 - $loads}]]
        }
    }
    set left {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set best -1
        set best_distance [expr {$clock_leaf_reach * $dbu}]
        for {set i 0} {$i < [llength $leaves]} {incr i} {
            lassign [lindex $leaves $i] net place spare
            if {$spare <= 0} continue
            lassign $place lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        if {$best < 0} {
            lappend left [list $x $y $inst]
            continue
        }
        lassign [lindex $leaves $best] net place spare
        [$inst findITerm CLK] connect $net
        lset leaves $best 2 [expr {$spare - 1}]
        touch $net
        dict incr on_leaves $channel
    }
    set count 0
    foreach group [split_into_groups $left 8] {
        if {[llength $group] == 0} continue
        lassign [group_centre $group {}] x y
        set parent ""
        set parent_distance Inf
        dict for {name sibling_master} $u2_parents {
            set net [$block findNet $name]
            if {[load_count $net] >= 8} continue
            lassign [centre [[driver_iterm $net] getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $parent_distance} {
                set parent $net
                set parent_distance $distance
                set master $sibling_master
            }
        }
        foreach net [expr {$parent eq "" ? [$block getNets] : {}}] {
            set name [$net getName]
            if {![string match clknet_* $name] || [string match clknet_leaf_* $name]} continue
            set loads [load_iterms $net]
            if {[llength $loads] >= 8 || [llength $loads] == 0} continue
            set sibling [lindex $loads 0]
            set leaf_net [[lindex [signal_iterms [$sibling getInst] output] 0] getNet]
            if {![dict exists $taps_of_channel [leaf_tap [$leaf_net getName]]]} continue
            lassign [centre [[driver_iterm $net] getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $parent_distance} {
                set parent $net
                set parent_distance $distance
                set master [[$sibling getInst] getMaster]
            }
        }
        if {$parent eq ""} {
            error "change: no clock net under the taps of channel $channel has an input to spare"
        }
        set buffer [odb::dbInst_create $block $master "clkbuf_eco_remainder_${channel}_[incr count]"]
        set net [odb::dbNet_create $block "clknet_eco_remainder_${channel}_$count"]
        $net setSigType CLOCK
        [lindex [signal_iterms $buffer input] 0] connect $parent
        [lindex [signal_iterms $buffer output] 0] connect $net
        foreach item $group {
            [[lindex $item 2] findITerm CLK] connect $net
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        touch $parent
        touch $net
        incr clock_leaves_added
        dict incr added clock_leaves
    }
}
lappend lines "clock_leaves_added $clock_leaves_added"
dict for {channel flops} $new_flops {
    set kept [expr {[dict exists $on_leaves $channel] ? [dict get $on_leaves $channel] : 0}]
    lappend lines "clock_hookup $channel existing_leaves $kept new_leaves [expr {[llength $flops] - $kept}]"
}

# Reset
# Each new register takes the nearest net of its channel's u2_error reset tree with a load to
# spare.
dict for {channel flops} $new_flops {
    set roots [dict create]
    foreach inst [correlator_registers $block $channel $target_register] {
        set net [[$inst findITerm RESET_B] getNet]
        while {1} {
            set driver [driver_iterm $net]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
            set net [[lindex [signal_iterms [$driver getInst] input] 0] getNet]
        }
        dict set roots [$net getName] $net
    }
    set candidates {}
    dict for {name root} $roots {
        set queue [list $root]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set loads [load_iterms $net]
            set driver [driver_iterm $net]
            if {[llength $loads] < 8 && $driver ne "NULL"} {
                lappend candidates [list $net [centre [$driver getInst]] [expr {8 - [llength $loads]}]]
            }
            foreach load $loads {
                if {[is_repeater [$load getInst]]} {
                    lappend queue [[lindex [signal_iterms [$load getInst] output] 0] getNet]
                }
            }
        }
    }
    foreach inst $flops {
        lassign [centre $inst] x y
        set best -1
        set best_distance Inf
        for {set i 0} {$i < [llength $candidates]} {incr i} {
            lassign [lindex $candidates $i] net place spare
            if {$spare <= 0} continue
            lassign $place lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "change: no reset net of channel $channel has a load to spare"
        }
        lassign [lindex $candidates $best] net place spare
        [$inst findITerm RESET_B] connect $net
        lset candidates $best 2 [expr {$spare - 1}]
        touch $net
    }
}

# Scan enable
# The tree is full, so each channel's new registers get leaf buffers of their own, grouped by
# place in eights, under one new buffer of the level above, which takes the nearest net of
# the tree with an input to spare. They are do-not-touch as the rest of the tree is.
set enable_leaf_master [$db findMaster [lindex $scan_enable_buffers 0]]
set enable_parent_master [$db findMaster [lindex $scan_enable_buffers 1]]
set enable_added 0
dict for {channel flops} $new_flops {
    set items [lmap inst $flops {concat [centre $inst] [list $inst]}]
    set leaves {}
    set count 0
    foreach group [split_into_groups $items $scan_enable_fanout] {
        lassign [group_centre $group {}] x y
        set buffer [odb::dbInst_create $block $enable_leaf_master "scan_enable_buffer_eco_remainder_${channel}_[incr count]"]
        set net [odb::dbNet_create $block "scan_enable_eco_remainder_${channel}_$count"]
        [lindex [signal_iterms $buffer output] 0] connect $net
        foreach item $group {
            [[lindex $item 2] findITerm SCE] connect $net
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend leaves [list $x $y $buffer]
        incr enable_added
    }
    lassign [group_centre $leaves {}] x y
    set parent ""
    set parent_distance Inf
    foreach net [$block getNets] {
        if {![regexp {^scan_enable_([0-9]+)_[0-9]+$|^scan_enable_root$} [$net getName] -> level]} continue
        if {$level ne "" && $level < 2} continue
        set loads [load_count $net]
        set driver [driver_iterm $net]
        if {$loads >= $scan_enable_fanout || $driver eq "NULL"} continue
        lassign [centre [$driver getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $parent_distance} {
            set parent $net
            set parent_distance $distance
        }
    }
    if {$parent eq ""} {
        error "change: no net of the scan-enable tree has an input to spare"
    }
    set buffer [odb::dbInst_create $block $enable_parent_master "scan_enable_buffer_eco_remainder_${channel}_0"]
    set net [odb::dbNet_create $block "scan_enable_eco_remainder_${channel}_0"]
    set held [$parent isDoNotTouch]
    $parent setDoNotTouch 0
    [lindex [signal_iterms $buffer input] 0] connect $parent
    $parent setDoNotTouch $held
    [lindex [signal_iterms $buffer output] 0] connect $net
    foreach item $leaves {
        [lindex [signal_iterms [lindex $item 2] input] 0] connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr enable_added
    touch $parent
    lappend lines "scan_enable_parent $channel [$parent getName] [microns $parent_distance]"
}
foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_eco_remainder_* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [signal_iterms $inst output] {
            [$iterm getNet] setDoNotTouch 1
            touch [$iterm getNet]
        }
    }
}
dict set added scan_enable $enable_added
lappend lines "scan_enable_buffers_added $enable_added"

# Scan chains
# Each channel's new registers join the chain of the u2_error register nearest their centre
# whose link to the next flop is direct, right behind it, in an order that follows their places.
set chain_lines {}
dict for {channel flops} $new_flops {
    lassign [group_centre [lmap inst $flops {centre $inst}] {}] cx cy
    set anchor ""
    set anchor_distance Inf
    foreach inst [correlator_registers $block $channel $target_register] {
        set q [[$inst findITerm Q] getNet]
        set next ""
        foreach load [load_iterms $q] {
            if {[pin_name $load] eq "SCD"} {
                set next $load
            }
        }
        if {$next eq ""} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $anchor_distance} {
            set anchor $inst
            set anchor_distance $distance
            set successor $next
        }
    }
    if {$anchor eq ""} {
        error "change: no u2_error register of channel $channel links straight to the next flop"
    }
    set order {}
    set rest $flops
    lassign [centre $anchor] x y
    while {[llength $rest] > 0} {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $rest]} {incr i} {
            lassign [centre [lindex $rest $i]] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set inst [lindex $rest $best]
        lappend order $inst
        set rest [lreplace $rest $best $best]
        lassign [centre $inst] x y
    }
    set previous [[$anchor findITerm Q] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        touch $previous
        set previous [[$inst findITerm Q] getNet]
    }
    touch [$successor getNet]
    $successor disconnect
    $successor connect $previous
    touch $previous
    lappend lines "chain_anchor $channel [plain [$anchor getName]] [microns $anchor_distance]"
}
set chain_summary [open $stage_dir/scan.txt w]
set flops_in_chains 0
foreach chain [trace_chains $block] {
    lassign $chain port flops
    regexp {\[([0-9]+)\]} $port -> index
    puts $chain_summary "scan_chain $index [clock_domain [lindex $flops 0]] [llength $flops]"
    incr flops_in_chains [llength $flops]
}
puts $chain_summary "scan_chains [llength [trace_chains $block]]"
puts $chain_summary "scan_flops $flops_in_chains"
close $chain_summary
global_connect
write_db $stage_dir/connected.odb

# Legal places for the clock and scan-enable buffers
lock_start_cells
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [dict exists $moving [$inst getName]]} continue
    $inst setPlacementStatus PLACED
}
proc set_moving_status {status} {
    global block moving
    dict for {name place} $moving {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}
set_moving_status FIRM
detailed_placement
set_moving_status PLACED
unlock_start_cells

# Timing repair on the new cells and the nets that they drive or load
# Every start cell and every net that the change does not touch is do-not-touch while the
# repair runs, so it sizes and buffers only what the change brought in. Clock nets stay as
# they are too.
hold_start_design
lock_start_cells
proc cell_count {} {
    global block
    set count 0
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            incr count
        }
    }
    return $count
}
set before_repair [cell_count]
set_opt_config -area_per_period $repair_area_per_period -keep_logic $repair_keep_logic
set_effort $repair_effort
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_placing_again
lock_start_cells
detailed_placement
check_placement -verbose
write_db $stage_dir/repaired.odb

# Routing of the nets that changed
# Start cells stay locked while antenna diodes and fill go in.
global_route -end_incremental
set routed [open $stage_dir/routed.txt w]
route_in_detail $reports $routed
close $routed
write_db $stage_dir/routed.odb

# Repair on the routed wires
# Each round extracts, repairs the new cells, routes what changed and undoes a round that
# does not gain; the start cells and untouched nets stay do-not-touch.
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] -repair_args {-skip_placing_again} \
    -hold_args {-skip_placing_again}
unlock_start_cells
release_start_design
set repair_cells [expr {[cell_count] - $before_repair}]
set fill_added 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        incr fill_added
    }
}
set fill_added [expr {$fill_added - $fill_kept}]
lappend lines "fill_added $fill_added"
lappend lines "repair_cells_net $repair_cells"
dict set added repair $repair_cells

# Cells moved or resized among the start cells
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [is_fill $inst]} continue
    lassign [dict get $start_cells $name] location orient status master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        lappend lines "start_cell_moved [plain $name] [lmap value $location {microns $value}] [lmap value [$inst getLocation] {microns $value}]"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
lappend lines "start_cells_moved $moved" "start_cells_resized $resized"
set summary [open $stage_dir/change.txt w]
foreach line $lines {
    puts $summary $line
}
dict for {kind count} $added {
    puts $summary "added $kind $count"
}
puts $summary "nets_touched [dict size $touched]"
file delete -force $reports/drc_check.rpt
detailed_route -check_only -output_drc $reports/drc_check.rpt
if {![file exists $reports/drc_check.rpt]} {
    error "the router wrote no report of its violations"
}
puts $summary "drc_violations [report_count $reports/drc_check.rpt {^violation type}]"
puts $summary "antenna_violations [check_antennas -report_file $reports/antenna.rpt]"

# Timing after the change
extract_corners $stage_dir/parasitics
source flow/report.tcl
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
