# Pins

# Ports by side, each group held to the plan's bit count
proc bit_index {bterm} {
    set bit 0
    regexp {\[(\d+)\]$} [$bterm getName] -> bit
    return $bit
}
set ports [port_bits]
set sides {}
dict for {side groups} $plan_ports {
    set pins {}
    dict for {base count} $groups {
        if {![dict exists $ports $base]} {
            expect_count "port $base" 0 $count
        }
        set bits [dict get $ports $base]
        expect_count "port $base" [llength $bits] $count
        lappend pins {*}[lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $bits]
        set ports [dict remove $ports $base]
    }
    dict set sides $side $pins
}
if {[dict size $ports]} {
    error "ports [dict keys $ports] have no side in the plan"
}

proc put_pin {bterm x y} {
    global pin_layer
    place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] -force_to_die_boundary
}

# Bottom edge
# clk at its place, half the select bits on each side of it, and pn_out one pitch beyond the
# last select bit.
set bottom [dict get $sides bottom]
set clock_port [lindex $bottom 0]
set select_pins [lrange $bottom 1 end-1]
set half [expr {[llength $select_pins] / 2}]
put_pin $clock_port $clock_pin_x 0
set index 0
foreach bterm [concat $select_pins [lrange $bottom end end]] {
    set step [expr {$index < $half ? $index - $half : $index - $half + 1}]
    set x [expr {$clock_pin_x + $step * $bottom_pin_pitch}]
    if {$x < $core_inset_x || $x > $die_width - $core_inset_x} {
        error "bottom pin [$bterm getName] at $x um is off the core's width"
    }
    put_pin $bterm $x 0
    incr index
}
puts $summary [format "pins bottom %.2f %.2f clock %.2f" [expr {$clock_pin_x - $half * $bottom_pin_pitch}] \
    [expr {$clock_pin_x + ($index - $half) * $bottom_pin_pitch}] $clock_pin_x]

# Top edge
set x $top_pin_start
foreach bterm [dict get $sides top] {
    put_pin $bterm $x $die_height
    set left_end $x
    set x [expr {$x + $top_pin_pitch}]
}
set centre_pins [dict get $sides centre]
set x [expr {$clock_pin_x - ([llength $centre_pins] - 1) / 2 * $sample_pin_pitch}]
if {$x <= $left_end + $top_pin_pitch} {
    error "the sample pins from $x um overlap the pins on the left up to $left_end um"
}
puts $summary [format "pins top %.2f %.2f samples %.2f %.2f" $top_pin_start $left_end $x \
    [expr {$x + ([llength $centre_pins] - 1) * $sample_pin_pitch}]]
foreach bterm $centre_pins {
    put_pin $bterm $x $die_height
    set x [expr {$x + $sample_pin_pitch}]
}
