# Die pins

# Bottom edge
# Each select and PN pin stands straight below the partition pin that it feeds or that drives
# it, on the same track. Every signal pin of a partition on its bottom edge but the clock must
# be on a port's net.
set bottom_pins {}
set edge_depth [expr {round(1.0 * $dbu)}]
dict for {channel inst} $channels {
    set bottom [lindex [$inst getLocation] 1]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "clk"} continue
        set box [$iterm getBBox]
        if {[$box yMin] > $bottom + $edge_depth} continue
        set net [$iterm getNet]
        set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $ports] != 1} {
            error "pin [$mterm getName] of partition $channel on the bottom edge meets [llength $ports] ports"
        }
        set port [[lindex $ports 0] getName]
        if {![regexp {^(mod_sel|pn_out)\[} $port]} {
            error "pin [$mterm getName] of partition $channel on the bottom edge meets port $port"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
        lappend bottom_pins $port $x
    }
}
if {[llength $bottom_pins] / 2 != $plan_bottom_pins} {
    error "[expr {[llength $bottom_pins] / 2}] select and PN pins below the partitions, the plan has $plan_bottom_pins"
}
foreach {port x} $bottom_pins {
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set placed [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {abs($placed - $x) > 0.001} {
        error [format "die pin %s at x %.3f um, its partition pin at %.3f um" $port $placed $x]
    }
}
puts $summary "pins bottom [expr {[llength $bottom_pins] / 2}]"

# Clocks at the bottom-left corner, under the left strip
set x [expr {$core_left + $clock_pin_offset}]
foreach name {core_clk axil_clk} {
    if {[$block findBTerm $name] eq "NULL"} {
        error "no port $name"
    }
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    puts $summary [format "pin %s %.2f 0" $name $x]
    set x [expr {$x + $clock_pin_offset}]
}

# Other ports by interface
# Left-edge ports rank by group, then name and bit. Scan ports go chain by chain, each input
# beside its output.
set stream_pins {}
set left_pins {}
set groups {scan_en scan_mode core_rst_n axil_rst_n s_axil_aw s_axil_w s_axil_b s_axil_ar s_axil_r}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $bottom_pins $name] || $name in {core_clk axil_clk}} continue
    set base $name
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    if {[string match m_axis_* $base]} {
        lappend stream_pins [list $base $bit $name]
    } elseif {$base in {scan_in scan_out}} {
        lappend left_pins [list 0 "" [expr {2 * $bit + ($base eq "scan_out")}] $name]
    } else {
        set rank ""
        foreach prefix $groups {
            if {[string match $prefix* $base]} {
                set rank [expr {[lsearch $groups $prefix] + 1}]
                break
            }
        }
        if {$rank eq ""} {
            error "port $name has no side"
        }
        lappend left_pins [list $rank $base $bit $name]
    }
}
if {[llength $stream_pins] != $plan_stream_pins || [llength $left_pins] != $plan_left_pins} {
    error "[llength $stream_pins] stream and [llength $left_pins] left-edge ports, the plan has $plan_stream_pins and\
        $plan_left_pins"
}

# Top edge
# The stream port sits above the gap between the SRAM columns of channels 1 and 2.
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
# From the channel above the partitions up beside the SRAM band: the scan chains first, since
# the partitions' scan pins lie along the channel, then scan control, resets and the register
# port, which the register file left of the first SRAM column takes.
set left_order [lmap pin [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $left_pins]]] {
    lindex $pin 3
}]
set start [expr {$channel_y + $channel_height + $pin_edge_margin}]
set end [expr {$core_top - $pin_edge_margin}]
set pitch [expr {($end - $start) / ([llength $left_order] - 1)}]
set y $start
foreach name $left_order {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
puts $summary [format "pins left %.2f %.2f pitch %.3f" $start $end $pitch]
