Revision B of the top (release 1.4)
===================================

Revision B is a new layout of the top on the updated kit (its don't-use
list, Liberty 0.1.4 and extraction rules), from synthesis on, around the
ECO partition ``lp-eco-6`` (its views, GDS and DEF unchanged). It keeps the
frozen top's outline, pins, pin order and macro places, and changes the
scan chains, the clock tree and the west units' places (floorplan document,
Revision B of the top). Its sign-off configuration is
``signoff/driggs_tsc_b.toml``: the locked limits, the ECO top's area and
power goals, a port skew goal of 0.45 ns, a mean clock arrival goal of
3.0 ns, and a ``[frozen]`` table that holds ports, pins, pin order and
outline to the frozen top's DEF.

In short, the three changes against the ECO top are these:

- Eight scan chains of at most 1,846 flops, each taking two of the
  partitions' sixteen chains. Chain 7 crosses into the core domain and back
  through lockup latches. The shift takes 1,846 cycles against 3,328.
- A planned clock trunk along the north band with a drop to each
  partition, taps for the top's register groups balanced against the
  partitions' insertion from their views, and clock gates moved up the
  tree to match. The mean arrival at the top's registers is 2.76 ns at the
  slow corner (3.86 ns in the ECO top), and the latest register's 3.42 ns
  (5.03 ns).
- Each west unit held to a region of its own, chosen from its connections.

Every layout below was built by ``make route-driggs_tsc_b`` from the
committed scripts of its time and judged by sign-off, a whole run where the
table says so and otherwise ``--only slack,electrical,clocks,antenna``. The
flow is deterministic: the same scripts give the same DEF at 4 and 8
threads.

Tries
-----

``top-rb-1`` (DEF ``c7045af5``, whole run)
  A trunk of five buffer stages along the north band, a drop to each
  partition, and a tap for each register group (nine slices of the north
  band, the west region twice, the south band twice), the tree builder
  working below the taps and behind the clock gates only. Taps were delayed
  by buffers to the partitions' registers. Setup +0.272 ns, mean arrival
  2.555 ns, port skew 0.451 ns, but hold -0.247 ns at the APB inputs
  (``apb_pwdata[28]`` to ``u_apb_bridge.hold_wdata[28]``, 45 ends): the tree
  builder does not balance a branch behind a clock gate, and the APB hold
  registers sat 0.8 ns late. Legalization had also moved the tree's buffers
  out of the units' regions, up to 435 um from their sinks, and a repair
  buffer on the SRAMs' read data out of the logger's region (138.8 fF on
  ``A_DOUT[7]`` against 64). Area 256,362 um2, power 189.53 mW.

``top-rb-2`` (DEF ``a025d26e``, whole run)
  The tree builder's own tree for all the top's registers from the pin,
  with the partitions' and SRAMs' clock pins held off, and the trunk and
  drops built after it; one or two buffers balanced the two. Partition
  pins 1.135 to 1.169 ns, mean 2.699 ns, but port skew 0.592 ns (over the
  limit of 0.5): frame bus stage 2 and the core reset synchronizer, behind
  the south-east feed, came at 3.0 to 3.3 ns, and the latest register at
  3.679 ns. A 1.5 mm net from the loop estimator to the logger on weak
  repeaters missed setup by 0.261 ns. Area 245,952 um2, power 186.86 mW.

``top-rb-3`` (DEF ``0d75128c``, stopped in DRC)
  Taps again, with every tree cell whose loads all stand in one region
  joined to it, clock gates moved up the tree toward the registers' aim,
  SRAM read registers moved to their pins, every port net held after its
  buffer, and the repair after global routing in a hook that keeps new
  cells in their regions. The held net of ``test_mode``, which has no port
  buffer, broke the slew limit at 7.75 ns; the loop-to-logger net still
  missed setup (-0.272 ns); port skew 0.530 ns on a scan output register
  behind a clock gate; 3 of 27 gates had moved, since they moved before the
  taps' balance changed their arrivals.

