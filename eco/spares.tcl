# spare cells of the wear revision, for metal-only changes (specification, section Spare cells).
# Sourced after global placement and scan stitching (eco/post_global_place.tcl), so that neither the
# placer nor the scan chains see them. Each group sits on two rows at a point of one of the grids, with
# all inputs on the group's tie-low cell and the outputs open. A grid names its group's kind, whose cells
# SPARE_GROUP_<kind> gives. Groups are
# placed FIRM on legal sites before legalization; gates, tie cells and tie nets are kept from removal
# and repair by dont_touch. Flops are not dont_touch, because the clock tree builder stops on a
# dont_touch flop; their clock pin is on the tie net, so no clock reaches them, and scripts/
# check_spares.py holds every spare's master, place and connections after routing.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_um {v} { return [expr {round($v * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# settings from eco/wear_config.mk
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin $::env(SPARE_TIE_PIN)
set clearance [spare_um $::env(SPARE_CLEARANCE)]
set channel [spare_um $::env(SPARE_CHANNEL)]
set grids $::env(SPARE_GRIDS)
set centre $::env(SPARE_CENTRE)
if {$tie_master eq "NULL"} {
    utl::error FLW 930 "tie cell $::env(SPARE_TIE) is not in the library"
}

# obstacles: every macro with its halo, every placement blockage, and the keep-out (the frame's
# obstructions on Metal1)
set halo [spare_um $::env(MACRO_HALO)]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc spare_overlaps {box obstacles} {
    lassign $box x0 y0 x1 y1
    foreach o $obstacles {
        lassign $o a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# a box in a channel: obstacles or the core's edge within the channel width on both sides, across
# or along
proc spare_in_channel {box obstacles core channel} {
    lassign $box x0 y0 x1 y1
    set edges [list [list [expr {[$core xMin] - 1}] [expr {[$core yMin] - 1}] [$core xMin] [expr {[$core yMax] + 1}]] \
                    [list [$core xMax] [expr {[$core yMin] - 1}] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}]] \
                    [list [expr {[$core xMin] - 1}] [expr {[$core yMin] - 1}] [expr {[$core xMax] + 1}] [$core yMin]] \
                    [list [expr {[$core xMin] - 1}] [$core yMax] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}]]]
    set all [concat $obstacles $edges]
    set below [spare_overlaps [list $x0 [expr {$y0 - $channel}] $x1 $y0] $all]
    set above [spare_overlaps [list $x0 $y1 $x1 [expr {$y1 + $channel}]] $all]
    set left [spare_overlaps [list [expr {$x0 - $channel}] $y0 $x0 $y1] $all]
    set right [spare_overlaps [list $x1 $y0 [expr {$x1 + $channel}] $y1] $all]
    return [expr {($below && $above) || ($left && $right)}]
}

# the two rows of a group of each kind: cells split so that both rows are about as long, and on each
# row the SPARE_CENTRE cells in the middle, so that the slowest kinds stand nearest the group's centre
proc spare_layout {kind centre tie} {
    set db [ord::get_db]
    set cells {}
    foreach {master count} $::env(SPARE_GROUP_$kind) {
        if {[$db findMaster $master] eq "NULL"} {
            utl::error FLW 931 "spare cell $master is not in the library"
        }
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list $master $k [[$db findMaster $master] getWidth]]
        }
    }
    lappend cells [list $tie 0 [[$db findMaster $tie] getWidth]]
    set rows {{} {}}
    set widths {0 0}
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        set r [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset rows $r [concat [lindex $rows $r] [list $cell]]
        lset widths $r [expr {[lindex $widths $r] + [lindex $cell 2]}]
    }
    set ordered {}
    foreach row $rows {
        set middle {}
        set sides {}
        foreach cell $row {
            if {[lindex $cell 0] in $centre} {
                lappend middle $cell
            } else {
                lappend sides $cell
            }
        }
        set half [expr {[llength $sides] / 2}]
        lappend ordered [concat [lrange $sides 0 [expr {$half - 1}]] $middle [lrange $sides $half end]]
    }
    return [list $ordered [tcl::mathfunc::max {*}$widths]]
}

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 3] getSite] getHeight]
set site [[[lindex $rows 0 3] getSite] getWidth]

# the row at a level that holds x0 to x1, or none
proc spare_row {rows level x0 x1} {
    foreach row $rows {
        lassign $row y rx0 rx1
        if {$y == $level && $rx0 <= $x0 && $x1 <= $rx1} {
            return $row
        }
    }
    return ""
}

# the wear path's regions: the middle 90% in x and in y of each unit's registers after global
# placement
proc spare_region {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 10} {
        utl::error FLW 932 "the pattern $pattern finds [llength $xs] registers"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set lo [expr {int(0.05 * ([llength $xs] - 1))}]
    set hi [expr {int(0.95 * ([llength $xs] - 1))}]
    return [list [lindex $xs $lo] [lindex $ys $lo] [lindex $xs $hi] [lindex $ys $hi] [llength $xs]]
}

# offsets from a lattice point, nearest first (Manhattan), on a grid of 16 sites by two rows, up to reach
proc spare_offsets {reach site row_height} {
    set sx [expr {16 * $site}]
    set sy [expr {2 * $row_height}]
    set offsets {}
    for {set i [expr {-($reach / $sx)}]} {$i <= $reach / $sx} {incr i} {
        for {set j [expr {-($reach / $sy)}]} {$j <= $reach / $sy} {incr j} {
            set dx [expr {$i * $sx}]
            set dy [expr {$j * $sy}]
            if {abs($dx) + abs($dy) <= $reach} {
                lappend offsets [list $dx $dy [expr {abs($dx) + abs($dy)}]]
            }
        }
    }
    return [lsort -integer -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $offsets]]]
}

