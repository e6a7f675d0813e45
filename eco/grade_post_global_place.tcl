# after global placement in the 140 MHz grade: the base's scan stitching, the chain ends moved off the
# SRAM capture registers, shared tie cells, then the wear revision's spare cells
source [file join $::env(FLOW_SCRIPTS) scan_stitch.tcl]
source [file join [file dirname [info script]] scan_ends.tcl]
source [file join [file dirname [info script]] tie_share.tcl]
source [file join [file dirname [info script]] spares.tcl]
