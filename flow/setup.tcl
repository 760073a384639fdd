# Libraries, layout views, netlist or database, and constraints

foreach lib $slow_libs {
    read_liberty $lib
}

if {[info exists start_db]} {
    read_db $start_db
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(FUNC_SDC)
source $rc_script

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
