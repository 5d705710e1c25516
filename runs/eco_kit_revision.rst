The ECO build on the kit's Liberty revision 0.1.4 (lp-eco-5, top-eco-7)
=======================================================================

Every build so far was timed on the standard cells' Liberty of the flow
platform, revision 0.1.3. The installed kit holds revision 0.1.4, and the
chip will be timed on it. Release 1.2 therefore times, repairs and signs off
the ECO build on 0.1.4 at both levels. The frozen build stays on 0.1.3, as
released, and is only timed once on 0.1.4 for the integration notes.

Cause
-----

The two revisions have nearly the same tables (run record of the Liberty
comparison, Standard-cell Liberty 0.1.3 against 0.1.4). Delay, transition,
clock-to-Q, setup and hold are equal at the middle table point in every cell
type that the ECO build uses. What changed is that every input pin now
carries a real capacitance range, about 11% above and below its unchanged
nominal value. The timer loads a late path with the upper end and an early
path with the lower end. Setup then sees a slower launch clock and data and a
faster capture clock, and hold the reverse. Clock reconvergence pessimism
removal credits only the common part of the tree, so long branches after the
point where launch and capture part lose most, and so do deep data paths.

The release 1.1 ECO on 0.1.4
----------------------------

The release 1.1 databases, timed on 0.1.4 by sign-off with ``--only timing``
(``lp-eco-4`` on the same layout and SPEF; ``top-eco-6`` with the
partition's views written again on 0.1.4). Worst slack over setup, recovery
and output checks, and over hold, removal and output checks, in ns:

=========  ======  ================  =========  =========
Level      Mode    Corner            Setup      Hold
=========  ======  ================  =========  =========
partition  func    slow_1p08V_125C   -0.179     +0.078
partition  func    typ_1p20V_25C     +0.705     +0.007
partition  func    fast_1p32V_m40C   +0.903     -0.021
partition  shift   slow_1p08V_125C   +32.321    +0.078
partition  shift   typ_1p20V_25C     +33.205    +0.007
partition  shift   fast_1p32V_m40C   +33.403    -0.021
top        func    slow_1p08V_125C   -0.098     +0.058
top        func    typ_1p20V_25C     +1.271     -0.029
top        func    fast_1p32V_m40C   +2.011     -0.050
top        shift   slow_1p08V_125C   +0.618     +0.058
top        shift   typ_1p20V_25C     +3.210     -0.029
top        shift   fast_1p32V_m40C   +4.623     -0.050
=========  ======  ================  =========  =========

The top also failed the minimum period that the partition's slow view gives
its ``core_clk`` pin: 7.790 ns against 7.5 ns (7.381 ns in the 0.1.3 view).
The failing endpoints, grouped by ``scripts/slack_table.py`` (functional
mode; shift mode fails the same hold endpoints):

=========  ========  ==================  ====================  =========  =======
Level      Check     Unit                Class                 Endpoints  Worst
=========  ========  ==================  ====================  =========  =======
partition  setup     ``u_farrow1``       register to register  21         -0.176
partition  setup     ``u_farrow0``       register to register  15         -0.179
partition  setup     ``u_demodulator0``  register to register  2          -0.043
partition  setup     ``u_nco``           register and input    2          -0.007
partition  hold      ``u_delays``        input to register     10         -0.021
partition  hold      ``u_alignment``     input to register     7          -0.019
partition  hold      ``u_config``        input to register     3          -0.003
top        recovery  telemetry logger    reset synchronizer    13         -0.098
top        setup     ``u_adc_input``     register to register  7          -0.069
top        recovery  ``u_adc_input``     reset synchronizer    1          -0.013
top        hold      ``u_frame_bus``     input to register     113        -0.041
top        hold      top's own, APB      input to register     4          -0.050
=========  ========  ==================  ====================  =========  =======

So three classes need work: the partition's Farrow products and the
partition's view (setup, deep logic), the input paths into registers at the
fast corner (hold, little logic), and at the top one setup class in which a
register drives the next register's scan input directly. The last one is the
scan path from a falling-edge lane flop (``u_adc_input.raw_lanes``) to the
early input register after it in its chain. Its launch clock runs through
ten drive-2 stages after it parts from the capture clock, and nothing lies in
its data path to size.

The frozen build on 0.1.4
-------------------------

``make frozen-kit-timing`` writes the frozen partition's views again on 0.1.4
and times both frozen levels (``lp-4``, ``top-l``) with sign-off, timing only,
in ``build/kit_timing``. The frozen build is not repaired:

=========  ================  =========  =========
Level      Corner            Setup      Hold
=========  ================  =========  =========
partition  slow_1p08V_125C   -0.099     +0.014
partition  typ_1p20V_25C     +0.719     -0.016
partition  fast_1p32V_m40C   +0.938     -0.054
top        slow_1p08V_125C   +0.051     -0.069
top        typ_1p20V_25C     +1.344     -0.093
top        fast_1p32V_m40C   +2.053     -0.075
=========  ================  =========  =========

Functional mode; shift mode gives the same hold. The partition misses setup
on five Farrow products and hold on 85 input paths at the fast corner (worst
``xe_in0[3]`` into ``u_alignment``). The top misses hold on eight paths from
the telemetry logger's read registers into ``u_access_engine.response_data``.

What changed in the ECO
-----------------------

- ``make eco-kit`` reads the kit's own standard-cell Liberty
  (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``) and stops unless
  each file is revision 0.1.4. The banned cells are the same five. Every ECO
  session, the partition's ECO views, the ECO's flat timing and its hand-off
  read that Liberty; nothing is copied into the repository. Each ECO
  configuration names the kit's file of each corner.
- The slack targets are now the specification's zero plus a margin, no
  longer the first ECO's figures: 0.03 ns of setup and 0.02 ns of hold at
  the top, 0.03 ns of hold for paths between registers. The partition keeps
  0.15 ns of setup, because its slow view gives the top a minimum period
  about 0.12 ns above 7.5 ns less the partition's setup slack (7.381 ns at
  +0.243 ns, 7.790 ns at -0.179 ns, 7.456 ns at +0.160 ns). We did not
  trace how the view's writer sums that period. The reconvergence credit of
  the partition's worst path alone is 0.286 ns, so the view does not simply
  leave it out.
