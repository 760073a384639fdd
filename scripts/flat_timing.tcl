# Flat timing of gaibandha_cal_x4 with its cal_channel partitions, one mode at one corner

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc readable {what file} {
    if {![file readable $file] || ![file size $file]} {
        puts "flat_timing: cannot read the $what $file"
        exit 2
    }
    return $file
}

# Output of a command as text; a command that fails ends the run
proc capture {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$code} {
        puts "flat_timing: $command failed: $result"
        exit 2
    }
    return $text
}

proc unreadable {what text} {
    puts "flat_timing: could not read $what from:"
    puts [string range $text 0 2000]
    exit 2
}

# Limits of the specification, in ns
set insertion_limit 2.7
set skew_limit 0.6

# Tighter limits for the test of the check itself; they can never relax the specification's
foreach {name variable} {FLAT_INSERTION_LIMIT insertion_limit FLAT_SKEW_LIMIT skew_limit} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable [expr {min([set $variable], $::env($name))}]
    }
}

set mode [need MODE]
set corner [need CORNER]
set top [need TOP]
set partition [need PARTITION]
set copies [need PARTITION_COPIES]
set sram_cell [need SRAM_CELL]
set sdc [readable "$mode constraints" [need SDC]]
set reports [need REPORTS]
set summary_file [need SUMMARY]
set clock_figures [expr {[info exists ::env(CLOCK_FIGURES)] && $::env(CLOCK_FIGURES) eq "1"}]
set top_netlist [readable "top netlist" [need TOP_NETLIST]]
set partition_netlist [readable "partition netlist" [need PARTITION_NETLIST]]
set top_spef [readable "top SPEF" [need TOP_SPEF]]
set partition_spef [readable "partition SPEF" [need PARTITION_SPEF]]
set libraries [lmap library [need LIBERTY] {readable Liberty $library}]
file mkdir $reports
file delete $summary_file

set misses {}
set figures {}
proc figure {name value} {
    lappend ::figures [list $name $value]
    puts [format "%-48s %s" $name $value]
}

# Design
foreach library $libraries { read_liberty $library }
read_verilog $top_netlist
read_verilog $partition_netlist
link_design $top

# The partition must come from its netlist, four copies of equal size
set instances [get_cells -hierarchical -filter "ref_name == $partition" *]
if {[llength $instances] != $copies} {
    puts "flat_timing: $top_netlist holds [llength $instances] instances of $partition, not $copies"
    exit 2
}
set instance_names [lsort -dictionary [lmap instance $instances {get_full_name $instance}]]
set leaf_counts {}
foreach name $instance_names {
    set count 0
    set children [[get_cells $name] child_iterator]
    while {[$children has_next]} {
        $children next
        incr count
    }
    $children finish
    lappend leaf_counts $count
}
if {[lindex [lsort -integer $leaf_counts] 0] == 0 || [llength [lsort -unique $leaf_counts]] != 1} {
    puts "flat_timing: the $partition instances hold $leaf_counts cells, so its netlist is not linked into them"
    exit 2
}
puts "$top: $copies instances of $partition with [lindex $leaf_counts 0] cells each"

# Channel label of a partition instance, for the figure names
proc channel_of {name} {
    if {[regexp {g_channel\[([0-9]+)\]} $name -> index]} { return channel$index }
    return [string map {/ _ . _ \[ _ \] _} $name]
}

# Parasitics
# The top's SPEF is read before the partition's. Read the other way round, the nets that cross
# the boundary were left partly annotated. Every message of the reader (a name in the SPEF that
# the netlist lacks) fails the run.
proc read_parasitics {args} {
    set text [string trim [capture [list read_spef {*}$args]]]
    if {$text ne ""} {
        set lines [split $text "\n"]
        puts "flat_timing: read_spef $args gave [llength $lines] messages:"
        foreach line [lrange $lines 0 9] { puts "  $line" }
        exit 2
    }
}
read_parasitics $top_spef
foreach name $instance_names {
    read_parasitics -path $name $partition_spef
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
set handle [open $reports/annotation.txt w]
puts $handle $annotation
close $handle

# The report lists each driver indented by one space, and below a partly annotated one its
# unannotated loads with two. A driver without loads (an unused input port or Q_N pin) needs
# no parasitics, as in sign-off, so the loads of each unannotated driver are counted in the
# timing graph.
set section ""
set found {}
set listed {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
        set section unannotated
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> driver]} {
        dict set listed $section $driver 0
        continue
    } elseif {$section ne "" && [regexp {^  \S} $line]} {
        dict set listed $section $driver 1
        continue
    } elseif {[string trim $line] eq ""} {
        continue
    } else {
        unreadable "the parasitic annotation" $annotation
    }
    dict set found $section $count
    dict set listed $section {}
}
foreach section {unannotated partial} {
    if {![dict exists $found $section]
        || [dict get $found $section] != [dict size [dict get $listed $section]]} {
        unreadable "the parasitic annotation" $annotation
    }
}
proc wire_loads {name} {
    if {[catch {sta::get_port_pin_error pin $name} pin]} {
        puts "flat_timing: the annotation report names $name, which is not in the design"
        exit 2
    }
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr count }
        }
        $edges finish
    }
    return $count
}
set unloaded 0
set loaded {}
foreach driver [dict keys [dict get $listed unannotated]] {
    if {[wire_loads $driver]} { lappend loaded $driver } else { incr unloaded }
}
set partial [dict keys [dict get $listed partial]]
figure unannotated_drivers_${mode}_$corner [llength $loaded]
figure partially_annotated_drivers_${mode}_$corner [llength $partial]
figure unloaded_drivers_without_parasitics_${mode}_$corner $unloaded
if {[llength $loaded] || [llength $partial]} {
    foreach driver [lrange [concat $loaded $partial] 0 9] { puts "  $driver" }
    lappend misses "[llength $loaded] drivers without parasitics and [llength $partial] partly annotated,\
        see $reports/annotation.txt"
}