``top-rb-4`` (DEF ``ca226256``, stopped in DRC)
  Gates moved after the taps' balance (27 of 27), chains ending on no flop
  behind a clock gate, all 64 read registers at their pins. Clocks and hold
  passed. ``core_rst_n`` reached the reset synchronizer with no buffer (the
  placer's port buffering skips it), and a 4 mm configuration link into
  partition 3 missed setup by 0.085 ns on ``sg13g2_buf_2`` repeaters driving
  250 to 330 fF.

``top-rb-5`` (DEF ``06fa30a6``, stopped)
  A buffer on each input port without one, and the repair after global
  routing on estimates with a quarter more wire capacitance at the slow
  corner for slew, capacitance and setup. Slack, electrical and clocks
  passed (setup +0.562 ns, hold +0.071 ns); the wrap link into partition 3
  broke the antenna rule at a ratio of 200.63 against 200, which the
  router's check, seeing no gate area on the partition's pins, passed.

Short tries on the way (``--only``): a second diode on every net into a
partition from more than 1 mm (240 diodes) brought setup down to
+0.106 ns and hold to 0.000 ns; from more than 2.5 mm (2 diodes) the
antenna passed, but an input register leaf of drive 8 reached 150.6 ps of
clock slew; drive-16 leaves passed that and left a lane input 57 ps short
of hold; taking the lanes' least input delay 0.1 ns early in the flow left
+0.019 ns; letting the input leaves reach the trunk's earliest net within
1100 um passed all four checks (setup +0.405 ns, hold +0.087 ns).

``top-rb-6`` (DEF ``7755a025``, whole run, layout of commit ``fcf9a9c``)
  The result. SIGNOFF OPEN through ``levels`` (the partition's own run is
  OPEN on its power goal) and on three goals: area, power and port skew.
  Every other check passes, DRC and LVS included.

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  levels       0 of 1 items passed
    FAIL  goals        8 of 11 items passed
            fail cell_area_um2: 2.5654e+05 (at most 2.32e+05)
            fail power_mw: 190.11 (at most 180.8)
            fail port_skew_ns: 0.46652 (at most 0.45)

.. image:: ../doc/img/driggs_tsc_b_routed.png
   :width: 100%

The routed layout of ``top-rb-6`` (``make image-driggs_tsc_b
IMAGE_STAGE=routed``): the west units' regions in the west region and the
north band over partition 0, the clock trunk along the top of the north
band.

Against the ECO top
-------------------

=========================================  ================  ===============
Figure                                     ``top-eco-8``     ``top-rb-6``
=========================================  ================  ===============
setup slack, slow, functional              +0.114 ns         +0.405 ns
hold slack, all corners and modes          +0.031 ns         +0.087 ns
flat setup / hold with ``lp-eco-6``        +0.037 / +0.039   +0.037 / +0.046
port skew                                  0.488 ns          0.467 ns
clock slew at the clock pins (typical)     104.6 ps          98.9 ps
partition clock pins after the pin (slow)  2.50 to 2.70      1.23 to 1.39
latest register of the top (slow)          5.03 ns           3.42 ns
mean arrival, core clock (slow / fast)     3.862 / 1.611     2.760 / 1.209
mean arrival, APB clock (slow)             0.585 ns          1.152 ns
static IR drop                             0.053%            0.091%
DC electromigration, worst ratio           0.137             0.231
cell area                                  217,011 um2       256,536 um2
placed cells                               12,663            15,377
power                                      184.93 mW         190.11 mW
longest scan chain (flops / shift cycles)  3,361 / 3,328     1,846 / 1,846
duty cycle the lane stage allows           8.3% to 70.9%     19.7% to 61.5%
=========================================  ================  ===============

Clock arrivals are the late (maximum) arrival of ``make clock-arrivals-b``
for the partition pins and the latest register, and sign-off's
``clock_arrival`` figures for the means. The duty cycle comes from
``scripts/duty_cycle_room.py`` on each run.

Hold cells by where their path ends (``make hold-cells``):

=============================  ===========  ==========
Path end                       top-eco-8    top-rb-6
=============================  ===========  ==========
links into the partitions      4            0
lane input registers           1,227        1,116
frame bus                      983          1,255
APB                            55           175
other                          446          1,201
all                            2,715        3,747
=============================  ===========  ==========

Of "other", 702 cells in revision B end at the logger's SRAM inputs (102 in
the ECO top): the SRAMs' clock leaves hang beside their registers, late
against the logger's write registers, and the SRAMs ask 0.85 ns of hold at
the slow corner.

