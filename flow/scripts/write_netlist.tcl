read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
if {[info exists ::env(DEF_OUT)]} {
    write_def $::env(DEF_OUT)
}
