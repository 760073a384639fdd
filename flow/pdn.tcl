# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Metal1 rails under every row, TopMetal1 straps across them and TopMetal2 straps on top,
# which are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 -offset $strap_offset_tm1
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_tm2 -pitch $strap_pitch_tm2 -offset $strap_offset_tm2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAM supplies are upright Metal4 pins, crossed by Metal5 straps that the TopMetal1
# straps of the core grid pick up.
define_pdn_grid -name sram -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
