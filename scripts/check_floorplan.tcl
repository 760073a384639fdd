# Floorplan and scan check of a placed gaibandha_cal, run by openroad
#
#   DEF=build/gaibandha_cal/place/gaibandha_cal.def NETLIST=build/gaibandha_cal/synth/gaibandha_cal.v \
#       openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "pass $text"
}
proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

foreach name {DEF NETLIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL $name names no readable file"
        exit 1
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Core outline
set rows [$block getRows]
if {![llength $rows]} {
    fail "the DEF has no rows"
    exit 1
}
set core_box [[lindex $rows 0] getBBox]
set core_left [$core_box xMin]
set core_bottom [$core_box yMin]
set core_right [$core_box xMax]
set core_top [$core_box yMax]
foreach row $rows {
    set box [$row getBBox]
    set core_left [expr {min($core_left, [$box xMin])}]
    set core_bottom [expr {min($core_bottom, [$box yMin])}]
    set core_right [expr {max($core_right, [$box xMax])}]
    set core_top [expr {max($core_top, [$box yMax])}]
}
set core_width [um [expr {$core_right - $core_left}]]
set core_height [um [expr {$core_top - $core_bottom}]]
set die [$block getDieArea]
set aspect [expr {$core_width / $core_height}]
if {[near $aspect $core_aspect 0.01]} {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
} else {
    fail [format "core aspect %.3f, not %.2f" $aspect $core_aspect]
}
if {![near [um [expr {$core_left - [$die xMin]}]] $core_margin_x 0.01] || ![near [um [expr {$core_bottom - [$die yMin]}]] $core_margin_y 0.01]} {
    fail "the core does not sit at the margins $core_margin_x and $core_margin_y um inside the die"
}

# Utilization at the floorplan
# The synthesized netlist gives the cells before scan and repair. Each of its flops counts
# at the area of the scan flop that replaces it, since the outline is derived for the
# design as it is placed.
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
            dict set plain_flops [$master getName] 1
        }
    }
}
set scan_flop_area [dict get $masters $scan_flop]
set netlist [open $::env(NETLIST)]
set synthesized_area 0.0
set synthesized_cells 0
set synthesized_flops 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\($} $line -> cell] && [dict exists $masters $cell]} {
        if {[dict exists $plain_flops $cell]} {
            set synthesized_area [expr {$synthesized_area + $scan_flop_area}]
            incr synthesized_flops
        } else {
            set synthesized_area [expr {$synthesized_area + [dict get $masters $cell]}]
        }
        incr synthesized_cells
    }
}
close $netlist
if {!$synthesized_cells} {
    fail "the netlist holds no cell of the kit"
}
if {!$synthesized_flops} {
    fail "the netlist holds no flop to swap for a scan flop"
}
set utilization [expr {$synthesized_area / ($core_width * $core_height)}]
if {[near $utilization $core_utilization 0.01]} {
    pass [format "utilization at the floorplan %.3f (%d cells and SRAMs, %d flops at scan flop area)" \
        $utilization $synthesized_cells $synthesized_flops]
} else {
    fail [format "utilization at the floorplan %.3f, not %.2f" $utilization $core_utilization]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [dict get $masters [[$inst getMaster] getName]]}]
}
pass [format "utilization as placed %.3f" [expr {$placed_area / ($core_width * $core_height)}]]

# Channels
set channel_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^mod_sel\[(\d+)\]$} [$bterm getName] -> bit]} {
        set channel_count [expr {max($channel_count, $bit / 60 + 1)}]
    }
}
if {$channel_count < 2 || $channel_count > 4} {
    fail "the select bus gives $channel_count channels"
    exit 1
}
set column_width [expr {($core_right - $core_left) / double($channel_count)}]
pass "$channel_count channels, columns of [format %.1f [um $column_width]] um"

