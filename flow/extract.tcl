# Extraction of a routed DEF at the rules' nominal capacitance, run by openroad

source $::env(LEVEL_FLOW_DIR)/settings.tcl
source [file dirname [info script]]/parasitics.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
