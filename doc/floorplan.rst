Driggs-TSC floorplan
====================

The die holds the top's west region and four copies of the ``lane_pair``
partition in a row, with a north band above them and a south band below. We
sized the partition from its synthesized area at 54% utilization, and the die
followed from the partition and the regions around it. At RTL freeze both
outlines became fixed figures in ``plan.tcl``: the partition is 1005.12 x
1292.76 um and the die 4785.12 x 1595.16 um. The floorplan scripts set them as
given and stop if the synthesized area no longer fits the partition
(utilization above 60%) or if the partition, bands and channels no longer add
up to the die. A new synthesis now moves only the utilization: the
frozen build on the kit as installed, whose synthesis may use the drive-1
buffers and inverters that the freeze's synthesis barred, starts at 53.0%
in the fixed outline (54.0% at freeze). The floorplan check holds the
partition to 54% within 1.5 points, since the outline, not the utilization,
is now the fixed figure.

.. image:: img/driggs_tsc_placed.png

The derivation below is the one made at freeze, on the netlists of the first
synthesis with three Farrow taps and scan flops counted. The figures after
placement and routing come from the runs named with them (runs folder).

Partition
---------

.. image:: img/lane_pair_routed.png

The routed partition (run ``lp-4``), drawn without Metal1, Metal5 and the
top metals, with the capture SRAMs in the north corners.

Core from area
~~~~~~~~~~~~~~

The core holds the synthesized cells and the two capture SRAMs at 54%
utilization. Every flop is swapped for its scan twin right after the
floorplan, so the floorplan script counts each flop at its twin's area.

=========================================  ==============
Item                                       Value
=========================================  ==============
standard cells, synthesized                590,620 um2
the same with scan flops (3,246)           634,752 um2
two RM_IHPSG13_1P_256x16 (236.8 x 118.78)  56,254 um2
core area at 54%                           1,279,640 um2
=========================================  ==============

Shape
~~~~~

The partition's shape is not free: four of them side by side set the top's
width, and the top must be 3:1. With the top's margins ``mx``, ``my``, the
bands S and N, the channel C, a west region of its least width ``Ww`` and the
partition's own margins ``px``, ``py``, the condition
``W_die = 3 H_die`` gives the core width as a line in the core height::

   Wc = 0.75 Hc + K
   K  = (6 py + 3 (S + N) + 6 my - 2 mx - 5 C - Ww) / 4 - 2 px = 34.5 um

and ``Wc Hc`` is the core area. The height is rounded up to whole rows
(3.78 um) and the width down to whole sites (0.48 um), so the west region
takes the rounding.

==========================  ====================  ==========================
Item                        Value                 Source
==========================  ====================  ==========================
core height                 1285.20 um            rounded up, 340 rows
core width                  995.52 um             area over height, 2074 sites
core margins                4.80 um x, 3.78 um y  10 sites, one row
die                         1005.12 x 1292.76 um
utilization at floorplan    54.01%
utilization after placing   55.82%                port and repair buffers
utilization after routing   56.70%                clock tree, hold buffers
                                                  (lp-3; 55.56% in lp-4)
==========================  ====================  ==========================

The margins are small because the partition has no supply ring. Its grid
leaves through TopMetal1 straps that run to the die edge as pins.

SRAMs and keep-outs
~~~~~~~~~~~~~~~~~~~

The capture SRAM of local lane 0 sits in the north-west corner of the core,
that of lane 1 in the north-east corner, both R0 and flush with the core's
edges. R0 puts their pins on the south edge, facing the logic, and leaves
the gap between them for the north pins.

- A hard keep-out of 5 um runs along the sides that face the logic, and rows
  are cut 5 um from the SRAMs, so that no rail ends under the SRAM grid
  without a via.
- A soft keep-out, four rows (15.12 um) below the pin edge, keeps global
  placement back. The read-data registers stay close, and the hold buffers
  on address and enables find room at the pins later. The SRAMs need
  0.85 ns of input hold at the slow corner, about 43 inputs each with a few
  buffers of 10 um2, or 7 um of the 237 um edge at full density.

