# Libraries, layout views, netlist or database, and constraints
#
# Stages up to placement time the functional mode at the slow corner. From the clock tree on,
# a stage sets timing_modes first and gets both modes at the slow and the fast corner.

if {[info exists timing_modes]} {
    foreach lib [concat $slow_libs $fast_libs] {
        read_liberty $lib
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

if {[info exists start_db]} {
    read_db $start_db
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

if {[info exists timing_modes]} {
    foreach {mode sdc} $timing_modes {
        read_sdc -mode $mode $sdc
    }
    foreach {mode sdc} $timing_modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
} else {
    read_sdc $::env(FUNC_SDC)
}
source [file dirname [info script]]/parasitics.tcl
set_parasitics
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Queries by name of a level that holds its netlist to a plan
if {"queries.tcl" in $level_scripts} {
    source $::env(LEVEL_FLOW_DIR)/queries.tcl
}
