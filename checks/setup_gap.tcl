set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM_CORES)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(LAYER_RC)
estimate_parasitics -global_routing
report_worst_slack -max -digits 4

# setup slack of every endpoint, as sign-off lists it
set out [open $::env(OUT) w]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end check_role] ne "setup"} continue
    set pin [string map {\\ {}} [get_full_name [$end pin]]]
    puts $out [format "%.6f\t%s" [sta::time_sta_ui [$end slack]] $pin]
}
close $out
