Late kit update on the partition (lp-eco-1)
===========================================

This records the first ECO build (release 1.0). Release 1.1 rebuilt the
ECO with the scripts of commit f8ab415 (lp-eco-2, top-eco-2); that build
and its sign-off are in the run record of the late-kit recovery.

``make eco-lane_pair`` ran the ECO on a copy of the frozen routed partition
(the flow's ``6_final.odb`` of 03:05 UTC, built with the kit as installed),
and ``make eco-views-lane_pair`` wrote its LEF and three Liberty views. The
ECO took 30 s on four threads, the views 13 s. Sign-off then ran
``--only timing,frozen,placement,goals`` on the ECO build
(``signoff/lane_pair_eco.toml``), and ``--only timing`` on the frozen build
under the old and the updated kit for the figures before. A whole
sign-off run of the ECO build followed and gave SIGNOFF PASS with 30 checks
passed (whole sign-off, below).

Edits
-----

``make eco-kit`` found five banned cells in every corner of the platform's
Liberty: ``sg13g2_buf_1``, ``sg13g2_inv_1`` (drive 1) and
``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1`` (2.6 to 8.5 times the
intrinsic delay of ``sg13g2_buf_1``). The frozen partition held 7,874 of them.

=======================  ========  =====
Cell                     Frozen    ECO
=======================  ========  =====
sg13g2_inv_1             4,741     0
sg13g2_buf_1             3,071     0
sg13g2_dlygate4sd1_1     48        0
sg13g2_dlygate4sd2_1     12        0
sg13g2_dlygate4sd3_1     2         0
=======================  ========  =====

No delay cell drove another, so each of the 62 delay cells was a chain of
one and became an ``sg13g2_buf_2`` in its place. Every drive-1 inverter and
buffer became ``sg13g2_inv_2`` or ``sg13g2_buf_2``, 73 of them in the clock
tree. One round of repair, legalization and routing met timing:

=========================  ======
Figure (sign-off frozen)   Value
=========================  ======
cells resized              7,887
cells added                127
cells removed              0
cells moved                3,702
nets routed again          11,342
=========================  ======

The 13 resizes beyond the banned cells and the 127 added buffers come from
the repair. The moved cells are resized cells whose larger footprint did not
fit where they stood (at most 17 um away); every other cell was locked while
they were legalized. The router ended with no violation and no antenna
fault. ``make eco-check`` found no banned instance in the netlist and the
same outline, SRAM places and pins as the frozen layout, and the same
abstract as the one the frozen top was built on.

Timing
------

Sign-off's figures, functional mode, worst slack in ns (setup / hold):

=====================  =============  =============  =============
Build                  slow           typical        fast
=====================  =============  =============  =============
frozen, old kit        0.307 / 0.203  0.735 / 0.114  0.940 / 0.054
frozen, updated kit    0.115 / 0.205  0.715 / 0.116  0.927 / 0.055
ECO, updated kit       0.233 / 0.256  0.738 / 0.134  0.941 / 0.068
=====================  =============  =============  =============

Shift mode has the same hold and over 32 ns of setup. The updated kit raised
the slow corner's wire capacitance from 323.5 pF to 362.4 pF and took
0.19 ns from the worst setup path, which the frozen partition's 0.3 ns of
flow margin absorbed. The ECO's own timing read the frozen partition's worst
setup at 0.002 ns under the updated kit and left it at 0.117 ns, which
sign-off reads as 0.233 ns::

   setup/func/slow  u_farrow0.g_branch[3].u_branch.products[1][0] -> branch_sum[19]   0.2334
   hold/func/fast   capture -> capture_stage                                            0.0682

Clock skew rose from 0.12 to 0.20 ns with the resized tree cells, within
the clock check's bounds, and the clock pins' slew stayed at 64 ps.

What failed on the way
----------------------

- Sign-off takes a project's own extraction rules as given, with no
  spread between corners. With one updated rules file at every corner, the
  slow corner would have been read no harsher than the frozen sign-off's
  (12% over the kit's rules), so the update's 12% would have been lost.
  ``make eco-kit`` now writes the rules at sign-off's spread as well (1.254,
  1.12 and 0.986 times the kit's capacitance), one file per corner.
- The ECO's extraction and sign-off's read the same paths up to 0.12 ns apart
  (here the ECO was the more pessimistic). The repair keeps 0.15 ns of setup
  and 0.05 ns of hold in hand for that.
- A test copy of the frozen database with three chains of two delay cells
  stopped the ECO: the chain code read a gate that it had just removed. The
  chains are now all traced before the first edit, and the copy then met
  timing with the three second gates removed.

Whole sign-off
--------------

The whole sign-off ran once on the ECO build (``signoff run
signoff/lane_pair_eco.toml -j 8 --record --out build/signoff/lane_pair_eco``,
about 30 minutes, commit 3825c30) and passed in one piece::

   PASS  frozen       the frozen start's outline, pins and ports kept
   PASS  slack        setup +0.233 ns (slow), hold +0.068 ns (fast)
   PASS  drc          3 of 3 items passed
   PASS  lvs
   SIGNOFF PASS lane_pair_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Power is 40.4 mW (39.2 mW frozen), the static drop 0.033%, the cell area
669,615 um2 and the clock skew 0.198 ns. The figures were written to
runs/signoff.csv under ``lane_pair_eco``.
