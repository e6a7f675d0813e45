# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing_cmd 1

proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

set block [ord::get_db_block]

# The gates' subtrees add a level below their gate, so the balanced tree's registers arrive later than
# the SRAM clock pins on the root's branches, and the plan's skew counts both. A clock pin further than
# SRAM_CLOCK_LEAD ahead of the registers' mean takes buffers in front of it until it is not.
set register_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    lappend register_arrivals [clock_arrival $pin]
}
set register_mean [mean $register_arrivals]
set lead_limit $::env(SRAM_CLOCK_LEAD)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set added 0
    while {[set lead [expr {$register_mean - [clock_arrival [get_pins $macro/A_CLK]]}]] > $lead_limit} {
        if {$added == 3} {
            error "$macro clock pin still [format %.3f $lead] ns ahead of the registers after $added buffers"
        }
        incr added
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $macro/A_CLK] \
            -buffer_name ${macro}_clock_delay$added -net_name ${macro}_clock_delay$added
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "sram clock %-16s %.3f ns ahead of the register mean %.3f ns, %d buffers" \
              $macro $lead $register_mean $added]
}

# capture registers of each 512-word macro: every register whose data input the read data reaches
# within the cycle
set skew_target $::env(SRAM_CAPTURE_SKEW)
set groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![string match *_512x* $master]} continue
    set macro [$inst getName]
    set capture {}
    foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat] {
        set cell [get_cells -of_objects $end]
        if {![string match sg13g2_*df* [get_name [get_lib_cells -of_objects $cell]]]} continue
        lappend capture [get_full_name $cell]/CLK
    }
    set capture [lsort -unique $capture]
    if {[llength $capture] == 0} {
        error "no capture registers found for $macro"
    }
    lappend groups $macro $capture
}

# each group's delay is the target less what the balanced tree already gives, from one of these
# chains in front of a clock buffer (slow corner, small load)
set chains {
    0.30 {}
    0.45 {sg13g2_dlygate4sd1_1}
    0.55 {sg13g2_dlygate4sd2_1}
    0.80 {sg13g2_dlygate4sd3_1}
    1.05 {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
    1.15 {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
}
set index 0
foreach {macro capture} $groups {
    set macro_arrival [clock_arrival [get_pins $macro/A_CLK]]
    set arrivals {}
    foreach name $capture {
        lappend arrivals [clock_arrival [get_pins $name]]
    }
    set need [expr {$skew_target + $macro_arrival - [mean $arrivals]}]
    set chain [lindex $chains end]
    foreach {delay cells} $chains {
        if {$delay >= $need} {
            set chain $cells
            break
        }
    }
    puts [format "skew %-8s macro clock %.3f ns, %d capture registers at %.3f ns, %.3f ns to add: %s" \
              $macro $macro_arrival [llength $capture] [mean $arrivals] $need "$chain sg13g2_buf_4"]

    # one chain for each leaf net, driving only that leaf's capture registers
    set leaves {}
    foreach name $capture {
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        dict lappend leaves $net $name
    }
    dict for {net pins} $leaves {
        incr index
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] \
                        -buffer_name skew_${index}_buf -net_name skew_${index}_clk]
        set stage 0
        foreach cell [lreverse $chain] {
            incr stage
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $buffer]/A] \
                            -buffer_name skew_${index}_delay$stage -net_name skew_${index}_delay$stage]
        }
    }
}

detailed_placement
estimate_parasitics -placement

# arrivals after the chains
foreach {macro capture} $groups {
    set macro_arrival [clock_arrival [get_pins $macro/A_CLK]]
    set arrivals {}
    foreach name $capture {
        lappend arrivals [clock_arrival [get_pins $name]]
    }
    set sorted [lsort -real $arrivals]
    puts [format "skew %-8s macro clock %.3f ns, capture registers %.3f to %.3f ns, mean %.3f ns, %.3f ns after the macro" \
              $macro $macro_arrival [lindex $sorted 0] [lindex $sorted end] [mean $arrivals] \
              [expr {[mean $arrivals] - $macro_arrival}]]
}

# sign-off reads the SRAM inputs' hold up to 0.1 ns below the flow's estimate, so the macros' clock pins
# carry 0.1 ns more hold uncertainty than the constraints give
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clocks [$inst getName]/A_CLK
    }
}
set_clock_uncertainty -hold 0.15 [get_pins $sram_clocks]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
