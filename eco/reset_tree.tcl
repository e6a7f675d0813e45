# reset distribution of the 140 MHz grade: a buffer tree under the core reset and under each unit's
# reset copy, built from the placed loads before repair. Each level cuts the loads along the longer side
# of their box into parts of eight, and puts a buffer at each part's centre. Liberty's fanout limit of 8
# binds before capacitance or transition does, so the parts stay at eight and each level has the least
# number of buffers. Each buffer is the smallest whose estimated output transition stays within
# RESET_TREE_SLEW.
# The tree's nets are then dont_touch, so that repair does not string buffers along them.
set block [ord::get_db_block]
set ::tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ::slew_limit $::env(RESET_TREE_SLEW)

# load of a part: its pins, and 1.5 times its box in wire at the flow's 0.173 fF/um
proc part_load {part} {
    set load 0.0
    foreach item $part {
        set load [expr {$load + [get_property [lindex [get_lib_pins */[lindex $item 3]] 0] capacitance]}]
    }
    set xs [lmap item $part {lindex $item 1}]
    set ys [lmap item $part {lindex $item 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$load + 1.5 * $span * 0.173e-3}]
}

# the smallest cell whose transition, 2.2 times its drive resistance times the load, stays in the limit
proc tree_cell {load} {
    foreach cell $::tree_cells {
        set resistance [get_property [lindex [get_lib_pins */$cell/X] 0] drive_resistance]
        if {2.2 * $resistance * $load <= $::slew_limit} {
            return $cell
        }
    }
    return [lindex $::tree_cells end]
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc halves {items} {
    if {[llength $items] <= 8} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set parts [expr {([llength $sorted] + 7) / 8}]
    set half [expr {8 * ($parts / 2)}]
    return [concat [halves [lrange $sorted 0 [expr {$half - 1}]]] [halves [lrange $sorted $half end]]]
}

proc loads_of {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend items [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[centre $iterm] \
                           [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    }
    return $items
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# the buffers that placement's repair has already put under a net
proc buffers_under {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
        if {[llength [[output_of [$iterm getInst]] getBTerms]]} continue
        lappend found [$iterm getInst]
        set found [concat $found [buffers_under [output_of [$iterm getInst]]]]
    }
    return $found
}

# roots: the core reset, which clears the copies, found back through buffers, and the bypass
# multiplexer's output behind every copy, found forward through buffers
set roots {}
foreach inst [$block getInsts] {
    if {![string match *_reset_copy* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} continue
    set net [[$inst findITerm RESET_B] getNet]
    while {[set driver [driver_of $net]] ne "" && [is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    lappend roots [$net getName]
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend nets [output_of $load]
            } elseif {[string match sg13g2_mux2* [[$load getMaster] getName]]} {
                lappend roots [[output_of $load] getName]
            }
        }
    }
}
set roots [lsort -unique $roots]
if {[llength $roots] < 2} {
    error "reset tree: no reset copies found"
}

# every root's loads back on the root, without the buffers that repair put there
foreach name $roots {
    set buffers [buffers_under [$block findNet $name]]
    if {[llength $buffers]} {
        remove_buffers [get_cells [lmap inst $buffers {$inst getName}]]
    }
}

set index 0
set tree_nets {}
foreach name $roots {
    set net [$block findNet $name]
    set level 0
    set loads [loads_of $net]
    set first [llength $loads]
    while {[llength $loads] > 8} {
        foreach part [halves $loads] {
            incr index
            set cell [tree_cell [part_load $part]]
            incr sizes($cell)
            set xs [lmap item $part {lindex $item 1}]
            set ys [lmap item $part {lindex $item 2}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $part {lindex $item 0}]] \
                            -location [list $x $y] -buffer_name reset_tree_$index -net_name reset_tree_$index]
            lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
        }
        incr level
        set loads [loads_of $net]
    }
    lappend tree_nets $name
    puts [format "reset tree %-12s %5d loads, %d levels" $name $first $level]
}
set_dont_touch [get_nets $tree_nets]
puts "reset tree: [llength $roots] roots, $index buffers ([join [lmap {cell count} [array get sizes] {string cat $count " " $cell}] {, }]), [llength $tree_nets] nets held"
