# Floorplan and scan check of a placed level of gaibandha_cal_x4 (DESIGN=cal_channel or gaibandha_cal_x4)

set root [file dirname [file dirname [file normalize [info script]]]]

# Faults of one kind are printed five times at most.
set failures 0
set repeats {}
proc fail {text {kind ""}} {
    global failures repeats
    incr failures
    if {$kind ne ""} {
        dict incr repeats $kind
        if {[dict get $repeats $kind] > 5} return
    }
    puts "FAIL $text"
}
proc pass {text} {
    puts "pass $text"
}
proc finish {} {
    global failures level repeats
    dict for {kind count} $repeats {
        if {$count > 5} {
            puts "FAIL $count faults in all of the kind: $kind"
        }
    }
    if {$failures} {
        puts "check_floorplan_level $level: $failures faults"
        exit 1
    }
    puts "check_floorplan_level $level: all passed"
    exit 0
}
proc stop {text} {
    fail $text
    finish
}
proc found {what items} {
    if {![llength $items]} {
        fail "query of $what found nothing"
    }
    return $items
}
proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}
proc plain {name} {
    string map {\\ ""} $name
}

# Inputs
set level ""
if {[info exists ::env(DESIGN)]} {
    set level $::env(DESIGN)
}
if {$level ni {cal_channel gaibandha_cal_x4}} {
    stop "DESIGN=$level is not a level of the four-channel derivative"
}
set top [expr {$level eq "gaibandha_cal_x4"}]
set inputs {DEF PLACE_DB NETLIST}
if {$top} {
    lappend inputs CHANNEL_LEF CHANNEL_NETLIST
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)] || ![file size $::env($name)]} {
        stop "$name names no readable file"
    }
}

# The place stage writes its database, then its DEF. A DEF older than the database is left
# over from an earlier run.
if {[file mtime $::env(DEF)] < [file mtime $::env(PLACE_DB)]} {
    stop "$::env(DEF) is older than $::env(PLACE_DB)"
}

# Settings of the level
# The top's outline and its chain limit follow the released level's rules, which its own
# settings hold.
if {[catch {source $root/flow/$level/settings.tcl} message]} {
    stop "flow/$level/settings.tcl: $message"
}
if {$top} {
    set released [interp create]
    if {[catch {$released eval [list source $root/flow/settings.tcl]} message]} {
        stop "flow/settings.tcl: $message"
    }
    foreach name {core_utilization core_aspect frozen_utilization_limit scan_chain_limit} {
        set released_$name [$released eval [list set $name]]
    }
    interp delete $released
}

# Views and placed design
set views [list $tech_lef $cell_lef]
if {$top} {
    lappend views $sram_lef $channel_lef
}
foreach view $views {
    if {[catch {read_lef $view} message]} {
        stop "LEF $view: $message"
    }
}
if {[catch {read_def $::env(DEF)} message]} {
    stop "DEF $::env(DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "the DEF holds no design $level"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# Every object that the DEF declares must be in the database.
set declared {}
set file [open $::env(DEF)]
while {[gets $file line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) (\d+) ;} $line -> section count]} {
        dict set declared $section $count
    }
}
close $file
foreach section {COMPONENTS PINS NETS SPECIALNETS} {
    if {![dict exists $declared $section]} {
        fail "the DEF has no $section section"
        dict set declared $section 0
    }
}
if {![dict exists $declared BLOCKAGES]} {
    dict set declared BLOCKAGES 0
}
foreach {what count expected} [list \
    components [llength [$block getInsts]] [dict get $declared COMPONENTS] \
    pins [llength [$block getBTerms]] [dict get $declared PINS] \
    nets [llength [$block getNets]] [expr {[dict get $declared NETS] + [dict get $declared SPECIALNETS]}] \
    blockages [expr {[llength [$block getBlockages]] + [llength [$block getObstructions]]}] \
        [dict get $declared BLOCKAGES]] {
    if {$count != $expected} {
        stop "the database holds $count $what, the DEF declares $expected"
    }
}

# Masters by area
# A plain flop is one that the floorplan stage swaps for the scan flop.
set master_area {}
set plain_flops {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        dict set master_area $name [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
            dict set plain_flops $name 1
        }
    }
}
if {![dict exists $master_area $scan_flop]} {
    stop "no LEF holds the scan flop $scan_flop"
}
set scan_flop_area [dict get $master_area $scan_flop]

# Outline
set die [$block getDieArea]
set rows [found rows [$block getRows]]
if {![llength $rows]} {
    finish
}
set core_box [[lindex $rows 0] getBBox]
lassign [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] core_left core_bottom core_right core_top
set row_area 0.0
set row_ys {}
foreach row $rows {
    set box [$row getBBox]
    set core_left [expr {min($core_left, [$box xMin])}]
    set core_bottom [expr {min($core_bottom, [$box yMin])}]
    set core_right [expr {max($core_right, [$box xMax])}]
    set core_top [expr {max($core_top, [$box yMax])}]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    dict set row_ys [$box yMin] 1
    if {[[$row getSite] getName] ne $site} {
        fail "row [$row getName] is of site [[$row getSite] getName], not $site" "row site"
    }
}
set row_site [[lindex $rows 0] getSite]
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]
if {$top} {
    set want_core [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
        [expr {$core_margin_y + $core_height}]]
    set want_die [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]
} else {
    set want_core [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] \
        [expr {$die_height - $core_inset_y}]]
    set want_die [list 0 0 $die_width $die_height]
}
set have_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set have_core [list $core_left $core_bottom $core_right $core_top]
if {[lmap value $want_die {to_dbu $value}] ne $have_die} {
    fail [format "die %s um, the plan's is %s um" [lmap value $have_die {um $value}] $want_die]
} elseif {[lmap value $want_core {to_dbu $value}] ne $have_core} {
    fail [format "core %s um, the plan's is %s um" [lmap value $have_core {um $value}] $want_core]
} else {
    pass [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f), as planned" [um [$die dx]] [um [$die dy]] \
        [um [expr {$core_right - $core_left}]] [um [expr {$core_top - $core_bottom}]] [um $core_left] [um $core_bottom]]
}
set core_width_um [um [expr {$core_right - $core_left}]]
set core_height_um [um [expr {$core_top - $core_bottom}]]
set row_count [dict size $row_ys]
if {$row_count * [$row_site getHeight] != $core_top - $core_bottom} {
    fail "$row_count rows of $row_height um do not fill the core height"
}
if {($core_right - $core_left) % [$row_site getWidth]} {
    fail "the core width is not a whole number of sites"
}
pass [format "%d rows, %d sites a row" $row_count [expr {($core_right - $core_left) / [$row_site getWidth]}]]

