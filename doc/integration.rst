Driggs-TSC integration notes
============================

Driggs-TSC is handed to chip integration as one hard block, the top level
``driggs_tsc`` (4785.12 x 1595.16 um), with the four copies of the partition
``lane_pair`` already placed and merged inside it. These notes give what the
chip must provide at the block's edges and what it must finish around it.
Ports, registers and behaviour are specified in the Driggs-TSC interface
and the Driggs-TSC specification, and the sizes are derived in the
Driggs-TSC floorplan.

Hand-off views
--------------

``make handoff`` writes the views of both builds, the frozen one and the one
after the late kit update (ECO), and of revision B of the top (build ``b``,
the ECO partition under revision B; section Revision B of the top below) to
``build/handoff/BUILD/LEVEL``. ``HANDOFF_BUILDS=frozen`` limits it to one
build. It builds nothing itself
and stops a level, naming the input, when a layout, a view or the level's
sign-off run is missing, or when the sign-off run was made on another layout
than the one handed off.

====================================  ======================================  ========================================
File                                  Contents                                Source
====================================  ======================================  ========================================
``LEVEL.gds``                         layout, SRAMs and (top) partitions      final layout of the build
                                      merged
``LEVEL.lef``                         abstract                                partition's views, and for the top
                                                                              written here from its final layout
``lane_pair_CORNER.lib``              partition timing model, slow, typ and   partition's views of the build
                                      fast
``LEVEL.v``, ``LEVEL.pg.v``           final netlist, without and with         layout of the level's sign-off run
                                      supply pins
``LEVEL_CORNER.spef``                 extracted parasitics                    level's sign-off run
``LEVEL_MODE_CORNER.sdc``             plain SDC of each mode (``func``,       the level's constraint files, with
                                      ``shift``) at each corner               the reference pins found on the
                                                                              handed-off netlist and SPEF
``driggs_tsc_CORNER.lib``             top timing model, slow, typ and fast    layout and SPEF of the top's
                                                                              sign-off run (written here)
``pins_north.txt``,                   pin orders of the analog core and       the top's pin order files
``pins_south.txt``                    channelizer edges (top only)
``MANIFEST``                          SHA-256 of every file, commit,          written last
                                      sign-off verdict
====================================  ======================================  ========================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The netlists come from the same sign-off layout as the
SPEF, so the names agree. The top's netlist and SPEF stop at the four
``lane_pair`` instances. A flat chip timing run reads the partition's
netlist and SPEF under each of ``u_pair0`` to ``u_pair3`` (SPEF read by
path), and a hierarchical one reads the partition's Liberty.

Points to note when reading the views:

- The frozen build's slow and fast SPEF carry the sign-off's spread of the
  wire capacitance in their unit line (``*C_UNIT 1.12 PF`` and
  ``*C_UNIT 0.88 PF``). A reader that drops the multiplier times those
  corners with the typical capacitance. The ECO build's SPEF are extracted
  with the updated rules of each corner and have a unit of 1 PF.
- A corner that a sign-off run lacks is extracted by the make target from
  the run's layout, and the MANIFEST names it. This extraction finds about
  4% more wire capacitance on the partition than the sign-off's, so such a
  SPEF is an estimate.
- The SDC files are plain SDC and read no other file. Each port budget
  names its clock and, as reference pin, the clock pin of the register
  whose arrival is nearest the mean arrival of the level's tree at that
  corner. The sign-off's port budget helper chooses that register when the
  committed constraints are read on the handed-off netlist and the corner's
  SPEF, and the choice moves between corners (the ECO top's ``apb_clk``
  budgets count from ``u_apb_bridge.prdata[5]`` at the slow corner and
  from ``u_apb_bridge.hold_wdata[15]`` at the typical and fast corners). A
  chip timing run therefore reads the SDC of the corner it times. The
  layout flow's own branches are left out.
- ``make handoff-check`` reads, at every corner and in both modes, the
  committed constraints with the helper and the handed-off SDC without it
  on the handed-off netlist and SPEF, and fails unless every port's least
  and largest delays, rise and fall, its clock, clock edge and reference pin
  and every other constraint agree. It also reads each top timing model
  back (below).

The frozen views come from the whole sign-off runs ``lp-4`` and ``top-l``
(SIGNOFF PASS), the ECO views from the ECO's whole sign-off runs ``lp-eco-8``
and ``top-eco-10`` of release 1.6 (SIGNOFF PASS at both levels). Each MANIFEST says from what the partition's views were written.

