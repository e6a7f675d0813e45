set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_mid [expr {($core_y0 + $core_y1) / 2.0}]

# flops become scan flops ahead of the power grid, because scan_replace crashes on this kit once the grid
# exists. Each flop is rebuilt in the database under its own name, so registers still match the RTL.
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr replaced
}
utl::info FLW 901 "replaced $replaced flops by scan flops"

# macros by master and name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 902 "[llength $found] macros match $pattern, expected one"
    }
    return [lindex $found 0]
}

set hist0 [find_macro *hist0*u_macro]
set hist1 [find_macro *hist1*u_macro]
set cal0 [find_macro *cal0*u_macro]
set cal1 [find_macro *cal1*u_macro]
set outq [find_macro *outq*u_macro]
set thr0 [find_macro *thr0*u_macro]
set thr1 [find_macro *thr1*u_macro]

set cal_w [expr {[[$cal0 getMaster] getWidth] / double($dbu)}]
set cal_h [expr {[[$cal0 getMaster] getHeight] / double($dbu)}]
set hist_h [expr {[[$hist0 getMaster] getHeight] / double($dbu)}]
set thr_h [expr {[[$thr0 getMaster] getHeight] / double($dbu)}]

# every macro keeps its pins on its bottom edge in R0, so MX turns them to face north. Corners snap inwards
# to the 0.48 x 0.42 um track grid.
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set keepout_x0 [expr {$die_x1 - $::env(KEEPOUT_SIZE)}]
set keepout_y0 [expr {$die_y1 - $::env(KEEPOUT_SIZE)}]
set north [snap [expr {$core_y1 - $cal_h}] 0.42]
set west [snap $core_x0 0.48]
set south [snap $core_y0 0.42]
set cal_x [snap [expr {$keepout_x0 - $halo - $cal_w}] 0.48]
set channel 190.0

place_macro -macro_name [$hist0 getName] -orientation R0 -location [list $west $north] -exact
place_macro -macro_name [$cal0 getName] -orientation R0 -location [list $cal_x $north] -exact
place_macro -macro_name [$thr0 getName] -orientation MX -exact \
    -location [list $west [snap [expr {$core_mid + $halo / 2.0}] 0.42]]
place_macro -macro_name [$thr1 getName] -orientation R0 -exact \
    -location [list $west [snap [expr {$core_mid - $halo / 2.0 - $thr_h}] 0.42]]
place_macro -macro_name [$cal1 getName] -orientation MX -exact \
    -location [list $cal_x [snap [expr {$core_y0 + $cal_h + $channel}] 0.42]]
place_macro -macro_name [$hist1 getName] -orientation MX -location [list $west $south] -exact
place_macro -macro_name [$outq getName] -orientation MX -location [list [snap [expr {$core_x1 - $cal_w}] 0.48] $south] -exact

# halos, clipped at the core edge
foreach inst [list $hist0 $hist1 $cal0 $cal1 $outq $thr0 $thr1] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $halo)}]
    set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $halo)}]
    set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $halo)}]
    set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# keep-out for the process and temperature monitor: no cells, and no wires on any layer.
create_blockage -region [list $keepout_x0 $keepout_y0 $die_x1 $die_y1]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] [$die xMax] [$die yMax]
}

# pins, in the order of the pin order file
proc macro_span {inst axis} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set halo $::env(MACRO_HALO)
    if {$axis eq "x"} {
        return [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
    }
    return [list [expr {[$box yMin] / double($dbu) - $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

set groups {}
set stream [open $::env(PIN_ORDER)]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[(\w+) (\w+) (\w+)\]$} $line -> side first second]} {
        lappend groups [list $side $first $second]
        set members([llength $groups]) {}
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus from to]} {
        set step [expr {$from <= $to ? 1 : -1}]
        for {set bit $from} {$bit != $to + $step} {incr bit $step} {
            lappend members([llength $groups]) "$bus\[$bit\]"
        }
    } elseif {[regexp {^\w+$} $line]} {
        lappend members([llength $groups]) $line
    } else {
        utl::error FLW 903 "pin order line not understood: $line"
    }
}
close $stream

set placed 0
foreach group $groups {
    incr index
    lassign $group side first second
    set axis [expr {$side in {south north} ? "x" : "y"}]
    set from [lindex [macro_span [find_macro *${first}*u_macro] $axis] 1]
    set to [lindex [macro_span [find_macro *${second}*u_macro] $axis] 0]
    set pins $members($index)
    set pitch [expr {($to - $from) / ([llength $pins] + 1)}]
    if {$pitch < 1.0} {
        utl::error FLW 904 "[llength $pins] pins do not fit between $first and $second"
    }
    set layer [expr {$axis eq "x" ? "Metal2" : "Metal3"}]
    set position $from
    foreach pin $pins {
        set position [expr {$position + $pitch}]
        switch $side {
            south { set location [list $position 0] }
            north { set location [list $position $die_y1] }
            west { set location [list 0 $position] }
            east { set location [list $die_x1 $position] }
        }
        if {[$block findBTerm $pin] eq "NULL"} {
            utl::error FLW 905 "pin order names $pin, which is no port"
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr placed
    }
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    utl::error FLW 906 "pin order places $placed of $ports ports"
}