# Synthesized netlist
# Every line must be understood. Cells are counted by master, and each plain flop counts at
# the area of the scan flop that replaces it.
proc read_netlist {path module} {
    global master_area plain_flops scan_flop_area
    set counts [dict create cells 0 flops 0 area 0.0 unknown 0]
    set masters {}
    set file [open $path]
    set number 0
    set state outside
    set modules 0
    set strange 0
    while {[gets $file line] >= 0} {
        incr number
        set known 1
        switch $state {
            outside {
                if {[regexp {^module\s+(\w+)\s*\(} $line -> name]} {
                    incr modules
                    if {$name ne $module} {
                        fail "$path holds module $name, not $module"
                    }
                    set state [expr {[regexp {\);\s*$} $line] ? "body" : "header"}]
                } elseif {![regexp {^\s*(/\*.*\*/)?\s*$} $line]} {
                    set known 0
                }
            }
            header {
                if {[regexp {\);\s*$} $line]} {
                    set state body
                }
            }
            body {
                if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> cell]} {
                    if {![dict exists $master_area $cell]} {
                        dict incr counts unknown
                        if {[dict get $counts unknown] <= 5} {
                            fail "$path line $number: cell $cell is in no LEF"
                        }
                    } else {
                        dict incr masters $cell
                        dict incr counts cells
                        set area [dict get $master_area $cell]
                        if {[dict exists $plain_flops $cell]} {
                            set area $scan_flop_area
                            dict incr counts flops
                        }
                        dict set counts area [expr {[dict get $counts area] + $area}]
                    }
                    set state instance
                } elseif {[regexp {^endmodule\s*$} $line]} {
                    set state outside
                } elseif {![regexp {^\s*((input|output|inout|wire)\s.*;|assign\s.*;|/\*.*\*/)?\s*$} $line]} {
                    set known 0
                }
            }
            instance {
                if {[regexp {^\s*\);\s*$} $line]} {
                    set state body
                } elseif {![regexp {^\s*\.\w+\s*\(.*\)\s*,?\s*$} $line]} {
                    set known 0
                }
            }
        }
        if {!$known} {
            incr strange
            if {$strange <= 5} {
                fail "$path line $number is not understood: [string range $line 0 80]"
            }
        }
    }
    close $file
    if {$strange > 5} {
        fail "$path has $strange lines that are not understood"
    }
    if {[dict get $counts unknown] > 5} {
        fail "$path has [dict get $counts unknown] cells that are in no LEF"
    }
    if {$modules != 1 || $state ne "outside"} {
        fail "$path holds $modules modules and ends [expr {$state eq "outside" ? "cleanly" : "inside one"}]"
    }
    if {![dict get $counts cells]} {
        fail "query of cells in $path found nothing"
    }
    dict set counts masters $masters
    return $counts
}

proc master_count {netlist master} {
    set masters [dict get $netlist masters]
    expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}
}

# Utilization
set netlist [read_netlist $::env(NETLIST) $level]
set core_area [expr {$core_width_um * $core_height_um}]
if {$top} {
    # The outline holds the four partitions' synthesized cells, the top's own cells and the
    # SRAMs, every flop counted as a scan flop, as a rectangle of the released aspect.
    set partition_netlist [read_netlist $::env(CHANNEL_NETLIST) $channel_master]
    set partitions [master_count $netlist $channel_master]
    set srams [master_count $netlist $sram_master]
    set sram_area [dict get $master_area $sram_master]
    set own_area [expr {[dict get $netlist area] - $partitions * [dict get $master_area $channel_master] - $srams * $sram_area}]
    set own_cells [expr {[dict get $netlist cells] - $partitions - $srams}]
    foreach {what count expected} [list partitions $partitions $channel_count SRAMs $srams $sram_count \
        flops [dict get $netlist flops] $plan_flops] {
        if {$count != $expected} {
            fail "the netlist has $count $what, the plan $expected"
        }
    }
    set outline_area [expr {$channel_count * [dict get $partition_netlist area] + $own_area + $sram_count * $sram_area}]
    set utilization [expr {$outline_area / $core_area}]
    set aspect [expr {$core_width_um / $core_height_um}]
    if {![near $aspect $released_core_aspect 0.01]} {
        fail [format "core aspect %.3f, not %.2f" $aspect $released_core_aspect]
    }
    if {$utilization < $released_core_utilization - 0.01 || $utilization > $released_frozen_utilization_limit} {
        fail [format "outline utilization %.4f, outside %.2f to %.2f" $utilization \
            [expr {$released_core_utilization - 0.01}] $released_frozen_utilization_limit]
    } else {
        pass [format "outline utilization %.4f at aspect %.3f: %d x %.1f um2 of partition, %.1f um2 of %d top cells\
            (%d flops), %d SRAMs" $utilization $aspect $channel_count [dict get $partition_netlist area] $own_area \
            $own_cells [dict get $netlist flops] $srams]
    }
} else {
    foreach {what count expected} [list cells [dict get $netlist cells] $plan_cells flops [dict get $netlist flops] \
        $plan_flops] {
        if {$count != $expected} {
            fail "the netlist has $count $what, the plan $expected"
        }
    }
    set utilization [expr {[dict get $netlist area] / $core_area}]
    if {$utilization > $utilization_limit} {
        fail [format "utilization at the floorplan %.4f, over the limit %.2f" $utilization $utilization_limit]
    } else {
        pass [format "utilization at the floorplan %.4f, limit %.2f (%d cells, %d flops at scan flop area)" \
            $utilization $utilization_limit [dict get $netlist cells] [dict get $netlist flops]]
    }
}

# Cells as placed, over the rows, against the placement density
set placed_area 0.0
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        if {$unplaced <= 5} {
            fail "[plain [$inst getName]] is not placed"
        }
    }
    if {[[$inst getMaster] isBlock]} continue
    lappend cells $inst
    set placed_area [expr {$placed_area + [dict get $master_area [[$inst getMaster] getName]]}]
}
found "placed cells" $cells
set placed_utilization [expr {$placed_area / $row_area}]
if {$unplaced} {
    fail "$unplaced instances are not placed"
}
if {$placed_utilization > $place_density} {
    fail [format "cells fill %.4f of the rows, over the placement density %.2f" $placed_utilization $place_density]
} else {
    pass [format "cells as placed fill %.4f of the rows (%.1f um2), placement density %.2f" $placed_utilization \
        $row_area $place_density]
}

