# Scan chains and scan enable of the top level
#
# The released procedures swap the flops, trace clock domains and connect a chain. The top's
# own chains and its scan_en tree, which also reaches the partitions, are built here.

source [file dirname [file dirname [file normalize [info script]]]]/scan.tcl

# Chains 16 and 17
# Each domain's flops make one chain, whose length must be the settings' figure. The first stage of a
# reset synchronizer is always followed by its second stage, so no chain ends on it. The flops
# are cut into an even number of horizontal stripes of equal count, about one every 40 um of
# the band's height, and the chain runs along them in turn, out and back, so that it starts
# and ends at the left edge beside its ports.
proc stitch_top_chains {} {
    global block top_chains plan_chain_flops synchronizer_first_stage summary dbu

    set second_stages {}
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
        dict set second_stages [[[lindex $loads 0] getInst] getName] $inst
    }
    if {![dict size $second_stages]} {
        error "no synchronizer matches $synchronizer_first_stage"
    }

    set units {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        if {[dict exists $second_stages [$inst getName]]} continue
        set members [list $inst]
        dict for {second first} $second_stages {
            if {$first eq $inst} {
                lappend members [$block findInst $second]
            }
        }
        lassign [$inst getLocation] x y
        dict lappend units [clock_domain $inst] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
    }
    if {[lsort [dict keys $units]] ne [lsort [dict keys $top_chains]]} {
        error "scan flops in domains [dict keys $units], the plan has [dict keys $top_chains]"
    }

    dict for {domain index} $top_chains {
        set list [dict get $units $domain]
        set count [tcl::mathop::+ {*}[lmap unit $list {llength [lindex $unit 2]}]]
        if {$count != [dict get $plan_chain_flops $domain]} {
            error "$count $domain flops for chain $index, the plan has [dict get $plan_chain_flops $domain]"
        }
        set ys [lmap unit $list {lindex $unit 1}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set stripes [expr {max(2, 2 * int(round($height / 80.0)))}]
        set ordered [lsort -real -index 1 $list]
        set stripe_size [expr {double([llength $ordered]) / $stripes}]
        set chain {}
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set first [expr {int(round($stripe * $stripe_size))}]
            set last [expr {int(round(($stripe + 1) * $stripe_size)) - 1}]
            set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
            foreach unit [lsort -real $direction -index 0 [lrange $ordered $first $last]] {
                lappend chain {*}[lindex $unit 2]
            }
        }
        set last [string map {\\ ""} [[lindex $chain end] getName]]
        if {[string match $synchronizer_first_stage $last]} {
            error "chain $index ends on the synchronizer stage $last"
        }
        connect_chain $index $chain
        puts $summary [format "scan_chain %d %s %d stripes %d" $index $domain [llength $chain] $stripes]
    }
}

# Scan enable tree
# As released, the tree is built from the placed sinks up, in groups of at most
# scan_enable_fanout, with one buffer at the centre of each group. Its sinks are the SCE pins
# of the top's flops and clock gates and the scan_en pins of the partitions.
proc scan_enable_sink {iterm} {
    global channel_master
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    return [expr {$pin eq "SCE" || ([[$inst getMaster] getName] eq $channel_master && $pin eq "scan_en")}]
}

proc build_top_scan_enable_tree {} {
    global block summary scan_enable_fanout scan_enable_port_buffer scan_enable_buffers channel_count
    set db [ord::get_db]
    set port [$block findBTerm scan_en]
    set port_net [$port getNet]

    set old_cells {}
    set old_nets {}
    set sinks {}
    set partitions 0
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
                if {![scan_enable_sink $iterm] || $inverted} {
                    error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName][expr {$inverted ? " inverted" : ""}]"
                }
                if {[[$iterm getMTerm] getName] eq "scan_en"} {
                    incr partitions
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
    if {$partitions != $channel_count} {
        error "scan_en reaches $partitions partitions, the plan has $channel_count"
    }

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
    puts $summary "scan_enable_tree sinks $sink_count partitions $partitions levels [expr {$level - 1}]\
        buffers [llength $tree_cells] replaced $replaced"

    # Kept as built, as released
    foreach inst $tree_cells {
        $inst setDoNotTouch 1
    }
    foreach net $tree_nets {
        $net setDoNotTouch 1
    }
}
