# Settings of the ECO level of gaibandha_cal: the released level's, and those of the ECO

source [file dirname [info script]]/../../flow/settings.tcl

# Change
# New cells go round their channel's old cone and registers, with fill cells taken out of
# that box widened by window_margin (um). A new register takes a clock leaf with load to
# spare within clock_leaf_reach (um) of it.
set window_margin 20
set placement_rounds 30
set placement_density 0.95
set placement_options {-skip_initial_place -timing_driven}
set clock_leaf_reach 100

# Repair
# The new cells are few against the whole core, so their area counts for little against the
# period when the repair weighs a change.
set repair_area_per_period 20
set repair_effort high
set repair_keep_logic 0
set routed_repair_rounds 3