- A new step strengthens the launch clock of a register-to-register path
  that misses setup with no cell between the registers (``eco/eco.tcl``,
  DIRECT PATHS). At the top it found the one path above and took the ten
  drive-2 stages of its launch branch one size up
  (``clkbuf_21_2_0`` to ``clkbuf_33_9_0``, ``sg13g2_inv_2`` and
  ``sg13g2_buf_2`` to their drive-4 twins). In the partition it found none.
- The mirror step of release 1.1 is gone. It named one hold buffer of the
  ECO's own rounds, and any change to the rounds renames it. Without it the
  top's worst electromigration ratio is 0.1351 on Metal1 (0.1215 in release
  1.1), far below 1.
- The ECO's layout settings (targets, recovery, the Liberty's folder and
  revision) moved from the tools' make include to ``eco/settings.mk``.

Attempts
--------

Each try starts again from the frozen databases. Figures are sign-off's
(whole or ``--only`` runs) unless marked e, the ECO's own:

===  =============================================  =========  =========  ========  =======  =======
Try  Change                                         Level      Area um2   Power mW  Setup    Hold
===  =============================================  =========  =========  ========  =======  =======
0    release 1.1 layout, timed on 0.1.4             partition  664,148    41.203    -0.179   -0.021
0    release 1.1 layout, timed on 0.1.4             top        213,638    -         -0.098   -0.050
1    0.1.4, spec targets, partition at 0.15 ns      partition  667,737    41.292    +0.160   +0.040
1    same                                           top        -          -         -0.007   +0.034
2    1, and the direct-path step (top-eco-7)        top        218,480    185.42    +0.112   +0.032
3    1, partition setup target 0.13 ns              partition  667,290    41.275    +0.116e  +0.125e
4    3, and power recovery in round 2 as well       partition  667,410    41.275    +0.116e  +0.176e
===  =============================================  =========  =========  ========  =======  =======

Try 1 of the partition is ``lp-eco-5`` and try 2 of the top is
``top-eco-7``, both through a whole sign-off run. Tries 3 and 4 are the
attempts at the partition's area and power goals below; their sign-off runs
took the power and the area only, and their setup figure is the ECO's
worst, which lies on output ports. The DEF of try 1, built again with the
final script (the direct-path step included), is the same bit for bit
(SHA-256 ``8c267e6e…``).

Cells by type in the final netlists (``sg13g2_`` left out):

===============  ======  ========  ========  ======  ======
Partition        frozen  lp-eco-4  lp-eco-5  try 3   try 4
===============  ======  ========  ========  ======  ======
inv_1            4,741   0         0         0       0
inv_2            318     5,056     5,023     5,023   5,023
inv_4            167     171       199       200     200
buf_1            3,071   0         0         0       0
buf_2            464     3,070     3,340     3,310   3,324
buf_4            403     428       442       440     440
sdfrbpq_2        57      71        90        89      89
dlygate4sd*_1    62      0         0         0       0
other drive-2    91      112       302       276     275
===============  ======  ========  ========  ======  ======

===============  ======  =========  =========
Top              frozen  top-eco-6  top-eco-7
===============  ======  =========  =========
inv_1            1,077   0          0
inv_2            364     1,855      1,846
inv_4            520     304        319
buf_1            2,098   0          0
buf_2            570     4,044      4,494
buf_4            200     377        414
buf_16           47      17         21
dlygate4sd*_1    796     0          0
===============  ======  =========  =========

