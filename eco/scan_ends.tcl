# in the 140 MHz grade no scan chain starts or ends on a register that captures a 512-word macro's
# read data. Those registers are clocked about 0.75 ns late, and a chain end is a port register, which
# sign-off holds within 0.5 ns of the mean clock arrival. The nearest other flop of the chain takes the
# end's place, and the chain keeps its length.
set block [ord::get_db_block]

set capture {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *_512x* [[$inst getMaster] getName]]} continue
    foreach end [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -flat] {
        set capture_of([get_full_name [get_cells -of_objects $end]]) 1
    }
}

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([string match scan_lockup_latch [[$iterm getInst] getName]] && $pin eq "D")} {
            return $iterm
        }
    }
    return ""
}

proc movable {inst} {
    upvar capture_of capture_of
    set name [string map {\\ {}} [$inst getName]]
    return [expr {![info exists capture_of($name)] && ![string match *stage* $name]
                  && [string match sg13g2_sdf* [[$inst getMaster] getName]]}]
}

# the load that follows a chain member: the next scan input, the lockup latch, or at the chain's end
# the buffer that the scan output port is fed from
proc chain_next {inst chain} {
    set net [[$inst findITerm Q] getNet]
    set load [scan_load $net]
    if {$load ne ""} {
        return $load
    }
    set block [ord::get_db_block]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no buffer from the chain"
        }
        set input [$driver findITerm A]
        if {[$input getNet] eq $net} {
            return $input
        }
        set port_net [$input getNet]
    }
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# swaps the chain places of flops a and b
proc swap_places {a b chain} {
    set a_in [$a findITerm SCD]
    set b_in [$b findITerm SCD]
    set a_feed [$a_in getNet]
    set b_feed [$b_in getNet]
    set a_out [[$a findITerm Q] getNet]
    set b_out [[$b findITerm Q] getNet]
    set a_next [chain_next $a $chain]
    set b_next [chain_next $b $chain]
    if {$a_next eq $b_in} {
        reconnect $b_in $a_feed
        reconnect $a_in $b_out
        reconnect $b_next $a_out
    } elseif {$b_next eq $a_in} {
        reconnect $a_in $b_feed
        reconnect $b_in $a_out
        reconnect $a_next $b_out
    } else {
        reconnect $a_in $b_feed
        reconnect $b_in $a_feed
        reconnect $a_next $b_out
        reconnect $b_next $a_out
    }
}

set moved 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [$block findNet scan_in_buffered_$chain]
    set order {}
    while {[set load [scan_load $net]] ne ""} {
        set inst [$load getInst]
        lappend order $inst
        set net [[$inst findITerm Q] getNet]
    }
    foreach {position step} {0 1 end -1} {
        set end [lindex $order $position]
        if {![info exists capture_of([string map {\\ {}} [$end getName]])]} continue
        set index [expr {$position eq "end" ? [llength $order] - 1 : 0}]
        for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $order]} {incr other $step} {
            if {[movable [lindex $order $other]]} break
        }
        set swap [lindex $order $other]
        puts "scan chain $chain: [$swap getName] takes the place of [$end getName]"
        swap_places $end $swap $chain
        lset order $index $swap
        lset order $other $end
        incr moved
    }
}
puts "scan chain ends: $moved capture registers moved off a chain end"
