# Golden netlist of the equivalence proof: release 1.1's synthesized netlist with the same
# changes made at netlist level, the traced cone out, the reference's new stage in, and the
# gates of CONTROL's reset value
#
# Outside the change it is release 1.1's synthesis, like the routed netlist, and the change is
# the reference's own cells, so each of the two proofs against it (the patched RTL, the routed
# netlist) meets one synthesis at a time.

source $::env(LEVEL_FLOW_DIR)/settings.tcl
source [file dirname [info script]]/cone.tcl
source $::env(REFERENCE)

foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $::env(STAGE_DIR)/golden.txt w]

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Cone of the released form, traced as on the routed database
set ends {}
foreach channel $channels {
    foreach inst [correlator_registers $block $channel $target_register] {
        lappend ends [$inst findITerm D]
    }
}
set cone [trace_cone $block $ends]
foreach iterm $ends {
    $iterm disconnect
}
set removed 0
foreach name [dict get $cone cells] {
    odb::dbInst_destroy [$block findInst $name]
    incr removed
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts $summary "removed_cells $removed"
puts $summary "kept_drivers [dict size [dict get $cone outside]]"

# New stage
# Boundary nets are the nets of the same register pins, the element shift's too.
set count 0
dict for {channel data} $reference {
    set nets [dict create]
    foreach item [dict get $data boundary] {
        lassign $item refnet register pin
        set inst [$block findInst [escaped $register]]
        if {$inst eq "NULL"} {
            error "golden: register $register of the reference is not in the netlist"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create $block "eco_golden_net_[incr count]"]
        }
        dict set nets $refnet [$iterm getNet]
    }
    proc golden_net {refnet} {
        upvar nets nets
        global block count
        if {![dict exists $nets $refnet]} {
            dict set nets $refnet [odb::dbNet_create $block "eco_golden_net_[incr count]"]
        }
        return [dict get $nets $refnet]
    }
    set cells 0
    foreach cell [dict get $data cells] {
        lassign $cell refname master pins
        set inst [odb::dbInst_create $block [$db findMaster $master] "eco_golden_${channel}_[incr cells]"]
        foreach {pin refnet} $pins {
            [$inst findITerm $pin] connect [golden_net $refnet]
        }
    }
    # The reference's registers keep their master and take the clock and reset nets of the
    # channel's u2_error registers
    set sample [lindex [correlator_registers $block $channel $target_register] 0]
    foreach flop [dict get $data flops] {
        lassign $flop refname master - d - q
        set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $refname]]
        [$inst findITerm D] connect [golden_net $d]
        [$inst findITerm Q] connect [golden_net $q]
        foreach pin {CLK RESET_B} {
            [$inst findITerm $pin] connect [[$sample findITerm $pin] getNet]
        }
    }
    foreach end [dict get $data ends] {
        lassign $end register pin refnet
        [[$block findInst [escaped $register]] findITerm $pin] connect [golden_net $refnet]
    }
    puts $summary "channel $channel cells $cells flops [llength [dict get $data flops]]"
}

# Reset value 0 of CONTROL (release 1.3), with the gates on the reset mux's own output
source [file dirname [info script]]/../control_reset/reset_clear.tcl
foreach change [clear_adapt_reset $block 0] {
    lassign $change bit register gate reset
    puts $summary "control_gate $bit [$gate getName] reset_net [$reset getName]"
}
close $summary
write_verilog $::env(STAGE_DIR)/gaibandha_cal.v
