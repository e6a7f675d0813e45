# the frame of a later revision: the base's routed database without its standard cells and signal wires.
# Outline, rows, pins, macros, blockages and the power grid stay as the base has them.
read_db $::env(ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# tracks are made again by the flow's own track script
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
utl::info FLW 910 "frame keeps [llength [$block getInsts]] macros and [llength [$block getBTerms]] pins, $removed cells removed"
write_def $::env(DEF)
