# Hand-off views at one corner: the Liberty model, and at the slow corner the LEF abstract.
# Each corner has a session of its own, so that no other corner's delays reach the model.

source $::env(LEVEL_FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(START_DB)

# The model's constraints are the functional mode's without set_driving_cell, so the ports
# carry no driver of this corner's library into the model.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# A level whose settings list abstract.tcl (a partition) writes the abstract with its own
# procedure.
if {$corner eq "slow"} {
    if {"abstract.tcl" in $level_scripts} {
        source $::env(LEVEL_FLOW_DIR)/abstract.tcl
        write_partition_lef $views/$design.lef
    } else {
        write_abstract_lef $views/$design.lef
    }
}
