# View constraints of one mode against the mode's own constraints
#
# Run once with SIDE=original, which reads the project's SDC on the netlist and SPEF views and
# writes its port slacks and the constraints as read to TABLE, then with SIDE=view and
# REFERENCE set to that table, which does the same with the view SDC and compares. Exit 1 is a
# disagreement, exit 2 a check that could not run.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set check_name check_view_sdc
source $root/scripts/check_procs.tcl

set design [need DESIGN]
set mode [need MODE]
set side [need SIDE]
set views [need VIEWS_DIR]
set table [need TABLE]
set original [readable [need MODE_SDC]]
set view_sdc [readable $views/${design}_$mode.sdc]
if {$side ni {original view}} {
    stop "SIDE must be original or view, not $side"
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Commands of an SDC file, each with its continuation lines joined
proc commands {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        set command [string trim $command]
        if {$command ne "" && ![string match #* $command]} {
            lappend found $command
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        stop "$file ends inside a command"
    }
    return $found
}

# Self-contained text
# The view may hold only plain constraint commands, and object queries inside them.
set constraint_commands {current_design create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_input_delay set_output_delay set_case_analysis set_timing_derate set_false_path set_max_delay
    set_min_delay set_multicycle_path set_disable_timing set_load set_driving_cell set_input_transition
    set_max_fanout set_max_transition set_max_capacitance set_units}
set query_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins list
    all_inputs all_outputs all_clocks all_registers current_design}
set kinds {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
    set_case_analysis set_input_delay set_output_delay set_timing_derate set_false_path set_max_delay
    set_min_delay set_multicycle_path set_disable_timing set_load set_driving_cell set_max_fanout set_max_transition}

if {$side eq "view"} {
    set view_commands [commands $view_sdc]
    if {![llength $view_commands]} {
        fail "$view_sdc holds no command"
    }
    set count {}
    foreach command $view_commands {
        set name [lindex [split $command] 0]
        dict incr count $name
        if {$name ni $constraint_commands} {
            fail "$mode view runs $name, which is no constraint: [string range $command 0 80]"
        }
        # Names in braces are left out, since they hold brackets and dollar signs of their own.
        set bare [regsub -all {\{[^\{\}]*\}} $command {}]
        foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
            if {$query ni $query_commands} {
                fail "$mode view calls $query inside $name"
            }
        }
        if {[regexp {\s-library\s} $bare]} {
            fail "$mode view names a library, so it reads at one corner only: [string range $command 0 80]"
        }
        if {[regexp {\$} $bare]} {
            fail "$mode view substitutes a variable in: [string range $command 0 80]"
        }
    }

    # Every kind of constraint that the mode's SDC sets must reach the view.
    set handle [open $original]
    set original_text [read $handle]
    close $handle
    foreach kind $kinds {
        if {[regexp -line "^\\s*$kind\\M" $original_text] && ![dict exists $count $kind]} {
            fail "$mode view has no $kind, which [file tail $original] sets"
        }
    }
}

# Netlist and parasitics of the views at both corners
# Both corners are loaded before the constraints, as when the view was written, so that the
# mode's own SDC picks the same reference registers. A level that places a hardened partition
# reads its LEF and its Liberty view of each corner, as the view writer did.
read_lef [readable $tech_lef]
read_lef [readable $cell_lef]
read_lef [readable $sram_lef]
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
    read_lef [readable $::env(PARTITION_LEF)]
    lappend slow_libs [need PARTITION_SLOW_LIB]
    lappend fast_libs [need PARTITION_FAST_LIB]
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty [readable $lib]
}
read_verilog [readable $views/$design.v]
link_design $design
foreach corner {slow fast} {
    read_spef -name $corner [readable $views/${design}_$corner.spef]
    define_scene $corner -liberty [set ${corner}_libs] -spef $corner
}

set ::clock_tree_built 1
if {$side eq "original"} {
    read_sdc $original
} else {
    read_sdc $view_sdc
}
write_sdc -digits 6 $table.sdc

# Slacks
# The worst setup and hold slack from each input and to each output at each corner, and the
# worst of each clock.
proc slack {args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        return none
    }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

set lines {}
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach clock [lsort [lmap object [all_clocks] { get_full_name $object }]] {
            lappend lines "$corner $delay clock $clock [slack -path_delay $delay -scenes $corner -path_group $clock]"
        }
        foreach port [lsort [lmap object [all_inputs -no_clocks] { get_full_name $object }]] {
            lappend lines "$corner $delay from $port [slack -from [get_ports $port] -path_delay $delay -scenes $corner]"
        }
        foreach port [lsort [lmap object [all_outputs] { get_full_name $object }]] {
            lappend lines "$corner $delay to $port [slack -to [get_ports $port] -path_delay $delay -scenes $corner]"
        }
    }
}
set handle [open $table w]
puts $handle [join $lines \n]
close $handle
set timed [llength [lsearch -all -not -regexp $lines { none$}]]
puts "check_view_sdc: $mode $side, $timed of [llength $lines] slacks timed, in $table"
if {!$timed} {
    stop "no path is timed in the $mode $side constraints"
}
if {$side eq "original"} {
    exit 0
}

# Comparison with the mode's own SDC
set reference [readable [need REFERENCE]]
set tolerance [need TOLERANCE]
set expected {}
set handle [open $reference]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {![regexp {^(slow|fast) (max|min) (clock|from|to) (\S+) (none|-?[0-9]+\.[0-9]+)$} $line \
            -> corner delay kind object value]} {
        stop "$reference line $number is not a slack: $line"
    }
    dict set expected "$corner $delay $kind $object" $value
}
close $handle

set found {}
foreach line $lines {
    lassign [split $line " "] corner delay kind object value
    dict set found "$corner $delay $kind $object" $value
}
set worst 0.0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    if {![dict exists $expected $key] || ![dict exists $found $key]} {
        fail "$mode $key is timed on one side only"
        continue
    }
    set want [dict get $expected $key]
    set have [dict get $found $key]
    if {$want eq "none" || $have eq "none"} {
        if {$want ne $have} {
            fail "$mode $key: the mode's SDC gives $want, the view $have"
        }
        continue
    }
    set worst [expr {max($worst, abs($have - $want))}]
    if {abs($have - $want) > $tolerance} {
        fail [format "%s %s: the mode's SDC gives %s ns, the view %s ns" $mode $key $want $have]
    }
}

# The constraints as read back from both files must be the same, line by line.
proc body {file} {
    set handle [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^#}]
    close $handle
    return $lines
}
set written [body $reference.sdc]
set read_back [body $table.sdc]
if {[llength $written] < 10} {
    stop "$reference.sdc holds too few constraints to compare"
}
set differing 0
foreach want $written have $read_back {
    if {$want ne $have} {
        if {!$differing} {
            fail "$mode constraints read from the view differ from the mode's, first at: [string range $have 0 100]"
        }
        incr differing
    }
}
if {$differing} {
    puts "$mode: $differing lines of the constraints as read differ"
}

puts [format "view_sdc %s: %d commands, %d slacks compared, worst difference %.4f ns, tolerance %.4f ns, %d failures" \
    $mode [llength $view_commands] [dict size $expected] $worst $tolerance $failures]
exit [expr {$failures ? 1 : 0}]