# SRAM rows
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $sram_channel_pattern $name -> channel] || ![regexp $sram_bank_pattern $name -> bank]} {
        fail "SRAM $name names no channel or bank"
        continue
    }
    dict set banks $channel [expr {$bank == $ping_bank ? "ping" : "pong"}] $inst
}
if {[dict size $banks] != $channel_count} {
    fail "[dict size $banks] channels have SRAMs, not $channel_count"
    exit 1
}
set sram_cell [[ord::get_db] findMaster $sram_master]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set lower_y {}
set upper_y {}
set sram_boxes {}
dict for {channel pair} $banks {
    foreach {bank orient} {ping MX pong R0} {
        if {![dict exists $pair $bank]} {
            fail "channel $channel has no $bank SRAM"
            continue
        }
        set inst [dict get $pair $bank]
        set box [$inst getBBox]
        lappend sram_boxes [list $inst $box $bank]
        if {[$inst getOrient] ne $orient} {
            fail "$bank SRAM of channel $channel is [$inst getOrient], not $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$bank SRAM of channel $channel is not fixed"
        }
        set column_left [expr {$core_left + $channel * $column_width}]
        if {[$box xMin] < $column_left || [$box xMax] > $column_left + $column_width} {
            fail "$bank SRAM of channel $channel leaves its column"
        }
        lappend [expr {$bank eq "ping" ? "lower_y" : "upper_y"}] [$box yMin]
    }
    if {[dict exists $pair ping] && [dict exists $pair pong]
        && [[[dict get $pair ping] getBBox] xMin] != [[[dict get $pair pong] getBBox] xMin]} {
        fail "the SRAMs of channel $channel are not above each other"
    }
}
if {[llength [lsort -unique $lower_y]] != 1 || [llength [lsort -unique $upper_y]] != 1} {
    fail "the SRAMs do not form two rows"
} else {
    set sram_height [um [$sram_cell getHeight]]
    set channel_height [um [expr {[lindex $upper_y 0] - [lindex $lower_y 0]}]]
    set channel_height [expr {$channel_height - $sram_height}]
    if {![near $channel_height $bank_channel_height [expr {$row_height / 2}]]} {
        fail [format "the bank channel is %.1f um, not %.1f" $channel_height $bank_channel_height]
    } elseif {[um [expr {$core_top - [lindex $upper_y 0]}]] > $sram_height + $row_height} {
        fail "the upper SRAM row is not at the core top"
    } else {
        pass [format "SRAMs in two rows, pins facing a channel of %.1f um" $channel_height]
    }
}

# Read capture flops
# Every A_DOUT bit goes straight to the D pin of one flop, which stands within a few rows of
# the pin.
set capture_reach [expr {round(25.0 * $dbu)}]
set far_captures 0
set captures 0
foreach entry $sram_boxes {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] findMTerm CLK] eq "NULL"} {
            incr far_captures
            if {$far_captures <= 5} {
                fail "[[$iterm getMTerm] getName] of [$inst getName] does not go straight to one flop"
            }
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$load getAvgXY] found flop_x flop_y
        if {abs($pin_x - $flop_x) + abs($pin_y - $flop_y) > $capture_reach} {
            incr far_captures
            if {$far_captures <= 5} {
                fail "capture flop [[$load getInst] getName] stands [format %.1f [um [expr {abs($pin_x - $flop_x) + abs($pin_y - $flop_y)}]]] um from its pin"
            }
        }
        incr captures
    }
}
if {$far_captures} {
    fail "$far_captures read data bits are not captured at their pins"
} elseif {$captures} {
    pass "$captures read capture flops at their A_DOUT pins"
} else {
    fail "no read capture flops"
}

# Keep-outs
# Each SRAM owns a placement blockage as wide as its halo, and no cell stands in it.
set halo_boxes {}
foreach entry $sram_boxes {
    lassign $entry inst box bank
    set pin_side [expr {round($sram_halo_pin_side * $dbu)}]
    set side [expr {round($sram_halo * $dbu)}]
    set want_bottom [expr {$bank eq "ping" ? [$box yMin] - $side : [$box yMin] - $pin_side}]
    set want_top [expr {$bank eq "ping" ? [$box yMax] + $pin_side : min([$box yMax] + $side, $core_top)}]
    set found 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst} continue
        set halo [$blockage getBBox]
        if {[$halo xMin] <= [$box xMin] - $side && [$halo xMax] >= [$box xMax] + $side
            && [$halo yMin] <= $want_bottom && [$halo yMax] >= $want_top} {
            set found 1
            lappend halo_boxes $halo
        }
    }
    if {!$found} {
        fail "SRAM [$inst getName] has no blockage for its halo"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        if {[$box xMin] < [$halo xMax] && [$box xMax] > [$halo xMin] && [$box yMin] < [$halo yMax] && [$box yMax] > [$halo yMin]} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] stands in an SRAM halo"
            }
        }
    }
}
if {!$intruders} {
    pass "[llength $halo_boxes] SRAM halos, no cell in them"
}

