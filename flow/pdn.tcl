# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on TopMetal1
# TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# the Metal5 straps lie midway between rails, narrow enough to clear the via stacks
# from Metal1 to TopMetal1 (1.6 um wide already blocks them)
add_pdn_stripe -grid core -layer Metal5 -width 1.3 -pitch 151.2 -offset 39.04 -spacing 2.48
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories, Metal5 across their Metal4 supply pins
# VDD! lies in the lowest 38.8 um of the outline and VDDARRAY! above 45.5 um (R0),
# so straps 40 um apart from 12 um up cross both in every orientation
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -halo $::env(MACRO_PLACE_HALO) \
  -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 4.0 -pitch 40.0 -offset 12.0 -spacing 16.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
