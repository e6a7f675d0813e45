# the floorplan of a later revision, read from the base's frame (FLOORPLAN_DEF): outline, rows, pins and
# macros are the base's. This hook swaps in the scan flops and restores the frame's blockages.
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops, before the grid, under the flops' own names
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 911 "replaced $swapped flops by scan flops"

# every macro and pin must come placed from the frame
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            utl::error FLW 912 "macro [$inst getName] is not placed by the frame"
        }
        $inst setPlacementStatus FIRM
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 913 "pin [$bterm getName] is not placed by the frame"
    }
}

# halos and the keep-out, as the frame's BLOCKAGES section gives them
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(FLOORPLAN_DEF)]
set inside 0
set restored 0
while {[gets $stream line] >= 0} {
    if {[string match "BLOCKAGES *" $line]} {
        set inside 1
        continue
    }
    if {!$inside} continue
    if {[string match "END BLOCKAGES*" $line]} break
    if {[regexp {LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
    } elseif {[string match "*PLACEMENT + SOFT + COMPONENT*" $line]} {
        # the macros' own halos, written out as soft blockages; the hard ones below carry the halo
        continue
    } elseif {[regexp {PLACEMENT \+ COMPONENT (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> inst x0 y0 x1 y1]} {
        create_blockage -region [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] -inst $inst
    } elseif {[regexp {PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        create_blockage -region [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    } else {
        utl::error FLW 914 "frame blockage not understood: $line"
    }
    incr restored
}
close $stream
if {$restored == 0} {
    utl::error FLW 915 "the frame holds no blockages"
}
utl::info FLW 916 "restored $restored blockages from the frame"
