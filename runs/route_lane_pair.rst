Partition scan, clock tree and routing (lp-2, lp-3)
===================================================

The first runs of ``lane_pair`` to GDS, on the netlist of the first
synthesis with three Farrow taps. ``lp-2`` added scan, the clock tree,
routing and the views, and every stage kept its database. The whole run from
the floorplan to the merged GDS took under two minutes on 8 threads. Its
sign-off run found two faults of the flow, which ``lp-3`` mends (below).

Scan
----

Every flop (3,246 of ``sg13g2_dfrbpq_1`` and ``_2``) was swapped for its scan
twin right after the floorplan. The twin is 14% larger, so with the
floorplan sized from the synthesized area as before, utilization would have
come out near 58%. The floorplan script now counts each flop at its twin's
area, and the core grew from 962.88 x 1243.62 um to 995.52 x 1285.20 um at
54.01%.

After the first global placement the flops were cut into four stripes of 811
or 812 by x, and each chain runs south through the west half of its stripe
and back north through the east half, in bands of four rows. ``scan_out`` was
taken from its tie and driven from the last flop of each chain. The scan
enable reached the flops through a buffer tree from repair. Scan cost about
0.2 ns of setup at placement, as expected from the mux in front of D:

=====================  ===========  ===========
Figure                 lp-1         lp-2
=====================  ===========  ===========
core                   962.88 x     995.52 x
                       1243.62 um   1285.20 um
cells, placed          49,857       50,489
cell area, placed      595,446 um2  649,223 um2
utilization, placed    54.42%       55.14%
worst setup, placed    +0.50 ns     +0.29 ns
worst hold, placed     -0.05 ns     +0.02 ns
route demand, worst    99%          95%
=====================  ===========  ===========

The floorplan check traced all four chains and every scan enable on the
placed and on the routed database (811, 812, 811 and 812 flops). On the
database before stitching it failed every chain, with 3,246 flops on none.
The project's scan flush shifted a pattern through all four chains of the
routed netlist with no wrong bit.

Clock tree
----------

The tree builder put 761 buffers under ``core_clk``, leaves of at most eight
sinks, with the trunk repeated every 151 um (its least distance, 40 rows)::

   [INFO CTS-0102]  Path depth 20 - 23
   [INFO CTS-0901]  Latency 1601.9 - 1686.8 ps, skew 84.9 ps, largest slew at a register 84.0 ps, wire 72945 um
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 640.9 ps before its last register. Reports count that as skew; it passes -max_skew.

The two SRAM clock pins were held off the net while the tree was built and
then joined register leaves 40 and 59 um away. The constraints were read
again with the tree in place, so that the port budgets count from its mean
arrival, and setup and hold were repaired at both corners with 0.1 ns of
margin: 1,440 buffers removed, 965 inserted, 2,328 cells resized and 162
hold buffers, the worst of them on the SRAM address pins.

Routing
-------

Global routing, with 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and
Metal5 held back, ended with no edge over its real capacity::

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (532.8, 648.0) (561.6, 676.8) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

Repair at global route added 41 hold buffers and 14 antenna diodes. The
detailed router went from 392 violations to none in seven passes and left
no antenna violation.

Figures
-------

Timing is from extracted wires of the final database, functional mode, in
the flow's own session. The sign-off run on the same layout is in its own
record.

=====================  ===========  ===========  ===========  ===========
Figure                 Placement    Clock tree   Global       Final
                                    (estimated)  route
=====================  ===========  ===========  ===========  ===========
worst setup, slow      +0.29 ns     +0.31 ns     +0.34 ns     +0.31 ns
worst setup, fast      n/a          n/a          n/a          +0.88 ns
worst hold, slow       n/a          n/a          n/a          +0.24 ns
worst hold, fast       +0.02 ns     +0.10 ns     n/a          +0.06 ns
TNS                    0            0            0            0
overflow               0            n/a          0            n/a
router violations      n/a          n/a          n/a          0
cells (no fill)        50,489       n/a          n/a          50,995
cell area              649,223 um2  n/a          n/a          656,962 um2
utilization            55.14%       55.7%        n/a          55.74%
=====================  ===========  ===========  ===========  ===========

