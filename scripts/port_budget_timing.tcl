# Slack at the partition's ports, alone under its own constraints or flat in the top level
#
# SIDE=partition times the partition's netlist view with its mode's constraints and writes, for
# each port, the leaf pins that stand for it (the loads of an input, the driver of an output)
# and their worst slack. SIDE=flat reads that table as REFERENCE, times the top level flat
# with the partition's netlist and SPEF under each instance, and writes the slack at the same
# leaf pins of every instance. Setup is timed at the slow corner, hold at the fast one. Exit 2
# is a check that could not run.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set check_name port_budgets
source $root/scripts/check_procs.tcl

set side [need SIDE]
set mode [need MODE]
set corner [need CORNER]
set table [need TABLE]
set partition [need PARTITION]
set partition_views [need PARTITION_VIEWS]
set sdc [readable [need MODE_SDC]]
array set delay_of {slow max fast min}
if {![info exists delay_of($corner)]} {
    stop "CORNER must be slow or fast, not $corner"
}
set delay $delay_of($corner)

# Output of a command as text, so that a message of the reader can fail the run
proc quiet {args} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $args} result]
    set text [string trim [sta::redirect_string_end]]
    if {$code || $text ne ""} {
        stop "$args: $result [string range $text 0 400]"
    }
}

# Design
foreach lib [set ${corner}_libs] {
    read_liberty [readable $lib]
}
read_verilog [readable $partition_views/$partition.v]
if {$side eq "partition"} {
    link_design $partition
    quiet read_spef [readable $partition_views/${partition}_$corner.spef]
    set instances {{}}
} elseif {$side eq "flat"} {
    set top [need TOP]
    set top_views [need TOP_VIEWS]
    set copies [need PARTITION_COPIES]
    read_verilog [readable $top_views/$top.v]
    link_design $top
    set instances [lmap instance [get_cells -hierarchical -filter "ref_name == $partition" *] {
        get_full_name $instance
    }]
    if {[llength $instances] != $copies} {
        stop "$top holds [llength $instances] instances of $partition, not $copies"
    }
    # The top's SPEF comes first, as in the flat timing of the derivative.
    quiet read_spef [readable $top_views/${top}_$corner.spef]
    foreach instance $instances {
        quiet read_spef -path $instance [readable $partition_views/${partition}_$corner.spef]
    }
} else {
    stop "SIDE must be partition or flat, not $side"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Leaf pins of each port
# Every path through an input port passes one of the loads of its net, and every path through
# an output port passes its driver. A driver that also feeds cells inside the partition would
# mix in paths that never leave it, so it stops the run.
proc slack_at {pin} {
    set value [get_property $pin slack_$::delay]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e9} {
        return none
    }
    return [format %.4f $value]
}

set ports {}
if {$side eq "partition"} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            stop "port $name has no net of its own name"
        }
        set leaves {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin is_port]} continue
            set pin_direction [get_property $pin direction]
            if {$direction eq "input" && $pin_direction eq "input"} {
                lappend leaves [get_full_name $pin]
            } elseif {$direction eq "output" && $pin_direction eq "output"} {
                lappend leaves [get_full_name $pin]
            } elseif {$direction eq "output"} {
                stop "output $name also feeds [get_full_name $pin] inside the partition"
            }
        }
        if {[llength $leaves] == 0 || ($direction eq "output" && [llength $leaves] != 1)} {
            stop "port $name has [llength $leaves] leaf pins of its own direction"
        }
        dict set ports $name [list $direction $leaves]
    }
} else {
    set reference [readable [need REFERENCE]]
    set handle [open $reference]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {![regexp {^- (\S+) (input|output) (\S+) (none|-?[0-9.]+)$} $line -> name direction leaves]} {
            stop "$reference line $number is not a port line: $line"
        }
        dict set ports $name [list $direction [split $leaves ,]]
    }
    close $handle
    if {![dict size $ports]} {
        stop "$reference lists no port"
    }
}

# An output of an instance that nothing in the top level reads carries no path, and is written
# as unused rather than untimed.
proc unused {instance name} {
    set pin [get_pins -quiet "$instance/$name"]
    if {![llength $pin]} {
        stop "no pin $instance/$name in the flat design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return 1
    }
    set others [lsearch -all -inline -not -exact [lmap found [get_pins -of_objects $net] { get_full_name $found }] \
        [get_full_name $pin]]
    return [expr {[llength $others] == 0}]
}

# Worst slack over the leaf pins of each port and instance
set lines {}
set timed 0
foreach instance $instances {
    dict for {name entry} $ports {
        lassign $entry direction leaves
        set label [expr {$instance eq "" ? "-" : $instance}]
        if {$instance ne "" && $direction eq "output" && [unused $instance $name]} {
            lappend lines "$label $name $direction [join $leaves ,] unused"
            continue
        }
        set worst none
        foreach leaf $leaves {
            set path [expr {$instance eq "" ? $leaf : "$instance/$leaf"}]
            set pin [get_pins -quiet $path]
            if {![llength $pin]} {
                stop "no pin $path in the $side design"
            }
            set slack [slack_at $pin]
            if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne "none"} {
            incr timed
        }
        lappend lines "$label $name $direction [join $leaves ,] $worst"
    }
}
set handle [open $table w]
puts $handle [join $lines \n]
close $handle
puts "port_budgets: $mode $corner $side, $timed of [llength $lines] ports timed, in $table"
if {!$timed} {
    stop "no port of the $side design is timed"
}
exit 0
