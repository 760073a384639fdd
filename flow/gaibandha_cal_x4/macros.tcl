# Partitions and SRAMs, placed by query

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Instances of a master whose names match a pattern, by the pattern's groups. Every
# instance of the master must match, and their count must be the one that the settings give.
proc macros_by_query {master pattern count} {
    global block
    set found {}
    set matched 0
    set strays {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ ""} [$inst getName]]
        set groups [lrange [regexp -inline $pattern $name] 1 end]
        if {![llength $groups]} {
            lappend strays $name
            continue
        }
        if {[dict exists $found {*}$groups]} {
            error "$master $name repeats [join $groups /] of $pattern"
        }
        dict set found {*}$groups $inst
        incr matched
    }
    if {$matched != $count} {
        error "found $matched instances of $master named by $pattern, the plan has $count"
    }
    if {[llength $strays]} {
        error "[llength $strays] instances of $master are not named by $pattern: [lrange $strays 0 3]"
    }
    return $found
}

# SRAMs
set banks [macros_by_query $sram_master $sram_pattern $sram_count]
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_cell getWidth] / double($dbu)}]
set sram_height [expr {[$sram_cell getHeight] / double($dbu)}]
set upper_y [expr {$core_top - $sram_upper_rows * $row_height}]
set lower_y [expr {$upper_y - $sram_row_step * $row_height}]
if {$upper_y + $sram_height > $core_top + 0.001 || $lower_y - $sram_halo < $channel_y + $channel_height} {
    error "the SRAM rows do not fit between the partitions and the core top"
}
set sram_left {}
dict for {channel pair} $banks {
    if {[dict size $pair] != 2 || $channel >= $channel_count} {
        error "channel $channel has [dict size $pair] SRAMs"
    }
    set x [expr {$channel_x + $channel * $channel_pitch + $channel_width / 2 - $sram_centre_offset}]
    if {abs(($x - $core_left) / $site_width - round(($x - $core_left) / $site_width)) > 1e-6} {
        error "SRAM column of channel $channel at $x um is off the site grid"
    }
    dict set sram_left $channel $x
    set ping [dict get $pair $ping_bank]
    set pong [dict get $pair [expr {1 - $ping_bank}]]
    place_macro -macro_name [$ping getName] -location [list $x $lower_y] -orientation MX -exact
    place_macro -macro_name [$pong getName] -location [list $x $upper_y] -orientation R0 -exact
    $ping setPlacementStatus FIRM
    $pong setPlacementStatus FIRM
    puts $summary [format "sram %s %s MX %.2f %.2f" $channel [$ping getName] $x $lower_y]
    puts $summary [format "sram %s %s R0 %.2f %.2f" $channel [$pong getName] $x $upper_y]

    # Halos, thin on the pin side, as released
    set right [expr {$x + $sram_width}]
    create_blockage -inst [$ping getName] -region [list [expr {$x - $sram_halo}] [expr {$lower_y - $sram_halo}] \
        [expr {$right + $sram_halo}] [expr {$lower_y + $sram_height + $sram_halo_pin_side}]]
    create_blockage -inst [$pong getName] -region [list [expr {$x - $sram_halo}] [expr {$upper_y - $sram_halo_pin_side}] \
        [expr {$right + $sram_halo}] $core_top]
}

# Rows
# Rows are cut round the SRAMs with their halos, as released, and then round the partitions
# with none, so that the strips keep every row up to the partitions' edges. The gaps between
# partitions take no cells.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo_pin_side

# Partitions
# Each copy stands at its column's place in R0, fixed (FIRM, written FIXED in DEF). Its LEF
# size must be the settings' figure, so that the outline, the strips and the gaps stay as
# they are.
set channels [macros_by_query $channel_master $channel_pattern $channel_count]
set channel_cell [[ord::get_db] findMaster $channel_master]
set lef_width [expr {[$channel_cell getWidth] / double($dbu)}]
set lef_height [expr {[$channel_cell getHeight] / double($dbu)}]
if {abs($lef_width - $channel_width) > 0.001 || abs($lef_height - $channel_height) > 0.001} {
    error [format "the %s LEF is %.2f x %.2f um, the plan %.2f x %.2f um" $channel_master $lef_width $lef_height \
        $channel_width $channel_height]
}
for {set channel 0} {$channel < $channel_count} {incr channel} {
    if {![dict exists $channels $channel]} {
        error "no partition of channel $channel"
    }
    set inst [dict get $channels $channel]
    set x [expr {$channel_x + $channel * $channel_pitch}]
    if {$x + $channel_width > $core_right + 0.001} {
        error "partition of channel $channel ends past the core"
    }
    place_macro -macro_name [$inst getName] -location [list $x $channel_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts $summary [format "partition %d %s R0 %.2f %.2f" $channel [$inst getName] $x $channel_y]
}
set channel_top [expr {$channel_y + $channel_height}]

cut_rows -halo_width_x 0 -halo_width_y 0

# The rows right under and right over the partitions keep only their pieces in the left strip.
# Their rails would run along the partitions' edges, where no strap can reach them, so the
# bottom strip has five rows. The left strip's rows end a site short of the first partition,
# so that their rails don't touch its obstructions.
set bottom_edge [expr {round($channel_y * $dbu)}]
set top_edge [expr {round(($channel_y + $channel_height) * $dbu)}]
set strip_right [expr {round($channel_x * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set beside [expr {[$box xMax] == $strip_right}]
    set along [expr {([$box yMax] == $bottom_edge || [$box yMin] == $top_edge) && [$box xMax] > $strip_right}]
    if {!$beside && !$along} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [list [$box xMin] [$box yMin]] x y
    odb::dbRow_destroy $row
    if {$x < $strip_right} {
        odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL [expr {($strip_right - $x) / $spacing - 1}] \
            $spacing
    }
}
for {set channel 1} {$channel < $channel_count} {incr channel} {
    set left [expr {$channel_x + $channel * $channel_pitch - $column_gap}]
    set right [expr {$channel_x + $channel * $channel_pitch}]
    create_blockage -region [list $left $channel_y $right $channel_top]
}
