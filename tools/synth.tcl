# Synthesis of one level, run by gatesyn from tools.mk

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries
# The slow corner goes first and sets the units. The SRAM view comes last.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Cells
# Scan flops are swapped in after the floorplan, so the netlist holds plain flops. The
# library itself bars the clock gate sg13g2_slgcp_1, which the RTL instantiates, so it is
# freed here.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}
unset_dont_use sg13g2_slgcp_1

# Registers
# Every register of the RTL keeps its own flop under its own name and polarity, so the
# duplicated LMS sign registers and the pipeline stages survive and the layout can be
# proved register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Every module keeps its borders, so each cell carries the path of its own unit. That
# counts cells per unit, and lets placement hold a channel's cells in its column without
# catching logic that serves all channels.
set_keep_hierarchy -all

# Design
# Bits of unpacked arrays are named by their place in the whole array (m[271], not
# m[3][7]), as the sign-off check's own reading of the RTL names them, so that every
# register of the netlist finds its partner there.
set parameters {}
foreach parameter $::env(RTL_PARAMETERS) {
    lappend parameters -parameter $parameter
}
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
# A hardened partition stays an instance of its own, which the level above takes as a macro.
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) {
        lappend blackboxes -blackbox $module
    }
}
read_rtl -arrays registers -top $top {*}$parameters {*}$defines {*}$blackboxes {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FUNC_SDC)

synthesize

# Results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