# Boxes and helpers
proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    expr {$a_left < $b_right && $a_right > $b_left && $a_bottom < $b_top && $a_top > $b_bottom}
}
proc inside {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    expr {$a_left >= $b_left && $a_right <= $b_right && $a_bottom >= $b_bottom && $a_top <= $b_top}
}
proc is_buffer {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

# Cells in the core
set outside 0
foreach inst $cells {
    if {![inside [box_of [$inst getBBox]] $have_core]} {
        incr outside
        if {$outside <= 5} {
            fail "[plain [$inst getName]] stands outside the core"
        }
    }
}
if {!$outside} {
    pass "[llength $cells] cells inside the core"
}

# Macros
if {$top} {
    set sram_cell [[ord::get_db] findMaster $sram_master]
    set channel_cell [[ord::get_db] findMaster $channel_master]
    set partition_boxes {}
    set partition_insts {}
    set banks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [plain [$inst getName]]
        if {$master eq $channel_master} {
            if {![regexp $channel_pattern $name -> channel]} {
                fail "partition $name is not named by $channel_pattern"
                continue
            }
            dict set partition_insts $channel $inst
        } elseif {$master eq $sram_master} {
            if {![regexp $sram_pattern $name -> channel bank]} {
                fail "SRAM $name is not named by $sram_pattern"
                continue
            }
            dict set banks $channel [expr {$bank == $ping_bank ? "ping" : "pong"}] $inst
        } elseif {[[$inst getMaster] isBlock]} {
            fail "macro $name of $master is not in the plan"
        }
    }
    found partitions [dict keys $partition_insts]
    found SRAMs [dict keys $banks]

    # Partitions
    if {[$channel_cell getWidth] != [to_dbu $channel_width] || [$channel_cell getHeight] != [to_dbu $channel_height]} {
        fail [format "the %s LEF is %.2f x %.2f um, the plan's %.2f x %.2f um" $channel_master \
            [um [$channel_cell getWidth]] [um [$channel_cell getHeight]] $channel_width $channel_height]
    }
    set wrong 0
    for {set channel 0} {$channel < $channel_count} {incr channel} {
        if {![dict exists $partition_insts $channel]} {
            fail "no partition of channel $channel"
            incr wrong
            continue
        }
        set inst [dict get $partition_insts $channel]
        set box [box_of [$inst getBBox]]
        dict set partition_boxes $channel $box
        set x [expr {$channel_x + $channel * $channel_pitch}]
        if {[$inst getOrient] ne "R0"} {
            fail "partition of channel $channel is [$inst getOrient], not R0"
            incr wrong
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "partition of channel $channel is [$inst getPlacementStatus], not fixed"
            incr wrong
        }
        if {[lrange $box 0 1] ne [list [to_dbu $x] [to_dbu $channel_y]]} {
            fail [format "partition of channel %d at (%.2f, %.2f), the plan's (%.2f, %.2f)" $channel \
                [um [lindex $box 0]] [um [lindex $box 1]] $x $channel_y]
            incr wrong
        }
    }
    if {[dict size $partition_insts] != $channel_count} {
        fail "[dict size $partition_insts] partitions, the plan has $channel_count"
        incr wrong
    }
    if {!$wrong} {
        pass [format "%d partitions R0 and fixed at x = %.2f + %.2f k, y = %.2f" $channel_count $channel_x \
            $channel_pitch $channel_y]
    }
    set channel_top [expr {$channel_y + $channel_height}]

    # SRAMs
    # Upper row flush with the core top, lower row mirrored a fixed number of rows lower, each
    # pair centred over its partition.
    set sram_height [um [$sram_cell getHeight]]
    set upper_y [expr {[um $core_top] - $sram_upper_rows * $row_height}]
    set lower_y [expr {$upper_y - $sram_row_step * $row_height}]
    set sram_boxes {}
    set wrong 0
    for {set channel 0} {$channel < $channel_count} {incr channel} {
        set x [expr {$channel_x + $channel * $channel_pitch + $channel_width / 2 - $sram_centre_offset}]
        foreach {bank orient y} [list ping MX $lower_y pong R0 $upper_y] {
            if {![dict exists $banks $channel $bank]} {
                fail "channel $channel has no $bank SRAM"
                incr wrong
                continue
            }
            set inst [dict get $banks $channel $bank]
            set box [box_of [$inst getBBox]]
            lappend sram_boxes [list $inst $box $bank $channel]
            if {[$inst getOrient] ne $orient} {
                fail "$bank SRAM of channel $channel is [$inst getOrient], not $orient"
                incr wrong
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                fail "$bank SRAM of channel $channel is [$inst getPlacementStatus], not fixed"
                incr wrong
            }
            if {[lrange $box 0 1] ne [list [to_dbu $x] [to_dbu $y]]} {
                fail [format "%s SRAM of channel %d at (%.2f, %.2f), the plan's (%.2f, %.2f)" $bank $channel \
                    [um [lindex $box 0]] [um [lindex $box 1]] $x $y]
                incr wrong
            }
            if {[dict exists $partition_boxes $channel]} {
                lassign [dict get $partition_boxes $channel] left bottom right
                if {[lindex $box 0] + [lindex $box 2] != $left + $right} {
                    fail "$bank SRAM of channel $channel is not centred over its partition"
                    incr wrong
                }
            }
        }
    }
    if {[llength $sram_boxes] != $sram_count} {
        fail "[llength $sram_boxes] SRAMs in the plan's places, the plan has $sram_count"
        incr wrong
    }
    if {[um $core_top] - ($upper_y + $sram_height) >= $row_height || $upper_y + $sram_height > [um $core_top]} {
        fail "the upper SRAM row is not flush with the core top"
        incr wrong
    }
    if {!$wrong} {
        pass [format "%d SRAMs: ping MX at y = %.2f, pong R0 at y = %.2f, each pair centred over its partition" \
            $sram_count $lower_y $upper_y]
    }
    set routing_channel [expr {$lower_y - $sram_halo - $channel_top}]
    if {$routing_channel <= 0} {
        fail [format "the lower SRAM row's halo reaches %.2f um into the partitions" [expr {-$routing_channel}]]
    } else {
        pass [format "channel of %.2f um between the partitions and the lower SRAM row's halo" $routing_channel]
    }

    # Read capture flops
    # Every A_DOUT bit goes straight to the D pin of one flop, within a few rows of the pin.
    set capture_reach [to_dbu 25.0]
    set far_captures 0
    set captures 0
    foreach entry $sram_boxes {
        set inst [lindex $entry 0]
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set loads {}
            if {[$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads $load
                    }
                }
            }
            set load [lindex $loads 0]
            if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
                incr far_captures
                if {$far_captures <= 5} {
                    fail "[[$iterm getMTerm] getName] of [plain [$inst getName]] does not go straight to one flop"
                }
                continue
            }
            lassign [$iterm getAvgXY] found_pin pin_x pin_y
            lassign [$load getAvgXY] found_flop flop_x flop_y
            set distance [expr {abs($pin_x - $flop_x) + abs($pin_y - $flop_y)}]
            if {!$found_pin || !$found_flop || $distance > $capture_reach} {
                incr far_captures
                if {$far_captures <= 5} {
                    fail [format "capture flop %s stands %.1f um from its pin" [plain [[$load getInst] getName]] \
                        [um $distance]]
                }
            }
            incr captures
        }
    }
    if {!$captures} {
        fail "query of read capture flops found nothing"
    } elseif {!$far_captures} {
        pass "$captures read capture flops at their A_DOUT pins"
    }

    # Keep-outs
    # Each SRAM owns a blockage as wide as its halo, thin on its pin side, and the gaps between
    # partitions are blocked. No cell stands in either, nor on a macro.
    set keepouts {}
    set wrong 0
    foreach entry $sram_boxes {
        lassign $entry inst box bank channel
        lassign $box left bottom right upper
        set side [to_dbu $sram_halo]
        set pin_side [to_dbu $sram_halo_pin_side]
        set want [list [expr {$left - $side}] [expr {$bank eq "ping" ? $bottom - $side : $bottom - $pin_side}] \
            [expr {$right + $side}] [expr {$bank eq "ping" ? $upper + $pin_side : min($upper + $side, $core_top)}]]
        set halo ""
        foreach blockage [$block getBlockages] {
            if {[$blockage getInstance] eq $inst && [inside $want [box_of [$blockage getBBox]]]} {
                set halo [box_of [$blockage getBBox]]
            }
        }
        if {$halo eq ""} {
            fail "$bank SRAM of channel $channel has no blockage for its halo"
            incr wrong
            continue
        }
        lappend keepouts "halo of the $bank SRAM of channel $channel" $halo
    }
    for {set channel 1} {$channel < $channel_count} {incr channel} {
        set right [to_dbu [expr {$channel_x + $channel * $channel_pitch}]]
        set want [list [expr {$right - [to_dbu [expr {$channel_pitch - $channel_width}]]}] [to_dbu $channel_y] $right \
            [to_dbu $channel_top]]
        set closed 0
        foreach blockage [$block getBlockages] {
            if {[$blockage getInstance] eq "NULL" && [inside $want [box_of [$blockage getBBox]]]
                && [$blockage getMaxDensity] == 0} {
                set closed 1
            }
        }
        if {!$closed} {
            fail "the gap left of partition $channel has no blockage"
            incr wrong
        }
        lappend keepouts "gap left of partition $channel" $want
    }
    foreach entry $sram_boxes {
        lappend keepouts "$sram_master [plain [[lindex $entry 0] getName]]" [lindex $entry 1]
    }
    dict for {channel box} $partition_boxes {
        lappend keepouts "partition $channel" $box
    }
    set intruders 0
    foreach inst $cells {
        set box [box_of [$inst getBBox]]
        foreach {what keepout} $keepouts {
            if {[overlap $box $keepout]} {
                incr intruders
                if {$intruders <= 5} {
                    fail "[plain [$inst getName]] stands in the $what"
                }
            }
        }
    }
    if {$intruders} {
        fail "$intruders cells stand in keep-outs"
    } elseif {!$wrong} {
        pass "[llength $sram_boxes] SRAM halos and [expr {$channel_count - 1}] gaps blocked, no cell in them or on a macro"
    }

    # Strips
    # The left strip below the band and the bottom strip take only port buffers, antenna diodes
    # and clock tree cells.
    set strips [list left [list $core_left $core_bottom [to_dbu $channel_x] [to_dbu $channel_top]] \
        bottom [list [to_dbu $channel_x] $core_bottom $core_right [to_dbu $channel_y]]]
    set strip_cells {}
    set strangers 0
    foreach inst $cells {
        set box [box_of [$inst getBBox]]
        foreach {strip area} $strips {
            if {![overlap $box $area]} continue
            set master [$inst getMaster]
            set kind ""
            if {[$master getName] eq $antenna_diode} {
                set kind diode
            } elseif {[is_buffer $master]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$iterm isSpecial]} continue
                    foreach bterm [$net getBTerms] {
                        set kind [expr {[$bterm getName] in {core_clk axil_clk} ? "clock" : "port buffer"}]
                    }
                }
            }
            if {$kind eq ""} {
                incr strangers
                if {$strangers <= 5} {
                    fail "[plain [$inst getName]] ([$master getName]) stands in the $strip strip"
                }
            } else {
                dict incr strip_cells "$strip $kind"
            }
        }
    }
    if {$strangers} {
        fail "$strangers cells in the strips are neither port buffers, antenna diodes nor clock cells"
    } else {
        pass "strips hold [join [lmap {what count} $strip_cells {string cat $count " " $what}] {, }]"
    }
} else {
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            fail "macro [plain [$inst getName]] in the partition" "macro in the partition"
            incr macros
        }
    }
    if {!$macros} {
        pass "no macro in the partition"
    }
}

