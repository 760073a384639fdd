# Parasitics of estimates and extraction, as sign-off takes them

# Cut resistance in ohm, from the technology LEF (sg13g2 technology LEF, the RESISTANCE of each
# cut layer). The kit's RC settings give Via1 to Via4 2 ohm a cut and write that into the
# database, where extraction reads it, so the LEF's figures are put back after them.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Capacitance factor of each corner
# The kit's extraction rules are nominal only. Sign-off scales every capacitance by 1.12 at the
# slow corner (max RC) and by 0.88 at the fast one (min RC), the spread of the kit's other rule
# sets (sign-off command's timing help, corners and parasitics). It writes the factor into the
# C_UNIT line of its SPEF.
set corner_capacitance {slow 1.12 fast 0.88}

# Estimates
# The kit's figures per length, with each corner's capacitance factor and the LEF's cuts. A
# stage that times both modes gets them per scene, one that times the functional mode alone
# gets the slow corner's.
proc set_parasitics {} {
    global rc_script cut_resistance corner_capacitance timing_modes
    set figures {}
    set script [open $rc_script]
    foreach line [split [read $script] \n] {
        if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
            lappend figures $line
        }
    }
    close $script
    if {![llength $figures]} {
        error "no layer or wire figures in $rc_script"
    }
    set scenes {}
    if {[info exists timing_modes]} {
        foreach {mode sdc} $timing_modes {
            lappend scenes ${mode}_slow slow ${mode}_fast fast
        }
    } else {
        lappend scenes "" slow
    }
    foreach {scene corner} $scenes {
        set factor [dict get $corner_capacitance $corner]
        set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
        foreach line $figures {
            set arguments [lrange $line 1 end]
            set at [lsearch -exact $arguments -capacitance]
            if {$at >= 0} {
                lset arguments $at+1 [expr {[lindex $arguments $at+1] * $factor}]
            }
            set at [lsearch -exact $arguments -via]
            if {$at >= 0} {
                set ohms [dict get $cut_resistance [lindex $arguments $at+1]]
                lset arguments [expr {[lsearch -exact $arguments -resistance] + 1}] [expr {$ohms / 1000.0}]
            }
            [lindex $line 0] {*}$arguments {*}$where
        }
    }
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Extraction
# The routed DEF is extracted by openroad with the kit's rules and the LEF's cuts, as sign-off
# extracts it, at nominal capacitance. Each corner's SPEF differs from that only in its
# capacitance unit, as sign-off's do. Each scene then times its corner's file, and the
# constraints are read again, because the port delays count from the clock arrivals.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_corners {folder} {
    global extract_script corner_capacitance timing_modes slow_libs fast_libs
    file mkdir $folder
    write_def $folder/layout.def
    set ::env(EXTRACT_DEF) $folder/layout.def
    set ::env(EXTRACT_SPEF) $folder/nominal.spef
    exec openroad -no_splash -no_init -threads 1 -exit $extract_script >& $folder/extract.log
    foreach {corner factor} $corner_capacitance {
        set in [open $folder/nominal.spef]
        set out [open $folder/$corner.spef w]
        set units 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF\s*$} $line]} {
                set line "*C_UNIT $factor PF"
                incr units
            }
            puts $out $line
            if {[string match {\*D_NET*} $line]} break
        }
        fcopy $in $out
        close $in
        close $out
        if {$units != 1} {
            error "no C_UNIT line of 1 PF in $folder/nominal.spef"
        }
        read_spef -name $corner $folder/$corner.spef
    }
    file delete $folder/layout.def $folder/nominal.spef
    foreach {mode sdc} $timing_modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
    }
    foreach {mode sdc} $timing_modes {
        read_sdc -mode $mode $sdc
    }
}