The worst setup path runs from a coefficient register to a Farrow product
(``u_config.g_branch[3].g_tap[1].coefficient_value[10]`` to
``u_farrow1.g_branch[3].u_branch.products[1][27]``). The worst fast-corner
hold end is a held quadrature sum of the demodulator.

Barred cells and the setup margin (lp-3)
----------------------------------------

The sign-off run on ``lp-2`` passed every check of the layout, but two
findings of it led to ``lp-3``:

- Its worst setup slack at the slow corner was +0.136 ns, against +0.31 ns
  in the flow's own extraction. Sign-off times that corner with the
  extraction rules' capacitance times 1.12, and the flow with the nominal
  rules, which cost the worst path 0.17 ns. The repair after the tree now
  aims at 0.3 ns instead of 0.1 ns.
- The routed netlist held 2,870 ``sg13g2_buf_1``, 4,231 ``sg13g2_inv_1`` and
  74 delay cells, all banned by the late kit update and barred in synthesis.
  The flow's floorplan step repairs timing before any later step sets the
  barred cells, and sized 2,923 inverters down to drive 1, which the later
  repairs kept. The cells are now barred in every step, the floorplan's
  repair included, and hold is repaired with buffers of drive 2 and more.

=====================  ===========  ===========
Figure                 lp-2         lp-3
=====================  ===========  ===========
cells, placed          50,489       50,001
worst setup, placed    +0.29 ns     +0.42 ns
clock tree latency     1.60-1.69    1.59-1.68
                       ns           ns
clock tree depth       20-23        17-21
hold buffers (tree,    162, 41      249, 70
global route)
worst setup, slow,     +0.31 ns     +0.38 ns
extracted
worst hold, fast,      +0.06 ns     +0.07 ns
extracted
sign-off setup, slow   +0.136 ns    +0.400 ns
banned cells, routed   7,175        0
cells (no fill)        50,995       50,770
cell area              656,962 um2  669,216 um2
utilization, routed    55.74%       56.70%
router violations      0            0
=====================  ===========  ===========

Global routing of ``lp-3`` again ended with no edge over its real capacity
(tightest gcell 97%), and the detailed router closed from 353 violations to
none. The four chains traced and flushed as in ``lp-2``.

Left open
---------

- The tree is about 20 levels deep with 1.6 ns of latency, because the only
  clock pin is on the north edge and the trunk runs down the whole core.
- Fast-corner hold ends up to 0.04 ns under the repair margin once
  extracted.

Run lp-4: the kit as installed, fixed outline
---------------------------------------------

``lp-4`` is the partition of the closure of the frozen design (commit
9847238). Two things changed against ``lp-3``: synthesis and every layout
step no longer bar the delay cells and the drive-1 buffer and inverter, which
only the late kit update bans, and the floorplan takes the outline as fixed
figures instead of deriving it from the synthesized area. The RTL of the
partition is unchanged.

=====================  ===========  ===========
Figure                 lp-3         lp-4
=====================  ===========  ===========
cells synthesized      47,303       47,461
cells (no fill)        50,770       51,112
cell area              669,216 um2  654,579 um2
utilization, routed    56.70%       55.56%
delay cells, routed    0            62
drive-1 buffers and    0            7,812
inverters, routed
clock latency (tree)   1.59-1.68    1.62-1.71
                       ns           ns
worst setup, slow,     +0.38 ns     +0.33 ns
extracted (flow)
worst hold, fast,      +0.07 ns     +0.07 ns
extracted (flow)
sign-off setup, slow   +0.400 ns    +0.307 ns
sign-off hold, fast    +0.050 ns    +0.054 ns
router violations      0            0
=====================  ===========  ===========

The cell area fell by 2%, mostly because the repairs now use drive-1
buffers and inverters where they suffice. Those 7,874 banned instances are
what the ECO has to replace. The whole sign-off passed at the first run
(below).
