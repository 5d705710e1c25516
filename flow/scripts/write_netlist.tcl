read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog $::env(NETLIST_OUT)
