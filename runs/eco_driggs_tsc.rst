Late kit update on the top (top-eco-1)
======================================

This records the first ECO build (release 1.0). Release 1.1 rebuilt the
ECO with the scripts of commit f8ab415 (lp-eco-2, top-eco-2); that build
and its sign-off are in the run record of the late-kit recovery.

``make eco-driggs_tsc`` ran the ECO on a copy of the frozen routed top (the
flow's ``6_final.odb`` of 05:04 UTC, built on the frozen partition views of
03:05 UTC with the kit as installed), with the partition read from its ECO
views (``lp-eco-1``) and its ECO GDS merged into the top's. The ECO took
28 s on four threads. Sign-off then ran ``--only
timing,frozen,placement,goals`` on the ECO build
(``signoff/driggs_tsc_eco.toml``), and ``--only timing`` on the frozen build
under the old and the updated kit. A whole sign-off run of the ECO build
followed and gave SIGNOFF PASS with 31 checks passed (whole sign-off and own
checks, below).

Edits
-----

=======================  ========  =====
Cell                     Frozen    ECO
=======================  ========  =====
sg13g2_buf_1             2,098     0
sg13g2_inv_1             1,077     0
sg13g2_dlygate4sd3_1     607       0
sg13g2_dlygate4sd1_1     133       0
sg13g2_dlygate4sd2_1     56        0
=======================  ========  =====

The 796 delay cells formed 509 chains, on hold paths into the frame bus,
the register bank, the lane inputs, the dump reader, the APB bridge and the
other units of the top. Each chain became one ``sg13g2_buf_2`` in its
first cell's place, and the other 287 cells were removed. The 3,175 drive-1
buffers and inverters, 212 of them in the clock tree, became their drive-2
cells. Hold repair then put back the delay that the removed cells had given,
from ``sg13g2_buf_2`` cells, in two rounds:

=====  ============  =================  ====================  ===================
Round  Hold buffers  Nets routed again  ECO setup, slow (ns)  ECO hold, fast (ns)
=====  ============  =================  ====================  ===================
1      2,298         7,984              +0.088                -0.032
2      1,375         2,291              +0.086                +0.062
=====  ============  =================  ====================  ===================

=========================  ======
Figure (sign-off frozen)   Value
=========================  ======
cells resized              3,704
cells added                3,673
cells removed              287
cells moved                1,663
nets routed again          10,201
=========================  ======

Cell area rose from 210,757 to 242,810 um2, nearly all of it hold buffers: a
``sg13g2_dlygate4sd3_1`` gives 0.55 ns at the slow corner and the weakest
allowed buffer about 0.08 ns. Legalizing the first round's cells moved some
up to 134 um (5.9 um on average); those of the second round were placed
legal by the repair. The router ended with no violation, and its antenna
repair added one diode. ``make eco-check`` found no banned instance in the
netlist, and the same outline, SRAM places, partition places and pins as the
frozen top.

Timing
------

Sign-off's figures, functional mode, worst slack in ns (setup / hold):

=====================  ==============  =============  =============
Build                  slow            typical        fast
=====================  ==============  =============  =============
frozen, old kit        0.183 / 0.124   1.444 / 0.042  2.138 / 0.024
frozen, updated kit    -0.193 / 0.050  1.388 / 0.022  2.107 / 0.012
ECO, updated kit       0.041 / 0.256   1.361 / 0.137  2.090 / 0.074
=====================  ==============  =============  =============

Under the updated kit the frozen top missed setup at the slow corner on the
read-back into the access engine's response register::

   setup/func/slow_1p08V_125C: -0.19302 ns, u_access_engine.state[2] to
   u_access_engine.response_data[11]; 2 of 4245 endpoints miss

The ECO repaired it. Its worst paths are now the half-cycle links of the
lane inputs::

   setup/func/slow  u_adc_input.raw_lanes[37] -> u_adc_input.sampled[28]   0.0406
   hold/func/fast   adc_lane3[11] -> u_adc_input.sampled[47]                0.0742

Shift mode has the same hold and over 32 ns of setup. The clock pins' worst
slew went from 98.7 to 101.1 ps at the typical corner, and no register
clock pin was over the ECO's 140 ps bound, so no clock driver was changed.

