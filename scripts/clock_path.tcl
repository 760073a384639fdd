# The core_clk tree stage by stage, functional mode at the slow corner with the 5 % derate

proc fail {message} {
    puts "clock_path: $message"
    if {[info exists ::report]} {
        puts $::report "clock_path: $message"
        close $::report
    }
    exit 2
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc readable {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    return $file
}

# Report lines go to the log and to OUTPUT
proc out {{line ""}} {
    puts $line
    puts $::report $line
}

set design [need DESIGN]
set def [readable [need DEF]]
set slow_spef [expr {[info exists ::env(SLOW_SPEF)] ? $::env(SLOW_SPEF) : ""}]
if {$slow_spef ne ""} { readable $slow_spef }
set libraries [list [readable [need SLOW_LIB]] [readable [need SRAM_SLOW_LIB]]]
set modes [need MODES]
if {[llength $modes] % 2 || ![dict exists $modes func]} {
    fail "MODES must hold pairs of mode name and SDC file, func among them"
}
set sdc [readable [dict get $modes func]]
set tech_lef [readable [need TECH_LEF]]
set cell_lef [readable [need CELL_LEF]]
set sram_lef [readable [need SRAM_LEF]]
set output [need OUTPUT]
if {[catch {open $output w} report]} {
    unset report
    fail "cannot write $output"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach library $libraries { read_liberty $library }
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    fail "$def holds [$block getName], not $design"
}
set dbu [expr {double([$block getDefUnits])}]

set ::clock_tree_built 1
read_sdc $sdc

if {$slow_spef ne ""} {
    read_spef $slow_spef
    set parasitics "SPEF $slow_spef"
} else {
    set flow [file normalize [file join [file dirname [info script]] .. flow]]
    source [readable $flow/settings.tcl]
    source [readable $flow/parasitics.tcl]
    set_parasitics
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement with the flow's slow-corner figures (no SPEF)"
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_propagated_clock [all_clocks]

# Late rising arrival of a clock at a pin, in ns from the clock's rising edge, cached by pin name
proc arrival {pin {clock core_clk}} {
    set name [get_full_name $pin]
    if {[info exists ::arrivals($clock,$name)]} { return $::arrivals($clock,$name) }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    foreach line [split $text "\n"] {
        if {[scan $line "($clock ^) r %f:%f" early late] == 2} {
            return [set ::arrivals($clock,$name) [expr {$late - $rise}]]
        }
    }
    fail "no rising arrival of $clock at $name:\n$text"
}

# Late rising slew at a pin, in ns
proc rise_slew {pin} {
    with_output_to_variable text [list report_slews -digits 6 $pin]
    if {[regexp { \^ [-+0-9.eE]+:([-+0-9.eE]+) } $text -> late]} {
        return $late
    }
    fail "no slew at [get_full_name $pin]:\n$text"
}

# Total capacitance of a net, the larger of its range, in pF
proc load_cap {net} {
    with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
    if {[regexp {Total capacitance: *[-+0-9.eE]+-([-+0-9.eE]+)} $text -> cap]} {
        return $cap
    }
    if {[regexp {Total capacitance: *([-+0-9.eE]+)} $text -> cap]} {
        return $cap
    }
    fail "no capacitance of net [get_full_name $net]:\n$text"
}

# Routed length in um and the layers of the wire segments of a net, from its DEF wiring
proc routing {db_net} {
    set key [$db_net getName]
    if {[info exists ::routing_cache($key)]} { return $::routing_cache($key) }
    set wire [$db_net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return [set ::routing_cache($key) [list "" {}]]
    }
    if {![info exists ::decoder]} { set ::decoder [odb::dbWireDecoder] }
    set decoder $::decoder
    $decoder begin $wire
    set length 0
    set layers {}
    set last {}
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set last {}
                set layer [[$decoder getLayer] getName]
            } \
            $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
                set layer [[$decoder getLayer] getName]
            } \
            $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $last]} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    if {$step > 0} {
                        incr length $step
                        if {$layer ni $layers} { lappend layers $layer }
                    }
                }
                set last $point
            }
    }
    return [set ::routing_cache($key) [list [expr {$length / $::dbu}] $layers]]
}