The two builds are timed on different revisions of the standard cells'
Liberty, and each MANIFEST names its revision:

======  ============================  ====================================
Build   Standard-cell Liberty         Folder
======  ============================  ====================================
frozen  revision 0.1.3, June 2025     the flow platform's ``lib`` folder
ECO     revision 0.1.4, November      the kit's
        2025                          ``libs.ref/sg13g2_stdcell/lib``
======  ============================  ====================================

The SRAMs' views come from the kit in both builds. The partition's Liberty
views and the top's timing models of each build are written on that
build's revision. Revision 0.1.4 gives every input pin a capacitance range
about 11% either side of its nominal value, and a timer that reads the range
loads late paths with its upper end and early paths with its lower end. The
chip must time the ECO build on 0.1.4, as we signed it off.

Timed on 0.1.4 by sign-off, the frozen build, which is signed off on 0.1.3
only, gives (worst over both modes, ns):

=========  ======  ============  =============  =========================================
Level      Check   Worst slack   Corner         Where
=========  ======  ============  =============  =========================================
partition  setup   -0.099        slow           five Farrow products
partition  hold    -0.054        fast           85 input paths, worst ``xe_in0[3]``
top        setup   +0.051        slow           met
top        hold    -0.093        typical        eight paths from the telemetry logger into
                                                ``u_access_engine.response_data``
=========  ======  ============  =============  =========================================

So the frozen build does not meet timing on 0.1.4, and the chip takes the
ECO build (``make frozen-kit-timing``; run record of the kit's Liberty
revision).

Clocks
------

=========  ==============  =========================  ==================  ============================
Clock      Period          Pin                        Source              Budgets count from
=========  ==============  =========================  ==================  ============================
core_clk   7.5 ns func,    north edge, middle, x      ADC clock divider   mean arrival at the top's
           40 ns shift     2390.40 um, Metal4         in the analog core  registers, except the lane
                                                                          inputs (pin)
apb_clk    20 ns func,     west edge, y 1407.84 um,   system bus,         mean arrival at the APB
           40 ns shift     Metal3                     asynchronous        registers
=========  ==============  =========================  ==================  ============================

The mean clock arrival at the registers is the edge that the chip's own
registers on these interfaces must be balanced to. From the frozen runs
(``lp-4``, ``top-l``) and, after the slash, the ECO runs (``lp-eco-8``,
``top-eco-10``, on Liberty 0.1.4):

==============  ==================  ==================  ===================
Corner          core_clk, top       apb_clk, top        core_clk, partition
==============  ==================  ==================  ===================
slow            3.77 / 3.85 ns      0.57 / 0.58 ns      1.68 / 1.76 ns
typ             2.35 / 2.41 ns      0.36 / 0.37 ns      1.06 / 1.11 ns
fast            1.56 / 1.61 ns      0.24 / 0.25 ns      0.71 / 0.74 ns
==============  ==================  ==================  ===================

The partition's figure counts from its own ``core_clk`` pin, which the top
drives from its tree. Each figure is sign-off's ``clock_arrival`` of the
run, functional mode, rounded to 10 ps.

Release 1.5 made the ECO partition's clock cells weaker below the inverter
trunk (run record Clock power recovery in the ECO (release 1.5)). Its
registers now sit later and wider inside the partition, while the
registers on its ports kept their leaves:

=========================================  =========  =========
Partition, slow corner                     lp-eco-6   lp-eco-8
=========================================  =========  =========
mean clock arrival (sign-off)              1.678 ns   1.762 ns
view's least clock tree path               1.391 ns   1.387 ns
view's most clock tree path                1.771 ns   1.982 ns
port registers' mean arrival (view side)   -          1.755 ns
clock skew (sign-off)                      0.194 ns   0.435 ns
port skew (sign-off)                       0.100 ns   0.248 ns
=========================================  =========  =========

The port registers' mean arrival is written beside each ECO view in the
build (``lane_pair_CORNER.ports``: 1.755, 1.121 and 0.759 ns at the slow,
typical and fast corners). The hand-off does not carry that file, so the
figures are given here. A chip that balances its own registers against
a partition should aim at that figure, not at the middle of the view's
least and most clock tree paths.

Lane inputs and the falling-edge stage
--------------------------------------

