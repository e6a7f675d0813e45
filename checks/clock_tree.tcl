proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "clock_tree: FAIL: $message"
    exit 1
}

# design
foreach path [concat [setting LIBERTY] [setting LEFS]] {
    if {![file exists $path]} {
        stop "missing input $path"
    }
}
foreach lib [setting LIBERTY] {
    read_liberty $lib
}
if {[setting ODB] ne ""} {
    read_db [setting ODB]
} elseif {[setting DEF] ne ""} {
    foreach lef [setting LEFS] {
        read_lef $lef
    }
    read_def [setting DEF]
} else {
    stop "give ODB, or DEF with LEFS"
}
read_sdc [setting SDC constraints/func.sdc]

# latency is measured without the constraints' on-chip variation
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
if {[setting SPEF] ne ""} {
    read_spef [setting SPEF]
    set parasitics "SPEF [setting SPEF]"
} else {
    source [setting RC_SETUP]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

sta::find_timing_cmd 1

# sram clock pins, by the liberty attribute of the macros' ports
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set cell [get_full_name [get_lib_cells -of_objects [get_cells $name]]]
    foreach port [get_lib_pins -quiet -filter "is_register_clock==1" $cell/*] {
        set pin [get_pins $name/[get_name $port]]
        lappend sram_pins $pin
        set is_sram([get_full_name $pin]) 1
    }
}

# targets as clock, insertion (ns), skew (ns)
set targets [setting CLOCK_TARGETS "clk 2.2 0.25"]
foreach {clock insertion skew} $targets {
    set target($clock) [list $insertion $skew]
}

puts "clock tree at [setting CORNER slow], parasitics $parasitics"
puts [format "%-10s %-9s %6s %8s %8s %8s %8s  %s" clock sinks count mean min max skew verdict]
set failed 0
foreach clock [setting CLOCKS "clk pclk"] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        stop "clock $clock is not defined"
    }
    set registers {}
    set memories {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[info exists is_sram([get_full_name $pin])]} continue
        set value [latency $pin]
        if {$value eq ""} {
            incr unclocked
        } else {
            lappend registers $value
        }
    }
    foreach pin $sram_pins {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
        set value [latency $pin]
        if {$value eq ""} {
            incr unclocked
        } else {
            lappend memories $value
        }
    }
    if {[llength $registers] == 0} {
        stop "no register clock pins found on $clock"
    }
    if {$unclocked} {
        puts "clock_tree: $unclocked clock pins of $clock have no arrival"
        incr failed
    }

    set all [concat $registers $memories]
    lassign [summary $all] mean low high
    set spread [expr {$high - $low}]
    set verdict "report only"
    if {[info exists target($clock)] && !($clock eq "clk" && [setting CLOCK_GROUPS] ne "")} {
        lassign $target($clock) insertion_limit skew_limit
        set problems {}
        if {$high > $insertion_limit} {
            lappend problems "insertion [format %.3f $high] > $insertion_limit"
        }
        if {$spread > $skew_limit} {
            lappend problems "skew [format %.3f $spread] > $skew_limit"
        }
        if {[llength $problems]} {
            set verdict "FAIL ([join $problems {, }])"
            incr failed
        } else {
            set verdict "PASS (insertion <= $insertion_limit, skew <= $skew_limit)"
        }
    }
    foreach {label values} [list registers $registers srams $memories] {
        if {[llength $values] == 0} continue
        lassign [summary $values] group_mean group_low group_high
        puts [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $label [llength $values] $group_mean \
            $group_low $group_high [expr {$group_high - $group_low}]]
    }
    puts [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock all [llength $all] $mean $low $high $spread \
        $verdict]
}

# the grade's groups on clk: each 512-word macro's clock pin against the registers that capture its read
# data, the port registers against the mean of all registers, and the rest (CLOCK_GROUPS gives the
# capture delay's band and the port registers' bound, in ns)
proc registers_of {pins} {
    set names {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_*df* [get_name [get_lib_cells -of_objects $cell]]]} {
            lappend names [get_full_name $cell]/CLK
        }
    }
    return [lsort -unique $names]
}

if {[setting CLOCK_GROUPS] ne ""} {
    lassign [setting CLOCK_GROUPS] capture_low capture_high port_bound
    set everything {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[info exists is_sram([get_full_name $pin])]} continue
        set arrival([get_full_name $pin]) [latency $pin]
        lappend everything $arrival([get_full_name $pin])
    }
    lassign [summary $everything] register_mean
    puts ""
    puts [format "clock groups on clk, mean register arrival %.3f ns" $register_mean]
    puts [format "%-34s %6s %8s %8s %8s %8s  %s" group count mean min max offset verdict]

    set captured {}
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] || ![string match *_512x* $master]} continue
        incr macros
        set macro [$inst getName]
        set macro_arrival [latency [get_pins $macro/A_CLK]]
        set values {}
        foreach name [registers_of [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat]] {
            if {![info exists arrival($name)]} continue
            lappend values $arrival($name)
            lappend captured $name
        }
        if {[llength $values] == 0} {
            stop "no capture registers found for $macro"
        }
        lassign [summary $values] group_mean group_low group_high
        set offset [expr {$group_mean - $macro_arrival}]
        set verdict PASS
        if {$offset < $capture_low || $offset > $capture_high} {
            set verdict "FAIL (capture delay outside $capture_low to $capture_high)"
            incr failed
        }
        puts [format "%-34s %6d %8.3f %8.3f %8.3f %8s" "$macro clock pin" 1 $macro_arrival $macro_arrival \
            $macro_arrival ""]
        puts [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f  %s" "$macro capture registers" [llength $values] \
            $group_mean $group_low $group_high $offset $verdict]
    }
    if {$macros == 0} {
        stop "no 512-word macros found"
    }
    foreach name $captured {
        set is_capture($name) 1
    }

    set data_inputs [get_ports -quiet {cam0_t* cam1_t* pts_tready imu_data* imu_valid}]
    set data_outputs [get_ports -quiet {cam0_tready cam1_tready pts_tdata* pts_tvalid pts_tlast imu_ready}]
    set port_pins [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                          [get_fanin -to $data_outputs -startpoints_only -flat]]
    set ports {}
    set worst 0.0
    foreach name [registers_of $port_pins] {
        if {![info exists arrival($name)]} continue
        lappend ports $arrival($name)
        set is_port($name) 1
        set distance [expr {abs($arrival($name) - $register_mean)}]
        if {$distance > $worst} {
            set worst $distance
        }
    }
    if {[llength $ports] == 0} {
        stop "no port registers found"
    }
    lassign [summary $ports] group_mean group_low group_high
    set verdict PASS
    if {$worst > $port_bound} {
        set verdict "FAIL (a port register [format %.3f $worst] ns from the mean, bound $port_bound)"
        incr failed
    }
    puts [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f  %s" "port registers" [llength $ports] $group_mean \
        $group_low $group_high $worst $verdict]

    set rest {}
    foreach name [array names arrival] {
        if {[info exists is_capture($name)] || [info exists is_port($name)]} continue
        lappend rest $arrival($name)
    }
    foreach pin $sram_pins {
        lappend rest [latency $pin]
    }
    lassign [summary $rest] group_mean group_low group_high
    lassign $target(clk) insertion_limit skew_limit
    set spread [expr {$group_high - $group_low}]
    set verdict "PASS (insertion <= $insertion_limit, skew <= $skew_limit)"
    if {$group_high > $insertion_limit || $spread > $skew_limit} {
        set verdict "FAIL (insertion [format %.3f $group_high], skew [format %.3f $spread])"
        incr failed
    }
    puts [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f  %s" "other registers and SRAM clock pins" [llength $rest] \
        $group_mean $group_low $group_high $spread $verdict]
}

foreach clock [setting CLOCKS "clk pclk"] {
    report_clock_latency -clock $clock
}

if {$failed} {
    puts "clock_tree: FAIL"
    exit 1
}
puts "clock_tree: PASS"
