source [file join $::env(FLOW_SCRIPTS) plan.tcl]

# Rows stop at the SRAMs' hard keep-out, so that no rail runs under the edge
# of an SRAM's grid without a via up.
cut_rows -halo_width_x $plan(sram_halo) -halo_width_y $plan(sram_halo)