The analog core launches the sub-ADC lanes on the divider clock that also
enters at ``core_clk``, so ``adc_lane0`` to ``adc_lane7`` are timed against
the ``core_clk`` pin itself, with an input delay of 0.0 ns (least) to 3.0 ns
(most) at the pin. The input registers (``u_adc_input.sampled``) hang on
early leaves of the top's tree for this reason. Half a cycle later a
falling-edge stage (``u_adc_input.raw_lanes``, 96 flops) takes the samples
and drives the partitions, whose input registers are clocked late. This
stage adds no cycle, but it makes two half-cycle paths, so the ``core_clk``
duty cycle at the pin matters.

We derived the duty cycle that the design tolerates from the worst slacks
of those paths at 50% duty, over all three corners, in the whole sign-off
runs of the frozen top ``top-l`` (SIGNOFF PASS) and of the ECO top
``top-eco-10``, with ``scripts/duty_cycle_room.py``. A high time that moves
the falling edge by dt takes dt from one check of each path and gives it to
the other, so each slack bounds the duty cycle on one side; a lower bound is
rounded up and an upper bound down to 0.1%. The slacks change with each
layout of the top, so the table must be taken again from the sign-off run
whose views are handed off. All worst slacks are at the slow corner.

============================================  =====  ===============  ================
Path                                          Check  Frozen (top-l)   ECO (top-eco-10)
============================================  =====  ===============  ================
``sampled`` to ``raw_lanes``, rising to       setup  3.406 ns,        3.345 ns,
falling                                              at least 4.6%    at least 5.5%
``sampled`` to ``raw_lanes``                  hold   1.655 ns,        1.508 ns,
                                                     at most 72.0%    at most 70.1%
``raw_lanes`` to ``u_pair*/raw_lane*``,       setup  2.648 ns,        2.552 ns,
falling to rising                                    at most 85.3%    at most 84.0%
``raw_lanes`` to ``u_pair*/raw_lane*``        hold   3.387 ns,        3.142 ns,
                                                     at least 4.9%    at least 8.2%
============================================  =====  ===============  ================

The frozen design therefore tolerates a ``core_clk`` duty cycle of 4.9% to
72.0% at the pin (high time 0.37 to 5.40 ns) and the ECO design 8.2% to
70.1% (0.62 to 5.25 ns), with the setup and hold uncertainty and the 5% OCV
derates kept. (Release 1.0 and the first 1.1 notes gave 4.8% to 72.1% for
the frozen design, rounded to the nearest 0.1%, which overstated both
bounds by up to 0.07%.) The bound must hold after the chip's own clock distribution,
at our pin. A low end this far below 50% is limited in practice by the
clock tree and the cells' minimum pulse width, which the sign-off checked
at 50% only.

The scan hops into and out of the falling-edge stage (``SCD`` pins) are
timed in functional mode too. The hop from ``raw_lanes`` back to an input
register on an early leaf has 0.183 ns of setup slack at the slow corner in
the frozen top and 0.088 ns in the ECO top (``top-eco-10``), the worst of
each, so a chip timing run at a duty cycle above 52.4% (frozen) or 51.1%
(ECO) shows it as a violation in functional mode. It carries data only while ``scan_en``
is high, in shift mode at 40 ns, where every path through the stage allows
2.7% to 91.1% in the frozen top and 1.6% to 90.8% in the ECO top.

Clock skew at the clock pins
----------------------------

The port budgets count from our clock arrival, so they hold only while the
chip's registers on these interfaces see the clock edge that reaches our
``core_clk`` and ``apb_clk`` pins. If the chip's clock reaches our pin later
than its own registers by s, each input path loses s of hold and gains s of
setup, and each output path loses s of setup and gains s of hold; an early
pin does the reverse. For the lane inputs, the analog core's launch clock
takes the place of the chip's registers. The room below is the least port
slack of each kind over all three corners of the ECO top's whole sign-off
run ``top-eco-10`` (written by ``scripts/clock_skew_room.py`` from its timing
tables), with the 0.22 ns setup and 0.05 ns hold uncertainty and the 5% OCV
derates kept:

==========  ========  ==================  ==========================================
Clock       Mode      Pin may be late     Pin may be early
==========  ========  ==================  ==========================================
core_clk    func and  0.032 ns            0.317 ns
            shift     (``adc_lane``       (``cor_lane`` output hold, fast)
                      input hold, fast)
apb_clk     func and  0.072 ns            0.155 ns
            shift     (``scan_in[7]``     (``apb_prdata`` output hold, fast)
                      input hold, fast)