Pins
~~~~

==================================  =======  ================================
Ports                               Edge     Place
==================================  =======  ================================
raw lanes, dump, dump_sel,          north    between the SRAMs, by the pin
dump_word, dly_lane, dly_apply,              placer, at least 25 um clear of
capture, cfg_*, pair_index,                  them
core_clk, core_rst_n, scan_*,
test_mode
xw_in0/1, xw_out0/1                 west     below the SRAMs' pin room, three
                                             Metal3 tracks apart
xe_out0/1, xe_in0/1                 east     level with the west pin that they
                                             join in the next copy
cor_lane0/1, cor_valid              south    by the pin placer
==================================  =======  ================================

``xw_in`` faces ``xe_out`` and ``xw_out`` faces ``xe_in`` bit for bit, so an
interior link crosses its channel on one Metal3 track without a bend.
Signal pins use Metal3 (horizontal) and Metal4 (vertical).

Layers and grid
~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, and Metal1 serves the cell pins and rails.
The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the supply pins.

===============  ==========  ========  =========================================
Layer            Width       Pitch     Use
===============  ==========  ========  =========================================
Metal1           0.44 um     rows      rails, joined to TopMetal1 by via stacks
Metal5           2.2 um      37.8 um   core straps, joined to TopMetal1
Metal5 (SRAM)    2.2 um      18.9 um   across the SRAMs' Metal4 supply pins
TopMetal1        4.0 um      50.4 um   straps and supply pins
===============  ==========  ========  =========================================

Metal1 and Metal5 both run horizontally here, so the rails reach the grid
through TopMetal1 and not through Metal5. The core's Metal5 straps take about
12% of Metal5's tracks.

Scan chains
~~~~~~~~~~~

Every flop is swapped for its scan twin (``sg13g2_sdfrbpq``) after the
floorplan, with its enable on ``scan_en``, and the four chains are stitched
after the first global placement:

- The 3,246 flops are cut into four stripes of equal count from west to
  east, one chain each (811 or 812 flops).
- A chain runs south through the west half of its stripe and back north
  through the east half, in bands of four rows, so both of its ends lie near
  the scan pins on the north edge.
- ``scan_out`` is driven from the last flop of its chain through a buffer,
  in place of the RTL's tie.

The partition has no synchronizer, so no chain can end on a first stage.
The floorplan check traces every chain and the enable of every flop on the
placed partition.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the north edge between the SRAMs. The tree's leaves
drive at most eight sinks, the kit's fanout limit, and the trunk is repeated
every 151 um. The two SRAM clock pins are held off the net while the tree is
built and then join the nearest register leaf with room, so that each SRAM
is clocked with the registers at its pins and not from a macro tree of its
own. The port budgets are read again once the tree stands, since they count
from its mean arrival (about 1.64 ns at the slow corner).

Top
---

Regions
~~~~~~~

===================  ===============  =========================================
Region               Size             Derivation
===================  ===============  =========================================
south band           83.16 um         at least 80 um for the two frame bus
                                      stages, 22 rows
partitions           1292.76 um       partition die
north band           181.44 um        at least 180 um, 48 rows (below)
top margins          18.90 um y,      room for the TopMetal1 and TopMetal2
                     20.16 um x       ring (4.5 + 5 + 2 + 5 um)
die height           1595.16 um       sum of the above
die width            4785.12 um       3 x height, rounded down to sites
channels             39.84 um         five: west of, between and east of the
                                      partitions, at most 40 um on the sites
west region          525.12 um        core width less partitions and channels
===================  ===============  =========================================

The die ratio is 2.9998. The channel east of partition 3 carries the wrap
links from its east pins up to the north band. The channels are placement
blockages, so they stay plain.

North band
~~~~~~~~~~

Every net on a partition pin of the north edge runs east-west in the band,
except the lane inputs, which drop straight from their input registers. The
wrap links of partition 3 run there too. The floorplan script counts them on
the netlist.