# Pins
# Side, layer and centre of each signal port's first pin. A top or bottom pin must stand on a
# vertical track of its layer, a left or right pin on a horizontal one.
proc track_origin_step {layer axis} {
    global block
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        return ""
    }
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    list $origin $step
}
proc pin_of {bterm} {
    global die
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port [$bterm getName] has no pin"
        return ""
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        set side bottom
    } elseif {[$box yMax] == [$die yMax]} {
        set side top
    } elseif {[$box xMin] == [$die xMin]} {
        set side left
    } elseif {[$box xMax] == [$die xMax]} {
        set side right
    } else {
        set side inside
    }
    return [list $side [[$box getTechLayer] getName] $x $y]
}
proc check_pin {name pin want_side want_layer} {
    lassign $pin side layer x y
    set good 1
    if {$side ne $want_side} {
        fail "port $name is on the $side edge, not the $want_side edge" "pin side"
        set good 0
    }
    if {$layer ne $want_layer} {
        fail "port $name is on $layer, not $want_layer" "pin layer"
        set good 0
    }
    set axis [expr {$want_side in {top bottom} ? "x" : "y"}]
    set grid [track_origin_step $want_layer $axis]
    if {$grid eq ""} {
        fail "no tracks on $want_layer"
        return 0
    }
    lassign $grid origin step
    set position [expr {$axis eq "x" ? $x : $y}]
    if {($position - $origin) % $step} {
        fail "port $name is off the $axis tracks of $want_layer" "pin off the tracks"
        set good 0
    }
    return $good
}
proc split_name {name} {
    set base $name
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    list $base $bit
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [pin_of $bterm]
    if {$pin eq ""} continue
    dict set ports [$bterm getName] $pin
}
found "signal ports" [dict keys $ports]

