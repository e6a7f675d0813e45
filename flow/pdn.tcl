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

# the Metal5 straps run east-west like the rails, so each pair lies right over a VSS and a VDD rail, every
# twelfth row, and joins them along its length. Straps placed between rails cut the rails' via stacks to
# topMetal1 and left rows unconnected.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 45.36 -offset 44.26 -spacing 1.58
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# each SRAM gets Metal5 straps across its VDD!, VDDARRAY! and VSS! pins, which run upright on Metal4
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 22.68 -offset 6
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