============================================  ==========
Item                                          Value
============================================  ==========
east-west nets                                410
Metal3 and Metal5 tracks per um (0.42 pitch)  4.76
band at 60% of those tracks                   143.5 um
band as placed                                181.44 um
use of the tracks                             47%
============================================  ==========

The plan's 180 um governs, since the band also holds the 96 input registers,
the apply register and the repeaters of the trunks. Global routing at
placement finds no part of the band above 100%.

Macros and placement regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partitions sit R0 above the south band, partition 0 to 3 from west to
  east, with a channel east of each.
- The two telemetry SRAMs sit back to back at mid height against the west
  edge, the lower one R0 and the upper one MX, so that both pin edges face
  the logic of the west region. Each has the same keep-outs as in the
  partition.
- Four placement regions hold registers whose place the timing plan fixes:
  the wrap register W in a 60 um strip of the west region level with
  partition 0's west pins, the apply register in a 40 um square at the middle
  of the north band, frame bus stage 1 in the south band's west 300 um and
  stage 2 in its east 300 um.
- The west units (APB bridge, register bank, dump reader, CORDIC, loop,
  shadow delays, logger) are left to the placer, and the west region holds
  only the telemetry SRAMs, the wrap register's strip and the APB and scan
  pins. The placer puts the units that talk to the partitions in the north
  band over partition 0 and the rest beside the SRAMs. We first held them to
  the west region, as planned, and they crowded its north-east corner, where
  all 410 north band trunks leave it: 3% of the die went over its routing
  capacity (run records ``top-b`` to ``top-e``). The west region below the
  SRAMs is left mostly empty, so the top's cell count fits the die with room
  to spare.

Pins
~~~~

The pin order files in ``flow/driggs_tsc`` give the edge and the order of
the pins shared with the analog core and the channelizer:

======================  =======  ==============================================
Ports                   Edge     Place
======================  =======  ==============================================
adc_lane2p, 2p+1        north    centred on partition p, file order, 1.92 um
core_clk                north    middle of the edge
cor_lane2p, 2p+1        south    centred below partition p, file order
cor_valid               south    middle of the edge
fbus_in, fbus_in_valid  west     upward from the bottom of the core, 0.84 um
fbus_out*               east     upward from the bottom of the core
core_rst_n              north    beside core_clk, with the analog core's
                                 signals, since its test-mode path into
                                 every partition misses from the west edge
apb_*, apb_rst_n, scan  west     above the SRAM stack, by the pin placer
======================  =======  ==============================================

Layers and grid
~~~~~~~~~~~~~~~

The top routes signals on Metal2 to TopMetal1 and never over a partition,
whose abstract blocks Metal1 to TopMetal1 over its whole outline. TopMetal2
carries power only.

===============  ==========  ========  =========================================
Layer            Width       Pitch     Use
===============  ==========  ========  =========================================
Metal1           0.44 um     rows      rails
TopMetal1        4.0 um      50.4 um   straps outside the partitions
TopMetal2        5.0 um      50.4 um   straps over the whole die, supply pins
ring             5.0 um      2.0 gap   TopMetal1 and TopMetal2 round the core
Metal5 (SRAM)    2.2 um      18.9 um   across the SRAMs' Metal4 supply pins
===============  ==========  ========  =========================================

The TopMetal2 straps join each partition's TopMetal1 straps by vias alone.

Revision B of the top
---------------------

Revision B is a second layout of the top, built on the updated kit (its
don't-use list, the kit's Liberty 0.1.4 and its extraction rules) around the
ECO partition ``lp-eco-6``, from synthesis on. It drops into the chip in
place of the ECO top, so its outline, pins and pin order, and the places of
the SRAMs and partitions, are those of the frozen top. Its own scripts are
``top_b_*.tcl`` in ``flow/scripts``, its settings
``flow/driggs_tsc_b/config.mk`` and its constraints from the tree on
``constraints/driggs_tsc_b.sdc``. It changes three things.

West units
~~~~~~~~~~

