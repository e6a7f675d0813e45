# hold repair on the routed wear layout, timed with the parasitics that sign-off extracted from it.
# The flow repairs hold against estimated wires, and sign-off read up to 40 ps less on paths between
# the free and the gated branches of the tree, so the last misses are mended here.
set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
source $platform/setRC.tcl
report_worst_slack -min
report_worst_slack -max

remove_fillers
source $::env(FLOW_SCRIPTS)/routing_layers.tcl

# cells and their places before repair
foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [llength [$net getITerms]]
}

# only the ends under the margin are mended, and no cell but the new ones moves, so that the
# clock tree and the other wires stay as routed (ECO_REPAIR_ARGS)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose {*}$::env(ECO_REPAIR_ARGS)
detailed_placement
check_placement -verbose

# every net with a new, moved or lost pin loses its wires and is routed again
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) != [llength [$net getITerms]]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![info exists before([$inst getName])] || $before([$inst getName]) ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $name
    }
}
set added [expr {[llength [$block getInsts]] - [array size before]}]
utl::info FLW 940 "hold repair added $added cells and touched [llength $touched] nets"
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/hold_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(OUT)