==========  ========  ==================  ==========================================

The worst slack by port group, functional mode, ``core_clk`` (ns):

==================  ===  ===========  ==========
Ports               Dir  Setup, slow  Hold, fast
==================  ===  ===========  ==========
``adc_lane*``       in   2.795        0.032
``fbus_in``         in   1.273        0.045
``fbus_in_valid``   in   1.474        0.082
``scan_in[6:0]``    in   0.610        0.035
``cor_lane*``       out  2.507        0.317
``cor_valid``       out  1.481        0.337
``fbus_out``        out  1.631        0.341
``fbus_out_valid``  out  2.158        0.383
``scan_out[6:0]``   out  1.571        0.462
==================  ===  ===========  ==========

So the chip may skew its clock at our ``core_clk`` pin by up to 0.032 ns
late or 0.317 ns early against the registers that face our ports (and the
analog core's lane launch) before a port path fails, beyond the uncertainty
that our constraints already hold. The hold side is the tighter one: a late
pin is met by balancing the chip's registers no earlier than our mean clock
arrival (Clocks, above), or by delay in front of our inputs. The frozen
build's room differs and is taken the same way from ``top-l``.

Two margins stay thin and do not depend on this skew, since both ends of
each lie inside the block:

- The worst setup slack of the ECO top, +0.088 ns at the slow corner, is the
  scan hop from the falling-edge stage back to an input register
  (``u_adc_input.raw_lanes[37]`` to ``sampled[28]``, ``SCD`` pin), timed in
  functional mode as a half-cycle path. On 0.1.4 it read -0.007 ns until
  the ECO strengthened the drive-2 stages of its launch clock branch. It
  bounds the duty cycle, not the skew (above).
- Port skew, the spread of the clock arrival at the registers on port
  paths around their mean, is the block's own tree. A common delay at our
  pin moves all of them together and leaves it as it is.

Top timing model
----------------

The top's timing model (``driggs_tsc_CORNER.lib``) is written at each corner
in a session of its own, from the sign-off run's routed layout and the
corner's SPEF, with the four partitions by their Liberty views of the same
build and the SRAMs by the kit's Liberty of the corner. It is timed with the
corner's plain functional SDC without its ``set_driving_cell`` lines, which
would otherwise count the assumed driver into every arc. The model holds:

- every port of the netlist, with its pin capacitance
- setup and hold arcs of each input to the rising edge of ``core_clk`` or
  ``apb_clk``, counted from the clock pin, so that the clock latency of the
  tree at the pins is inside the arcs
- clock-to-output arcs of each output, counted from the clock pin
- the least and largest insertion delay of each clock pin, and the clocks'
  least period and pulse width

The setup and hold arcs carry the 5% OCV derates. The port budgets are not
in the model, since they describe the chip's side of each path. The chip
times its own paths against the arcs, with its own clock uncertainty, which
the arcs do not hold, and the plain SDC gives the budgets that our sign-off
held. Each model is read back after it is written, and the hand-off stops
unless it holds every port of the top and setup, hold and clock-to-output
arcs of both clocks.

The model leaves out:

- the paths from register to register inside the top and the partitions,
  the clock-gate checks and the APB handshake crossings, all signed off at
  the block
- path exceptions with ``-through`` or ``-to``, so the model is tight
  rather than optimistic where such an exception would relax a port path
- shift mode, since the model is timed with ``scan_en`` and ``test_mode``
  held low
- crosstalk and any other signal integrity effect, which our sign-off does
  not time either
- the duty-cycle bounds of the lane inputs and the falling-edge stage
  (above), which follow from the half-cycle paths inside the block

Port budgets
------------

A budget is the delay outside the block. An input budget is the latest time
after the clock edge at which the sender's data may reach our pin, and an
output budget is the time that the receiver needs after our pin, both
counted from the edge at our mean clock arrival, except on the lane inputs.
In the handed-off SDC that edge is the one at the reference pin of each
budget.
Our constraints drive every input with ``sg13g2_buf_4`` and load every
output with 10 fF, with 0.22 ns setup and 0.05 ns hold uncertainty and 5%
OCV derates on cells and wires.

==========================================  =====  ========  ========  ==========  ============================
Ports                                       Dir    Max (ns)  Min (ns)  Clock       Counted from
==========================================  =====  ========  ========  ==========  ============================
``adc_lane0`` .. ``adc_lane7`` [11:0]       in     3.0       0.0       core_clk    edge at the ``core_clk`` pin
``cor_lane0`` .. ``cor_lane7`` [13:0],      out    3.4       0.0       core_clk    mean arrival
``cor_valid``
``fbus_in`` [127:0], ``fbus_in_valid``      in     3.8       0.0       core_clk    mean arrival
``fbus_out`` [127:0], ``fbus_out_valid``    out    4.1       0.0       core_clk    mean arrival
``apb_psel``, ``apb_penable``,              in     8.0       0.0       apb_clk     mean arrival
``apb_pwrite``, ``apb_paddr`` [13:0],
``apb_pwdata`` [31:0]
``apb_prdata`` [31:0], ``apb_pready``,      out    8.0       0.0       apb_clk     mean arrival
``apb_pslverr``
``scan_in`` [6:0]                           in     3.0       0.0       core_clk    mean arrival
``scan_out`` [6:0]                          out    3.4       0.0       core_clk    mean arrival
``scan_in`` [7]                             in     3.0       0.0       apb_clk     mean arrival
``scan_out`` [7]                            out    3.4       0.0       apb_clk     mean arrival
``scan_en``, ``test_mode``                  in     3.0       0.0       core_clk    held constant in each mode
``core_rst_n``, ``apb_rst_n``               in     7.5       none      none        bound to the first register
==========================================  =====  ========  ========  ==========  ============================

- In shift mode both clocks run at 40 ns with the same budgets, and the
  lane inputs count from the mean arrival like the other ports.
- Each reset pin is bounded at 7.5 ns to its reset synchronizer, and in test
  mode, where the synchronizers are bypassed, to every register of its
  domain. Hold is not checked on them.
- The only crossings between the clocks are inside the block (the APB
  handshake), so the chip needs no relation between ``core_clk`` and
  ``apb_clk``.

Resets
------

Both resets assert asynchronously and release through a two-stage reset
synchronizer of their own domain. Each domain can be reset alone. The
minimum lengths come from the Driggs-TSC specification (Resets, Minimum
reset length):

==============  ==========================  ===================  ============================================
Reset           Minimum low                 Pin                  While low
==============  ==========================  ===================  ============================================
``core_rst_n``  4 core and 4 APB cycles,    north, x 2392.32 um  every core register cleared, SRAM contents
                110 ns in functional mode   beside ``core_clk``  kept with ``test_mode`` low in the ECO build
                                                                 and revision B, ``cor_valid`` and
                                                                 ``fbus_out_valid`` low, APB accesses end
                                                                 with PSLVERR
``apb_rst_n``   4 APB and 4 core cycles,    west, y 1399.44 um   APB bridge idle, the core runs on with its
                110 ns in functional mode                        registers
==============  ==========================  ===================  ============================================

At the shift period of 40 ns the same cycle counts take 320 ns. In the ECO
build and revision B, with ``test_mode`` low, the partitions and the
telemetry logger, which drive the ten SRAMs, clear at the first rising edge
of ``core_clk`` after the reset asserts, so ``core_clk`` must run while
``core_rst_n`` is low, as the minimum length already asks (Driggs-TSC
specification, Resets). Frame 0 is the sample at the third rising edge of
``core_clk`` after ``core_rst_n`` rises. In ``test_mode`` the reset pins
drive the registers directly, which is why ``core_rst_n`` enters on the
north edge next to the clock and not on the west edge.

Frame bus
---------

The channelizer's 128-bit frame bus crosses the block from west to east
through two pipeline stages of ours in the south band. Stage 1 sits in its
west 300 um and stage 2 in its east 300 um. ``fbus_out`` and
``fbus_out_valid`` follow ``fbus_in`` and ``fbus_in_valid`` two ``core_clk``
cycles later. Both stages reset to zero with the core reset. The pins sit at
the same heights on the west and east edges, so the chip can route the bus
straight on.

Scan chains
-----------

The top has eight scan chains, and all eight shift at once. Chains 0 to 3
each pass the same chain of the four partitions in turn and end in the top's
north band, chains 4 to 6 hold the rest of the top's core flops and chain 7
the 88 APB flops.
The lengths of the frozen top (``top-l``) come from the scan flush of the
routed netlists (Verification, Own checks, Routed netlists):

=====  ========  ============
Chain  Flops     Shift cycles
=====  ========  ============
0      3,361     3,325
1      3,361     3,328
2      3,328     3,325
3      3,328     3,328
4      424       424
5      448       424
6      424       424
7      88        88
=====  ========  ============

The ECO top and revision B hold one more flop, the core reset's
``edge_stage``. In the ECO top it follows the synchronizer's second stage in
chain 6, which has 425 flops and 425 shift cycles there.

A falling-edge flop shifts as one stage with the input register before it,
so a chain needs its flop count less its falling-edge flops in shift cycles.
The shift time is set by the four long chains, 3,328 cycles (133 us at
40 ns). A balanced split of the 14,762 flops over eight chains would give
1,846 flops a chain (1,834 shift cycles), so the shift takes about 1.8 times
as long as it would balanced. Balancing would restitch the top's chains
across the partitions and move the frozen top, so it is not done in this
release.

Pin orders
----------

The pin order files fix the edges shared with the analog core (north) and
the channelizer (south, and the frame bus on west and east). Positions are
pin centres in the final layout, x from the west die edge and y from the
south die edge. The top's abstract LEF gives every shape.

North edge, Metal4, 1.92 um pitch, bits in file order from west to east:

==================  ===========  ============  ============
Ports               Bits         First x (um)  Last x (um)
==================  ===========  ============  ============
``adc_lane0``       [11] to [0]  1065.60       1086.72
``adc_lane1``       [11] to [0]  1088.64       1109.76
``adc_lane2``       [11] to [0]  2110.08       2131.20
``adc_lane3``       [11] to [0]  2133.12       2154.24
``core_clk``                     2390.40
``core_rst_n``                   2392.32
``adc_lane4``       [11] to [0]  3154.56       3175.68
``adc_lane5``       [11] to [0]  3177.60       3198.72
``adc_lane6``       [11] to [0]  4199.04       4220.16
``adc_lane7``       [11] to [0]  4222.08       4243.20
==================  ===========  ============  ============

South edge, Metal4, 1.92 um pitch, bits in file order from west to east:

==================  ===========  ============  ============
Ports               Bits         First x (um)  Last x (um)
==================  ===========  ============  ============
``cor_lane0``       [13] to [0]  1061.76       1086.72
``cor_lane1``       [13] to [0]  1088.64       1113.60
``cor_lane2``       [13] to [0]  2106.24       2131.20
``cor_lane3``       [13] to [0]  2133.12       2158.08
``cor_valid``                    2392.32
``cor_lane4``       [13] to [0]  3150.72       3175.68
``cor_lane5``       [13] to [0]  3177.60       3202.56
``cor_lane6``       [13] to [0]  4195.20       4220.16
``cor_lane7``       [13] to [0]  4222.08       4247.04
==================  ===========  ============  ============

West and east edges, Metal3, 0.84 um pitch, from the bottom up:

==================  =====  ============  ============  ============
Ports               Edge   Bits          First y (um)  Last y (um)
==================  =====  ============  ============  ============
``fbus_in_valid``   west                 20.16
``fbus_in``         west   [0] to [127]  21.00         127.68
``fbus_out_valid``  east                 20.16
``fbus_out``        east   [0] to [127]  21.00         127.68
==================  =====  ============  ============  ============

The APB, scan and test pins and ``apb_clk`` and ``apb_rst_n`` are on the
west edge between y 933 and 1575 um on Metal3, above the telemetry SRAMs,
in the order that the pin placer chose.

Supplies and grid
-----------------

The block has one supply, ``VDD`` and ``VSS``, and the SRAMs' array and
periphery supplies are joined to it. Its supply pins are the top's
horizontal TopMetal2 straps, 5.0 um wide, which run over the whole die from
x 3.66 to 4781.46 um. There are 30 ``VDD`` and 31 ``VSS`` straps, one every
25.2 um in turn, plus the TopMetal2 sides of the ring. TopMetal2 is the
kit's top layer and our abstract blocks every layer over the whole outline,
so the chip's grid meets the straps at their west and east ends and routes
nothing over the block.

=========  ===================  =========  ========  =======================================
Level      Layer                Width      Pitch     Use
=========  ===================  =========  ========  =======================================
top        Metal1               0.44 um    rows      rails
top        TopMetal1            4.0 um     50.4 um   vertical straps outside the partitions
top        TopMetal2            5.0 um     50.4 um   horizontal straps, supply pins
top        TopMetal1 and 2      5.0 um     2.0 gap   ring round the core
top        Metal5               2.2 um     18.9 um   across the telemetry SRAMs' supply pins
partition  Metal1               0.44 um    rows      rails
partition  Metal5               2.2 um     37.8 um   horizontal straps
partition  TopMetal1            4.0 um     50.4 um   vertical straps, the partition's supply
                                                     pins, joined to the top's TopMetal2 by
                                                     vias
partition  Metal5               2.2 um     18.9 um   across the capture SRAMs' supply pins
=========  ===================  =========  ========  =======================================

We share the 3% static IR drop per rail between the levels, because their
drops add. The partition has 2.0%, counted from its TopMetal1 pins, and the
top 1.0%, counted from its TopMetal2 straps. The sign-off runs measured
0.039% in the partition and 0.047% in the top. We count the 3% from our
straps, so the chip's own drop up to them comes on top. Our DC
electromigration check on the sign-off current files found every grid layer
within the kit's limits (run record DC electromigration of the supply
grids).