Each west unit is held to a placement region of its own, chosen from its
connections. The APB bridge stands by the APB pins, the access engine between
it and the north band, and the logger around the two SRAMs that it writes.
The register bank, CORDIC, dump reader, loop estimator and shadow delays
follow their data flow along the north band over partition 0 and the west
end of partition 1, toward the apply register at the middle of the band.
The band above the lane pins of partitions 0 and 1 (260 um wide) stays
free for the lane input registers and their falling-edge stage, and the
access engine stops short of the wrap register's strip.

=====================  ===================  ====================  ===========================
Unit                   x (um)               y (um)                Connections that place it
=====================  ===================  ====================  ===========================
APB bridge             20.2 to 240.2        1016.4 to 1553.6      APB pins on the west edge
access engine          240.2 to 485.3       1016.4 to 1394.8      bridge, register bank, SRAM
                                                                  reads
telemetry logger       20.2 to 545.3        563.7 to 1016.4       both SRAMs' pin edges
register bank          545.3 to 707.7       1394.8 to 1553.6      access engine, every unit
CORDIC                 707.7 to 957.7       1394.8 to 1553.6      dump reader, loop
dump reader            1217.7 to 1477.7     1394.8 to 1553.6      partitions' dump words,
                                                                  CORDIC
loop estimator         1477.7 to 1757.7     1394.8 to 1553.6      CORDIC, shadow delays
shadow delays          1757.7 to 2002.6     1394.8 to 1553.6      loop, apply register,
                                                                  ``dly_lane*`` trunks
=====================  ===================  ====================  ===========================

A unit is its registers, which keep the unit's name, and the logic cells
whose fan-out reaches that unit's registers alone. The regions stop six rows
below the top of the core, so that the clock trunk stands outside them.
Legalization moves a cell out of a region that it does not belong to, so
the cells that the tree and repair add join the region of their loads (tree
cells) or of all their neighbours (others, with an SRAM counting as none)
before each legalization. The frozen top's four regions (wrap register,
apply register, frame bus stages) stay as they are.

Clock tree
~~~~~~~~~~

The core clock's tree is planned from the ``core_clk`` pin, and the tree
builder makes only the branches below the taps and behind the clock gates.

- Trunk: an H in the top rows of the north band. A root buffer below the
  pin drives a buffer midway between the four partitions' clock pins
  (x 2655.6 um), which drives one branch west and one east, each with a
  repeater halfway, to the midpoint of partitions 0 and 1 (x 1610.6 um) and
  of partitions 2 and 3 (x 3700.6 um). Every branch segment is 522.5 um, half
  a partition pitch, so the four partitions are reached alike.
- Drops: each partition's clock pin hangs alone on a buffer two rows above
  it.
- Feeds: the west region and the south band's west half are fed from a
  buffer at the west region's north-east corner, and the south band's east
  half down the plain channel east of partition 3, from a buffer at its top.
- Taps: every other sink of the core clock joins a group by place (nine
  slices of the north band, the west region north of the SRAMs and around
  them, the two halves of the south band) and hangs on a tap driven from
  the nearest trunk net or its feed. The taps of the north band stand in its
  top rows, clear of the units' regions.
