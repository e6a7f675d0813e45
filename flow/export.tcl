read_db $::env(ODB)
write_def $::env(DEF)
if {[info exists ::env(VERILOG)]} {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(VERILOG)
}
