# Early LEF abstract from the floorplan: outline, pins and supply pins

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/abstract.tcl
read_db $::env(START_DB)

# The cells are not placed yet and stand at the origin, where their shapes would reach past
# the die, so they go before the abstract is written.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
}
write_partition_lef $::env(EARLY_LEF)
