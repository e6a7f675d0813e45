set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corner $::env(CORNER)
set cells(slow) slow_1p08V_125C
set cells(fast) fast_1p32V_m40C
set memories(slow) slow_1p08V_125C
set memories(fast) fast_1p32V_m55C

read_liberty $platform/lib/sg13g2_stdcell_$cells($corner).lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$memories($corner).lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
sta::find_timing_cmd 1

proc arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return [list "" ""]
    }
    set path [lindex $paths 0]
    return [list [format %.3f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]]
}

# read, write and hold of each macro at this corner, with its clock pin's arrival
set check [expr {$corner eq "slow" ? "max" : "min"}]
puts "sram paths at $corner ($check), parasitics $::env(SPEF)"
puts [format "%-10s %-9s %8s %8s  %-8s %s" macro words clock read write "worst read end"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    regexp {_(\d+)x\d+_} [[$inst getMaster] getName] -> words
    lassign [worst -path_delay $check -through [get_pins $name/A_DOUT*]] read end
    set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $name/ $pin}]]
    lassign [worst -path_delay $check -to $inputs] write
    puts [format "%-10s %-9s %8.3f %8s  %-8s %s" [regsub {\.u_macro$} $name {}] $words \
              [arrival $name/A_CLK] $read $write $end]
}

# the reset's assertion into each macro's enables. Timing leaves the clear arcs out by default, so it is
# read with them on: from the reset copies through the clear pins of the enable registers. Each macro
# must have such a path, and it must meet its check.
set sta_preset_clear_arcs_enabled 1
set clears [get_pins -quiet */RESET_B]
set failed 0
puts "reset assertion to the macro enables at $corner ($check)"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set enables [get_pins -quiet [lmap pin {A_MEN A_WEN A_REN} {string cat $name/ $pin}]]
    lassign [worst -path_delay $check -through $clears -to $enables] slack end
    if {$slack eq ""} {
        puts [format "FAIL %-10s no path from a reset through a clear pin" [regsub {\.u_macro$} $name {}]]
        incr failed
        continue
    }
    set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
    if {$slack < 0} {
        incr failed
    }
    puts [format "%-4s %-10s %8s  %s" $verdict [regsub {\.u_macro$} $name {}] $slack $end]
}
if {$failed} {
    puts "reset assertion: $failed macro(s) fail"
    exit 1
}
