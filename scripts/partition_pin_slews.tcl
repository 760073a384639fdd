# Transitions at the partition's input pins in the top level's timing
#
# Times the routed top level on its SPEF with the partition's Liberty models under the
# functional view SDC and writes, for each input port of the partition, the largest transition
# that any of its instances sees, rising or falling. The typical corner has no SPEF of the top
# level, so it takes the slow corner's wires (SPEF_CORNER), which are the heavier.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set check_name partition_pin_slews
source $root/scripts/check_procs.tcl

set corner [need CORNER]
set spef_corner [need SPEF_CORNER]
set top [need TOP]
set top_views [need TOP_VIEWS]
set partition [need PARTITION]
set partition_views [need PARTITION_VIEWS]
set copies [need PARTITION_COPIES]
set table [need TABLE]
if {![info exists typ_libs]} {
    set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
}

foreach lib [set ${corner}_libs] {
    read_liberty [readable $lib]
}
read_liberty [readable $partition_views/${partition}_$corner.lib]
read_verilog [readable $top_views/$top.v]
link_design $top
read_spef [readable $top_views/${top}_$spef_corner.spef]
read_sdc [readable $top_views/${top}_func.sdc]

set instances [get_cells -hierarchical -filter "ref_name == $partition" *]
if {[llength $instances] != $copies} {
    stop "$top holds [llength $instances] instances of $partition, not $copies"
}
set largest {}
foreach instance $instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        set slews [lmap property {slew_max_rise slew_max_fall} { get_property $pin $property }]
        if {[llength [lsearch -all -not -regexp $slews {^[0-9.]+(e-?[0-9]+)?$}]]} {
            stop "the transition at [get_full_name $pin] is not a number: $slews"
        }
        set slew [tcl::mathfunc::max {*}$slews]
        if {![dict exists $largest $port] || $slew > [dict get $largest $port]} {
            dict set largest $port $slew
        }
    }
}
if {![dict size $largest]} {
    stop "no input pin of $partition was timed"
}

set file [open $table w]
puts $file "# Largest transition at each input pin of $partition in $top, $corner corner,\
    $spef_corner wires, written by scripts/partition_pin_slews.tcl"
dict for {port slew} $largest {
    puts $file [format "%s %.4f" $port $slew]
}
close $file
set values [dict values $largest]
puts [format "partition_pin_slews: %s, %d input ports, transitions %.4f to %.4f ns, in %s" $corner \
    [dict size $largest] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $table]
