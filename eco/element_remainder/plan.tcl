# Plan of the change on the start database: the cone of each channel, the element shift's
# buffer tree and the taps kept on it, and the clock, scan-enable, reset and chain places of
# the registers that the change touches

set measure_margins {0 20 50}
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]

proc widen {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc is_fill {inst} {
    global fill_cells
    expr {[[$inst getMaster] getName] in $fill_cells}
}

# Runs of free sites in each row inside a box
# Returns {row x0 sites} for each run; cells named in the free dict and fill cells count as free.
proc free_runs {block box free} {
    global site_width
    lassign $box bx0 by0 bx1 by1
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] <= $by0 || [$rbox yMin] >= $by1} continue
        lappend rows [list [$row getName] [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        if {[$ibox xMax] <= $bx0 || [$ibox xMin] >= $bx1 || [$ibox yMax] <= $by0 || [$ibox yMin] >= $by1} continue
        if {[is_fill $inst] || [dict exists $free [$inst getName]]} continue
        foreach row $rows {
            lassign $row name rx0 ry0 rx1 ry1
            if {[$ibox yMax] <= $ry0 || [$ibox yMin] >= $ry1} continue
            dict lappend taken $name [list [$ibox xMin] [$ibox xMax]]
        }
    }
    set runs {}
    foreach row $rows {
        lassign $row name rx0 ry0 rx1 ry1
        set first [expr {$rx0 + int(ceil(double(max($bx0, $rx0) - $rx0) / $site_width)) * $site_width}]
        set last [expr {$rx0 + int(floor(double(min($bx1, $rx1) - $rx0) / $site_width)) * $site_width}]
        set spans [lsort -integer -index 0 [expr {[dict exists $taken $name] ? [dict get $taken $name] : {}}]]
        set x $first
        foreach span $spans {
            lassign $span s0 s1
            if {$s0 > $x} {
                set end [expr {min($s0, $last)}]
                set sites [expr {($end - $x) / $site_width}]
                if {$sites > 0} {
                    lappend runs [list $name $x $sites]
                }
            }
            set x [expr {max($x, $rx0 + int(ceil(double($s1 - $rx0) / $site_width)) * $site_width)}]
        }
        if {$last > $x} {
            lappend runs [list $name $x [expr {($last - $x) / $site_width}]]
        }
    }
    return $runs
}

proc load_count {net} {
    llength [load_iterms $net]
}

# Net above a net through one repeater, with its load count
proc parent_of {net} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
        return [list - 0]
    }
    set inst [$driver getInst]
    set inputs [signal_iterms $inst input]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        return [list [$inst getName] 0]
    }
    set parent [[lindex $inputs 0] getNet]
    list [$parent getName] [load_count $parent]
}

# Root of a clock leaf: up through repeaters to a gate or a port
proc clock_root {net} {
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [$inst getName]
        }
        set net [[lindex [signal_iterms $inst input] 0] getNet]
    }
}