Left to the chip
----------------

- Metal fill and the kit's density rules. Neither level was filled, and DRC
  ran without the density rules.
- The seal ring, the pads and the chip's supply grid up to our TopMetal2
  straps.
- Clock delivery to ``core_clk`` within the duty cycle above, and the
  balance of the registers that face our ports to our mean clock arrival.
- Reset drivers that meet the minimum lengths above in both modes.
- Antenna checks of the chip's wires into our pins. Each pin of our
  abstract carries its antenna figures.

Late kit update
---------------

After sign-off the frozen design takes a late update of the kit as an ECO on
its routed databases (Driggs-TSC specification, Late kit update):

- The delay cells and the drive-1 buffers and inverters are banned. The
  list is found by query of every standard-cell Liberty file of the kit and
  gives ``sg13g2_buf_1``, ``sg13g2_inv_1`` and the three
  ``sg13g2_dlygate4sd*_1`` cells at every corner.
- Wire capacitance rises by 12% on every routing layer. The ECO's SPEF are
  extracted with rules that carry it, 1.254, 1.12 and 0.986 times the
  kit's capacitance at the slow, typical and fast corner.

The frozen netlists still hold the banned cells, which the kit allowed when
they were built:

==========  ================  ================  ===================  ======
Level       ``sg13g2_buf_1``  ``sg13g2_inv_1``  ``sg13g2_dlygate*``  Total
==========  ================  ================  ===================  ======
lane_pair   3,071             4,741             62                   7,874
driggs_tsc  2,098             1,077             796                  3,971
==========  ================  ================  ===================  ======

