# ECO steps of the top level

source [file dirname [info script]]/antennas.tcl

# Antenna diodes at the partitions, for the cells that the repair added
proc eco_after_repair {} {
    global partition_antenna_line level_lines
    protect_partition_pins
    lappend level_lines $partition_antenna_line
    global_connect
}