What failed on the way
----------------------

- The first trial, on a frozen top of 03:39 UTC, passed the ECO's own
  timing at +0.086 ns, but sign-off read -0.020 ns on
  ``u_access_engine.address[11]`` to ``response_data[13]``, and the
  typical corner's clock slew at 162.8 ps on eight pins of the lane inputs'
  falling-edge stage (limit 150 ps). The two extractions read the same paths
  up to 0.1 ns apart, so the repair now keeps 0.15 ns of setup and 0.05 ns
  of hold in hand. The ECO now also loads the typical corner and gives the
  driver of any clock net over 140 ps there the next stronger cell. On that
  trial this changed one leaf, and sign-off's timing then passed.
- Repair with ``scan_en`` free, as the flow repairs, met a path from
  ``scan_en`` into the APB clock gate at -4.5 ns, which the constraints
  leave timed since the crossing exceptions name their registers. Neither
  sign-off mode times it (``scan_en`` is held low in the functional mode and
  the shift mode has its own period), so setup is repaired with ``scan_en``
  low and hold with it free.
- The first run on the real top stopped in the flow's hook before global
  routing, which now also adds diodes at the partition inputs (``invalid
  command name "NULL"``). The ECO now takes only the routing layer settings
  and the router's level options.
- A run on the frozen top of 04:42 UTC failed sign-off's frozen check (454
  logic changes, 18 pins moved), since the frozen top was rebuilt at 04:52
  while the check ran. The run above is on the frozen top of 05:04 UTC, on
  which a whole sign-off run of the frozen design then started.

The ECO's own session reads the port budgets against one reference pin for
all three corners, and saw the frame bus outputs 0.09 ns short of hold at
the slow corner where sign-off's one-corner sessions see 0.12 ns to spare.
819 of the hold buffers sit on the frame bus and APB output paths, so part
of the added area serves no path that sign-off times.

``make flat-timing`` on the two ECO sign-off runs' netlists and parasitics
(``FLAT_PAIR_OUT`` and ``FLAT_TOP_OUT`` set to them) passed at both corners
in both modes, between registers:

=====  ===============  ==========  =========
Mode   Corner           Setup (ns)  Hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  +0.041      +0.314
func   fast_1p32V_m40C  +2.090      +0.103
shift  slow_1p08V_125C  +5.498      +0.314
shift  fast_1p32V_m40C  +6.759      +0.103
=====  ===============  ==========  =========

Whole sign-off and own checks
-----------------------------

The whole sign-off ran once on the ECO build (``signoff run
signoff/driggs_tsc_eco.toml -j 8 --record --out build/signoff/driggs_tsc_eco``,
about 30 minutes, commit 3825c30), on the partition's ECO views and GDS, and
passed in one piece::

   PASS  frozen       the frozen start's outline, pins and ports kept
   PASS  slack        setup +0.041 ns (slow), hold +0.074 ns (fast)
   PASS  clocks       port skew 0.4995 ns (at most 0.5)
   PASS  drc, lvs, ir, levels
   SIGNOFF PASS driggs_tsc_eco: 31 passed; not applicable: rebuilt, faults, record

Power is 183.7 mW (175.2 mW frozen) and the static drop 0.051%. The
project's own checks on the ECO build, run afterwards on the same files:

===================================  ==========================================
Check                                Result
===================================  ==========================================
``make eco-check``                   no banned instance in 51,217 (partition)
                                     and 14,497 (top) instances; outline, SRAM
                                     and partition places and pins equal to
                                     the frozen layouts; its bad cases fail
flat timing (``flat-timing-eco``)    met at both corners in both modes, table
                                     above
scan flush (``scan-flush-eco``)      every chain of both levels, every bit
                                     right
electromigration (``em-check-eco``)  worst ratio 0.080 (partition) and 0.129
                                     (top), on Metal1
===================================  ==========================================

Two figures have little room left: setup +0.041 ns on the scan data path
behind the falling-edge lane stage, and the port skew, 0.4995 ns against a
limit of 0.5 ns, at a register facing a port.