The ECO keeps the outline, the pins and the SRAM and partition places, so the
chip's floorplan, pin connections and supply joins stay as they are between
the two builds. The cells and the touched wires change, and with them the
GDS, the netlists, the SPEF and the partition's Liberty. The chip takes the
ECO build's views. The ECO's edits and figures are in its run records
(late kit update on the partition and on the top).

Release 1.1 rebuilt the ECO from the same frozen databases with fewer and
smaller cells (run record of the late-kit recovery). It times each mode and
corner on its own, with the port budgets referred as the sign-off refers
them, and removes the banned buffers that no path needs instead of upsizing
them. Against the first ECO build the partition has 5,361 um2 less cell area
and the top 28,675 um2 less. The outline, pins, SRAM and
partition places and the port budgets are the same as in the first ECO
build, so the change reaches the chip only through the views.

Release 1.2 rebuilt the ECO once more from the same frozen databases, now
timed and repaired on the kit's standard-cell Liberty revision 0.1.4, on
which the release 1.1 build failed setup and hold at both levels (run record
of the kit's Liberty revision). The outline, pins, SRAM and partition places
and the port budgets are unchanged again. The partition kept 0.160 ns of
setup, since its slow Liberty view gave the top a minimum period on
``core_clk`` about 0.12 ns above 7.5 ns less that slack (7.456 ns).

Release 1.3 rebuilt the ECO again from the same frozen databases and
Liberty, now with logic changes that the equivalence checks prove: inverters
are absorbed into their loads, into pairs and into single drivers (run
record of the logic recovery). The registers keep their names and their
places in the scan chains, and the outline, pins, SRAM and partition places
and the port budgets are unchanged again. The partition's ECO views are now
written from the ECO's final extraction, with the sign-off's updated rules,
and from the functional constraints of each corner, with ``scan_en`` free.
Release 1.2's views had been written from the router's own extraction, which
read the partition's setup paths up to 0.137 ns slower, and from the shift
scene's constraints (40 ns, ``scan_en`` and ``test_mode`` at 1, so without
arcs on ``scan_en``). The slow view's minimum period is now 7.5 ns less the
partition's setup slack (7.464 ns for +0.038 ns). On release 1.2's database
the new way of writing moved the other arcs of the slow view too: hold
constraints by about +32 ps, clock to output by +34 ps and the clock tree
delay by +51 ps. A hierarchical chip timing run reads those
figures from the view, and a flat one does not need them.

