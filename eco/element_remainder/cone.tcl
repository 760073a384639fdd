# Netlist queries of the ECO, shared by the reference, measure and change stages

set channels {0 1 2}
set correlator_pattern {g_channel[%d].u_channel.u_element_correlator.}
set target_register {u2_error}
set new_registers {u1_shift u2_remainder}
set shift_register_prefix {u_core_config.elem_shift[}

# Names as written, without the escapes of the database
proc plain {name} {
    string map {\\ {}} $name
}

proc register_master {master} {
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master isSequential]}
}

proc is_register {inst} {
    register_master [$inst getMaster]
}

# Registers of a channel's correlator whose register name is given
proc correlator_registers {block channel register} {
    global correlator_pattern
    set prefix [format $correlator_pattern $channel]
    set found {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[starts_with $name "$prefix$register\["] && [is_register $inst]} {
            lappend found $inst
        }
    }
    set named {}
    foreach inst $found {
        lappend named [list [plain [$inst getName]] $inst]
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

proc starts_with {name prefix} {
    string equal -length [string length $prefix] $name $prefix
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            lappend found $iterm
        } elseif {$direction eq "input" && [$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc pin_name {iterm} {
    [$iterm getMTerm] getName
}

# Cone of a set of register data pins
# The cells whose whole fanout ends at the given pins or at other cells of the cone, back to
# register outputs. Candidates are the combinational fan-in of the pins; a candidate with a
# load outside the cone leaves it, and so do its own candidates in turn, until nothing changes.
# Returns a dict: cells (instance names), boundary (register output iterms that feed the cone)
# and outside (drivers that are neither registers nor in the cone).
proc trace_cone {block end_iterms} {
    set ends [dict create]
    foreach iterm $end_iterms {
        dict set ends [$iterm getId] 1
    }
    set candidates [dict create]
    set queue $end_iterms
    while {[llength $queue] > 0} {
        set iterm [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_register $inst] || [dict exists $candidates [$inst getName]]} continue
        dict set candidates [$inst getName] $inst
        lappend queue {*}[signal_iterms $inst input]
    }

    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $candidates {
            set inside 1
            foreach output [signal_iterms $inst output] {
                set net [$output getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0} {
                    set inside 0
                }
                foreach load [load_iterms $net] {
                    if {[dict exists $ends [$load getId]]} continue
                    if {![dict exists $candidates [[$load getInst] getName]]} {
                        set inside 0
                        break
                    }
                }
            }
            if {!$inside} {
                dict unset candidates $name
                set changed 1
            }
        }
    }

    set boundary [dict create]
    set outside [dict create]
    set inputs $end_iterms
    dict for {name inst} $candidates {
        lappend inputs {*}[signal_iterms $inst input]
    }
    foreach iterm $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                dict set outside [$bterm getName] port
            }
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $candidates [$inst getName]]} continue
        if {[is_register $inst]} {
            dict set boundary [$driver getId] $driver
        } else {
            dict set outside [$inst getName] [[$inst getMaster] getName]
        }
    }
    return [dict create cells [dict keys $candidates] boundary [dict values $boundary] outside $outside]
}

# Buffers and inverters: one signal input and one output
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[register_master $master]} {
        return 0
    }
    expr {[llength [signal_iterms $inst input]] == 1 && [llength [signal_iterms $inst output]] == 1}
}

proc is_inverter {inst} {
    string match *inv* [[$inst getMaster] getName]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Bounding box of instances, in database units
proc bounding_box {insts} {
    set box {}
    foreach inst $insts {
        lassign [inst_box $inst] x0 y0 x1 y1
        if {$box eq {}} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            lassign $box a0 b0 a1 b1
            set box [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
        }
    }
    return $box
}

proc microns {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

proc box_microns {box} {
    lmap value $box {microns $value}
}