# Constraints
# The SDC sets the 5 % derates. They are recorded as it is read, and checked.
rename set_timing_derate flat_timing_set_timing_derate
proc set_timing_derate {args} {
    set value [lindex [lmap word $args {expr {[string is double -strict $word] ? $word : [continue]}}] 0]
    foreach side {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            if {$side in $args && $kind in $args} { dict set ::derates "$side $kind" $value }
        }
    }
    uplevel 1 [list flat_timing_set_timing_derate {*}$args]
}
set derates {}
set ::clock_tree_built 1
read_sdc $sdc
rename set_timing_derate {}
rename flat_timing_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]
foreach {key expected} {{-early -cell_delay} 0.95 {-late -cell_delay} 1.05 {-early -net_delay} 0.95 {-late -net_delay} 1.05} {
    if {![dict exists $derates $key] || abs([dict get $derates $key] - $expected) > 1e-6} {
        puts "flat_timing: $sdc sets no $key derate of $expected (derates read: $derates)"
        exit 2
    }
}

# Worst slack of a report_checks selection; an empty report is an error
proc worst {what args} {
    set text [capture [list report_checks {*}$args -format end -group_path_count 1 -digits 4]]
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    if {$worst eq ""} { unreadable $what $text }
    return $worst
}

proc judge {name slack} {
    figure $name [format %.4f $slack]
    if {$slack < 0} { lappend ::misses "$name is $slack ns" }
}

# Setup and hold
foreach {check delay} {setup max hold min} {
    judge ${check}_slack_${mode}_${corner}_ns [worst "the worst $check slack" -path_delay $delay]
    report_checks -path_delay $delay -group_path_count 20 -fields {fanout capacitance slew} -digits 4 \
        > $reports/$check.txt
}

# Paths across the partition boundary
# Through the input pins of the partitions into them, and through their output pins out of them.
set boundary(in) {}
set boundary(out) {}
foreach name $instance_names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[sta::is_clock $pin]} continue
        set direction [get_property $pin direction]
        if {$direction eq "input"} { lappend boundary(in) $pin }
        if {$direction eq "output"} { lappend boundary(out) $pin }
    }
}
foreach side {in out} {
    if {![llength $boundary($side)]} {
        puts "flat_timing: no $side pins on the $partition instances"
        exit 2
    }
    foreach {check delay} {setup max hold min} {
        judge boundary_${side}_${check}_slack_${mode}_${corner}_ns \
            [worst "the worst $check slack through the partition $side pins" -path_delay $delay \
                -through $boundary($side)]
        report_checks -path_delay $delay -through $boundary($side) -group_path_count 10 \
            -fields {fanout capacitance slew} -digits 4 > $reports/boundary_${side}_$check.txt
    }
}

# LMS tap update
# The one-cycle update: from the canceller's own flops (sign copies, PN bits, update flag and the
# taps themselves) to the 16 taps of 24 bits, their flops' data pins and their clock gates'
# enables, in each partition. The reset also opens the tap clock gates, and those paths are
# left to the overall figures.
set canceller_pattern {^u_lms_canceller\.}
set tap_pattern {^u_lms_canceller\.g_tap\[[0-9]+\]\.u_tap\.}
foreach name $instance_names {
    set sources {}
    set flops {}
    set gates {}
    set children [[get_cells $name] child_iterator]
    while {[$children has_next]} {
        set cell [$children next]
        set cell_name [get_name $cell]
        if {![regexp $canceller_pattern $cell_name]} continue
        set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        if {[llength $data]} { lappend sources $cell }
        if {![regexp $tap_pattern $cell_name]} continue
        set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GATE"]
        if {[llength $data]} { lappend flops {*}$data }
        if {[llength $enable]} { lappend gates {*}$enable }
    }
    $children finish
    if {[llength $flops] != 16 * 24} {
        puts "flat_timing: $name has [llength $flops] LMS tap flops, not [expr {16 * 24}]"
        exit 2
    }
    set channel [channel_of $name]
    set update [list -from $sources -to [concat $flops $gates]]
    foreach {check delay} {setup max hold min} {
        judge lms_update_${check}_slack_${channel}_${mode}_${corner}_ns \
            [worst "the LMS tap $check slack of $name" -path_delay $delay {*}$update]
    }
    report_checks -path_delay max {*}$update -group_path_count 2 -fields {fanout capacitance slew} -digits 4 \
        > $reports/lms_update_$channel.txt
}