# Scan chains, followed from each scan input
# Each link runs from a flop's output, through repeaters alone, to the next flop's scan input.
proc next_link {net} {
    set queue [list $net]
    set seen [dict create]
    set found {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach load [load_iterms $net] {
            set inst [$load getInst]
            if {[pin_name $load] eq "SCD"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                set output [[lindex [signal_iterms $inst output] 0] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc trace_chains {block} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} continue
        set flops {}
        set seen [dict create]
        set next [next_link [$bterm getNet]]
        while {[llength $next] == 1 && ![dict exists $seen [[lindex $next 0] getId]]} {
            set inst [lindex $next 0]
            dict set seen [$inst getId] 1
            lappend flops $inst
            set next [next_link [[$inst findITerm Q] getNet]]
        }
        if {[llength $next] > 1} {
            error "plan: chain [$bterm getName] forks after [llength $flops] flops"
        }
        lappend chains [list [$bterm getName] $flops]
    }
    return $chains
}

proc plan_change {block reference} {
    global channels target_register shift_register_prefix

    # Cone over all channels
    # The shift tree serves every channel, so the cone is traced for all three at once and
    # split afterwards by the channels that each cell reaches.
    set ends {}
    set channel_ends [dict create]
    foreach channel $channels {
        foreach inst [correlator_registers $block $channel $target_register] {
            lappend ends [$inst findITerm D]
            dict lappend channel_ends $channel [$inst findITerm D]
        }
    }
    set cone [trace_cone $block $ends]
    set in_cone [dict create]
    foreach name [dict get $cone cells] {
        dict set in_cone $name 1
    }

    # Registers at the boundary
    set shift_roots [dict create]
    foreach iterm [dict get $cone boundary] {
        set register [plain [[$iterm getInst] getName]]
        if {[starts_with $register $shift_register_prefix]} {
            regexp {\[([0-9]+)\]} $register -> bit
            dict set shift_roots $bit [$iterm getNet]
            continue
        }
        set known 0
        foreach channel $channels {
            if {[starts_with $register "[format $::correlator_pattern $channel]u1_error\["]} {
                set known 1
            }
        }
        if {!$known} {
            error "plan: the cone starts at $register"
        }
    }

    # Repeaters that stay at the boundary
    # Scan links ride on the register outputs' buffered nets, so a repeater that drives a scan
    # input as well as the cone stays. Each must lead back to a boundary register through
    # repeaters alone.
    set fixed_repeaters [dict create]
    dict for {name master} [dict get $cone outside] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_repeater $inst]} {
            error "plan: the cone is fed by $name ($master), which is neither a register nor a repeater"
        }
        set source $inst
        while {![is_register $source]} {
            if {![is_repeater $source]} {
                error "plan: repeater $name at the cone's boundary is fed by logic ([$source getName])"
            }
            set driver [driver_iterm [[lindex [signal_iterms $source input] 0] getNet]]
            if {$driver eq "NULL"} {
                error "plan: repeater $name at the cone's boundary has no source"
            }
            set source [$driver getInst]
        }
        dict set fixed_repeaters $name [plain [$source getName]]
    }

    dict for {name source} $fixed_repeaters {
        if {[starts_with $source $shift_register_prefix]} {
            regexp {\[([0-9]+)\]} $source -> bit
            set register [$block findInst [string map {[ \\[ ] \\]} $source]]
            dict set shift_roots $bit [[$register findITerm Q] getNet]
        }
    }

    # Channels that each cell reaches
    set reach [dict create]
    dict for {channel iterms} $channel_ends {
        set queue $iterms
        set seen [dict create]
        while {[llength $queue] > 0} {
            set iterm [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            set driver [driver_iterm [$iterm getNet]]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {![dict exists $in_cone $name] || [dict exists $seen $name]} continue
            dict set seen $name 1
            dict lappend reach $name $channel
            lappend queue {*}[signal_iterms $inst input]
        }
    }

    # Element shift tree: repeaters of the cone fed from the shift registers through repeaters
    set tree [dict create]
    set tree_cells [dict create]
    set parent [dict create]
    set parity [dict create]
    dict for {bit root} $shift_roots {
        set cells {}
        set depth 0
        set loads 0
        set level [list $root]
        while {[llength $level] > 0} {
            set next {}
            foreach net $level {
                foreach load [load_iterms $net] {
                    set inst [$load getInst]
                    set name [$inst getName]
                    if {[is_repeater $inst]} {
                        lappend cells $name
                        if {[dict exists $in_cone $name]} {
                            dict set tree_cells $name $bit
                        }
                        set driver [driver_iterm $net]
                        set up [expr {[is_register [$driver getInst]] ? "" : [[$driver getInst] getName]}]
                        dict set parent $name $up
                        set odd [expr {$up eq "" ? 0 : [dict get $parity $up]}]
                        dict set parity $name [expr {$odd ^ [is_inverter $inst]}]
                        lappend next [[lindex [signal_iterms $inst output] 0] getNet]
                    } elseif {[dict exists $in_cone $name]} {
                        incr loads
                    }
                }
            }
            if {[llength $next] > 0} {
                incr depth
            }
            set level $next
        }
        dict set tree $bit [dict create cells $cells depth $depth loads $loads root [$root getName]]
    }

    # Cells of each channel, and any that serve more than one outside the tree
    set channel_cells [dict create]
    set shared [dict create]
    foreach name [dict get $cone cells] {
        if {[dict exists $tree_cells $name]} continue
        set reached [lsort -unique [dict get $reach $name]]
        if {[llength $reached] == 1} {
            dict lappend channel_cells $reached $name
        } else {
            dict set shared $name $reached
        }
    }

    # Taps on the shift tree
    # Each channel's u1_shift register of a bit takes the tree net of even polarity whose
    # driver stands nearest the channel's cone; that driver and the repeaters above it stay.
    set taps {}
    set kept [dict create]
    dict for {channel cells} $channel_cells {
        lassign [box_centre [bounding_box [lmap name $cells {$block findInst $name}]]] cx cy
        dict for {bit data} $tree {
            set best [dict get $data root]
            set best_driver ""
            set root_inst [[driver_iterm [$block findNet $best]] getInst]
            set best_distance [expr {abs([[$root_inst getBBox] xCenter] - $cx) + abs([[$root_inst getBBox] yCenter] - $cy)}]
            foreach name [dict get $data cells] {
                if {[dict get $parity $name]} continue
                set inst [$block findInst $name]
                set distance [expr {abs([[$inst getBBox] xCenter] - $cx) + abs([[$inst getBBox] yCenter] - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [[[lindex [signal_iterms $inst output] 0] getNet] getName]
                    set best_driver $name
                }
            }
            set chain {}
            set name $best_driver
            while {$name ne ""} {
                if {[dict exists $tree_cells $name]} {
                    lappend chain $name
                    dict set kept $name 1
                }
                set name [dict get $parent $name]
            }
            lappend taps $channel $bit $best $chain
        }
    }
    set tree_removed {}
    foreach name [dict keys $tree_cells] {
        if {![dict exists $kept $name]} {
            lappend tree_removed $name
        }
    }
    set removed [concat $tree_removed [dict keys $shared]]
    dict for {channel cells} $channel_cells {
        lappend removed {*}$cells
    }

    # Clock, scan-enable and reset nets of u2_error
    set clock_leaves [dict create]
    set scan_enable_nets [dict create]
    set reset_nets [dict create]
    foreach channel $channels {
        set clocks [dict create]
        set enables [dict create]
        set resets [dict create]
        foreach inst [correlator_registers $block $channel $target_register] {
            dict set clocks [[[$inst findITerm CLK] getNet] getName] 1
            dict set enables [[[$inst findITerm SCE] getNet] getName] 1
            dict set resets [[[$inst findITerm RESET_B] getNet] getName] 1
        }
        foreach name [lsort -dictionary [dict keys $clocks]] {
            set net [$block findNet $name]
            dict lappend clock_leaves $channel $name [load_count $net] [clock_root $net]
        }
        foreach name [lsort -dictionary [dict keys $enables]] {
            set net [$block findNet $name]
            dict lappend scan_enable_nets $channel $name [load_count $net] {*}[parent_of $net]
        }
        foreach name [lsort -dictionary [dict keys $resets]] {
            set net [$block findNet $name]
            dict lappend reset_nets $channel $name [load_count $net] {*}[parent_of $net]
        }
    }

    # Registers of each channel's stage, and spare places round them
    # A clock leaf or a scan-enable net takes a new sink only below the fanout limit of 8.
    set register_boxes [dict create]
    set clock_spare [dict create]
    set enable_spare [dict create]
    foreach channel $channels {
        set registers [concat [correlator_registers $block $channel $target_register] \
            [correlator_registers $block $channel u1_error]]
        dict set register_boxes $channel [bounding_box $registers]
    }
    foreach net [$block getNets] {
        set name [$net getName]
        set leaf [string match clknet_leaf_* $name]
        set enable [regexp {^scan_enable_([0-9]+)_} $name -> level]
        if {!$leaf && !$enable} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} continue
        set loads [load_count $net]
        if {$loads >= 8} continue
        set box [[$driver getInst] getBBox]
        foreach channel $channels {
            lassign [widen [dict get $register_boxes $channel] [expr {50 * $::dbu}]] x0 y0 x1 y1
            if {[$box xCenter] < $x0 || [$box xCenter] > $x1 || [$box yCenter] < $y0 || [$box yCenter] > $y1} continue
            if {$leaf} {
                dict lappend clock_spare $channel $name $loads [clock_root $net]
            } else {
                dict lappend enable_spare $channel $name $level $loads
            }
        }
    }

    # Spare inputs on the parents of the scan-enable leaves
    set spare 0
    set parents [dict create]
    foreach net [$block getNets] {
        if {![string match scan_enable_1_* [$net getName]]} continue
        lassign [parent_of $net] name count
        dict set parents $name $count
    }
    dict for {name count} $parents {
        incr spare [expr {max(0, 8 - $count)}]
    }

    # Chains that hold u2_error
    set chains {}
    foreach chain [trace_chains $block] {
        lassign $chain port flops
        set held {}
        foreach inst $flops {
            foreach channel $channels {
                if {[starts_with [plain [$inst getName]] "[format $::correlator_pattern $channel]$target_register\["]} {
                    lappend held $channel
                }
            }
        }
        if {[llength $held] > 0} {
            set counts [lmap channel $channels {llength [lsearch -all $held $channel]}]
            lappend chains $port [llength $flops] $counts
        }
    }

    dict create channel_cells $channel_cells shared_cells $shared shift_tree $tree tree_cells [dict keys $tree_cells] \
        tree_kept [dict keys $kept] tree_removed $tree_removed fixed_repeaters $fixed_repeaters shift_taps $taps removed_cells $removed \
        clock_leaves $clock_leaves scan_enable_nets $scan_enable_nets reset_nets $reset_nets \
        scan_enable_spare $spare chains $chains register_boxes $register_boxes clock_spare $clock_spare \
        enable_spare $enable_spare
}
