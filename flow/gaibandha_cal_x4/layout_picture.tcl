# Layout picture of the top level for the documents, run by openroad on an offscreen display

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $channel_lef
read_def $::env(DEF)

# As released: cells, macros and the clock wiring on Metal4 and Metal5. The partition's LEF
# obstructs Metal1 to Metal5 over its whole area, which would hide the four partitions under
# one colour, so instance obstructions are left out and each partition shows as its outline
# and pins.
save_image -width 800 \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal4 true} \
    -display_option {Layers/Metal5 true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Blockages false} \
    $::env(PICTURE)
