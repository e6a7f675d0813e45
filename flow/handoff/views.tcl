# hand-off views of a finished layout, and the list of its spare cells. A timing model is written in a session that has loaded one corner
# alone, because with several corners loaded the fast model takes the slow clock-to-output.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

switch $::env(VIEW) {
    lef {
        # pins, and every layer in use blocked over the die. flow/handoff/abstract_lef.py then gives the
        # obstructions that the top level needs (views.mk): none on TopMetal2 nor in the keep-out, TopMetal1
        # only over the block's shapes besides its pins, and the footprint without the keep-out as OVERLAP.
        write_abstract_lef -bloat_occupied_layers $::env(OUT)
    }
    lib {
        # the SDC has no driving cells, so that no input arc carries a driver's delay
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF)
        write_timing_model -library_name pantin_cgp_$::env(CORNER) -cell_name pantin_cgp $::env(OUT)
    }
    spares {
        # the spare cells, found by their connections: a cell whose every input is driven by a tie cell
        # and whose outputs drive nothing, and each tie cell that drives only such cells or nothing. Every one must
        # carry a spare's name (spare_gNNN_...) and every cell with such a name must be found.
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        proc tie_driven {net} {
            if {$net eq "NULL"} { return 0 }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
                }
            }
            return 0
        }
        set found {}
        foreach inst [$block getInsts] {
            set inputs 0
            set spare 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    incr inputs
                    if {![tie_driven [$iterm getNet]]} { set spare 0 }
                } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set spare 0 }
                }
            }
            if {$inputs > 0 && $spare} {
                set is_spare([$inst getName]) 1
                lappend found $inst
            }
        }
        foreach inst [$block getInsts] {
            if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
            set loads 0
            set spare 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {$load eq $iterm} continue
                    incr loads
                    if {![info exists is_spare([[$load getInst] getName])]} { set spare 0 }
                }
            }
            if {$spare} {
                lappend found $inst
            }
        }
        set names {}
        foreach inst $found {
            if {![regexp {^spare_g\d+_} [$inst getName]]} {
                utl::error FLW 921 "[$inst getName] is connected as a spare but not named as one"
            }
            lappend names [$inst getName]
        }
        # the spares that a metal-only change used, from its plan
        set used {}
        if {[info exists ::env(USED)] && $::env(USED) ne ""} {
            set stream [open $::env(USED)]
            foreach line [lrange [split [read $stream] "\n"] 1 end] {
                if {$line ne ""} {
                    lappend used [lindex [split $line ,] 0]
                }
            }
            close $stream
        }
        foreach inst [$block getInsts] {
            if {[lsearch -exact $used [$inst getName]] >= 0} continue
            if {[regexp {^spare_g\d+_} [$inst getName]] && [lsearch -exact $names [$inst getName]] < 0} {
                utl::error FLW 922 "[$inst getName] is named as a spare but not connected as one"
            }
        }
        if {[llength $found] == 0} {
            utl::error FLW 923 "no spare cell in the database"
        }
        set out [open $::env(OUT) w]
        puts $out "instance,cell,x_um,y_um,orient,status"
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] {
            lassign [$inst getLocation] x y
            puts $out [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus]]
        }
        close $out
        utl::info FLW 924 "[llength $found] spare cells written to $::env(OUT)"
    }
    default {
        utl::error FLW 920 "unknown view $::env(VIEW)"
    }
}
