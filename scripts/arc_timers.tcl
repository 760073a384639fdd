# Delay of each sg13g2_a22oi_1 arc on the early paths of some top-level inputs
#
# Times the routed top level on its SPEF with the partition's models, under the Liberty
# check's conditions (20 ns clocks, 0.1 ns input transitions, 5 % derates, inputs at 0 ns), and
# for the earliest path from each input in PORTS to CAPTURE prints the path and every timing arc
# of each sg13g2_a22oi_1 on it, from all four inputs, with the table lookup, as report_dcalc
# gives them. Run in two
# timers, it shows where their early delays part.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set check_name arc_timers
source $root/scripts/check_procs.tcl

set corner [need CORNER]
set top [need TOP]
set views [need TOP_VIEWS]
set partition_views [need PARTITION_VIEWS]
set capture [need CAPTURE]
set ports [need PORTS]

if {[llength [info commands read_lef]]} {
    read_lef [readable $tech_lef]
    read_lef [readable $cell_lef]
    read_lef [readable $sram_lef]
    read_lef [readable $partition_views/cal_channel.lef]
}
foreach lib [set ${corner}_libs] {
    read_liberty [readable $lib]
}
read_liberty [readable $partition_views/cal_channel_$corner.lib]
read_verilog [readable $views/$top.v]
link_design $top
read_spef [readable $views/${top}_$corner.spef]

foreach clock {core_clk axil_clk} {
    create_clock -name $clock -period 20.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_input_transition 0.1 [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_input_delay 0.0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock core_clk [all_outputs]

foreach port $ports {
    set end [find_timing_paths -from [get_ports $port] -to [get_clocks $capture] -path_delay min]
    if {![llength $end]} {
        stop "no early path from $port to $capture"
    }
    puts [format "arc_timers: %s %s, hold slack %.4f ns at %s" $corner $port [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
    set gates 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        if {![llength $cell] || [get_property $cell ref_name] ne "sg13g2_a22oi_1"
                || [get_property $pin direction] ne "input"} {
            continue
        }
        incr gates
        set output [get_pins -of_objects $cell -filter "direction == output"]
        puts "arc_timers: $corner $port through [get_full_name $pin]"
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            puts "arc_timers: $corner [get_full_name $input] to Y"
            report_dcalc -from $input -to $output -min -digits 5
        }
    }
    if {!$gates} {
        puts "arc_timers: $corner $port, no sg13g2_a22oi_1 on the earliest path"
    }
    report_checks -from [get_ports $port] -to [get_clocks $capture] -path_delay min -fields {slew cap input_pins} \
        -digits 5
}
