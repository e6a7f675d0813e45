# change 1 of the wear revision in the metal and via layers alone: spare cells of the final database are
# connected as eco/wear_eco1_plan.py lists, and the nets whose pins changed are routed again
set_thread_count $::env(NUM_CORES)
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(FLOW_SCRIPTS)/routing_layers.tcl
global_route -start_incremental

# edits
set ::touched {}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 950 "net $name already exists"
    }
    odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 951 "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$::block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 952 "no pin $inst_name/$pin or net $net_name"
    }

    # the spares and their tie nets are dont_touch: lifted for the edit and set again
    set held {}
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
    foreach object $held {
        $object setDoNotTouch 1
    }
}

source $::env(EDITS)

# a net whose pins changed is routed again from scratch
set ::touched [lsort -unique $::touched]
foreach name $::touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 953 "[llength $::touched] nets routed again: [join $::touched { }]"
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/eco1_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/eco1_antenna.rpt

# a metal-only change: every cell keeps its master, place and orientation, and none is added or removed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] ||
        $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [array size before]} {
    utl::error FLW 954 "$changed cells changed and [expr {[llength [$block getInsts]] - [array size before]}] were added"
}
write_db $::env(OUT)
