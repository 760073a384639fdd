# Measure stage: the cone that the change replaces, the element shift's buffer tree, the free
# rows around each cone, and the clock, scan-enable, reset and scan-chain places that the new
# registers can take, all on the start database

source $::env(LEVEL_FLOW_DIR)/settings.tcl
source [file dirname [info script]]/cone.tcl
set start_db $::env(START_DB)
source flow/setup.tcl
source [file dirname [info script]]/plan.tcl
source $::env(REFERENCE)
set stage_dir $::env(STAGE_DIR)
set summary [open $stage_dir/measure.txt w]

set db [ord::get_db]
set plan [plan_change $block $reference]

# Cone of each channel
dict for {channel cells} [dict get $plan channel_cells] {
    set insts [lmap name $cells {$block findInst $name}]
    set masters [dict create]
    set area 0
    foreach inst $insts {
        dict incr masters [[$inst getMaster] getName]
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    puts $summary "cone $channel cells [llength $insts] area_um2 [format %.1f [expr {double($area) / $dbu / $dbu}]] box [box_microns [bounding_box $insts]]"
    puts $summary "cone $channel masters [lsort -stride 2 -index 0 [dict get $masters]]"
}
set shared [dict keys [dict get $plan shared_cells]]
puts $summary "cone shared cells [llength $shared] box [box_microns [bounding_box [lmap name $shared {$block findInst $name}]]]"
dict for {name source} [dict get $plan fixed_repeaters] {
    puts $summary "boundary_repeater $name [[[$block findInst $name] getMaster] getName] from $source"
}

# Element shift tree
set tree [dict get $plan shift_tree]
puts $summary "shift_tree cells [llength [dict get $plan tree_cells]] kept [llength [dict get $plan tree_kept]] removed [llength [dict get $plan tree_removed]]"
foreach bit [lsort -integer [dict keys $tree]] {
    dict with tree $bit {
        puts $summary "shift_tree bit $bit cells [llength $cells] depth $depth loads $loads"
    }
}
foreach {channel bit net kept} [dict get $plan shift_taps] {
    puts $summary "shift_tap channel $channel bit $bit net $net kept [llength $kept] $kept"
}

# Reference against start
dict for {channel data} $reference {
    set cells [dict get $data cells]
    set width 0
    foreach cell $cells {
        set width [expr {$width + [[$db findMaster [lindex $cell 1]] getWidth]}]
    }
    set flop_width [[$db findMaster $scan_flop] getWidth]
    set flops [llength [dict get $data flops]]
    puts $summary "reference $channel cells [llength $cells] flops $flops sites [expr {($width + $flops * $flop_width) / $site_width}] flop_sites [expr {$flop_width / $site_width}]"
}

# Free rows round each cone
# Fill cells and the cone's own cells count as free. A run is a stretch of contiguous free
# sites in one row, inside the cone's box widened by the margin on every side.
set removed [dict create]
foreach name [dict get $plan removed_cells] {
    dict set removed $name 1
}
foreach margin $measure_margins {
    dict for {channel cells} [dict get $plan channel_cells] {
        set box [bounding_box [lmap name $cells {$block findInst $name}]]
        set window [widen $box [expr {int($margin * $dbu)}]]
        set runs [free_runs $block $window $removed]
        set flop_sites [expr {[[$db findMaster $scan_flop] getWidth] / $site_width}]
        set total 0
        set flop_places 0
        set long 0
        foreach run $runs {
            lassign $run row x0 sites
            incr total $sites
            incr flop_places [expr {$sites / $flop_sites}]
            if {$sites >= $flop_sites} {
                incr long
            }
        }
        puts $summary "free $channel margin $margin window [box_microns $window] runs [llength $runs] sites $total runs_for_flop $long flop_places $flop_places"
    }
}

# Clock leaves of u2_error
dict for {channel leaves} [dict get $plan clock_leaves] {
    foreach {net loads root} $leaves {
        puts $summary "clock_leaf $channel $net loads $loads root $root"
    }
}

# Spare places within 50 um of each channel's u1_error and u2_error registers
dict for {channel box} [dict get $plan register_boxes] {
    puts $summary "registers $channel box [box_microns $box]"
}
dict for {channel leaves} [dict get $plan clock_spare] {
    foreach {net loads root} $leaves {
        puts $summary "clock_spare $channel $net loads $loads root $root"
    }
}
dict for {channel nets} [dict get $plan enable_spare] {
    foreach {net level loads} $nets {
        puts $summary "scan_enable_spare $channel $net level $level loads $loads"
    }
}

# Scan enable and reset
foreach {kind key} {scan_enable scan_enable_nets reset reset_nets} {
    dict for {channel nets} [dict get $plan $key] {
        foreach {net loads parent parent_loads} $nets {
            puts $summary "$kind $channel $net loads $loads parent $parent parent_loads $parent_loads"
        }
    }
}
puts $summary "scan_enable_parents spare [dict get $plan scan_enable_spare]"

# Scan chains
foreach {chain length channels} [dict get $plan chains] {
    puts $summary "chain $chain length $length u2_error $channels"
}
close $summary