# Pins
set sram_x {}
foreach entry $sram_boxes {
    lappend sram_x [list [[lindex $entry 1] xMin] [[lindex $entry 1] xMax]]
}
set sram_x [lsort -unique -integer -index 0 $sram_x]
set middle [expr {$channel_count / 2}]
set stream_left [lindex $sram_x [expr {$middle - 1}] 1]
set stream_right [lindex $sram_x $middle 0]
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        set side bottom
    } elseif {[$box yMax] == [$die yMax]} {
        set side top
    } elseif {[$box xMin] == [$die xMin]} {
        set side left
    } else {
        set side right
    }
    incr pin_count
    set base $name
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    set want_layer [expr {$side in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$layer ne $want_layer} {
        fail "port $name is on $layer, not $want_layer"
    }
    if {$base in {core_clk axil_clk}} {
        if {$side ne "bottom" || $x > $core_left + round($clock_free_length * $dbu)} {
            fail "clock port $name is not at the bottom-left corner"
        }
    } elseif {$base in {mod_sel pn_out}} {
        set channel [expr {$base eq "mod_sel" ? $bit / 60 : $bit}]
        set column_left [expr {$core_left + $channel * $column_width}]
        if {$side ne "bottom" || $x < $column_left || $x > $column_left + $column_width} {
            fail "port $name is not on the bottom edge under column $channel"
        } elseif {$x < $core_left + round($clock_free_length * $dbu)} {
            fail "port $name stands in the stretch kept free for the clock"
        }
    } elseif {[string match m_axis_* $base]} {
        if {$side ne "top" || $x < $stream_left || $x > $stream_right} {
            fail "port $name is not on the top edge above the middle gap"
        }
    } elseif {[regexp {^(s_axil_|scan_|core_rst_n$|axil_rst_n$)} $base]} {
        if {$side ne "left"} {
            fail "port $name is not on the left edge"
        }
    } else {
        fail "port $name has no side in the pin order"
    }
}
pass "$pin_count signal ports checked"

# Routing layers
if {$signal_layers ne "Metal1-Metal5"} {
    fail "signal layers $signal_layers, not Metal1-Metal5"
}
foreach layer $track_layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        fail "no tracks on $layer"
        continue
    }
    set pitches [list [um [lindex [$grid getGridPatternX 0] 2]] [um [lindex [$grid getGridPatternY 0] 2]]]
    if {![near [lindex $pitches 0] $track_pitch_x 0.001] || ![near [lindex $pitches 1] $track_pitch_y 0.001]} {
        fail "tracks on $layer at $pitches, not $track_pitch_x and $track_pitch_y"
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
        if {$layer in {TopMetal1 TopMetal2}} {
            incr high_wires
        }
    }
}
if {$high_wires} {
    fail "$high_wires signal nets are routed above Metal5"
} else {
    pass "signal layers Metal1 to Metal5"
}

