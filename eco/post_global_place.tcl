# after global placement in the wear revision: the base's scan stitching, then the spare cells, which
# the chains must not see
source [file join $::env(FLOW_SCRIPTS) scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
