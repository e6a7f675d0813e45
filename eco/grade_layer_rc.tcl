source $::env(PLATFORM_DIR)/setRC.tcl

# sign-off times the slow corner on its extraction with every capacitance scaled by 1.12 (max RC),
# so the platform's wire and layer capacitances are scaled by WIRE_CAP_SCALE. The scale is set
# for both corners: with values of its own on one corner, the router's global-route estimate falls
# back to gcell centres, which read the grade's worst setup path 0.7 ns slower than sign-off.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -\w+) -resistance (\S+) -capacitance (\S+)\s*$} \
            $line -> command resistance capacitance]} {
        {*}$command -resistance $resistance -capacitance [expr {$capacitance * $::env(WIRE_CAP_SCALE)}]
        incr scaled
    }
}
close $rc_file
if {$scaled == 0} {
    error "no wire or layer values to scale in $::env(PLATFORM_DIR)/setRC.tcl"
}