if {$top} {
    # Signal pins through buffers and inverters to the partition pins on the same net
    proc partition_pins {net} {
        global channel_master
        set found {}
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq $channel_master} {
                    lappend found $iterm
                } elseif {[is_buffer [$inst getMaster]]} {
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal] || [$other isOutputSignal]} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
        return $found
    }

    set sram_columns {}
    foreach entry $sram_boxes {
        lassign $entry inst box bank channel
        dict set sram_columns $channel [list [lindex $box 0] [lindex $box 2]]
    }
    set middle [expr {$channel_count / 2}]
    if {![dict exists $sram_columns [expr {$middle - 1}]] || ![dict exists $sram_columns $middle]} {
        stop "no SRAM columns of channels [expr {$middle - 1}] and $middle to place the stream pins between"
    }
    set stream_left [expr {[lindex [dict get $sram_columns [expr {$middle - 1}]] 1] + [to_dbu $sram_halo]}]
    set stream_right [expr {[lindex [dict get $sram_columns $middle] 0] - [to_dbu $sram_halo]}]
    set group_counts {}
    set wrong 0
    dict for {name pin} $ports {
        lassign [split_name $name] base bit
        lassign $pin side layer x y
        if {$base in {mod_sel pn_out}} {
            dict incr group_counts bottom
            set good [check_pin $name $pin bottom $pin_layer_vertical]
            set channel [expr {$base eq "mod_sel" ? $bit / 60 : $bit}]
            set want_pin [expr {$base eq "mod_sel" ? "mod_sel\[[expr {$bit % 60}]\]" : "pn_out"}]
            set fed [partition_pins [[$block findBTerm $name] getNet]]
            if {[llength $fed] != 1} {
                fail "port $name reaches [llength $fed] partition pins" "port not on one partition pin"
                set good 0
            } else {
                set iterm [lindex $fed 0]
                set where "[[$iterm getMTerm] getName] of partition [plain [[$iterm getInst] getName]]"
                set want_inst [expr {[dict exists $partition_insts $channel] ? [dict get $partition_insts $channel] : ""}]
                if {[$iterm getInst] ne $want_inst || [[$iterm getMTerm] getName] ne $want_pin} {
                    fail "port $name reaches $where, not $want_pin of partition $channel" "port on the wrong partition pin"
                    set good 0
                } else {
                    set box [$iterm getBBox]
                    if {[$box xMin] + [$box xMax] != 2 * $x} {
                        fail [format "port %s at x = %.3f um is not straight below %s at x = %.3f um" $name [um $x] \
                            $where [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]] "pin not below its partition pin"
                        set good 0
                    }
                }
            }
        } elseif {$base in {core_clk axil_clk}} {
            dict incr group_counts clock
            set good [check_pin $name $pin bottom $pin_layer_vertical]
            if {$x > [to_dbu $channel_x]} {
                fail [format "clock port %s at x = %.2f um is not at the bottom-left corner" $name [um $x]]
                set good 0
            }
        } elseif {[string match m_axis_* $base]} {
            dict incr group_counts stream
            set good [check_pin $name $pin top $pin_layer_vertical]
            if {$x < $stream_left || $x > $stream_right} {
                fail [format "stream port %s at x = %.2f um is not above the gap between channels %d and %d" $name \
                    [um $x] [expr {$middle - 1}] $middle] "stream pin off the middle gap"
                set good 0
            }
        } elseif {[regexp {^(s_axil_|scan_|core_rst_n$|axil_rst_n$)} $base]} {
            dict incr group_counts left
            set good [check_pin $name $pin left $pin_layer_horizontal]
            if {$y < [to_dbu $channel_top] || $y > $core_top} {
                fail [format "port %s at y = %.2f um is not beside the SRAM band" $name [um $y]] "left pin off the band"
                set good 0
            }
        } else {
            fail "port $name has no side in the plan" "port without a side"
            set good 0
        }
        incr wrong [expr {!$good}]
    }
    foreach {group expected} [list bottom $plan_bottom_pins clock 2 stream $plan_stream_pins left $plan_left_pins] {
        set count [expr {[dict exists $group_counts $group] ? [dict get $group_counts $group] : 0}]
        if {$count != $expected} {
            fail "$count ports of the $group group, the plan has $expected"
            incr wrong
        }
    }
    if {!$wrong} {
        pass [format "%d ports: %d select and PN pins straight below their partition pins, clocks at the corner,\
            %d stream pins above the middle gap, %d on the left beside the band" [dict size $ports] $plan_bottom_pins \
            $plan_stream_pins $plan_left_pins]
    }
} else {
    # Ports of each plan group, in bit order
    set plan_sides {}
    dict for {group bases} $plan_ports {
        dict for {base count} $bases {
            dict set plan_sides $base [list $group $count]
        }
    }
    set bits {}
    set wrong 0
    dict for {name pin} $ports {
        lassign [split_name $name] base bit
        if {![dict exists $plan_sides $base]} {
            fail "port $name has no side in the plan" "port without a side"
            incr wrong
            continue
        }
        set group [lindex [dict get $plan_sides $base] 0]
        if {![check_pin $name $pin [expr {$group eq "bottom" ? "bottom" : "top"}] $pin_layer]} {
            incr wrong
        }
        dict lappend bits $base [list $bit $name [lindex $pin 2]]
    }

    # Order along an edge
    # The pins of a group, left to right, must be the plan's names in order at an even pitch.
    proc check_order {what names pitch} {
        global ports
        set placed [lsort -integer -index 1 [lmap name $names {list $name [lindex [dict get $ports $name] 2]}]]
        set order [lmap entry $placed {lindex $entry 0}]
        if {$order ne $names} {
            set first [lsearch -exact -not [lmap want $names have $order {expr {$want eq $have}}] 1]
            fail "$what pins out of order: [lindex $order $first] stands where [lindex $names $first] belongs"
            return 0
        }
        set last ""
        foreach entry $placed {
            lassign $entry name x
            if {$last ne "" && $x - $last != [to_dbu $pitch]} {
                fail [format "%s pin %s is %.2f um from its neighbour, not %.2f um" $what $name [um [expr {$x - $last}]] \
                    $pitch]
                return 0
            }
            set last $x
        }
        return 1
    }
    set groups {}
    dict for {group bases} $plan_ports {
        set names {}
        dict for {base count} $bases {
            set present [expr {[dict exists $bits $base] ? [dict get $bits $base] : {}}]
            if {[llength $present] != $count} {
                fail "[llength $present] bits of port $base, the plan has $count"
                incr wrong
                continue
            }
            foreach entry [lsort -integer -index 0 $present] {
                lappend names [lindex $entry 1]
            }
        }
        dict set groups $group $names
    }
    if {!$wrong} {
        # Bottom: clk at its place, the select bits on both sides of it, pn_out last
        set bottom [dict get $groups bottom]
        set clock [lindex $bottom 0]
        set rest [lrange $bottom 1 end]
        set clock_x [lindex [dict get $ports $clock] 2]
        set placed [lmap name $rest {list $name [lindex [dict get $ports $name] 2]}]
        set left_count [llength [lmap entry $placed {expr {[lindex $entry 1] < $clock_x ? 1 : [continue]}}]]
        set sequence [concat [lrange $rest 0 [expr {$left_count - 1}]] [list $clock] [lrange $rest $left_count end]]
        if {$clock_x != [to_dbu $clock_pin_x]} {
            fail [format "clock port %s at x = %.2f um, the plan's %.2f um" $clock [um $clock_x] $clock_pin_x]
            incr wrong
        } elseif {!$left_count || $left_count == [llength $rest]} {
            fail "the select pins do not stand on both sides of $clock"
            incr wrong
        } elseif {![check_order bottom $sequence $bottom_pin_pitch]} {
            incr wrong
        } else {
            set first [lindex [dict get $ports [lindex $sequence 0]] 2]
            set last [lindex [dict get $ports [lindex $sequence end]] 2]
            if {$first < [to_dbu $core_inset_x] || $last > [to_dbu [expr {$die_width - $core_inset_x}]]} {
                fail "bottom pins run past the core's width"
                incr wrong
            } else {
                pass [format "bottom: %d select pins in bit order at %.2f um pitch from x = %.2f to %.2f, %s at %.2f,\
                    %s last" [expr {[llength $rest] - 1}] $bottom_pin_pitch [um $first] [um $last] $clock [um $clock_x] \
                    [lindex $rest end]]
            }
        }

        # Top: the ports that come from the left from the left end, the samples centred
        set left_names [dict get $groups top]
        set centre_names [dict get $groups centre]
        set start [lindex [dict get $ports [lindex $left_names 0]] 2]
        set left_end [lindex [dict get $ports [lindex $left_names end]] 2]
        set centre_start [lindex [dict get $ports [lindex $centre_names 0]] 2]
        set centre_end [lindex [dict get $ports [lindex $centre_names end]] 2]
        if {$start != [to_dbu $top_pin_start]} {
            fail [format "the top pins start at x = %.2f um, the plan's %.2f um" [um $start] $top_pin_start]
            incr wrong
        } elseif {![check_order top $left_names $top_pin_pitch] || ![check_order centre $centre_names $sample_pin_pitch]} {
            incr wrong
        } elseif {$centre_start <= $left_end} {
            fail "the sample pins overlap the pins from the left"
            incr wrong
        } elseif {abs(($centre_start + $centre_end) / 2.0 - [to_dbu $clock_pin_x]) > [to_dbu $sample_pin_pitch] / 2.0} {
            fail [format "the sample pins are centred on x = %.2f um, not %.2f um" \
                [um [expr {($centre_start + $centre_end) / 2.0}]] $clock_pin_x]
            incr wrong
        } else {
            pass [format "top: %d pins in the plan's order from x = %.2f to %.2f, %d sample pins centred on %.2f" \
                [llength $left_names] [um $start] [um $left_end] [llength $centre_names] \
                [um [expr {($centre_start + $centre_end) / 2.0}]]]
        }
    }
    if {!$wrong} {
        pass "[dict size $ports] ports on $pin_layer on the track grid, on the plan's sides"
    }
}

