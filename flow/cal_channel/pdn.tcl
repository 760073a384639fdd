# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Metal1 rails under every row, and TopMetal1 straps across them that are the partition's
# supply pins. Nothing of the grid lies on Metal2 to Metal5 but the via stacks between the two.
# A stack as wide as the strap closed seven upright tracks of Metal2 and Metal4 at every row,
# and global routing overflowed in the columns under the straps (run cc3), so the stacks are
# kept to a few columns of cuts.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 -offset $strap_offset_tm1
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $via_stack_columns

pdngen
