# Layout picture of the partition for the documents, run by openroad on an offscreen display

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_def $::env(DEF)

# As released: cells and the clock wiring on Metal4 and Metal5. The partition is tall and
# narrow, so it is drawn 400 pixels wide, which keeps it under 1000 pixels high.
save_image -width 400 \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal4 true} \
    -display_option {Layers/Metal5 true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
