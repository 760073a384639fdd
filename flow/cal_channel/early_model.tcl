# Early Liberty model of the clock tree stage at one corner, on estimated wires, and the clock
# arrival at the flops that it carries

source [file dirname [info script]]/settings.tcl
source $flow_shared/parasitics.tcl
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# With one corner loaded, set_parasitics takes the slow corner's capacitance factor, so this
# corner's factor stands in for it.
dict set corner_capacitance slow [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set_parasitics
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    with_output_to_variable text {
        report_arrival -digits 4 $pin
    }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals $early $late
    }
}
set handle [open $::env(EARLY_DIR)/insertion_$corner.txt w]
puts $handle [format "%s flops %d earliest %.3f mean %.3f latest %.3f ns" $corner [expr {[llength $arrivals] / 2}] \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
close $handle

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(EARLY_DIR)/${design}_$corner.lib
