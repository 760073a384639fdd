# Layout picture from a DEF, run by openroad on an offscreen display

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# Cells and SRAMs, with the TopMetal1 power straps and no other layer
save_image -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Layers/TopMetal1 true} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