# Location of a pin in um: an iterm's average, a port's first pin box centre
proc pin_xy {pin} {
    if {[is_port $pin]} {
        set port [$::block findBTerm [get_full_name $pin]]
        set box [[lindex [$port getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { fail "no location of pin [get_full_name $pin]" }
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc manhattan {a b} {
    lassign [pin_xy $a] xa ya
    lassign [pin_xy $b] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc net_of {pin} {
    if {[is_port $pin]} {
        set net [get_nets -quiet [[[$::block findBTerm [get_full_name $pin]] getNet] getName]]
    } else {
        set net [get_nets -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} { fail "no net on [get_full_name $pin]" }
    return $net
}

# Driver of the net on a pin: a cell output pin, or the port
proc driver_of {pin} {
    set net [net_of $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} { return [lindex $drivers 0] }
    set ports [get_ports -of_objects $net]
    if {![llength $drivers] && [llength $ports] == 1} { return [sta::get_port_pin [lindex $ports 0]] }
    fail "net [get_full_name $net] has [llength $drivers] cell drivers and [llength $ports] ports"
}

proc is_port {pin} {
    return [expr {[$::block findBTerm [get_full_name $pin]] ne "NULL"}]
}

# The clock input of the cell of an output pin
proc clock_input {out} {
    set cell [get_cells -of_objects $out]
    set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
        expr {[sta::is_clock $pin] ? $pin : [continue]}
    }]
    if {[llength $inputs] != 1} {
        fail "[get_full_name $cell] has [llength $inputs] clock inputs"
    }
    return [lindex $inputs 0]
}

# Stages from the port to a sink, each {input output}; the port's stage has no input
proc path_to {sink} {
    set stages {}
    set pin $sink
    while {1} {
        set out [driver_of $pin]
        if {[is_port $out]} {
            return [linsert $stages 0 [list "" $out]]
        }
        set in [clock_input $out]
        set stages [linsert $stages 0 [list $in $out]]
        set pin $in
        if {[llength $stages] > 100} { fail "no port found above [get_full_name $sink]" }
    }
}

proc cell_name {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

proc master_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc dbnet {net} {
    set db [sta::sta_to_db_net $net]
    if {$db eq "NULL" || $db eq ""} {
        set name [get_full_name $net]
        set db [$::block findNet $name]
        if {$db eq "NULL"} { set db [$::block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$db eq "NULL"} { fail "no net $name in the database" }
    }
    return $db
}

proc fmt_length {length} {
    return [expr {$length eq "" ? "unrouted" : [format %.1f $length]}]
}

# Sinks of a clock as clock_report counts them: edge-triggered register clock pins, SRAM
# clock pins among them, and the clock pins of the clock gates
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *]
proc clock_sinks {clock} {
    set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach gate $::gates {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} { lappend sinks $pin }
    }
    if {![llength $sinks]} { fail "$clock reaches no sink" }
    return $sinks
}

out "clock_path: $design, func mode at the slow corner, late arrivals with the 5 % derate, in ns"
out "DEF         $def"
out "SDC         $sdc"
out "parasitics  $parasitics"
out ""

# 1. Path to the latest sink
set sinks [clock_sinks core_clk]
set latest ""
set latest_time ""
foreach pin $sinks {
    set time [arrival $pin]
    if {$latest_time eq "" || $time > $latest_time} {
        set latest_time $time
        set latest $pin
    }
}
set path [path_to $latest]
out [format "1. Latest core_clk sink: %s (%s) at %.3f ns, over %d sinks (flop CLK, SRAM A_CLK, clock-gate CLK)" \
    [get_full_name $latest] [master_of $latest] $latest_time [llength $sinks]]
out ""
set width [tcl::mathfunc::max 24 {*}[lmap stage $path {string length [cell_name [lindex $stage 1]]}]]
set row "%-2s %-${width}s %-15s %7s %7s %7s %7s | %7s %9s %8s %s"
out [format $row # instance master in_arr cell out_slew load_pF wire routed_um manh_um layers]
out [string repeat - [expr {$width + 90}]]
set cell_total 0.0
set wire_total 0.0
set stage_no 0
foreach stage $path next [lrange $path 1 end] {
    lassign $stage in out
    if {$in eq ""} {
        set name "[get_full_name $out] (port)"
        set master -
        set in_text -
        set cell_text -
        set out_time [arrival $out]
    } else {
        set name [cell_name $out]
        set master [master_of $out]
        set in_time [arrival $in]
        set out_time [arrival $out]
        set delay [expr {$out_time - $in_time}]
        set cell_total [expr {$cell_total + $delay}]
        set in_text [format %.3f $in_time]
        set cell_text [format %.3f $delay]
    }
    set net [net_of $out]
    set load_pin [expr {$next eq "" ? $latest : [lindex $next 0]}]
    set wire [expr {[arrival $load_pin] - $out_time}]
    set wire_total [expr {$wire_total + $wire}]
    lassign [routing [dbnet $net]] length layers
    out [format $row $stage_no $name $master $in_text $cell_text [format %.3f [rise_slew $out]] \
        [format %.4f [load_cap $net]] [format %.3f $wire] [fmt_length $length] [format %.1f [manhattan $out $load_pin]] \
        [expr {[llength $layers] ? [join $layers ,] : "-"}]]
    incr stage_no
}
out [format "   %-${width}s %-15s %7.3f" "sink [get_full_name $latest]" [master_of $latest] $latest_time]
out [string repeat - [expr {$width + 90}]]
out [format "Total %.3f ns = cell delay %.3f ns (%d cells) + wire delay %.3f ns (%d wires)" \
    [expr {$cell_total + $wire_total}] $cell_total [expr {[llength $path] - 1}] $wire_total [llength $path]]
if {abs($cell_total + $wire_total - $latest_time) > 0.0005} {
    fail [format "the stages add up to %.4f ns, not the sink arrival %.4f ns" [expr {$cell_total + $wire_total}] $latest_time]
}
set latest_tap ""
foreach stage $path {
    set in [lindex $stage 0]
    if {$in ne "" && [regexp {^clock_h(_[01]){4}$} [cell_name $in]]} { set latest_tap [cell_name $in] }
}
out ""

# 2. Taps
# Register sinks below a net, through buffers and clock gates as clock_balance.tcl counts them,
# each {iterm buffers}, with the number of buffers passed below the net
proc tap_sinks {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm D] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [list $iterm $depth]
            } elseif {[$master findMTerm GCLK] ne "NULL"} {
                lappend nets [list [[$inst findITerm GCLK] getNet] $depth]
            } elseif {[$master findMTerm X] ne "NULL"} {
                lappend nets [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { fail "no single pin $name" }
    return $pin
}

set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_h(_[01]){4}$} [$inst getName]]} { lappend taps $inst }
}
set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
if {[llength $taps] != 16} { fail "[llength $taps] taps named clock_h_*_*_*_*, not 16" }

out "2. Taps of the H-tree (sinks: register CLK pins below the tap through buffers and clock gates)"
out ""
set row "%-16s %-15s %7s %7s %-9s %6s %7s %7s %7s %5s"
out [format $row tap location in_arr out_arr balance sinks min mean max depth]
out [string repeat - 100]
set means {}
foreach tap $taps {
    set name [$tap getName]
    set in [sta_pin [$tap findITerm A]]
    set out [sta_pin [$tap findITerm X]]
    # Balancing buffers in front
    set balance 0
    set pin $in
    while {1} {
        set driver [driver_of $pin]
        if {[is_port $driver] || ![string match clock_balance_* [cell_name $driver]]} break
        incr balance
        set pin [clock_input $driver]
    }
    set found [tap_sinks [[$tap findITerm X] getNet]]
    if {![llength $found]} { fail "tap $name drives no register" }
    set times [lmap item $found {arrival [sta_pin [lindex $item 0]]}]
    set depth [tcl::mathfunc::max {*}[lmap item $found {lindex $item 1}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $name $mean
    out [format "%-16s %-15s %7.3f %7.3f %-9s %6d %7.3f %7.3f %7.3f %5d" $name [inst_xy $tap] [arrival $in] [arrival $out] \
        [expr {$balance ? "yes $balance" : "no"}] [llength $found] [tcl::mathfunc::min {*}$times] $mean \
        [tcl::mathfunc::max {*}$times] $depth]
}
out [string repeat - 100]
set ranked [lsort -real -stride 2 -index 1 $means]
out [format "Spread of the tap means: %.3f ns, from %s (%.3f) to %s (%.3f)" \
    [expr {[lindex $ranked end] - [lindex $ranked 1]}] [lindex $ranked 0] [lindex $ranked 1] [lindex $ranked end-1] [lindex $ranked end]]
out [format "The latest sink %s (%.3f ns) lies below %s" [get_full_name $latest] $latest_time \
    [expr {$latest_tap eq "" ? "no tap" : $latest_tap}]]
out "depth: the most buffers (clock gates not counted) between the tap and a register below it"
out ""

# 3. Trunk and branches
out "3. Trunk and branch buffers, with the wire to each child"
out ""
set row "%-14s %-15s %-15s %7s %7s %7s | %-34s %7s %9s %7s"
out [format $row buffer master location in_arr out_arr cell child wire routed_um manh_um]
out [string repeat - 140]
set trunk {}
set branches {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_([0-9]+)$} [$inst getName] -> index]} { lappend trunk [list $index $inst] }
    if {[regexp {^clock_h(_[01]){0,3}$} [$inst getName]]} { lappend branches [list [$inst getName] $inst] }
}
if {![llength $trunk] || [llength $branches] != 15} {
    fail "[llength $trunk] trunk buffers and [llength $branches] branch buffers, not at least one and 15"
}
set ordered [concat [lmap item [lsort -integer -index 0 $trunk] {lindex $item 1}] \
    [lmap item [lsort -index 0 $branches] {lindex $item 1}]]
foreach inst $ordered {
    set in [sta_pin [$inst findITerm A]]
    set out [sta_pin [$inst findITerm X]]
    set net [net_of $out]
    lassign [routing [dbnet $net]] length layers
    set children [get_pins -of_objects $net -filter "direction == input"]
    set first 1
    foreach child $children {
        set wire [expr {[arrival $child] - [arrival $out]}]
        set child_text "[cell_name $child]/[get_property $child lib_pin_name]"
        if {$first} {
            out [format $row [$inst getName] [[$inst getMaster] getName] [inst_xy $inst] [format %.3f [arrival $in]] \
                [format %.3f [arrival $out]] [format %.3f [expr {[arrival $out] - [arrival $in]}]] \
                $child_text [format %.3f $wire] [fmt_length $length] [format %.1f [manhattan $out $child]]]
            set first 0
        } else {
            out [format $row "" "" "" "" "" "" $child_text [format %.3f $wire] "" [format %.1f [manhattan $out $child]]]
        }
    }
}
out [string repeat - 140]
out "routed_um is the length of the whole net, shared by its children"
out ""

# 4. SRAM subtrees
out "4. SRAM subtrees"
out ""
set row "%-14s %7s %7s | %-19s %7s %7s | %7s  %s"
out [format $row root in_arr out_arr "macro buffer" in_arr out_arr A_CLK macro]
out [string repeat - 130]
set count 0
for {set index 0} {[$block findInst sram_clock_$index] ne "NULL"} {incr index} {
    set root [$block findInst sram_clock_$index]
    set macro_buffer [$block findInst sram_clock_${index}_macro]
    if {$macro_buffer eq "NULL"} { fail "sram_clock_$index has no sram_clock_${index}_macro" }
    set clock_pins [lmap pin [get_pins -of_objects [net_of [sta_pin [$macro_buffer findITerm X]]] -filter "direction == input"] {
        expr {[get_property $pin lib_pin_name] eq "A_CLK" ? $pin : [continue]}
    }]
    if {[llength $clock_pins] != 1} { fail "sram_clock_${index}_macro drives [llength $clock_pins] A_CLK pins" }
    set clock_pin [lindex $clock_pins 0]
    out [format "%-14s %7.3f %7.3f | %-19s %7.3f %7.3f | %7.3f  %s" sram_clock_$index \
        [arrival [sta_pin [$root findITerm A]]] [arrival [sta_pin [$root findITerm X]]] \
        sram_clock_${index}_macro [arrival [sta_pin [$macro_buffer findITerm A]]] \
        [arrival [sta_pin [$macro_buffer findITerm X]]] [arrival $clock_pin] [cell_name $clock_pin]]
    incr count
}
out [string repeat - 130]
if {$count != 6} { fail "$count SRAM subtrees sram_clock_N, not 6" }
out ""

# 5. axil_clk
set axil_sinks [clock_sinks axil_clk]
set axil_latest ""
set axil_times {}
foreach pin $axil_sinks {
    set time [arrival $pin axil_clk]
    lappend axil_times $time
    if {$axil_latest eq "" || $time > [arrival $axil_latest axil_clk]} { set axil_latest $pin }
}
out "5. axil_clk"
out [format "   sinks %d  latest %.3f ns at %s  mean %.3f ns  earliest %.3f ns" [llength $axil_sinks] \
    [arrival $axil_latest axil_clk] [get_full_name $axil_latest] \
    [expr {[tcl::mathop::+ {*}$axil_times] / [llength $axil_times]}] [tcl::mathfunc::min {*}$axil_times]]
close $report
exit 0