- Balance: the partitions' registers on port paths are clocked at their
  pin's arrival plus their mean insertion, which the slow view's session
  writes beside the view (1.755 ns from release 1.5; release 1.4 took the
  mean of the view's least and most clock tree paths, 1.58 ns). Each tap is delayed by whole buffers
  until its registers behind no clock gate come within half a buffer of
  that, and then each clock gate's input moves up the tree to the net that
  brings its own registers nearest it (for the APB clock, nearest the mean
  of its registers behind no gate).
- The SRAMs' clock pins get leaves of their own beside their registers. The
  lane input registers hang eight to a drive-16 leaf on the earliest tree
  net within 1100 um, and the falling-edge stage behind them on inverter
  leaves at the midpoint of the input registers' and the other registers'
  arrival, as in the frozen top.

Clock nets are estimated and routed on Metal4 and above. In ``top-rb-6`` the
partitions' clock pins come 1.23 to 1.39 ns after the pin at the slow
corner, the top's registers at 2.76 ns on average and 3.42 ns at the latest
(run record of revision B).

Scan chains
~~~~~~~~~~~

The eight chains are stitched again after the first global placement so
that they are of equal length. The partitions' own four chains stay as they
are, 811 or 812 flops each, and each top chain takes two of these sixteen
segments, chains 0 and 1 of a partition or chains 2 and 3, whose pins lie
next to each other on the partition's north edge. The top's 1,690 core flops
(96 of them falling-edge) are ordered along one route round the die (up the
west region, east along the north band, west along the south band, each
band in 60 um columns of alternating direction) and cut into stretches. The
14,762 scan flops give 1,845.25 a chain: seven chains take 1,846 flops and
one, the last on the route, takes what is left.

=====  =====================  ===================================================
Chain  Partition segments     Top flops
=====  =====================  ===================================================
0      ``u_pair0`` 0 and 1    second stretch of the route
1      ``u_pair1`` 0 and 1    third stretch
2      ``u_pair1`` 2 and 3    fourth stretch
3      ``u_pair2`` 0 and 1    fifth stretch
4      ``u_pair2`` 2 and 3    sixth stretch
5      ``u_pair3`` 0 and 1    seventh stretch
6      ``u_pair3`` 2 and 3    eighth stretch
7      ``u_pair0`` 2 and 3    the 88 APB flops and the first, shorter stretch
=====  =====================  ===================================================

A chain runs from its scan input on the west edge into its partition
segments, then through its stretch from the end nearer the partition, and
back to its scan output. A falling-edge flop follows its input register, and
no chain ends on a falling-edge flop or on a synchronizer's first stage.

Chain 7's scan ports are timed on ``apb_clk``, so the chain starts and ends
in the APB domain: half of the APB flops, a lockup latch, the partition
segments and core flops, a second lockup latch and the other half. Each
lockup latch (``sg13g2_dllrq_1``, reset tied high) is clocked by the domain
that it follows. It holds that domain's last bit while the clock is high and
passes it while the clock is low, so the next domain's first flop takes the
old bit on the same rising edge and the new one on the next, for any skew
between the two trees below half a shift period. In shift mode both clocks come from the
tester at 40 ns and the two hops are timed. Functional mode holds
``scan_en`` low, so no flop takes what the latches pass, and each hop is
bounded by one core period, like the handshake's crossings, with no hold
check between the asynchronous clocks (``constraints/driggs_tsc_b.sdc``).

Pins
~~~~

Every pin keeps the layer, place and shape that the frozen top's DEF gives
it, including the west pins that the pin placer chose there.

Results at placement
--------------------

These placement figures are those of the runs ``lp-3`` and ``top-f``, before
the freeze; the routed figures of the closure are in the run records of
``lp-4`` and ``top-l``. Slack is at the slow corner with ideal clocks and
estimated wires. The top's
figures are those of functional mode, where ``scan_en`` and ``test_mode`` are
0. The partition's are those of the scan netlist.

=====================  ===========  ===========  ===========  ===========
Figure                 Partition,   Partition,   Top,         Top,
                       global       detailed     global       detailed
=====================  ===========  ===========  ===========  ===========
cells                  49,780       50,001       8,217        8,294
cell area (um2)        655,831      657,958      142,824      143,793
worst setup slack      +0.41 ns     +0.42 ns     +0.44 ns     -0.40 ns
TNS                    0            0            0            -12.4 ns
worst hold slack       +0.03 ns     +0.03 ns     -0.10 ns     -0.11 ns
route demand, worst    n/a          93%          n/a          117%
=====================  ===========  ===========  ===========  ===========

The routed partition is recorded in the run records ``lp-2`` to ``lp-4``,
and its sign-off in the record of the partition's sign-off.

The top's miss after detailed placement is the reset recovery at frame bus
stage 2, 4.4 mm east of the reset synchronizer (run record ``top-f``).