# Routing layers
if {$signal_layers ne "Metal1-Metal5"} {
    fail "signal layers $signal_layers, not Metal1-Metal5"
}
set wrong 0
foreach layer $track_layers {
    set pitches {}
    foreach axis {x y} {
        set grid [track_origin_step $layer $axis]
        lappend pitches [expr {$grid eq "" ? 0 : [um [lindex $grid 1]]}]
    }
    if {![near [lindex $pitches 0] $track_pitch_x 0.0005] || ![near [lindex $pitches 1] $track_pitch_y 0.0005]} {
        fail "tracks on $layer at $pitches um, not $track_pitch_x and $track_pitch_y"
        incr wrong
    }
}
set wired 0
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
            incr high_wires
            fail "signal net [plain [$net getName]] is routed on [[$shape getTechLayer] getName]" "signal wire above Metal5"
            break
        }
    }
}
if {$top} {
    # The partition's LEF obstructs every signal layer over its whole outline, so no route of
    # the top crosses it.
    set outline [list 0 0 [$channel_cell getWidth] [$channel_cell getHeight]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set covered 0
        foreach obstruction [$channel_cell getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $layer && [inside $outline [box_of $obstruction]]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "the $channel_master LEF does not obstruct $layer over its outline"
            incr wrong
        }
    }
    foreach mterm [$channel_cell getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                if {$supply ? $layer ne "TopMetal1" : $layer ne $pin_layer_vertical} {
                    fail "pin [$mterm getName] of the $channel_master LEF is on $layer" "partition pin layer"
                    incr wrong
                }
            }
        }
    }
}
if {!$high_wires && !$wrong} {
    pass "signals on $signal_layers: tracks at $track_pitch_x and $track_pitch_y um, $wired nets wired, none above\
        Metal5[expr {$top ? ", the partitions obstruct Metal1 to Metal5" : ""}]"
}

