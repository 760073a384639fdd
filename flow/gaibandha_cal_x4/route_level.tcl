# Routing steps of the top level

# Antenna diodes at the partitions, for the cells that repairs added since placement
source [file dirname [info script]]/antennas.tcl
set added [protect_partition_pins]
puts $summary $partition_antenna_line
if {$added} {
    global_connect
    detailed_placement
    check_placement -verbose
}
