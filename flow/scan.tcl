# Scan flops and chains

# Clock domain of a flop, by tracing its clock net back through clock gates and buffers
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    error "no clock port drives [$inst getName]"
}

proc is_flop {master} {
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

# Timing-driven placement may size a scan flop up, so a scan flop is any flop with a scan input
proc is_scan_flop {master} {
    expr {[is_flop $master] && [$master findMTerm SCD] ne "NULL"}
}

# Swap
# Every flop becomes a scan flop with the same pins, its scan enable on scan_en and its scan
# input open until the chains are stitched. A new instance takes the old one's name and nets.
proc swap_scan_flops {} {
    global block scan_flop summary
    set scan_master [[ord::get_db] findMaster $scan_flop]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        set scan_enable [[$block findBTerm scan_en] getNet]
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master] || [is_scan_flop $master]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            set iterm [$scan_inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$scan_flop has no pin $pin of [$master getName]"
            }
            $iterm connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr swapped
    }
    puts $summary "scan_flops_swapped $swapped"
}

# Stitching
# Chains stay within one clock domain and are cut from the flop count, at most
# scan_chain_limit flops each, using every scan port. The flops of a domain are split into
# horizontal stripes of equal count, one per chain, and each chain runs out along the lower
# half of its stripe and back along the upper half, so it starts and ends near the left edge
# where its scan ports are. The first stage of a reset synchronizer is always followed by its
# second stage, so that its output feeds nothing else.
proc stitch_scan_chains {} {
    global block scan_chain_limit synchronizer_first_stage summary dbu

    # Flops by domain, synchronizer pairs as one unit
    set second_stages {}
    set units {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        if {![string match $synchronizer_first_stage [string map {\\ ""} [$inst getName]]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "synchronizer stage [$inst getName] does not feed exactly one flop"
        }
        set second [[lindex $loads 0] getInst]
        dict set second_stages [$second getName] $inst
    }
    set synchronizers 0
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        set name [$inst getName]
        if {[dict exists $second_stages $name]} continue
        set members [list $inst]
        foreach {second first} $second_stages {
            if {$first eq $inst} {
                lappend members [$block findInst $second]
                incr synchronizers
            }
        }
        lassign [$inst getLocation] x y
        dict lappend units [clock_domain $inst] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
    }

    # Chains per domain
    set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
    set flops 0
    set needed 0
    dict for {domain list} $units {
        set count [tcl::mathop::+ {*}[lmap unit $list {llength [lindex $unit 2]}]]
        dict set domain_flops $domain $count
        incr flops $count
        incr needed [expr {($count + $scan_chain_limit - 1) / $scan_chain_limit}]
    }
    if {$needed > $ports} {
        error "$flops flops need $needed chains of at most $scan_chain_limit, and the design has $ports scan ports"
    }
    set chains {}
    dict for {domain count} $domain_flops {
        dict set chains $domain [expr {($count + $scan_chain_limit - 1) / $scan_chain_limit}]
    }

    # Spare ports go to the domain with the longest chains
    for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
        set longest ""
        set length 0
        dict for {domain count} $domain_flops {
            if {double($count) / [dict get $chains $domain] > $length} {
                set length [expr {double($count) / [dict get $chains $domain]}]
                set longest $domain
            }
        }
        dict incr chains $longest
    }

    # Order and connect
    set chain_index 0
    dict for {domain count} $chains {
        set ordered [lsort -real -index 1 [dict get $units $domain]]
        set stripe_size [expr {double([llength $ordered]) / $count}]
        for {set stripe 0} {$stripe < $count} {incr stripe} {
            set first [expr {int(round($stripe * $stripe_size))}]
            set last [expr {int(round(($stripe + 1) * $stripe_size)) - 1}]
            set stripe_units [lrange $ordered $first $last]
            set middle [expr {[llength $stripe_units] / 2}]
            set outward [lsort -real -index 0 [lrange $stripe_units 0 [expr {$middle - 1}]]]
            set back [lsort -real -decreasing -index 0 [lrange $stripe_units $middle end]]
            set chain {}
            foreach unit [concat $outward $back] {
                lappend chain {*}[lindex $unit 2]
            }
            connect_chain $chain_index $chain
            puts $summary [format "scan_chain %d %s %d" $chain_index $domain [llength $chain]]
            incr chain_index
        }
    }
    puts $summary "scan_chains $chain_index"
    puts $summary "scan_flops $flops"
    puts $summary "scan_synchronizers $synchronizers"
}

