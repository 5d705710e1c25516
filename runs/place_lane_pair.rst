Partition placement (lp-1)
==========================

The first placement of ``lane_pair`` on the netlist with three Farrow taps
(47,659 cells, 646,679 um2 with the SRAMs). The floorplan script sized the
core from the synthesized area, and the flow ran through global placement,
resizing and detailed placement with 8 threads, in under 30 seconds.

=======================  ===================  ===================
Figure                   Global placement     Detailed placement
=======================  ===================  ===================
die                      972.48 x 1251.18 um  same
core                     962.88 x 1243.62 um  same
utilization              54.09%               54.42%
cells                    49,334               49,857
cell area                591,396 um2          595,446 um2
worst setup slack        +0.47 ns             +0.50 ns
worst hold slack         -0.04 ns             -0.05 ns
route demand, worst      not run              99%, none over 100%
=======================  ===================  ===================

Slack is at the slow corner with ideal clocks. The worst setup paths are the
Farrow branch products (``u_farrow1.window[0][1]`` to
``u_farrow1.g_branch[2].u_branch.products[0][28]``, 34 gates, 6.6 ns) and
the exchange outputs (``u_notch1.notched`` to ``xw_out1``, 0.5 ns left
inside the 1.5 ns that the port budget gives). No path needs an RTL change
at this stage. Hold is repaired after the clock tree.

Checks
------

The CI flow checks passed on this database: every constraint of the SDC
matched, no endpoint was left unconstrained, both SRAMs are fixed inside the
core on the grid, and every supply pin is on a connected grid.

Each check was also seen to fail:

- with ``tests/cases/flow_checks_bad_constraints.sdc``: two patterns that
  match nothing and 270 unconstrained endpoints;
- on a copy of the database in which one SRAM was moved off the grid onto
  the other and unfixed, and one cell's VDD pin was disconnected: the macro
  and supply checks reported all three faults. That copy was made by hand and
  is not kept.

The floorplan check passed on the floorplan (utilization 54.02%) and on the
detailed placement, and rejected ``tests/cases/floorplan_bad_partition.def``
on every item.

At global placement the cells are not yet legal: tie cells of the SRAMs'
constant pins and some buffers stood in the hard keep-outs, and cell pins
were off their rails, so the supply check reads the grid as at the
floorplan, and the floorplan check looks for cells in keep-outs only after
detailed placement.
