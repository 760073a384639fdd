# Pin order

# Ports by interface
set bottom_groups {}
set stream_pins {}
set left_pins {}
set clock_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set base $name
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    if {$base eq "mod_sel"} {
        dict lappend bottom_groups [expr {$bit / 60}] [list 0 $bit $name]
    } elseif {$base eq "pn_out"} {
        dict lappend bottom_groups $bit [list 1 $bit $name]
    } elseif {[string match m_axis_* $base]} {
        lappend stream_pins [list $base $bit $name]
    } elseif {$base in {core_clk axil_clk}} {
        lappend clock_pins $name
    } elseif {[regexp {^(s_axil_|scan_|core_rst_n|axil_rst_n)} $base]} {
        lappend left_pins [list $base $bit $name]
    } else {
        error "port $name has no side"
    }
}
if {[dict size $bottom_groups] != $channel_count} {
    error "the select and PN ports make [dict size $bottom_groups] channels, the SRAMs $channel_count"
}

# Bottom edge
# core_clk and axil_clk at the left corner. Each channel's select bits, then its PN output,
# are spread under its own column, and the first stretch from the corner stays free.
set x [expr {$core_left + $clock_pin_offset}]
foreach name {core_clk axil_clk} {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $clock_pin_offset}]
}

set clock_free_end [expr {$core_left + $clock_free_length}]
dict for {channel pins} $bottom_groups {
    set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
    set start [expr {max($core_left + $channel * $column_width, $clock_free_end) + $pin_edge_margin}]
    set end [expr {$core_left + ($channel + 1) * $column_width - $pin_edge_margin}]
    set pitch [expr {($end - $start) / ([llength $pins] - 1)}]
    set x $start
    foreach pin $pins {
        place_pin -pin_name [lindex $pin 2] -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts $summary [format "pins bottom channel %d %.2f %.2f" $channel $start $end]
}

# Top edge
# The stream port sits above the gap between the two middle columns of SRAMs.
set middle [expr {$channel_count / 2}]
set start [expr {[dict get $sram_left [expr {$middle - 1}]] + $sram_width + $sram_halo + $pin_edge_margin}]
set end [expr {[dict get $sram_left $middle] - $sram_halo - $pin_edge_margin}]
set stream_pins [lsort -index 0 [lsort -integer -index 1 $stream_pins]]
set pitch [expr {($end - $start) / ([llength $stream_pins] - 1)}]
set x $start
foreach pin $stream_pins {
    place_pin -pin_name [lindex $pin 2] -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts $summary [format "pins top stream %.2f %.2f" $start $end]

# Left edge
# Resets, the register port and scan, from the clock corner up to the SRAM band.
set order {core_rst_n axil_rst_n s_axil_aw s_axil_w s_axil_b s_axil_ar s_axil_r scan_en scan_mode scan_in scan_out}
set ranked {}
foreach pin $left_pins {
    foreach prefix $order {
        if {[string match $prefix* [lindex $pin 0]]} {
            set rank [lsearch $order $prefix]
        }
    }
    lappend ranked [list $rank {*}$pin]
}
set left_pins [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $ranked]]]
set start [expr {$core_bottom + $clock_free_length}]
set end [expr {$lower_y - $sram_halo - $pin_edge_margin}]
set pitch [expr {($end - $start) / ([llength $left_pins] - 1)}]
set y $start
foreach pin $left_pins {
    place_pin -pin_name [lindex $pin 3] -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
puts $summary [format "pins left %.2f %.2f" $start $end]
