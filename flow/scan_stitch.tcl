set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# scan flops by clock
foreach cell [all_registers -clock pclk -edge_triggered] {
    set on_pclk([[sta::sta_to_db_inst $cell] getName]) 1
}
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[info exists on_pclk([$inst getName])]} {
        lappend apb_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# a synchronizer's first stage is always followed by its second stage in the chain, so that no chain ends
# on it and its output feeds only that flop.
proc chain_units {flops} {
    set units {}
    foreach inst $flops {
        set second_of([$inst getName]) 0
    }
    foreach inst $flops {
        if {![string match *stage1* [$inst getName]]} continue
        foreach iterm [[output_net $inst Q] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [info exists second_of([$load getName])]} {
                set second_of([$load getName]) 1
                set pair([$inst getName]) $load
            }
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        if {$second_of($name)} continue
        if {[info exists pair($name)]} {
            lappend units [list $inst $pair($name)]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# order units up one half of a strip and down the other, snaking through 40 um bands, so that each chain
# starts and ends at the south edge where the scan pins are.
proc snake {units} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {40 * $dbu}]
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        lappend keyed [list $x $y $unit]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set ordered {}
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
        set rows {}
        foreach item $part {
            lassign $item x y unit
            set row [expr {$direction * ($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend rows [list $row $along $unit]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
            lappend ordered [lindex $item 2]
        }
    }
    return $ordered
}

# strips of equal flop count, west to east; chain 7 ends with the pclk flops
set strips {}
set strip {}
set count 0
set chain 0
set core_units [chain_units $core_flops]
set keyed {}
foreach unit $core_units {
    lappend keyed [list [lindex [[lindex $unit 0] getLocation] 0] $unit]
}
foreach item [lsort -integer -index 0 $keyed] {
    set unit [lindex $item 1]
    lappend strip $unit
    incr count [llength $unit]
    if {$chain < $chains - 1 && $count >= round(($chain + 1) * $total / double($chains))} {
        lappend strips $strip
        set strip {}
        incr chain
    }
}
lappend strips $strip

# stitch
set tie_high [$db findMaster sg13g2_tiehi]
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }

    # the port buffers were placed before the chains existed, so each scan input gets its own here
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 20 * $dbu}]
    $buffer setPlacementStatus PLACED
    set order [snake [lindex $strips $chain]]
    if {$chain == $chains - 1 && [llength $apb_flops]} {
        set order [concat $order [snake [chain_units $apb_flops]]]
    }
    set length 0
    set last_core ""
    foreach unit $order {
        foreach inst $unit {
            if {$last_core ne "" && [info exists on_pclk([$inst getName])]} {
                # a lockup latch, open while clk is low, joins the clk and pclk parts of the chain,
                # because the two trees differ in latency by far more than the hold margin
                set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_LATCH)] scan_lockup_latch]
                set tie [odb::dbInst_create $block $tie_high scan_lockup_tie]
                set high [odb::dbNet_create $block scan_lockup_high]
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [[$last_core findITerm CLK] getNet]
                lassign [$last_core getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set previous [output_net $latch Q]
                set last_core ""
            }
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst Q]
            if {![info exists on_pclk([$inst getName])]} {
                set last_core $inst
            }
            incr length
        }
    }

    # the scan output is tied low in the RTL: follow its buffers back to the tie cell, and feed the first
    # buffer from the chain instead. Where placement has removed the buffers, a new one drives the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set fed ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set fed $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
        utl::error FLW 912 "scan_out\[$chain\] is not a buffered constant 0"
    }
    if {$fed eq ""} {
        set fed [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        $port disconnect
        $port connect $port_net
        [$fed findITerm X] connect $port_net
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $fed setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 20 * $dbu}]
        $fed setPlacementStatus PLACED
    } else {
        [$fed findITerm A] disconnect
    }
    [$fed findITerm A] connect $previous
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    utl::info FLW 911 "scan chain $chain: $length flops"
}

# supplies of the new cells
global_connect