# Power grid
# The partition has Metal1 rails and TopMetal1 straps, which are its supply pins. The top adds
# Metal5 straps over the SRAMs and TopMetal2 straps, which are the die's supply pins; its own
# TopMetal1 straps stop at the partitions.
set grid_layers [expr {$top ? {Metal1 Metal5 TopMetal1 TopMetal2} : {Metal1 TopMetal1}}]
set pin_layer_supply [expr {$top ? "TopMetal2" : "TopMetal1"}]
set wrong 0
set strap_layers {}
set supply_pins {}
set metal5_boxes {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no $name net"
        incr wrong
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            # Patches that the grid generator adds in its via stacks belong to the vias
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
            set layer [[$sbox getTechLayer] getName]
            set width [um [expr {min([$sbox getDX], [$sbox getDY])}]]
            set upright [expr {[$sbox getDY] > [$sbox getDX]}]
            dict incr strap_layers $layer
            if {$layer ni $grid_layers} {
                fail "$name has a wire on $layer" "supply wire off the grid layers"
                incr wrong
            } elseif {$layer eq "TopMetal1" && (!$upright || ![near $width $strap_width_tm1 0.0005])} {
                fail [format "%s has a %s TopMetal1 strap %.2f um wide" $name [expr {$upright ? "upright" : "horizontal"}] \
                    $width] "TopMetal1 strap of the wrong width or direction"
                incr wrong
            } elseif {$layer eq "TopMetal2" && ($upright || $width > 4.5 || ![near $width $strap_width_tm2 0.0005])} {
                fail [format "%s has a %s TopMetal2 strap %.2f um wide" $name [expr {$upright ? "upright" : "horizontal"}] \
                    $width] "TopMetal2 strap of the wrong width or direction"
                incr wrong
            }
            if {$top && $layer eq "TopMetal1"} {
                dict for {channel box} $partition_boxes {
                    if {[overlap [box_of $sbox] $box]} {
                        fail "a TopMetal1 strap of $name runs over partition $channel" "TopMetal1 strap over a partition"
                        incr wrong
                    }
                }
            }
            if {$layer eq "Metal5"} {
                lappend metal5_boxes [box_of $sbox]
            }
        }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no supply port $name"
        incr wrong
        continue
    }
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set upright [expr {[$box getDY] > [$box getDX]}]
            if {$layer ne $pin_layer_supply} {
                fail "supply pin $name on $layer, not $pin_layer_supply" "supply pin layer"
                incr wrong
            } elseif {$upright != !$top} {
                fail "supply pin $name has a [expr {$upright ? "upright" : "horizontal"}] shape on $layer" "supply pin direction"
                incr wrong
            }
            lappend straps [expr {$upright ? [$box xMin] : [$box yMin]}]
        }
    }
    if {![llength $straps]} {
        fail "query of supply pins of $name found nothing"
        incr wrong
        continue
    }
    set pitch [to_dbu [expr {$top ? $strap_pitch_tm2 : $strap_pitch_tm1}]]
    set last ""
    foreach position [lsort -integer $straps] {
        if {$last ne "" && $position - $last != $pitch} {
            fail [format "supply pins of %s %.2f um apart, not %.2f um" $name [um [expr {$position - $last}]] [um $pitch]]
            incr wrong
            break
        }
        set last $position
    }
    dict set supply_pins $name [llength $straps]
}
foreach layer $grid_layers {
    if {![dict exists $strap_layers $layer]} {
        fail "no power wires on $layer"
        incr wrong
    }
}
if {$top} {
    foreach entry $sram_boxes {
        lassign [lindex $entry 1] left bottom right upper
        set crossing 0
        foreach strap $metal5_boxes {
            lassign $strap strap_left strap_bottom strap_right strap_top
            if {min($strap_right, $right) - max($strap_left, $left) >= 0.9 * ($right - $left)
                && $strap_bottom > $bottom && $strap_top < $upper} {
                incr crossing
            }
        }
        if {$crossing < 2} {
            fail "[plain [[lindex $entry 0] getName]] is crossed by $crossing Metal5 straps" "SRAM without Metal5 straps"
            incr wrong
        }
    }
}
if {!$wrong} {
    pass "power on [lsort [dict keys $strap_layers]], supply pins on $pin_layer_supply\
        ([join [lmap {name count} $supply_pins {list $name $count}] {, }] straps)"
}

# Scan
# Every flop is a scan flop whose enable comes from scan_en, and every chain runs from its scan
# input through flops of one clock to its scan output.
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
set source_cache {}
proc source_port {iterm} {
    global source_cache
    set net [$iterm getNet]
    set visited {}
    for {set step 0} {$step < 64} {incr step} {
        if {[dict exists $source_cache $net]} {
            set port [dict get $source_cache $net]
            break
        }
        lappend visited $net
        set driver [driver_of $net]
        if {$driver eq ""} {
            set port ""
            break
        }
        if {[lindex $driver 0] eq "port"} {
            set port [lindex $driver 1]
            break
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
            set port ""
            break
        }
        set net [$input getNet]
    }
    if {$step == 64} {
        set port ""
    }
    foreach net $visited {
        dict set source_cache $net $port
    }
    return $port
}

set scan_family [regsub {_[0-9]+$} $scan_flop {}]
set flops {}
set wrong 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
    if {![regexp "^${scan_family}_\\d+\$" [$master getName]]} {
        fail "flop [plain [$inst getName]] is a [$master getName]" "flop not a scan flop"
        incr wrong
        continue
    }
    dict set flops $inst 0
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
        incr wrong
        if {$wrong <= 5} {
            fail "scan enable of [plain [$inst getName]] does not come from scan_en"
        }
    }
}
found "scan flops" [dict keys $flops]
if {[dict size $flops] != $plan_flops} {
    fail "[dict size $flops] scan flops placed, the plan has $plan_flops"
    incr wrong
}
if {$top} {
    dict for {channel inst} $partition_insts {
        set pin [$inst findITerm scan_en]
        if {$pin eq "NULL" || [source_port $pin] ne "scan_en"} {
            fail "scan_en of partition $channel does not come from scan_en"
            incr wrong
        }
    }
}
if {!$wrong} {
    pass "[dict size $flops] flops, all $scan_family, enabled from scan_en[expr {$top ? " with the partitions" : ""}]"
}

# The stages that a net reaches through buffers and inverters: scan inputs of flops and of
# partitions, and scan outputs of the level. Each carries whether the path inverts.
proc scan_stages {net} {
    global channel_master
    set found {}
    set nets [list $net 0]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[info exists channel_master] && [$master getName] eq $channel_master} {
                if {[string match scan_in* $pin]} {
                    lappend found [list partition $iterm $inverted]
                }
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[is_buffer $master]} {
                set inverting [string match sg13g2_inv* [$master getName]]
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend nets [$other getNet] [expr {$inverted ^ $inverting}]
                    }
                }
            }
        }
    }
    return $found
}

