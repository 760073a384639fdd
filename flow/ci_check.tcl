# Checks of the routed design for continuous integration. A fault that signoff/pending lists,
# as a row 'gaibandha_cal:CHECK:ITEM reason', is printed and let pass; any other fails.

# The level's own settings and set-up, from its flow folder
set level_dir [file dirname [info script]]
if {[info exists ::env(LEVEL_FLOW_DIR)]} {
    set level_dir $::env(LEVEL_FLOW_DIR)
}
source $level_dir/settings.tcl
set start_db $::env(START_DB)
set design $::env(DESIGN)

# Pending rows
# A row is a key and a reason. Keys without a colon belong to the project's own scripts and
# are skipped here. A row that can't be read stops the check.
set pending {}
set pending_file $::env(PENDING)
if {[file exists $pending_file]} {
    set file [open $pending_file]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
            error "$pending_file line $number: a row is a key and a reason: $line"
        }
        set parts [split $key :]
        if {[llength $parts] == 1} continue
        if {[llength $parts] > 3 || [lindex $parts 0] eq "" || [lindex $parts 1] eq ""} {
            error "$pending_file line $number: the key is NAME:CHECK or NAME:CHECK:ITEM: $key"
        }
        lappend pending $parts
    }
    close $file
}

set faults 0
set listed 0
proc fault {check item text} {
    global pending design faults listed
    foreach row $pending {
        lassign $row name row_check row_item
        if {[string match $name $design] && $row_check eq $check
            && ($row_item eq "" || [string match $row_item $item])} {
            puts "pending $check:$item $text"
            incr listed
            return
        }
    }
    puts "FAIL $check:$item $text"
    incr faults
}

# Design and constraints
# Every get_* that the constraints call must find something.
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
    rename $query ci_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ci_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}
foreach query $queries {
    rename $query {}
    rename ci_$query $query
}
foreach query [lsort -unique $unmatched] {
    fault sdc matches "$query matches nothing"
}

# Unconstrained endpoints
# An input that drives nothing, and a flop input tied to a constant through buffers, carry
# no signal to constrain, so they are only listed.
proc constant_or_unread {endpoint} {
    global block
    set bterm [$block findBTerm $endpoint]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
        return [expr {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])}]
    }
    if {![regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name]} {
        return 0
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm $pin_name] getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match *tie* $master]} {
            return 1
        }
        if {![string match *_buf_* $master] || [$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
with_output_to_variable text {
    check_setup -unconstrained_endpoints -verbose
}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} continue
    if {[constant_or_unread $line]} {
        puts "note: $line is unread or constant"
        continue
    }
    # An input bounded by set_max_delay alone is listed by check_setup, but its path has a slack.
    with_output_to_variable bound {
        report_checks -to [get_pins $line] -path_delay max -format end
    }
    if {[regexp {\s-?[0-9]+\.[0-9]+ \((MET|VIOLATED)\)} $bound]} {
        puts "note: $line is bounded by set_max_delay alone"
    } else {
        fault constrained endpoints "$line is unconstrained"
    }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macros $name "is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macros $name "leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault macros $name "overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
# A level of the derivative names its macro count in its make include: none in the
# partition, twelve at the top.
if {[info exists ::env(LEVEL_MACRO_COUNT)]} {
    set macro_count $::env(LEVEL_MACRO_COUNT)
    if {[llength $macros] != $macro_count} {
        fault macros count "the design holds [llength $macros] macros, the plan $macro_count"
    }
} elseif {![llength $macros]} {
    fault macros none "the design holds no macro"
}
if {[catch {check_placement -verbose} message]} {
    fault placement legal $message
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fault grid supplies "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault grid $net $message
    }
}

# Routing
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            fault routing opens "[$net getName] is not routed"
        }
    }
}
if {$unrouted > 10} {
    fault routing opens "$unrouted nets are not routed"
}
set reports $::env(STAGE_DIR)
file delete -force $reports/ci_drc.rpt
detailed_route -check_only -output_drc $reports/ci_drc.rpt
# Each marker is a 'violation type' line and a box 'on Layer'. A marker whose layer can't be
# read still counts.
set file [open $reports/ci_drc.rpt]
set markers [read $file]
close $file
set type ""
foreach line [split $markers \n] {
    if {[regexp {^violation type: (.*)$} $line -> next]} {
        if {$type ne ""} {
            fault routing rules/[string map {" " _} $type]/unknown "router DRC marker"
        }
        set type $next
        continue
    }
    if {$type ne "" && [regexp {on Layer (\S+)} $line -> layer]} {
        fault routing rules/[string map {" " _} $type]/$layer "router DRC marker"
        set type ""
    }
}
if {$type ne ""} {
    fault routing rules/[string map {" " _} $type]/unknown "router DRC marker"
}

# Slack at both corners of both modes, as extracted
extract_corners $::env(STAGE_DIR)/parasitics
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach {mode sdc} $timing_modes {
    foreach {corner corner_name} $corner_names {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes ${mode}_$corner -format slack_only
            }
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {^\S.*?\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
                    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
                }
            }
            if {$worst eq ""} {
                error "no $check slack in mode $mode at the $corner corner"
            }
            puts [format "%s %s %s worst slack %.3f ns" $check $mode $corner $worst]
            if {$worst < 0} {
                fault slack $check/$mode/$corner_name [format "%.3f ns" $worst]
            }
        }
    }
}

puts "ci_check: $faults faults, $listed pending"
if {$faults} {
    exit 1
}
