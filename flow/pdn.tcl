# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the TopMetal1 straps as the block's supply pins; TopMetal2 is left to the top level
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the core has no Metal5 straps. They run east-west like the rails, and joined to a rail along its length
# each became a wall of Via1 to Via4 across the die that no vertical wire on Metal2 or Metal4 can cross.
# Placed between rails, they cut the rails' stacks to TopMetal1.

# each SRAM gets Metal5 straps across its VDD!, VDDARRAY! and VSS! pins, which run upright on Metal4
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 22.68 -offset 6
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