# Clock insertion and skew
# Over every flop of both levels and every SRAM clock pin, with the derates: insertion is the
# latest late arrival, skew the latest late arrival less the earliest early one.
proc latency {clock pin} {
    set text [capture [list report_arrival -digits 6 $pin]]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    foreach line [split $text "\n"] {
        if {[scan $line "($clock ^) r %f:%f" early late] == 2} {
            return [list [expr {$early - $rise}] [expr {$late - $rise}]]
        }
    }
    unreadable "the rising arrival of $clock at [get_full_name $pin]" $text
}

if {$clock_figures} {
    set srams [get_cells -hierarchical -filter "ref_name == $sram_cell" *]
    if {![llength $srams]} {
        puts "flat_timing: no $sram_cell in the design"
        exit 2
    }
    set sram_pins [lmap sram $srams {get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"}]
    set sram_names [lmap pin $sram_pins {get_full_name $pin}]
    set clocked_srams {}

    set handle [open $reports/clock_sinks.txt w]
    foreach clock [lmap found [all_clocks] {expr {[$found is_virtual] ? [continue] : [get_name $found]}}] {
        set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
        set sink_names [lmap pin $sinks {get_full_name $pin}]
        foreach pin $sram_pins name $sram_names {
            if {$name ni $sink_names && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend sinks $pin
            }
        }
        set groups {}
        foreach pin $sinks {
            set name [get_full_name $pin]
            set group top
            if {$name in $sram_names} {
                set group sram
                lappend clocked_srams $name
            } else {
                foreach instance $instance_names {
                    if {[string first $instance/ $name] == 0} {
                        set group [channel_of $instance]
                        break
                    }
                }
            }
            lassign [latency $clock $pin] early late
            dict lappend groups $group [list $name $early $late]
        }
        if {![dict size $groups]} {
            puts "flat_timing: $clock reaches no register"
            exit 2
        }

        set all {}
        set registers {}
        foreach group [lsort [dict keys $groups]] {
            set sinks [dict get $groups $group]
            lappend all {*}$sinks
            if {$group ne "sram"} { lappend registers {*}$sinks }
            set latest [lindex [lsort -real -decreasing -index 2 $sinks] 0]
            set earliest [lindex [lsort -real -increasing -index 1 $sinks] 0]
            puts $handle [format "%-9s %-9s sinks %6d  latest %6.3f ns %s  earliest %6.3f ns %s" $clock $group \
                [llength $sinks] [lindex $latest 2] [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0]]
            puts [format "  %-9s %-9s sinks %6d  latest %6.3f ns  earliest %6.3f ns" $clock $group \
                [llength $sinks] [lindex $latest 2] [lindex $earliest 1]]
        }
        set insertion [tcl::mathfunc::max {*}[lmap sink $all {lindex $sink 2}]]
        set earliest [tcl::mathfunc::min {*}[lmap sink $all {lindex $sink 1}]]
        set skew [expr {$insertion - $earliest}]
        figure clock_sinks_${clock}_${mode}_$corner [llength $all]
        figure clock_latency_${clock}_${mode}_${corner}_ns [format %.4f $insertion]
        figure clock_skew_${clock}_${mode}_${corner}_ns [format %.4f $skew]

        # Skew over the flops alone, as the released level's clock report takes it; not judged
        if {![llength $registers]} {
            puts "flat_timing: $clock reaches no flop"
            exit 2
        }
        set flop_skew [expr {[tcl::mathfunc::max {*}[lmap sink $registers {lindex $sink 2}]]
            - [tcl::mathfunc::min {*}[lmap sink $registers {lindex $sink 1}]]}]
        figure clock_skew_flops_${clock}_${mode}_${corner}_ns [format %.4f $flop_skew]
        if {$insertion > $insertion_limit} {
            lappend misses [format "%s insertion %.3f ns is over %.2f ns" $clock $insertion $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend misses [format "%s skew %.3f ns is over %.2f ns" $clock $skew $skew_limit]
        }
    }
    close $handle

    foreach name $sram_names {
        if {$name ni $clocked_srams} {
            puts "flat_timing: no clock reaches $name"
            exit 2
        }
    }
}

# Summary
set handle [open $summary_file w]
foreach item $figures { puts $handle [join $item " "] }
close $handle

puts ""
if {[llength $misses]} {
    foreach miss $misses { puts "MISS: $mode $corner: $miss" }
    puts "FAIL: flat timing of $top, mode $mode, corner $corner"
    exit 1
}
puts "PASS: flat timing of $top, mode $mode, corner $corner"
exit 0
