# The ECO's repair calls (eco/eco.tcl, ECO_REPAIR_TCL) with laypnr's own
# options of repair_timing, which OpenROAD's lacks:
#   -skip_cell_moves   no placed cell moves, so only new and resized cells
#                      are legalized and only their nets routed again;
#   -skip_remap        no cone of logic is rebuilt: the netlist stays a sized
#                      and buffered copy of the frozen one;
#   -few_cells         (later rounds) setup repair changes a few cells at a
#                      time, each timed, for the few ends that new wires moved;
#   -hold_missed_only  hold repair pads only the ends that miss the margin.
proc eco_repair_setup {margin later} {
  repair_timing -setup -setup_margin $margin -skip_remap -skip_cell_moves -skip_last_gasp \
    {*}[expr {$later ? "-few_cells" : ""}]
}
proc eco_recover_power {margin} {
  repair_timing -recover_power 100 -setup_margin $margin -skip_remap -skip_cell_moves
}
proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves -hold_missed_only
}
