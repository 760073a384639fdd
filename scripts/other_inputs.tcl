# Setup figure of one partition input as the other inputs' transition grows
#
# Times the partition flat on its SPEF under the Liberty check's conditions, with the clock and
# PORT at each transition of SLEWS and every other input at each transition of OTHERS, and
# prints the setup figure (period less slack) of PORT for a rising and a falling input. The
# model writer times each input with the other inputs at the end of its transition axis.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set check_name other_inputs
source $root/scripts/check_procs.tcl

set corner [need CORNER]
set design [need DESIGN]
set views [need VIEWS_DIR]
set port_name [need PORT]
set slews [need SLEWS]
set others [need OTHERS]
if {![info exists typ_libs]} {
    set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
}

if {[llength [info commands read_lef]]} {
    read_lef [readable $tech_lef]
    read_lef [readable $cell_lef]
}
foreach lib [set ${corner}_libs] {
    read_liberty [readable $lib]
}
read_verilog [readable $views/$design.v]
link_design $design
read_spef [readable $views/${design}_$corner.spef]

set period 20.0
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_input_delay 0.0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock core_clk [all_outputs]

set port [get_ports $port_name]
if {![llength $port]} {
    stop "$design has no port $port_name"
}
foreach other $others {
    foreach slew $slews {
        set_input_transition $other [all_inputs]
        set_input_transition $slew [get_ports [list clk $port_name]]
        set line [format "other_inputs: %s %s, clock and port %.4f ns, other inputs %.4f ns:" $corner $port_name \
            $slew $other]
        foreach edge {rise fall} {
            set end [find_timing_paths -${edge}_from $port -path_delay max]
            if {![llength $end]} {
                stop "no setup path from a $edge at $port_name"
            }
            append line [format " %s %.5f" $edge [expr {$period - [get_property $end slack]}]]
        }
        puts $line
    }
}
