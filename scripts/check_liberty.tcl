# Liberty view of one corner against flat timing of the netlist and SPEF views
#
# Run once with SIDE=flat, which writes the port figures of the routed design to TABLE, then
# with SIDE=model and REFERENCE set to that table, which times the Liberty cell in a wrapper
# under the same constraints and compares. Exit 1 is a disagreement, exit 2 a check that could
# not run. With PARTITION set, the flat side links that partition's netlist view into the
# design and reads its SPEF under each instance, so that both levels are timed flat.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set check_name check_liberty
source $root/scripts/check_procs.tcl

set design [need DESIGN]
set corner [need CORNER]
set side [need SIDE]
set views [need VIEWS_DIR]
set table [need TABLE]
set input_slew [need PORT_SLEW]
set output_load [need PORT_LOAD]
if {$corner ni {slow typ fast}} {
    stop "CORNER must be slow, typ or fast, not $corner"
}
set netlist [readable $views/$design.v]
if {![info exists typ_libs]} {
    set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
}

# Ports of the level
# The partition has one clock on its port clk and takes no reset hold exception. Both tops
# have the released level's clocks, scan controls and reset pins.
if {$design eq "cal_channel"} {
    set clock_ports {core_clk clk}
    set held_ports {scan_en}
    set reset_ports {}
    set port_groups {clock mod_sel pn_out config sample read_data scan reset}
} else {
    set clock_ports {core_clk core_clk axil_clk axil_clk}
    set held_ports {scan_en scan_mode}
    set reset_ports {core_rst_n axil_rst_n}
    set port_groups {clock mod_sel pn_out m_axis s_axil scan reset}
}
set clock_names [dict keys $clock_ports]

# Port declarations of the netlist view
# The wrapper of the model side repeats them, so both sides time the same ports.
set ports {}
set declarations {}
set file [open $netlist]
set in_module 0
while {[gets $file line] >= 0} {
    if {!$in_module} {
        set in_module [regexp "^module $design\\M" $line]
        continue
    }
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;\s*$} $line -> direction range high low name]} {
        lappend declarations [string trim $line]
        if {$range eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*(wire|inout)\M} $line] || [regexp {^\s*\w+\s+\S+\s*\(} $line]} {
        break
    }
}
close $file
if {![dict size $ports]} {
    stop "no port declarations of $design in $netlist"
}

# Design
# The layout tool needs the LEF files, the timer alone does not read them.
set layout_tool [llength [info commands read_lef]]
if {$layout_tool} {
    read_lef [readable $tech_lef]
}
if {$side eq "flat"} {
    if {$layout_tool} {
        read_lef [readable $cell_lef]
        read_lef [readable $sram_lef]
    }
    foreach lib [set ${corner}_libs] {
        read_liberty [readable $lib]
    }
    read_verilog $netlist
    if {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""} {
        set partition $::env(PARTITION)
        set partition_views [need PARTITION_VIEWS]
        set copies [need PARTITION_COPIES]
        read_verilog [readable $partition_views/$partition.v]
        link_design $design
        set instances [lmap instance [get_cells -hierarchical -filter "ref_name == $partition" *] {
            get_full_name $instance
        }]
        if {[llength $instances] != $copies} {
            stop "$netlist holds [llength $instances] instances of $partition, not $copies"
        }

        # The top's SPEF comes first, since the nets that cross the boundary were left partly
        # annotated the other way round. Any message of the reader fails the check.
        set parasitics [list {} $views/${design}_$corner.spef]
        foreach instance $instances {
            lappend parasitics $instance $partition_views/${partition}_$corner.spef
        }
        foreach {path spef} $parasitics {
            set arguments [expr {$path eq "" ? [list [readable $spef]] : [list -path $path [readable $spef]]}]
            sta::redirect_string_begin
            set code [catch {read_spef {*}$arguments} result]
            set messages [string trim [sta::redirect_string_end]]
            if {$code || $messages ne ""} {
                stop "read_spef $arguments: $result [string range $messages 0 400]"
            }
        }
        puts "check_liberty: $corner flat, $partition netlist and SPEF read under [join $instances {, }]"
    } else {
        link_design $design
        read_spef [readable $views/${design}_$corner.spef]
    }
} elseif {$side eq "model"} {
    set reference [readable [need REFERENCE]]
    if {[file normalize $reference] eq [file normalize $table]} {
        stop "REFERENCE and TABLE are one file, $table"
    }
    set tolerance [need TOLERANCE]
    if {$layout_tool} {
        read_lef [readable $views/$design.lef]
    }
    read_liberty [readable $views/${design}_$corner.lib]
    set wrapper [file rootname $table]_wrapper.v
    set names [lsort -unique [lmap declaration $declarations { regsub {.*\s(\w+);$} $declaration {\1} }]]
    set file [open $wrapper w]
    puts $file "module liberty_check ([join $names {, }]);"
    foreach declaration $declarations {
        puts $file "    $declaration"
    }
    puts $file "    $design u_macro ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design liberty_check
} else {
    stop "SIDE must be flat or model, not $side"
}

