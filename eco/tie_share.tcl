# tie cells shared by up to eight neighbouring pins. The floorplan gives every constant pin a tie cell
# of its own (957 in the grade); after global placement the pins of each kind are cut into parts of
# eight along the longer side of their box, and one tie cell at each part's centre drives the part.
# Ties of the spare groups and ties that drive a port stay as they are. The shared nets and their ties
# are dont_touch, because repair would otherwise plan the ties anew, one to a load.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc tie_parts {items} {
    if {[llength $items] <= 8} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {8 * (([llength $sorted] + 7) / 16)}]
    return [concat [tie_parts [lrange $sorted 0 [expr {$half - 1}]]] [tie_parts [lrange $sorted $half end]]]
}

foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $ties] == 0} continue

    # the first tie of the list drives each part; the others go with their nets
    set kept 0
    set shared {}
    foreach part [tie_parts $loads] {
        set tie [lindex $ties $kept]
        incr kept
        set net [[$tie findITerm $pin] getNet]
        set xs [lmap item $part {lindex $item 1}]
        set ys [lmap item $part {lindex $item 2}]
        $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $tie setPlacementStatus PLACED
        foreach item $part {
            set iterm [lindex $item 0]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lappend shared $net $tie
    }
    foreach tie [lrange $ties $kept end] {
        set net [[$tie findITerm $pin] getNet]
        odb::dbInst_destroy $tie
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    foreach {net tie} $shared {
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
    }
    utl::info FLW 940 [format "tie cells %s: %d pins, %d cells before, %d after" $master [llength $loads] [llength $ties] $kept]
}