# Power grid
set strap_layers {}
set metal5_boxes {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no $name net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            set width [um [expr {min([$sbox getDX], [$sbox getDY])}]]
            dict incr strap_layers $layer
            if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
                fail "$name has a wire on $layer"
            }
            if {$layer in {TopMetal1 TopMetal2} && $width > 4.5} {
                fail [format "$name has a %.2f um strap on $layer" $width]
            }
            if {$layer eq "TopMetal1" && [$sbox getDX] > [$sbox getDY]} {
                fail "$name has a horizontal TopMetal1 strap"
            }
            if {$layer eq "TopMetal2" && [$sbox getDY] > [$sbox getDX]} {
                fail "$name has a vertical TopMetal2 strap"
            }
            if {$layer eq "Metal5"} {
                lappend metal5_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                fail "supply pin $name on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach layer {Metal5 TopMetal1 TopMetal2} {
    if {![dict exists $strap_layers $layer]} {
        fail "no power straps on $layer"
    }
}
foreach entry $sram_boxes {
    lassign $entry inst box
    set crossing 0
    foreach strap $metal5_boxes {
        lassign $strap left bottom right top
        set overlap [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        if {$overlap >= 0.9 * ([$box xMax] - [$box xMin]) && $bottom > [$box yMin] && $top < [$box yMax]} {
            incr crossing
        }
    }
    if {$crossing < 2} {
        fail "[$inst getName] is crossed by $crossing Metal5 straps"
    }
}
pass "power on [lsort [dict keys $strap_layers]]"

# Scan
# Every flop is a scan flop on scan_en, and each chain runs from its scan input through
# flops of one clock to its scan output.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return ""
}
# The port that drives a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[lindex $driver 0] eq "port"} {
            return [lindex $driver 1]
        }
        set inst [[lindex $driver 1] getInst]
        set input NULL
        foreach pin {A CLK} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set input [$inst findITerm $pin]
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Repair may size a scan flop up within its family.
set scan_family [regsub {_[0-9]+$} $scan_flop {}]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
    if {![regexp "^${scan_family}_\\d+\$" [$master getName]]} {
        fail "flop [$inst getName] is a [$master getName]"
        continue
    }
    dict set flops $inst 0
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
        fail "scan enable of [$inst getName] does not come from scan_en"
    }
}
# The stages that a net reaches through buffers: scan inputs of flops and output ports
proc chain_next {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
                continue
            }
            set pins [$inst getITerms]
            set outputs [lsearch -all -inline -not [lmap pin $pins {expr {[$pin isOutputSignal] ? $pin : ""}}] {}]
            set inputs [lsearch -all -inline -not [lmap pin $pins {expr {[$pin isInputSignal] ? $pin : ""}}] {}]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return [lsort -unique $found]
}

set chained 0
set chain_index 0
while {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    for {set step 0} {$step <= [dict size $flops]} {incr step} {
        set stages [chain_next $net]
        if {[llength $stages] != 1} {
            fail "chain $chain_index forks or stops after [expr {$last eq "" ? "its scan input" : [$last getName]}]"
            break
        }
        lassign [lindex $stages 0] kind next
        if {$kind eq "port"} {
            set end $next
            break
        }
        if {![dict exists $flops $next] || [dict get $flops $next]} {
            fail "chain $chain_index reaches [$next getName] a second time"
            break
        }
        dict set flops $next 1
        incr length
        dict incr domains [source_port [$next findITerm CLK]]
        if {$last ne "" && [string match $synchronizer_first_stage [string map {\\ ""} [$last getName]]]} {
            set loads {}
            foreach iterm [[[$last findITerm Q] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [[$iterm getInst] getName]
                }
            }
            if {[llength [lsort -unique $loads]] != 1} {
                fail "synchronizer stage [$last getName] feeds more than its second stage"
            }
        }
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain_index\]"} {
        fail "chain $chain_index does not end at scan_out\[$chain_index\]"
    }
    if {$last ne "" && [string match $synchronizer_first_stage [string map {\\ ""} [$last getName]]]} {
        fail "chain $chain_index ends on a synchronizer's first stage"
    }
    if {$length > $scan_chain_limit} {
        fail "chain $chain_index holds $length flops"
    }
    if {[dict size $domains] != 1} {
        fail "chain $chain_index mixes the clocks [dict keys $domains]"
    }
    incr chained $length
    incr chain_index
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} {
    fail "$loose of [dict size $flops] scan flops are in no chain"
}
if {$chain_index == 0} {
    fail "no scan ports"
}
if {$chained && !$loose} {
    pass "$chain_index chains hold all $chained scan flops"
}

if {$failures} {
    puts "check_floorplan: $failures faults"
    exit 1
}
puts "check_floorplan: all passed"