# A chain of flops from scan_in[index] to scan_out[index]; returns its flops, or "" after a
# fault.
proc trace_chain {index} {
    global block flops synchronizer_first_stage
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        fail "no port scan_in\[$index\]"
        return ""
    }
    set net [$port getNet]
    set chain {}
    set after "its scan input"
    while 1 {
        set stages [scan_stages $net]
        if {[llength $stages] != 1} {
            fail "chain $index has [llength $stages] successors after $after"
            return ""
        }
        lassign [lindex $stages 0] kind next inverted
        if {$inverted} {
            fail "chain $index inverts after $after"
            return ""
        }
        if {$kind eq "port"} {
            if {$next ne "scan_out\[$index\]"} {
                fail "chain $index ends at $next, not scan_out\[$index\]"
                return ""
            }
            break
        }
        if {$kind ne "flop"} {
            fail "chain $index reaches a partition after $after"
            return ""
        }
        if {![dict exists $flops $next] || [dict get $flops $next]} {
            fail "chain $index reaches [plain [$next getName]] a second time or off the scan flops"
            return ""
        }
        dict set flops $next 1
        lappend chain $next
        set after [plain [$next getName]]
        set net [[$next findITerm Q] getNet]
    }
    return $chain
}

# The flop that takes a synchronizer's first stage, which must be its second stage and
# nothing else
proc check_synchronizers {index chain} {
    global synchronizer_first_stage
    set good 1
    foreach flop $chain next [lrange $chain 1 end] {
        if {![string match $synchronizer_first_stage [plain [$flop getName]]]} continue
        if {$next eq ""} {
            fail "chain $index ends on the synchronizer's first stage [plain [$flop getName]]"
            set good 0
            continue
        }
        set loads {}
        foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set loads [$iterm getInst] [[$iterm getMTerm] getName]
            }
        }
        if {[dict size $loads] != 1 || [lsort [dict keys $loads]] ne [list $next]} {
            fail "the synchronizer's first stage [plain [$flop getName]] feeds more than its second stage"
            set good 0
        }
    }
    return $good
}

set synchronizers [llength [lsearch -all -glob [lmap flop [dict keys $flops] {plain [$flop getName]}] \
    $synchronizer_first_stage]]
set scan_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set scan_outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
set wrong 0
if {$top} {
    set partition_chains [llength [lsearch -all -glob [lmap mterm [$channel_cell getMTerms] {$mterm getName}] \
        {scan_in\[*}]]
    set through [expr {$channel_count * $partition_chains}]
    set planned [expr {$through + [dict size $top_chains]}]
    if {!$partition_chains} {
        fail "query of scan inputs of $channel_master found nothing"
        incr wrong
    }
    if {$scan_inputs != $planned || $scan_outputs != $planned} {
        fail "$scan_inputs scan inputs and $scan_outputs scan outputs, the plan has $planned chains"
        incr wrong
    }

    # Chains through the partitions: die scan_in[4 c + j] to scan_in[j] of partition c, its
    # scan_out[j] to die scan_out[4 c + j], with no flop of the top on the way
    for {set index 0} {$index < $through} {incr index} {
        set channel [expr {$index / $partition_chains}]
        set lane [expr {$index % $partition_chains}]
        if {![dict exists $partition_insts $channel]} continue
        set inst [dict get $partition_insts $channel]
        set port [$block findBTerm "scan_in\[$index\]"]
        set stages [expr {$port eq "NULL" ? {} : [scan_stages [$port getNet]]}]
        lassign [lindex $stages 0] kind next inverted
        if {[llength $stages] != 1 || $kind ne "partition" || [$next getInst] ne $inst
            || [[$next getMTerm] getName] ne "scan_in\[$lane\]" || $inverted} {
            fail "scan_in\[$index\] does not go straight to scan_in\[$lane\] of partition $channel"
            incr wrong
        }
        set output [$inst findITerm "scan_out\[$lane\]"]
        set stages [expr {$output eq "NULL" ? {} : [scan_stages [$output getNet]]}]
        lassign [lindex $stages 0] kind next inverted
        if {[llength $stages] != 1 || $kind ne "port" || $next ne "scan_out\[$index\]" || $inverted} {
            fail "scan_out\[$lane\] of partition $channel does not go straight to scan_out\[$index\]"
            incr wrong
        }
    }
    if {!$wrong} {
        pass "chains 0 to [expr {$through - 1}] run straight through the $channel_count partitions' $partition_chains\
            chains each"
    }

    # The top's own chains, one per clock
    if {!$synchronizers} {
        fail "query of synchronizer first stages ($synchronizer_first_stage) found nothing"
        incr wrong
    }
    set lengths {}
    dict for {domain index} $top_chains {
        set chain [trace_chain $index]
        if {![llength $chain]} {
            incr wrong
            continue
        }
        set clocks {}
        foreach flop $chain {
            dict incr clocks [source_port [$flop findITerm CLK]]
        }
        if {[dict keys $clocks] ne [list $domain]} {
            fail "chain $index holds flops of [join [dict keys $clocks] { and }], not of $domain alone"
            incr wrong
        }
        if {[llength $chain] != [dict get $plan_chain_flops $domain]} {
            fail "chain $index holds [llength $chain] flops, the plan [dict get $plan_chain_flops $domain]"
            incr wrong
        }
        if {[llength $chain] > $released_scan_chain_limit} {
            fail "chain $index holds [llength $chain] flops, over the limit of $released_scan_chain_limit"
            incr wrong
        }
        if {![check_synchronizers $index $chain]} {
            incr wrong
        }
        lappend lengths "$index ($domain) [llength $chain]"
    }
    set limit $released_scan_chain_limit
} else {
    if {$scan_inputs != $scan_chain_count || $scan_outputs != $scan_chain_count} {
        fail "$scan_inputs scan inputs and $scan_outputs scan outputs, the plan has $scan_chain_count chains"
        incr wrong
    }
    if {$synchronizers} {
        fail "$synchronizers flops of the partition match $synchronizer_first_stage"
        incr wrong
    }
    set lengths {}
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        set chain [trace_chain $index]
        if {![llength $chain]} {
            incr wrong
            continue
        }
        set clocks {}
        foreach flop $chain {
            dict incr clocks [source_port [$flop findITerm CLK]]
        }
        if {[dict keys $clocks] ne {clk}} {
            fail "chain $index holds flops of [join [dict keys $clocks] { and }], not of clk alone"
            incr wrong
        }
        if {[llength $chain] > $scan_chain_limit} {
            fail "chain $index holds [llength $chain] flops, over the limit of $scan_chain_limit"
            incr wrong
        }
        lappend lengths "$index [llength $chain]"
    }
    set limit $scan_chain_limit
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} {
    fail "$loose of [dict size $flops] scan flops are on no chain"
    incr wrong
}
if {!$wrong} {
    pass "chains of at most $limit flops, each of one clock, hold all [dict size $flops] scan flops:\
        [join $lengths {, }][expr {$synchronizers ? ", no chain ends on a synchronizer's first stage" : ""}]"
}

finish