Power of the top's own cells by group (``scripts/power_groups.py``, mW;
the partitions and SRAMs take 165.11 mW in both):

==============  ===========  ==========
Group           top-eco-8    top-rb-6
==============  ===========  ==========
registers       6.495        6.501
clock tree      4.571        7.201
inverters       2.029        7.060
buffers         6.621        4.115
other logic     0.104        0.122
SRAMs           0.228        0.228
all             20.048       25.227
==============  ===========  ==========

The clock tree group counts the cells that drive a net of the clock in the
DEF; the inverters that the tree builder puts below revision B's taps fall
under "inverters" (``clkbuf_0_clock_tap_west_north_net``, an
``sg13g2_inv_16``, is the largest of them), so most of that group's rise is
clock power too.

What limits revision B
----------------------

- Area and power come from hold cells and the clock tree. The taps' branches
  are built apart and balanced by 130 buffers, and the branch behind each
  clock gate by moving the gate up the tree, which leaves more skew between
  short paths than the tree builder's one tree does, and the flow repairs it
  with hold cells. The ECO top keeps the frozen top's single tree, late
  (3.86 ns mean) but even.
- The partitions' pins are five buffer stages from the pin (root, middle,
  halfway repeater, branch end, drop): 1.23 to 1.39 ns at sign-off against
  0.88 to 1.14 in the flow's estimates, over the target of 1.2 ns. A try
  without the halfway repeaters (``--only`` run on the layout of
  ``top-rb-6``'s scripts with that one change) brought partitions 1 and 2 to
  1.16 and 1.15 ns but left partitions 0 and 3 at 1.29 and 1.27 ns, and
  broke the fanout limit on the branch ends, which drive the taps of their
  slices as well as two drops (9 loads). The taps' loads on the trunk's
  nets and the 522 um from each branch end to the outer partitions' pins
  are what limit it; a trunk that carries the drops alone, with the taps on
  a branch of their own, was not tried.
- Electromigration and IR drop are worse, though far inside the kit's
  limits and the 1% share of the top: 2,700 more cells, most of them hold
  and clock cells in the west region and the north band over partition 0,
  draw more current through the rails there.
- The lane stage's duty cycle room is narrower because the partitions'
  registers now come 1.3 ns earlier while the falling-edge stage is aimed,
  as in the frozen top, at the midpoint of the top's own registers.

Own checks on ``top-rb-6``
--------------------------

===============================  ======================================================
Check                            Result
===============================  ======================================================
``make revision-b-check``        no banned instance of 14,894; outline, SRAM and
                                 partition places and all 572 pins alike with the
                                 frozen top (644 lines)
``make flat-timing-b``           pass at both corners in both modes: setup +0.037 ns
                                 (the partition's own path), hold +0.046 ns
``make scan-flush-b``            eight chains, 1,840 to 1,846 flops, every bit right
``make xcheck-routed-b``         pass, and the copy with a reset removed fails
``make floorplan-check-b``       pass with the regions item; the bad regions case fails
                                 for each of its faults
``make em-check-b``              pass, worst ratio 0.231 on Metal1 (partition 0.081)
``make clock-arrivals-b``        partition pins 1.227 to 1.385 ns over 1.2 (pending),
                                 latest register 3.420 ns, mean 2.761 ns
===============================  ======================================================

Standing at release 1.4
-----------------------

The whole sign-off run ``top-rb-6`` (layout of commit fcf9a9c, DEF
``7755a025``), repeated by release 1.4's clean ``make signoff`` with
``--record``, passes 29 checks and is SIGNOFF OPEN on three goals and,
through ``levels``, on the partition's power goal. It misses the ECO top's
area goal (256,536 against 232,000 um2) and power goal (190.11 against
180.8 mW) and its own port skew goal (0.467 against 0.45 ns). Its
partitions' clock pins come 1.23 to 1.39 ns after the pin, five buffer
stages down the trunk, against its target of 1.2 ns. All four stand on
``signoff/pending`` with their attempts. The hold cells (3,747 against
2,715) and the clock tree, built in branches below taps and balanced by 130
buffers, make most of the difference to the ECO top.

Against the ECO top, revision B is better on setup (+0.405 ns), hold
(+0.087 ns), port skew, clock slew and shift time. It is worse on area,
power, IR drop (0.091%), electromigration (worst ratio 0.231) and the lane
stage's duty cycle room (19.7% to 61.5%). The chip therefore takes the ECO
top, and revision B is handed off beside it (``build/handoff/b``). Flat
timing with ``lp-eco-6``, the scan flush, the routed reset check, the
floorplan check with the unit regions and the electromigration check pass
on it.

The design review of revision B leaves two findings open (Design review,
Review of revision B of the top). The balance aims at the mean of the
view's least and most clock paths (1.58 ns) rather than the partition's
mean arrival (1.64 to 1.68 ns), which flat timing covers. No early spine
feeds the lane input registers of partitions 0 and 3.

Over the release 1.5 partition
------------------------------

Release 1.5 made the ECO partition's clock cells weaker (run record Clock
power recovery in the ECO (release 1.5)). Its view's least clock tree path
stayed at 1.387 ns but its most grew from 1.771 to 1.982 ns, so the mean
that revision B aimed at moved from 1.581 to 1.685 ns while the registers
on the partition's ports stayed. Rebuilt on those views with the old aim,
revision B failed in a trial sign-off of its timing: setup -0.301 ns on a
path from ``u_loop_estimator.lane[1]`` into the telemetry logger, whose
launch tap had taken more delay than its capture tap, and a port skew of
0.544 ns against 0.5 ns.

The partition's view session now writes the mean clock arrival of its port
registers beside each view (1.755 ns at the slow corner), and revision B
aims its taps there (design review C4). The log of its tree step reads:

.. code-block:: text

   Clock tree: partition pins at 0.949 0.883 0.897 1.135 ns, registers inside 1.754 ns later, top registers aimed at 2.721 ns

The whole sign-off run ``top-rb-7`` (clean ``make signoff`` at a15df02,
DEF ``1e3dca8d``, with ``--record``) passes 30 checks and is SIGNOFF OPEN
on the area and power goals alone; ``levels`` passes now that the partition
signs off.

===========================  ==========  ==========
Figure                       top-rb-6    top-rb-7
===========================  ==========  ==========
setup, slow, ns              +0.405      +0.300
hold, ns                     +0.087      +0.073
port skew, ns (goal 0.45)    0.467       0.444
clock slew, ps               98.9        100.6
cell area, um2               256,536     264,737
power, mW                    190.11      184.90
own cells' power, mW         25.0        25.2
clock tree power, mW         7.20        7.63
hold cells                   3,747       3,802
tap delay buffers            130         156
IR drop                      0.091%      0.134%
EM ratio, Metal1             0.231       0.286
partition pins, late, ns     1.23-1.39   1.20-1.35
latest register, ns          3.42        3.53
mean arrival, ns             2.76        2.87
duty cycle room              19.7-61.5%  21.3-57.4%
===========================  ==========  ==========

The area grew by 8,201 um2, of which the flow's repairs added most (515
more ``sg13g2_buf_2``, 163 more ``sg13g2_buf_4`` and 29 more
``sg13g2_buf_16``), with 55 more hold cells and 26 more tap delay buffers.
Flat timing with ``lp-eco-7``, the scan flush, the routed reset check, the
floorplan check and the electromigration check pass on it; the clock
arrival check misses the pins' 1.2 ns target and now the latest register's
3.5 ns (``signoff/pending``). The chip still takes the ECO top, which now
signs off at both levels.

On the ECO RTL (release 1.6)
----------------------------

Release 1.6 gave the ECO build and revision B a new core reset structure,
which moves the partitions and the telemetry logger to a copy of the reset
that asserts at a rising clock edge (run record SRAM inputs at a core
reset). Revision B is synthesized from that RTL and laid out again
(``top-rb-8``). Its route stage also repairs the test-mode reset path from
the pin into the partitions. The six tries and the kept layout's figures
are in that run record. ``top-rb-8`` is SIGNOFF OPEN on area (267,074 um2),
power (185.29 mW), port skew (0.515 ns) and one slew pin, with setup
+0.074 ns and hold +0.003 ns.
