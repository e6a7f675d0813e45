read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_{512x64,512x32,256x16}_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF)

# about 800 pixels across the die
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
# DIE_ONLY=1 draws exactly the die, so that scripts/mark_spares.py can mark places on it
if {[info exists ::env(DIE_ONLY)] && $::env(DIE_ONLY)} {
    set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
    save_image -area [list 0 0 $width $height] -resolution [expr {$width / 800.0}] $::env(IMAGE)
} else {
    save_image -resolution [expr {$width / 800.0}] $::env(IMAGE)
}
