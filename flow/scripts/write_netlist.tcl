read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog $::env(NETLIST_OUT)
if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
}
