# CONTROL's adapt bits reset to 0, as a change of the netlist
#
# The adapt bits are the top three registers of u_axil_regs.u_control (under u_core at the
# derivative's top level). Their D input loads
# CONTROL_RESET while the register interface is in reset (rst_n low), so an AND with the
# domain's reset in front of each D pin gives them the reset value 0 and leaves every other
# cycle as it was.

set reset_clear_master sg13g2_and2_1
set reset_clear_prefix eco_adapt_reset

proc control_registers {block} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(u_core\.)?u_axil_regs\.u_control\.q\[([0-9]+)\]} $name -> - bit]} {
            dict set found $bit $inst
        }
    }
    return $found
}

# The domain's reset: the output of u_axil_reset's scan-mode mux, and the nets behind it that
# buffers repeat
proc reset_nets {block} {
    set muxes {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(u_core\.)?u_axil_reset\.} $name] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            lappend muxes $inst
        }
    }
    if {[llength $muxes] != 1} {
        error "reset_clear: [llength $muxes] scan-mode muxes in u_axil_reset, expected one"
    }
    set root [[[lindex $muxes 0] findITerm X] getNet]
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match sg13g2_buf_* [$master getName]]} continue
            set out [[$iterm getInst] findITerm X]
            if {[$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
                lappend queue [$out getNet]
            }
        }
    }
    return $nets
}

# Inserts the AND gates and returns a list of {bit register gate reset_net}. With places given
# (a routed database), each gate takes the reset net whose driver is nearest to its register
# among those with a load to spare under the library's fanout limit of 8; otherwise the mux
# output itself.
set reset_clear_fanout 8

proc reset_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc clear_adapt_reset {block placed} {
    global reset_clear_fanout
    global reset_clear_master reset_clear_prefix
    set master [[ord::get_db] findMaster $reset_clear_master]
    set registers [control_registers $block]
    set bits [lsort -integer [dict keys $registers]]
    if {[llength $bits] < 5 || [lindex $bits end] != [llength $bits] - 1} {
        error "reset_clear: CONTROL registers $bits are not a full register"
    }
    set nets [reset_nets $block]
    set changes {}
    foreach bit [lrange $bits end-2 end] {
        set register [dict get $registers $bit]
        set d [$register findITerm D]
        set old [$d getNet]
        if {$old eq "NULL"} {
            error "reset_clear: D of CONTROL bit $bit is open"
        }
        set reset [lindex $nets 0]
        if {$placed} {
            set box [$register getBBox]
            set best Inf
            foreach net $nets {
                if {[reset_loads $net] >= $reset_clear_fanout} continue
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set driver [[$iterm getInst] getBBox]
                    set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
                    if {$distance < $best} {
                        set best $distance
                        set reset $net
                    }
                }
            }
            if {$best == Inf} {
                error "reset_clear: no net of the reset tree has a load to spare"
            }
        }
        set gate [odb::dbInst_create $block $master ${reset_clear_prefix}_$bit]
        set net [odb::dbNet_create $block ${reset_clear_prefix}_net_$bit]
        $d disconnect
        [$gate findITerm A] connect $old
        [$gate findITerm B] connect $reset
        [$gate findITerm X] connect $net
        $d connect $net
        lappend changes [list $bit $register $gate $reset]
    }
    return $changes
}