The partition keeps 816 of its banned buffers for setup as ``sg13g2_buf_2``
(219 in release 1.1), since on 0.1.4 the frozen partition starts at -0.294 ns
of setup in the ECO's timing (+0.113 ns on 0.1.3), and its setup repair
takes 190 more logic cells to drive 2. The top's extra ``buf_2`` are hold
buffers: the ECO's own ``hold*`` cells grew from 2,163 to 2,671 (1,940 to
2,415 of them ``sg13g2_buf_2``), since on 0.1.4 the early end of each pin's
range speeds up every hold path, and the first timing above missed hold at
113 frame bus inputs.

Paths that limit the result
---------------------------

- Partition setup: ``u_farrow1.g_branch[0].u_branch.products[0][1]`` to
  ``branch_sum[19]``, +0.160 ns. The minimum period of the partition's view
  then stands 0.044 ns below 7.5 ns at the top.
- Partition hold: ``dly_lane1[6]`` into ``u_delays.active_delay1[6]``,
  +0.040 ns at the fast corner.
- Top setup: the direct scan path ``u_adc_input.raw_lanes[37]`` to
  ``sampled[28]``, +0.112 ns, and the reset synchronizer into the telemetry
  logger, +0.133 ns.
- Top hold: ``fbus_in[92]`` into ``u_frame_bus.west_data[92]``, +0.032 ns at
  the fast corner. The top's port skew is 0.490 ns against 0.5 ns, on
  ``u_loop_estimator.lane_amplitude[14]``.

Power and area goals
--------------------

The release 1.1 goals stay in the ECO configurations. None of three tries
keeps the partition's: its power is 41.28 mW at best against 40.00 mW, and
its cell area 667,290 um2 against 664,600 um2.

- Try 0 shows that 0.1.4 alone reads the unchanged release 1.1 partition at
  41.203 mW, 0.93 mW above its 40.272 mW on 0.1.3. The goal lies 1.2 mW
  below that.
- Try 3 lowers the partition's setup target to what its view's minimum
  period needs. It gave back 17 uW and 450 um2.
- Try 4 adds a second power recovery on the extracted wires of round 2.
  It gave nothing more.
- The ECO keeps ``logic`` in its ``[frozen]`` table, so its 4,741 drive-1
  inverters can only become ``sg13g2_inv_2``. Absorbing them into the
  inverted input of their loads (``nand2b``, ``nor2b`` and the like) or into
  a flop's inverted output was not tried. It is a further attempt that the
  equivalence check would prove.

The top keeps its area goal (218,480 um2 against 232,000 um2) but not its
power goal: 185.42 mW against 180.8 mW, since each partition counts with its
own run's 41.29 mW. The top's own cells take 20.25 mW (19.60 mW in release
1.1). All three goals are on ``signoff/pending`` with these figures, so
both ECO levels end SIGNOFF OPEN.

Results
-------

Sign-off of ``lp-eco-5`` and ``top-eco-7`` on 0.1.4, whole runs. Both ended
in SIGNOFF FAIL on their missed goals, which were not yet on
``signoff/pending``, and on the record, which still held release 1.1's
figures. We then wrote the pending rows and renewed the record with a run
of the figures' checks and ``--record``:

=================================  ===============  ===============
Figure                             lp-eco-5         top-eco-7
=================================  ===============  ===============
setup, slow corner                 +0.160 ns        +0.112 ns
hold, every corner                 +0.040 ns        +0.032 ns
minimum period of the view         -                0.044 ns to spare
port skew                          0.100 ns         0.490 ns
clock-pin slew, typical            65.69 ps         102.1 ps
static IR drop                     0.033%           0.051%
electromigration, worst ratio      0.0808           0.1351
cell area                          667,737 um2      218,480 um2
power                              41.292 mW        185.42 mW
verdict of the whole run           FAIL (goals,     FAIL (goal,
                                   record)          record)
=================================  ===============  ===============

``make signoff`` from a clean checkout at commit 5226e7d built the same
DEFs (``8c267e6e…`` and ``80bda7f2…``) and gave SIGNOFF OPEN at both ECO
levels, open only on the pending goals, with the record compared (record
of make signoff from a clean checkout).

Flat timing across the hierarchy on 0.1.4 (``make flat-timing-eco``) passes
at both corners in both modes: +0.091 ns of setup and +0.042 ns of hold
(functional mode). ``make eco-check``, ``make em-check-eco`` and
``make scan-flush-eco`` pass.

Not checked
-----------

- The frozen build is not repaired for 0.1.4. It fails setup and hold there
  (above), and stays signed off on 0.1.3 as released.
- The scan flush and the routed reset check are logic simulations, which
  read no Liberty timing, so the revision does not enter them.
- Tries 3 and 4 were not signed off whole. Their timing is the ECO's own.
