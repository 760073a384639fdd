# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Top grid
# Metal1 rails under the top's rows, TopMetal1 straps across them, TopMetal2 straps on top,
# which are the die's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -spacing $strap_spacing_tm1 \
    -pitch $strap_pitch_tm1 -offset $strap_offset_tm1
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_tm2 -spacing $strap_spacing_tm2 \
    -pitch $strap_pitch_tm2 -offset $strap_offset_tm2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAM supplies are upright Metal4 pins, crossed by Metal5 straps that the TopMetal1
# straps of the top grid pick up.
define_pdn_grid -name sram -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition grid
# Nothing but vias: the top's TopMetal2 straps cross each partition's TopMetal1 supply pins.
define_pdn_grid -name partition -macro -cells $channel_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The top's TopMetal1 straps stop at the partitions, whose own TopMetal1 straps are their supply
# pins. A TopMetal1 obstruction over each partition keeps them out while the grid is built.
# pdngen snaps the straps that such an obstruction cuts to the layer's tracks, and stops
# without them (PDN-0215), so both top layers get tracks at their LEF pitch. No signal routes
# there.
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $channel_master} continue
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