Revision B of the top
---------------------

Release 1.4 adds a second layout of the top, revision B, built on the
updated kit around the ECO partition (floorplan document, Revision B of the
top; run record of revision B). It has the frozen top's outline, pins, pin
order and SRAM and partition places, so it drops into the chip in the ECO
top's place. ``make handoff`` writes its views to ``build/handoff/b``,
beside the ECO partition's, with the functional constraints
``constraints/driggs_tsc_b.sdc``, which add to the top's the bounds of scan
chain 7's two hops between the clock domains.

The chip takes the ECO top. On the ECO RTL of release 1.6
(``top-rb-8``), revision B is better on clock slew, clock latency and scan
shift time, but worse on setup (+0.074 against +0.088 ns), hold (+0.003
against +0.032 ns), port skew (0.515 against 0.481 ns), cell area (267,074
against 220,691 um2), power (185.29 against 179.53 mW), static IR drop
(0.095% against 0.054%), electromigration (a worst ratio of 0.230 against
0.131) and the duty cycle that the lane stage allows. It misses its area,
power and port skew goals, sign-off's port skew limit of 0.5 ns and the
slew limit at one pin (2.611 against 2.507 ns at the slow corner), and
``signoff/pending`` lists each. Where the chip takes revision B instead,
the figures below replace those of the sections above.

