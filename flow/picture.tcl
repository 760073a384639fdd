# Layout picture from a DEF, run by openroad on an offscreen display

source $::env(LEVEL_FLOW_DIR)/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and the clock wiring on Metal4 and Metal5, where the clock trunks and the
# H-tree run. Fill and the other nets are left out.
save_image -width 800 \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal4 true} \
    -display_option {Layers/Metal5 true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
