# Constraints of one mode for the hand-off views, with every figure resolved

source $::env(LEVEL_FLOW_DIR)/settings.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(START_DB)

# Both corners are loaded before the constraints are read, so that each port budget counts
# from the one register that lies nearest the mean clock arrival at both corners.
foreach corner {slow fast} {
    read_spef -name $corner $views/${design}_$corner.spef
    define_scene $corner -liberty [set ${corner}_libs] -spef $corner
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 6 $::env(VIEW_SDC)

# The driving cell is named without its library, so that the file reads at either corner alone.
set handle [open $::env(VIEW_SDC)]
set text [read $handle]
close $handle
set handle [open $::env(VIEW_SDC) w]
puts -nonewline $handle [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]
close $handle
