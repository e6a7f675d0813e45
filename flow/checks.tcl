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
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set failures {}
set report [open $::env(REPORT) w]

# constraints that match nothing, as the flow logged them while reading the SDC
foreach log $::env(LOGS) {
    set stream [open $log]
    foreach line [split [read $stream] \n] {
        if {[regexp {STA-\d+} $line] && [regexp {not found|does nothing} $line]} {
            lappend failures "constraint matches nothing: $line"
        }
    }
    close $stream
}

# every endpoint constrained
with_output_to_variable setup { check_setup -verbose -loops -generated_clocks }
puts $report "check_setup:\n$setup"
if {[string trim $setup] ne ""} {
    lappend failures "check_setup reports gaps in the constraints"
}

# every register clocked, but for the spare flops of a revision with spare cells (eco/spares.tcl): a
# flop named spare_gNNN_* whose clock pin is on its group's tie net spare_gNNN_tie, driven by the
# group's tie cell, and whose outputs drive nothing
proc spare_clock_pin {name} {
    set block [ord::get_db_block]
    if {![regexp {^(spare_g\d+)_[^/]+/CLK$} $name -> group]} {
        return 0
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_tie"} {
        return 0
    }
    set drivers [lmap t [$net getITerms] {expr {[$t isOutputSignal] ? [[$t getInst] getName] : [continue]}}]
    if {$drivers ne [list ${group}_tielo_0]} {
        return 0
    }
    foreach t [[$iterm getInst] getITerms] {
        if {[$t isOutputSignal] && [$t getNet] ne "NULL" && [llength [[$t getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set spare_clocks 0
foreach line [split $unclocked \n] {
    if {[string trim $line] eq "" || [regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]} continue
    set name [string trim $line]
    if {[string match " *" $line] && [spare_clock_pin $name]} {
        incr spare_clocks
    } elseif {[string match " *" $line]} {
        puts $report "unclocked: $name"
        lappend failures "unclocked register pin $name"
    } else {
        puts $report "not understood: $line"
        lappend failures "check_setup -no_clock line not understood: $line"
    }
}
puts $report "spare flops with their clock pin on their group's tie net: $spare_clocks"

# the timer lists the first stage of a reset synchronizer as unconstrained although its only path, from
# the reset port, is timed by set_max_delay. An endpoint passes here only if it has a timed path.
with_output_to_variable open_ends { check_setup -verbose -unconstrained_endpoints }
foreach line [split $open_ends \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set paths [expr {[llength $pin] ? [find_timing_paths -to $pin -path_delay max] : {}}]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} {
        puts $report "timed by a path delay alone: $name"
    } else {
        puts $report "unconstrained: $name"
        lappend failures "unconstrained endpoint $name"
    }
}

# every supply pin on a supply net
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                lappend failures "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}

# macros placed, fixed and apart
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
}
if {[info exists ::env(LEGAL)]} {
    if {[catch {check_placement -verbose} message]} {
        lappend failures "placement: $message"
    }
}

# timing at the slow corner
puts $report "setup wns [format %.3f [worst_slack -max -corner slow]] ns"
puts $report "setup tns [format %.3f [total_negative_slack -max -corner slow]] ns"
puts $report "hold wns [format %.3f [worst_slack -min -corner fast]] ns"
foreach instance {cal0 cal1 outq hist0 hist1 thr0 thr1} {
    set macro [get_cells -hierarchical *${instance}*u_macro]
    set read [get_pins -of_objects $macro -filter "direction == output"]
    set write [get_pins -of_objects $macro -filter "direction == input"]
    set read_path [find_timing_paths -through $read -corner slow -path_delay max]
    set write_path [find_timing_paths -to $write -corner slow -path_delay max]
    puts $report [format "%-6s read %7.3f ns   write %7.3f ns" $instance \
        [get_property $read_path slack] [get_property $write_path slack]]
}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $report "slew, capacitance and fanout:\n$electrical"

foreach failure $failures {
    puts $report "FAIL: $failure"
    puts "FAIL: $failure"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $::env(REPORT).paths
if {[llength $failures]} {
    exit 1
}
