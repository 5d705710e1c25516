Area and power recovery of the late-kit build (lp-eco-4, top-eco-6)
====================================================================

The first ECO build (lp-eco-1, top-eco-1) signed off at both levels but grew
the cell area and power well beyond what the banned cells explain. Release
1.1 asks for the growth over the frozen build to be cut by a third at each
level, with no slack, skew, slew, IR or EM figure ending worse than in the
first ECO's sign-off. We found the causes first, then changed the ECO script
(``eco/eco.tcl``, ``eco/extract.tcl``), and kept the frozen build as it was.

Where the first ECO's cells went
--------------------------------

Cells by type, on the frozen databases, the first ECO (try 0), try 5,
try 9 and try 11, counted in the final netlists::

   partition               frozen   lp-eco-1   lp-eco-2   lp-eco-3   lp-eco-4
   sg13g2_inv_1             4,741          0          0          0          0
   sg13g2_inv_2               318      5,057      5,056      5,056      5,056
   sg13g2_buf_1             3,071          0          0          0          0
   sg13g2_buf_2               464      3,720      3,061      3,084      3,070
   sg13g2_buf_4               403        407        425        428        428
   sg13g2_buf_8                 -          -          -        115        116
   sg13g2_dlygate4sd*_1        62          0          0          0          0
   cell area (um2)        654,579    669,615    664,007    664,254    664,148

   top                     frozen  top-eco-1  top-eco-2  top-eco-4  top-eco-5
   sg13g2_inv_1             1,077          0          0          0          0
   sg13g2_inv_2               364      1,441      1,856      1,856      1,855
   sg13g2_buf_1             2,098          0          0          0          0
   sg13g2_buf_2               570      6,649      4,360      4,103      4,044
   sg13g2_buf_4               200        411        316        376        377
   sg13g2_buf_8               152        142         98        102        106
   sg13g2_dlygate4sd*_1       796          0          0          0          0
   cell area (um2)        210,757    242,814    215,600    214,139    213,638

(A dash: not counted then. The release's top, ``top-eco-6`` of try 12, has
the cells of ``top-eco-5``, one of them mirrored.)

In the partition nearly all of the growth was the drive-1 cells taking their
drive-2 twins (+14,174 um2); the first ECO added only 127 cells. In the top it
was hold buffers. We traced every buffer that the first ECO added at the top
forward through buffers to the pin that it serves:

=====================================  =========  =========
Endpoint of the added buffers          top-eco-1  top-eco-2
=====================================  =========  =========
lane input registers (``u_adc_input``)     1,266      1,197
frame bus outputs (``fbus_out``)             801        331
frame bus registers                          379        211
corrected lane outputs (``cor_*``)           358          0
dump reader, config master                   380         14
register bank, APB bridge                    186         17
SRAM inputs                                  197         62
other registers and logic                    106        143
all                                        3,673      1,975
=====================================  =========  =========