# Conditions of the comparison
# Every clock gets one period and edge, so every port path is timed over exactly one period
# whatever clock captures it. The functional mode's case analysis and derates hold on both
# sides, and so does its false hold path from the reset pins, which the model leaves out.
set period 20.0
dict for {clock port} $clock_ports {
    create_clock -name $clock -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
foreach port $held_ports {
    set_case_analysis 0 [get_ports $port]
}
set_input_transition $input_slew [all_inputs]

# Transitions of single ports
# A table of port names and transitions (PORT_SLEWS) overrides PORT_SLEW port by port, so the
# model can be read at the transitions that the top level gives each pin.
set port_slews {}
if {[info exists ::env(PORT_SLEWS)] && $::env(PORT_SLEWS) ne ""} {
    set file [open [readable $::env(PORT_SLEWS)]]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+) ([0-9]+\.[0-9]+)$} $line -> name value] || ![dict exists $ports $name]
                && $name ni [dict values $clock_ports]} {
            stop "$::env(PORT_SLEWS) line $number is not a port of $design and a transition: $line"
        }
        dict set port_slews $name $value
        set_input_transition $value [get_ports $name]
    }
    close $file
    if {![dict size $port_slews]} {
        stop "$::env(PORT_SLEWS) holds no transition"
    }
}
set_load $output_load [all_outputs]

