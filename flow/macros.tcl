# SRAM placement in the top band

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Banks by query
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $sram_channel_pattern $name -> channel] || ![regexp $sram_bank_pattern $name -> bank]} {
        error "SRAM $name names no channel or bank"
    }
    set bank [expr {$bank == $ping_bank ? "ping" : "pong"}]
    if {[dict exists $banks $channel $bank]} {
        error "SRAM $name is a second $bank bank of channel $channel"
    }
    dict set banks $channel $bank $inst
}
set channel_count [dict size $banks]
if {$channel_count * 2 != $sram_count} {
    error "$sram_count SRAMs do not make $channel_count channels of a ping and a pong bank"
}

# Rows of the band
# The upper row is as close to the core top as whole rows allow. Both rows start on a row
# boundary, so their pin edges face the bank channel a fraction of a row off the grid.
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_cell getWidth] / double($dbu)}]
set sram_height [expr {[$sram_cell getHeight] / double($dbu)}]
set sram_rows [expr {int(ceil($sram_height / $row_height))}]
set band_rows [expr {int(round(($bank_channel_height + $sram_height) / $row_height))}]
set upper_y [expr {$core_top - $sram_rows * $row_height}]
set lower_y [expr {$upper_y - $band_rows * $row_height}]
set column_width [expr {$core_width / $channel_count}]

set sram_left {}
foreach channel [lsort -integer [dict keys $banks]] {
    set column_centre [expr {$core_left + ($channel + 0.5) * $column_width}]
    set x [expr {$core_left + round(($column_centre - $sram_width / 2 - $core_left) / $site_width) * $site_width}]
    dict set sram_left $channel $x
    set ping [dict get $banks $channel ping]
    set pong [dict get $banks $channel pong]
    place_macro -macro_name [$ping getName] -location [list $x $lower_y] -orientation MX -exact
    place_macro -macro_name [$pong getName] -location [list $x $upper_y] -orientation R0 -exact
    $ping setPlacementStatus FIRM
    $pong setPlacementStatus FIRM
    puts $summary [format "sram %s %s %s %.2f %.2f" $channel [$ping getName] MX $x $lower_y]
    puts $summary [format "sram %s %s %s %.2f %.2f" $channel [$pong getName] R0 $x $upper_y]

    # Halos
    # A blockage owned by each SRAM, thin on its pin side. The upper row ends at the core top.
    set right [expr {$x + $sram_width}]
    create_blockage -inst [$ping getName] -region [list [expr {$x - $sram_halo}] [expr {$lower_y - $sram_halo}] \
        [expr {$right + $sram_halo}] [expr {$lower_y + $sram_height + $sram_halo_pin_side}]]
    create_blockage -inst [$pong getName] -region [list [expr {$x - $sram_halo}] [expr {$upper_y - $sram_halo_pin_side}] \
        [expr {$right + $sram_halo}] $core_top]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo_pin_side