We then timed the frozen top under the updated kit twice: as the first ECO
timed it (all three corners in one session, the router's extraction scaled
per corner, the flow's constraints with ``TEST_PINS_FREE``), and as sign-off
times it (one mode and corner a scene, OpenROAD's extraction with each
corner's rules, the port budgets counted from the register that each
corner's own session picks). Hold slack, first session minus sign-off's, at
the endpoints that the first session saw under its 0.05 ns margin:

=================  ======  =========  ============  ================
Endpoints          Corner  Under 0.05  Median gap   Under 0.084 now
=================  ======  =========  ============  ================
``fbus_out``       fast    94          -0.158 ns    0
``fbus_out``       slow    42          -0.038 ns    39
register bank      slow    5           -0.006 ns    1
=================  ======  =========  ============  ================

The reference register that the three-corner session chose lay within 6 ps
of each corner's mean arrival, so the choice of pin was not the cause. The
0.158 ns gap equals the spread between the early and late clock arrival at
that register at the fast corner (1.479 and 1.634 ns), so that session did
not credit the clock path that the output registers share with the
reference. Each frame bus output asked for up to 0.18 ns of delay that
sign-off does not need, about two buffers a bit. The lane input registers
need their buffers at both sessions, since the lanes are timed against the
clock pin with no least delay.

We also compared each session's timing with sign-off's, endpoint by endpoint
(own slack minus sign-off's, functional mode, slow corner setup and fast
corner hold). The first two lines are on lp-eco-1, the last on lp-eco-2
with the ECO's final extraction:

===================================================  ==================  ==================
Timing                                               Setup gap (ns)      Hold gap (ns)
===================================================  ==================  ==================
router's extraction, C scaled per corner             -0.154 to +0.093    -0.060 to +0.026
sign-off's SPEF read by the layout tool's timer      -0.016 to +0.001    not compared
OpenROAD's extraction with the corner's rules        -0.017 to +0.001    -0.058 to +0.005
===================================================  ==================  ==================

With OpenROAD's extraction the 161 endpoints under 0.6 ns of setup read
within 2 ps of sign-off, and the 4,357 under 0.3 ns of hold between 16 ps
low and 1 ps high. At the slow corner one hold endpoint read 11 ps high, at
over 0.3 ns of slack; the 15 under 0.3 ns read within 4 ps. The first ECO's flat 0.15 ns and 0.05 ns margins covered
the router's extraction. The margins are now the first ECO's sign-off slack
plus 10 ps, the most that this timing read high at the fast corner (5 ps)
rounded up: setup
0.243 and 0.051 ns, hold 0.078 and 0.084 ns at the partition and the top.

What changed
------------

- Each mode (functional, shift) at each corner is a timing scene of its own,
  with constraints whose budgets name the corner's reference register, found
  in a one-corner OpenROAD session as sign-off finds it. The shift mode's own
  constraints replace the flow's ``scan_en`` free view.
- The ECO extracts with OpenROAD and the updated rules of each corner after
  every routing round, the three corners side by side (about 30 s each).
- A banned buffer is removed instead of upsized where its paths keep 0.15 ns
  of setup beyond the margin on every branch of its driver, and 0.08 ns of
  hold, and where its driver then stays within the fanout limit of 8 and no
  port loses its buffer. The partition removed 677 and the top 753.
- The first round gives setup slack beyond the margin back for area
  (``repair_timing -recover_power``), and hold repair pads only the ends
  that miss its margin.
- The reference registers of the port budgets are found again after each
  routing round (try 8). The ECO resizes clock cells, and with the frozen
  layout's choice kept, the top's own timing read the frame bus outputs at
  0.07 ns of hold at the slow corner, where sign-off of the same kind of
  layout gave 0.51 ns: the 331 frame bus buffers of try 5 came from there.
- From the second round on, a hold buffer that the ECO's own repair added
  is removed where the extracted wires show the path through it 0.08 ns of
  hold beyond the margin in every scene, under the rules for the banned
  buffers (tries 7 and 8). The top removed 449 and 65 such buffers
  in the second and third rounds of try 8, the partition 5.
- Paths between registers, SRAMs included, keep the first ECO's flat hold
  slack of 0.103 ns plus the 10 ps margin (tries 7 and 8). Try 5 had left
  them at 0.084 ns (the top's ``u_telemetry_logger.delay_wdata`` into its
  SRAM), which flat timing showed. Each such endpoint takes one
  ``sg13g2_buf_2`` in front of its pin a pass where its setup allows.

Attempts
--------

Each line is one ECO build of both levels from the frozen databases. Figures
are sign-off's where a sign-off run was made, else our own estimate on the
ECO's extraction with the activity of lp-eco-1's sign-off run (it gave
40.395 mW on lp-eco-1, exactly sign-off's figure).

====  ==============================================  =========  ========  ========  =======  =======
Try   Change                                          Level      Area um2  Power mW  Setup    Hold
====  ==============================================  =========  ========  ========  =======  =======
1     scenes, OpenROAD extraction, margins from gap   partition  669,470   40.388 e  0.245    0.080
1                                                     top        225,445   180.50 e  0.055    0.083
2     1 and slack-based power recovery                partition  668,576   40.331 e  0.245    0.079
3     2 and banned buffer removal (0.3 / 0.15 ns)     partition  664,450   40.244 e  0.243    0.079
3                                                     top        216,326   179.37 e  0.039    0.085
4     3 at 0.15 / 0.08 ns                             partition  664,043   40.240 e  0.246    0.078
5     4 with the driver's slack                       partition  664,010   40.261    0.245 s  0.089 s
5                                                     top        215,598   179.49 e  0.072    0.084
6     5 and recovery priced by the workload activity  partition  663,998   40.262 e  0.244    0.079
7     5, spare hold buffers trimmed, register hold    top        missed its own hold, not signed off
8     7, reference registers found each round         partition  664,254   40.267 s  0.249 s  0.081 s
8                                                     top        214,123   180.70 s  0.062 s  0.086 s
9     8, one clock leaf strengthened for port skew    top        214,139   180.70 s  0.062 s  0.086 s
10    9, partition clock-pin slew bound of 64.0 ps    partition  666,544 c  -        0.265    0.079
11    10, later rounds repair setup with few cells    partition  664,148   40.272 s  0.243 s  0.079 s
11                                                    top        213,638   180.69 s  0.058 s  0.091 s
12    11, one hold buffer of the top mirrored         top        213,638   180.69 s  0.058 s  0.091 s
====  ==============================================  =========  ========  ========  =======  =======

(e: our estimate; the top's power adds four times the partition's. c: our
count, the cells' area from the LEF with the SRAMs, taps and antenna cells
of try 9 added. Setup and hold in ns are the ECO's own worst over every
scene, s: sign-off's.)

- Try 3 at the top ended 2 ps under the first ECO's setup slack, on the
  half-cycle lane link ``u_adc_input.raw_lanes[37]`` (falling) to
  ``sampled[28]``: removing a branch buffer of a driver put its load back on
  the driver's critical branch. Try 5 also asks the driver's own slack.
- A first removal without the fanout check broke the limit on 892 nets, and
  design repair put 1,964 buffers back (674,411 um2).
- Try 6 read the activities of the frozen sign-off run into the ECO's timer
  and priced power at twice area in the recovery. It changed 40 cells and
  no figure, and was not kept.

Try 5 was measured by whole sign-off runs (lp-eco-2, top-eco-2): the
partition gave SIGNOFF OPEN on its power goal only (40.261 mW), and the top
215,600 um2 and 180.89 mW, over its power goal of 180.8 mW, with the
partition's 40.261 mW counted four times. Flat timing of that build then
read 0.084 ns of hold between registers of the top (the telemetry SRAM's
data inputs), under the first ECO's flat 0.103 ns, since the ECO's hold
target had been set by the top's port paths.

Try 7 trimmed the ECO's own spare hold buffers and held paths between
registers to 0.113 ns, but with the frozen layout's reference registers its
own timing read the frame bus outputs at 0.070 ns of hold at the slow corner
and ended under its target; it was not signed off. Try 8 found the
reference registers again after each round and met every target of its
own. Its whole sign-off runs (lp-eco-3, top-eco-3) gave the figures above:
the partition SIGNOFF OPEN on its power goal only, the top within both its
goals, with flat hold at 0.112 ns, but the top failed the port skew check by
0.5 ps: ``u_loop_estimator.lane_amplitude[14]``, the register behind
``scan_out[4]``, was clocked 0.50048 ns after the mean at the slow corner.
Try 9 strengthens, once, the clock driver of a port register that the
ECO's own timing reads more than 0.47 ns after the reference (sign-off read
that register 19 ps later than the ECO). A second step on the same driver,
tried once, made the latest register later, since the larger cell loads the
branch above it. The partition is the same in tries 8 and 9.

Try 9 was the first release build of 1.1. Its scripts are those of commits
c38d695 and 0b49382, and its whole sign-off runs are those of the ``make
signoff`` run at commit c4d4ec2 (``lp-eco-3``, ``top-eco-4``).

Tries 10 and 11 mend the partition's clock-pin slew, which try 9 had left
0.72 ps above the first ECO's (What ended worse, below). Sign-off's worst
pin, at the typical corner, was ``u_notch1.in_phase_product[30]``, one of
seven registers and SRAM ``u_capture.u_memory0`` on clock leaf
``clknet_leaf_95_core_clk`` (an ``sg13g2_buf_4``). The leaf's wires are the
frozen layout's, unchanged, but in try 9's extraction the net had 24.7 fF
against 21.4 fF frozen: the updated kit's capacitance, and 0.49 fF of
coupling to ``net8802``, a 400 um net from ``max_cap9172`` to
``u_capture.read_data0[4]`` that the ECO routed again beside it. The ECO's
clock-slew rule, which strengthens the driver of a leaf over its bound,
had a bound of 140 ps. It now takes ``ECO_CLOCK_SLEW``, 64.0 ps for the
partition: the first ECO's 64.18 ps, less the 0.1 ps by which the ECO's own
extraction read that pin above sign-off's (65.0 against 64.90 ps). SRAM
clock pins are left out, as sign-off leaves them out.

- Try 10 strengthened the leaf to ``sg13g2_buf_8`` in the first round. The
  second round then found four ends under the setup margin of 0.243 ns,
  the worst at 0.227 ns (``scan_out[2]``), and its whole setup repair resized
  460 cells, 403 of them up, and added 120 buffers, ending at 0.250 ns on
  ``u_farrow1.u_horner.scaled2[20]``: against try 9, 83 more
  ``sg13g2_sdfrbpq_2`` (+5,421 um2 against -5,271 um2 of drive-1 flops),
  68 more ``sg13g2_inv_4``, 67 more ``sg13g2_buf_2``, 54 more
  ``sg13g2_nand2_2``, and the area over its goal. Not signed off.
- Try 11 makes the setup repair of every round after the first change a
  few cells at a time, each timed. The partition's second round then
  resized one cell and routed 34 nets again. Against try 9 it has the leaf
  driver ``sg13g2_buf_8`` for ``sg13g2_buf_4``, one ``sg13g2_nor2_2`` for a
  ``sg13g2_nor2_1``, 14 fewer ``sg13g2_buf_2`` (16 hold buffers trimmed or
  left out, 2 added) and one antenna cell fewer: 106 um2 less. Its worst
  register clock-pin slew is 61.47 ps
  (``u_demodulator0.sine_delayed[0]``, another leaf), at sign-off.
  Setup now ends at +0.243 ns (``lp-eco-4``), 6 ps under try 9's, still
  above the first ECO's +0.233 ns, on a Farrow branch product
  (``u_farrow1.window[2][1]`` to ``g_branch[1].u_branch.products[2][28]``);
  hold, +0.079 ns at the fast corner, is the lane-link input ``xe_in0[2]``
  to ``u_alignment.tap_stage[4][2]``.

The partition's new views moved the top's ECO as well. Against try 9 the top
has 59 fewer ``sg13g2_buf_2`` and 2 fewer ``sg13g2_buf_16``, 4 more
``sg13g2_buf_8``, 3 more ``sg13g2_sdfrbpq_2`` for ``sdfrbpq_1``: 501 um2
less. Its worst setup, +0.058 ns, is the same scan hop
(``u_adc_input.raw_lanes[37]`` to ``sampled[28]``, ``SCD``), 4 ps under
try 9's and 17 ps over the first ECO's; its port skew is 0.487 ns
(``u_loop_estimator.lane_amplitude[14]``, slow corner).

Try 11 was the second release build. Its scripts are those of commits
d5a108f and b4ed6c9; its whole sign-off runs with ``--record`` are
``lp-eco-4`` and ``top-eco-5``, and a ``make signoff`` from a clean checkout
repeated them (``runs/make_signoff.rst``). Try 12 (commits 53ffc53 and
834c9fb) changes one cell of the top and is the release: its partition is
try 11's, bit for bit, and its top's whole sign-off run is ``top-eco-6``
(What ended worse, below).

The partition's power goal
--------------------------

The partition misses 40.00 mW by 0.24 to 0.33 mW in the three different
attempts that aimed at power: recovery of setup slack (try 2), removal of
the buffers that no path needs (tries 3 to 5), and recovery priced by the
workload's activity (try 6). On the frozen layout the updated wires alone give
39.734 mW, which leaves 0.27 mW for every cell change. The 4,741 drive-1
inverters keep their logic (sign-off's ``logic`` item allows sizes, buffers
and inverter pairs only, and the partition has 33 pairs), and their drive-2
twins cost about 0.28 mW and their drivers' larger load 0.15 mW more. The
clock tree's resized cells cost 0.10 mW, and the removed buffers gave back
0.08 mW. The power by group, estimated on the
same activity:

============  =======  ===================  ========  ========
Group (mW)    frozen   frozen, updated kit  try 1     try 5
============  =======  ===================  ========  ========
registers     19.534   19.620               19.655    19.685
clock tree    6.894    7.062                7.168     7.167
inverters     2.028    2.128                2.317     2.412
buffers       1.076    1.118                1.324     1.039
other logic   9.490    9.676                9.794     9.828
SRAMs         0.131    0.131                0.131     0.131
all           39.152   39.734               40.388    40.261
============  =======  ===================  ========  ========

The goal stays open in signoff/pending with its best figure, 40.261 mW.

What ended worse than the first ECO
-----------------------------------

The release asked that no figure end worse than in the first ECO's sign-off.
Against lp-eco-1 and top-eco-1 (figures of release 1.0), try 11 gives:

==============================  ===============  ===============  ==========
Figure                          First ECO        Try 11           Worse?
==============================  ===============  ===============  ==========
partition setup, hold (ns)      +0.233, +0.068   +0.243, +0.079   no
top setup, hold (ns)            +0.041, +0.074   +0.058, +0.091   no
flat setup, hold (ns)           +0.041, +0.103   +0.059, +0.112   no
top port skew (ns)              0.4995           0.487            no
partition clock-pin slew (ps)   64.18            61.47            no
top clock-pin slew (ps)         101.1            100.92           no
static IR drop, partition, top  0.033%, 0.051%   0.0325%, 0.048%  no
electromigration, partition     0.080            0.080            no
electromigration, top           0.129            0.144            yes
==============================  ===============  ===============  ==========

The partition's clock-pin slew, 64.90 ps in try 9 (64.18 ps in the first
ECO build, measured by rebuilding commit 3825c30 and running ``signoff run
--only clocks`` on it), is mended by tries 10 and 11 (above).

Try 11 left the top's worst electromigration ratio (``make em-check-eco``)
at 0.144 on Metal1 at (164.47, 67.65) um, in the supply pin of
``u_frame_bus.west_data[76]``, judged at that pin's 0.26 um width (0.36 mA);
it was 0.141 there in try 9. We traced it in the current map of sign-off's
IR run. The analysis models the rail as a chain of nodes, which also passes
through nodes in the supply pins of the cells that meet it. At this point
the chain left the rail between x 164.21 and 164.63 um and ran through a
node inside the register's pin, 0.39 um below the rail's centre line, and
the row from that node back to the rail carried 51.9 uA (try 9: 50.6 uA),
the same current as the rail row after it (x 164.63 to 166.10 um). The check
judged that row at the pin's width. The register's own power is 15.7 uW,
about 13 uA. In the frozen layout the chain stays on the rail there, and the
rail rows carry 50.3 uA, judged at the rail's 0.44 um (ratio 0.114). What
changed the chain was the ECO's hold buffer ``hold8756`` on the frame bus
input ``fbus_in[75]`` path, placed in the row above (x 162.72 to 164.64 um):
its supply pin's stub, at x 164.37 um, faced the register's, at x 164.47 um,
across the rail. The current at this place differs from the frozen layout's
by 3%; the figure rose because the analysis put the rail's current into the
narrow pin. The check judges a row from a pin into a wire at the narrower
shape, and we did not change that rule.

Try 12 mirrors ``hold8756`` on its own sites (orientation S for FS), which
puts its stub on the cell's other side, at x 163.48 um, and routes its two
nets again (``ECO_MIRROR`` in ``eco/eco.tcl``, set for the top in the tools'
make include). Before the change to the ECO we tried it on the sign-off
database of try 11 alone: the IR analysis run again on the mirrored cell
gave 0.1215, on the rail. The ECO then changed that cell and the routes of
``net5066`` and ``net8214`` and nothing else in the top's DEF; its own
timing read every scene as try 11 did, to the picosecond. The physical
current in the register's pin is the same either way: the change is to the
layout that the analysis models, and the figure now judges the rail's
current at the rail's width, as in the frozen layout.

Its whole sign-off run ``top-eco-6`` (commit 834c9fb, with ``--record``) gave
SIGNOFF OPEN, open only through its levels check, as try 11, with every
figure that sign-off records equal to ``top-eco-5``'s (``runs/signoff.csv``
unchanged): 213,638 um2, 180.69 mW, setup +0.058 ns, hold +0.091 ns, port
skew 0.4867 ns, clock-pin slew 100.92 ps, IR drop 0.048% (the wire length is
1.9 um shorter, and the power 0.03 uW less). Flat timing gave
+0.059 ns and +0.112 ns, and the scan flush passed. The electromigration
check gave 0.1215 at the top (53.46 uA on the 0.44 um rail at (164.71,
68.04) um, beside the same register) and 0.0799 in the partition.

The first try of ``top-eco-6`` was stopped after an hour. Rebuilding the
ECO had written the partition's GDS again, the same but for its date
stamps (1,224 bytes), so sign-off found no earlier partition run that had
passed drc and lvs on that file, and checked the partition's layout inside
the top's: each of the top's extra rule sets then ran five to ten times longer than
in ``top-eco-5``. The partition's whole run was made again on the new GDS
first (without ``--record``; its record check compared all 18 figures with
``lp-eco-4``'s and passed), and the top's run after it. ``make signoff``
runs them in that order.

Against the first ECO, try 12 gives:

==============================  ===============  ===============  ==========
Figure                          First ECO        Try 12           Worse?
==============================  ===============  ===============  ==========
partition setup, hold (ns)      +0.233, +0.068   +0.243, +0.079   no
top setup, hold (ns)            +0.041, +0.074   +0.058, +0.091   no
flat setup, hold (ns)           +0.041, +0.103   +0.059, +0.112   no
top port skew (ns)              0.4995           0.487            no
partition clock-pin slew (ps)   64.18            61.47            no
top clock-pin slew (ps)         101.1            100.92           no
static IR drop, partition, top  0.033%, 0.051%   0.0325%, 0.048%  no
electromigration, partition     0.080            0.080            no
electromigration, top           0.129            0.1215           no
==============================  ===============  ===============  ==========