# Clock tree paths
# The model carries the latest and earliest arrival of each clock edge at the registers, with
# no derate, as its clock tree path arcs. The flat side reads them before the derates are set,
# the model side from the Liberty file at the same input transition.
set figures {}
proc interpolate {indices values at} {
    if {[llength $indices] != [llength $values] || [llength $indices] < 2} {
        stop "a clock tree table of [llength $values] values on [llength $indices] transitions"
    }
    set last [expr {[llength $indices] - 2}]
    for {set index 0} {$index < $last && $at > [lindex $indices [expr {$index + 1}]]} {incr index} {}
    lassign [lrange $indices $index $index+1] low high
    lassign [lrange $values $index $index+1] below above
    return [expr {$below + ($at - $low) / ($high - $low) * ($above - $below)}]
}
if {$side eq "flat"} {
    dict for {clock port} $clock_ports {
        set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
        if {![llength $sinks]} {
            stop "$clock reaches no register of the flat design"
        }
        foreach edge {rise fall} offset [list 0.0 [expr {$period / 2}]] {
            set late [lmap pin $sinks { get_property $pin arrival_max_$edge }]
            set early [lmap pin $sinks { get_property $pin arrival_min_$edge }]
            if {[llength [lsearch -all -not -regexp [concat $late $early] {^-?[0-9.]+(e-?[0-9]+)?$}]]} {
                stop "an arrival of $clock at its registers is not a number"
            }
            dict set figures "$port $clock tree_max_$edge" [expr {[tcl::mathfunc::max {*}$late] - $offset}]
            dict set figures "$port $clock tree_min_$edge" [expr {[tcl::mathfunc::min {*}$early] - $offset}]
        }
    }
} else {
    set handle [open $views/${design}_$corner.lib]
    set text [read $handle]
    close $handle
    set templates {}
    foreach {match name indices} [regexp -all -inline \
            {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $indices ,]
    }
    set pattern {timing\(\)\s*\{\s*timing_sense : \w+;\s*timing_type : (max|min)_clock_tree_path;\s*}
    append pattern {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*}
    append pattern {cell_fall\((\w+)\)\s*\{\s*values\("([^"]*)"\);\s*\}}
    dict for {clock port} $clock_ports {
        set start [string first "pin(\"$port\")" $text]
        set end [string first "pin(" $text [expr {$start + 1}]]
        if {$start < 0} {
            stop "the Liberty model has no pin $port"
        }
        set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
        set found [regexp -all -inline $pattern $group]
        if {[llength $found] != 12 || [regexp -all {_clock_tree_path;} $group] != 2} {
            stop "cannot read the clock tree path arcs of $port in the Liberty model"
        }
        foreach {match bound rise_template rise fall_template fall} $found {
            foreach edge {rise fall} template [list $rise_template $fall_template] values [list $rise $fall] {
                if {![dict exists $templates $template]} {
                    stop "the Liberty model has no table template $template"
                }
                dict set figures "$port $clock tree_${bound}_$edge" \
                    [interpolate [dict get $templates $template] [split $values ,] \
                        [expr {[dict exists $port_slews $port] ? [dict get $port_slews $port] : $input_slew}]]
            }
        }
    }
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_input_delay 0.0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock core_clk [all_outputs]
if {[llength $reset_ports]} {
    set_false_path -hold -from [get_ports $reset_ports]
}

# Port figures
# Inputs give setup and hold times against each capturing clock, outputs the longest and
# shortest clock to output delay of each launching clock. The search returns one path for
# each path group, so a port with recovery checks and data paths has two, and the worst of
# them is taken.
proc slack {args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

dict for {name direction} $ports {
    if {$name in [dict values $clock_ports]} continue
    set port [get_ports $name]
    if {![llength $port]} {
        stop "the $side design has no port $name"
    }
    foreach clock $clock_names {
        if {$direction eq "input"} {
            set setup [slack -from $port -to [get_clocks $clock] -path_delay max]
            set hold [slack -from $port -to [get_clocks $clock] -path_delay min]
            if {$setup ne ""} {
                dict set figures "$name $clock setup" [expr {$period - $setup}]
            }
            if {$hold ne ""} {
                dict set figures "$name $clock hold" [expr {-$hold}]
            }
        } else {
            set late [slack -from [get_clocks $clock] -to $port -path_delay max]
            set early [slack -from [get_clocks $clock] -to $port -path_delay min]
            if {$late ne ""} {
                dict set figures "$name $clock output_max" [expr {$period - $late}]
            }
            if {$early ne ""} {
                dict set figures "$name $clock output_min" $early
            }
        }
    }
}

# Paths from inputs to outputs
# The model's combinational arcs (each AXI4-Lite ready output follows its valid input) are
# compared on their own, as the longest and shortest delay of every pair of ports.
foreach {delay check} {max comb_max min comb_min} {
    set ends [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach end $ends {
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        set value [get_property $end slack]
        set figure [expr {$delay eq "max" ? $period - $value : $value}]
        set key "$to $from $check"
        if {![dict exists $figures $key]
            || ($delay eq "max" && $figure > [dict get $figures $key])
            || ($delay eq "min" && $figure < [dict get $figures $key])} {
            dict set figures $key $figure
        }
    }
}
if {![dict size $figures]} {
    stop "no port of the $side design has a timed path"
}

set file [open $table w]
dict for {key value} $figures {
    puts $file [format "%s %.4f" $key $value]
}
close $file
puts "check_liberty: $corner $side, [dict size $figures] port figures in $table"
if {$side eq "flat"} {
    exit 0
}

# Comparison with the flat figures
proc interface {port} {
    if {$port in [dict values $::clock_ports]} {
        return clock
    }
    foreach prefix {mod_sel pn_out m_axis_ s_axil_ scan_ sample read_data} {
        if {[string match $prefix* $port]} {
            return [string trimright $prefix _]
        }
    }
    if {$port in {core_rst_n axil_rst_n rst_n}} {
        return reset
    }
    foreach prefix {adapt_ elem_shift lms_shift offset_shift gain_shift pn_enable pn_seed read_index} {
        if {[string match $prefix* $port]} {
            return config
        }
    }
    return other
}

set flat {}
set file [open $reference]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^(\S+) (\S+) (setup|hold|output_max|output_min|comb_max|comb_min|tree_(?:max|min)_(?:rise|fall)) (-?[0-9]+\.[0-9]+)$} \
            $line -> port clock check value] || ($check ni {comb_max comb_min} && $clock ni $clock_names)} {
        stop "$reference line $number is not a port figure: $line"
    }
    dict set flat "$port $clock $check" $value
}
close $file
if {![dict size $flat]} {
    stop "$reference holds no port figure"
}

set failures 0
set worst {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
    lassign $key port clock check
    set group [interface $port]
    if {![dict exists $figures $key]} {
        puts "FAIL $corner $key: the Liberty model has no such arc, flat timing gives [dict get $flat $key]"
        incr failures
        continue
    }
    if {![dict exists $flat $key]} {
        puts "FAIL $corner $key: flat timing has no such path, the Liberty model gives [dict get $figures $key]"
        incr failures
        continue
    }
    set difference [expr {[dict get $figures $key] - [dict get $flat $key]}]
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
        dict set worst $group [list $difference $key]
    }
    if {abs($difference) > $tolerance} {
        puts [format "FAIL %s %s: Liberty %.4f, flat %.4f, difference %+.4f ns over %.4f" $corner $key \
            [dict get $figures $key] [dict get $flat $key] $difference $tolerance]
        incr failures
    }
}

foreach group $port_groups {
    if {![dict exists $worst $group]} {
        puts "FAIL $corner: no figure of the $group ports was compared"
        incr failures
        continue
    }
    lassign [dict get $worst $group] difference key
    puts [format "liberty %s %-7s worst difference %+.4f ns (%s)" $corner $group $difference $key]
}
set overall [lindex [lsort -real -decreasing -index 0 [lmap {group entry} $worst { list [expr {abs([lindex $entry 0])}] {*}$entry }]] 0]
puts [format "liberty %s overall worst difference %+.4f ns (%s)" $corner [lindex $overall 1] [lindex $overall 2]]
puts [format "liberty %s: %d figures compared, tolerance %.4f ns, %d failures" $corner \
    [dict size $flat] $tolerance $failures]
exit [expr {$failures ? 1 : 0}]