# candidate points, grid by grid in the order given: each grid names its pitch and the regions that
# it covers (the whole core for 'core'), and its lattice is centred on each region. A point of the
# lattice joins if its group's box, grown by the clearance, stays inside the core and clear of
# every obstacle, it stands in no channel (obstacles or the core's edge within SPARE_CHANNEL on both
# sides, across or along), its two rows hold the group there, and it is at least half its grid's pitch from
# every group taken before; where the lattice point fails, the nearest place within a sixth of the
# pitch that passes takes it, and where none does, the point stays empty.
set taken {}
set group_index 0
set report {}
# SPARE_COUNTS may cap a grid's groups: its pitch then grows in steps of 2% until the lattice holds no
# more than that count, so that a revision whose regions spread wider keeps the plan's number of groups
set counts [expr {[info exists ::env(SPARE_COUNTS)] ? $::env(SPARE_COUNTS) : {}}]
foreach {grid pitch_um kind patterns} $grids {
    lassign [spare_layout $kind $centre $::env(SPARE_TIE)] row_cells group_width
    set layout($grid) $row_cells
    set regions {}
    if {$patterns eq "core"} {
        lappend regions [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    } else {
        foreach pattern $patterns {
            set region [spare_region $pattern]
            lappend regions [lrange $region 0 3]
            lappend report "region $grid [format {%.0f %.0f %.0f %.0f} {*}[lmap v [lrange $region 0 3] {expr {$v / double($dbu)}}]] from [lindex $region 4] registers"
        }
    }
    set before $taken
    set pitch [spare_um $pitch_um]
    while 1 {
        set taken $before
        set in_grid 0
        foreach region $regions {
            lassign $region rx0 ry0 rx1 ry1
            # the grid's lattice, centred on the region
            set first_x [expr {$rx0 + (($rx1 - $rx0) - (($rx1 - $rx0) / $pitch) * $pitch) / 2}]
            set first_y [expr {$ry0 + (($ry1 - $ry0) - (($ry1 - $ry0) / $pitch) * $pitch) / 2}]
            for {set ly $first_y} {$ly <= $ry1} {incr ly $pitch} {
                for {set lx $first_x} {$lx <= $rx1} {incr lx $pitch} {
                    # the lattice point, or else the nearest clear place within a sixth of the pitch
                    set placed 0
                    foreach offset [spare_offsets [expr {$pitch / 6}] $site $row_height] {
                        lassign $offset dx dy
                        set x [expr {$lx + $dx}]
                        set y [expr {$ly + $dy}]
                        set near 0
                        foreach point $taken {
                            lassign $point px py
                            if {abs($px - $x) + abs($py - $y) < $pitch / 2} {
                                set near 1
                                break
                            }
                        }
                        if {$near} continue
                        # the lower of the two rows: the level whose lower edge is nearest y - one row height
                        set level [expr {[lindex $rows 0 0] + round(($y - $row_height - [lindex $rows 0 0]) / double($row_height)) * $row_height}]
                        set x0 [expr {[$core xMin] + (($x - $group_width / 2 - [$core xMin]) / $site) * $site}]
                        set x1 [expr {$x0 + $group_width}]
                        set y0 $level
                        set y1 [expr {$level + 2 * $row_height}]
                        set grown [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
                        if {[lindex $grown 0] < [$core xMin] || [lindex $grown 1] < [$core yMin] ||
                            [lindex $grown 2] > [$core xMax] || [lindex $grown 3] > [$core yMax]} continue
                        if {[spare_overlaps $grown $obstacles]} continue
                        if {[spare_in_channel [list $x0 $y0 $x1 $y1] $obstacles $core $channel]} continue
                        set lower [spare_row $rows $level $x0 $x1]
                        set upper [spare_row $rows [expr {$level + $row_height}] $x0 $x1]
                        if {$lower eq "" || $upper eq ""} continue
                        set placed 1
                        break
                    }
                    if {!$placed} continue
                    lappend taken [list $x $y $grid $x0 $y0 $lower $upper]
                    incr in_grid
                }
            }
        }
        if {![dict exists $counts $grid] || $in_grid <= [dict get $counts $grid]} break
        set pitch [expr {round($pitch * 1.02)}]
    }
    lappend report [format "grid %s pitch %.1f um: %d groups" $grid [expr {$pitch / double($dbu)}] $in_grid]
}

# the cells of each group, named spare_gNNN_CELL_K, and the group's tie cell and net
set created 0
set area 0
foreach point $taken {
    lassign $point x y grid x0 y0 lower upper
    set prefix [format spare_g%03d $group_index]
    set net [odb::dbNet_create $block ${prefix}_tie]
    $net setSigType SIGNAL
    foreach r {0 1} row [list $lower $upper] {
        set at $x0
        set orient [[lindex $row 3] getOrient]
        foreach kind [lindex $layout($grid) $r] {
            lassign $kind master k width
            set short [string map {sg13g2_ {}} $master]
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${short}_$k]
            $inst setOrient $orient
            $inst setLocation $at [lindex $row 0]
            $inst setPlacementStatus FIRM
            if {$master eq $::env(SPARE_TIE)} {
                [$inst findITerm $tie_pin] connect $net
                $inst setDoNotTouch 1
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
                if {![string match sg13g2_*df* $master]} {
                    $inst setDoNotTouch 1
                }
            }
            set at [expr {$at + $width}]
            incr created
            set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / ($dbu * $dbu)}]
        }
    }
    $net setDoNotTouch 1
    incr group_index
}
global_connect
foreach line $report {
    utl::info FLW 933 $line
}
utl::info FLW 934 [format "spares: %d groups, %d cells, %.0f um2" $group_index $created $area]
if {$group_index == 0} {
    utl::error FLW 935 "no spare group was placed"
}