proc connect_chain {index chain} {
    global block
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_net_$index"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_net_[string map {\\ "" . _ \[ _ \] _ $ _} [$inst getName]]"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low until stitching. The tie cell goes with its net.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set readers 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
}

# Scan enable tree
# scan_en reaches every SCE pin of the flops and clock gates, about 14,500 in all, over a tree
# that we build from the placed sinks up. Each level cuts its sinks into groups of at most
# scan_enable_fanout by recursive halving across the longer side of their box, and drives each
# group from one buffer at its centre. A level has no more groups than the fanout needs, so
# the tree has the fewest levels that the fanout limit allows.
proc split_into_groups {items size} {
    set count [llength $items]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set lower_groups [expr {$groups / 2}]
    set lower_count [expr {int(round(double($count) * $lower_groups / $groups))}]
    return [concat [split_into_groups [lrange $sorted 0 [expr {$lower_count - 1}]] $size] \
        [split_into_groups [lrange $sorted $lower_count end] $size]]
}

# A buffer stands at the centre of its group, or at the member nearest the centre where that
# falls on an SRAM or its halo, which the legalizer would have to leave by a long way.
proc group_centre {group keepouts} {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double($count))}]
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set nearest [lindex $group 0]
            set distance Inf
            foreach item $group {
                set d [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
                if {$d < $distance} {
                    set distance $d
                    set nearest $item
                }
            }
            return [lrange $nearest 0 1]
        }
    }
    return [list $x $y]
}

proc build_scan_enable_tree {} {
    global block summary scan_enable_fanout scan_enable_port_buffer scan_enable_buffers
    set db [ord::get_db]
    set port [$block findBTerm scan_en]
    set port_net [$port getNet]

    # Sinks behind the buffers and inverters that synthesis and placement left on scan_en
    set old_cells {}
    set old_nets {}
    set sinks {}
    set frontier [list $port_net 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net inverted} $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                    set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                    lappend old_cells $inst
                    if {$output ne "NULL"} {
                        lappend old_nets $output
                        lappend next $output [expr {$inverted ^ ($kind eq "inv")}]
                    }
                    continue
                }
                if {[[$iterm getMTerm] getName] ne "SCE" || $inverted} {
                    error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName][expr {$inverted ? " inverted" : ""}]"
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "scan enable pin of [$inst getName] is not placed"
                }
                lappend sinks [list $x $y $iterm]
            }
        }
        set frontier $next
    }

    # Port buffer at the pin, which takes over every sink, and the old cells go
    set root_net [odb::dbNet_create $block scan_enable_root]
    foreach item $sinks {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $root_net
    }
    foreach inst $old_cells {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }
    set port_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_port_buffer] scan_enable_port]
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $root_net
    set pin_box [$port getBBox]
    $port_buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
    $port_buffer setPlacementStatus PLACED
    set replaced [llength $old_cells]
    set sink_count [llength $sinks]

    # Levels from the sinks up, to a single root buffer that the port buffer drives
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set tree_cells [list $port_buffer]
    set tree_nets [list $port_net $root_net]
    # A buffer's name differs from its net's, because a SPEF reader takes a node of the net
    # (NAME:12) for a pin of an instance that has the same name.
    set level 1
    while {[llength $sinks] > 1} {
        set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers]) - 1}]]]
        set drivers {}
        set index 0
        foreach group [split_into_groups $sinks $scan_enable_fanout] {
            set net [odb::dbNet_create $block scan_enable_${level}_$index]
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root_net
            lassign [group_centre $group $keepouts] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend drivers [list $x $y [$buffer findITerm A]]
            lappend tree_cells $buffer
            lappend tree_nets $net
            incr index
        }
        puts $summary "scan_enable_level $level [$master getName] $index"
        set sinks $drivers
        incr level
    }
    puts $summary "scan_enable_tree sinks $sink_count levels [expr {$level - 1}] buffers [llength $tree_cells] replaced $replaced"

    # The repairs would size these buffers down for the slack that scan_en has to spare, and
    # buffer the nets again behind them, so the tree is kept as built.
    foreach inst $tree_cells {
        $inst setDoNotTouch 1
    }
    foreach net $tree_nets {
        $net setDoNotTouch 1
    }
}
