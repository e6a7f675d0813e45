# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# sign-off reads the SRAM inputs' hold up to 0.1 ns below the flow's estimate, so the macros' clock pins
# carry 0.1 ns more hold uncertainty than the constraints give; other endpoints keep the base's margin
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clocks [$inst getName]/A_CLK
  }
}
set_clock_uncertainty -hold 0.15 [get_pins $sram_clocks]
puts "hold uncertainty 0.15 ns on [llength $sram_clocks] SRAM clock pins"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
