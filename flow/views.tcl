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

# Timer settings of the writing tool, where the level's make names a file of them
if {[info exists ::env(MODEL_TIMER_SETTINGS)] && $::env(MODEL_TIMER_SETTINGS) ne ""} {
    source $::env(MODEL_TIMER_SETTINGS)
}

# Transition range, where the level sets one
if {[file exists $::env(LEVEL_FLOW_DIR)/model_transitions.tcl]} {
    source $::env(LEVEL_FLOW_DIR)/model_transitions.tcl
    set_max_transition [dict get $model_max_transition $corner] [current_design]
}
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