Clock arrival, ``top-rb-8``, functional mode, sign-off's ``clock_arrival``
(the partition's figures, counted from its own pin, are those of
``lp-eco-8`` above):

==============  ==================  ==================
Corner          core_clk, top       apb_clk, top
==============  ==================  ==================
slow            2.89 ns             1.00 ns
typ             1.84 ns             0.63 ns
fast            1.26 ns             0.42 ns
==============  ==================  ==================

The partitions' clock pins are reached 1.22 to 1.38 ns after the
``core_clk`` pin at the slow corner (late arrival), and the latest register
of the top at 3.62 ns (``make clock-arrivals-b``). Revision B aims its
registers at the partitions' port registers, 1.755 ns inside each pin.

Duty cycle, from the worst slacks of ``top-rb-8`` at 50% duty, all at the
slow corner (``scripts/duty_cycle_room.py``): the lane stage allows a
``core_clk`` duty cycle of 11.9% to 68.8% at the pin (high time 0.90 to
5.16 ns), bounded below by the setup of ``sampled`` to ``raw_lanes``
(2.862 ns) and above by the setup of ``raw_lanes`` to the partitions'
``raw_lane`` inputs (1.412 ns). The scan hop from ``raw_lanes`` back to an
input register has +0.337 ns of setup and bounds it at 54.4% in functional
mode.

Clock skew at the ``core_clk`` pin (``scripts/clock_skew_room.py`` on
``top-rb-8``): the pin may be 0.003 ns late (``adc_lane`` input hold, fast)
or 0.076 ns early (``fbus_out`` output hold, fast) against the registers
that face our ports, beyond the uncertainty in our constraints.

Scan chains of revision B (``make scan-flush-b``). Every chain takes two of
the partitions' chains and a stretch of the top's flops, and chain 7 holds
the APB flops at both ends, with a lockup latch at each change of clock, so
in shift mode both clocks must come from the tester in phase:

=====  ==================  =====  ============
Chain  Partition chains    Flops  Shift cycles
=====  ==================  =====  ============
0      ``u_pair0`` 0, 1    1,846  1,775
1      ``u_pair1`` 0, 1    1,846  1,846
2      ``u_pair1`` 2, 3    1,846  1,846
3      ``u_pair2`` 0, 1    1,846  1,846
4      ``u_pair2`` 2, 3    1,846  1,846
5      ``u_pair3`` 0, 1    1,846  1,846
6      ``u_pair3`` 2, 3    1,841  1,841
7      ``u_pair0`` 2, 3    1,846  1,821
=====  ==================  =====  ============

The shift takes 1,846 cycles (74 us at 40 ns) against 3,328 in the ECO top.
