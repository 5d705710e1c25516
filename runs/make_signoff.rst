make signoff from a clean checkout
==================================

``make signoff`` ran once in a fresh clone at commit 0b98c3f, with an empty
``build/`` and ``SIGNOFF_JOBS=10``. Every step, in order::

   PASS build_lane_pair (98 s)
   PASS build_driggs_tsc (82 s)
   PASS signoff_lane_pair (1538 s)
   PASS signoff_driggs_tsc (1475 s)
   PASS flat_timing (24 s)
   PASS scan_flush (10 s)
   PASS xcheck_routed (6 s)
   PASS floorplan (2 s)
   PASS em (17 s)
   PASS eco_build (70 s)
   PASS eco_signoff_lane_pair (1492 s)
   PASS eco_signoff_driggs_tsc (1355 s)
   PASS eco_check (3 s)
   PASS eco_flat_timing (26 s)
   PASS eco_scan_flush (13 s)
   PASS eco_em (21 s)
   16 passed, 0 pending, 0 failed

The whole run took about 1 hour 50 minutes. The rebuilt final DEF of each
frozen level has the same SHA-256 as that of ``lp-4`` and ``top-l``, so synthesis and layout repeat exactly with the thread counts
pinned. Both sign-off runs compared their figures with runs/signoff.csv
(the record check) and gave SIGNOFF PASS, 30 checks passed at each level.
The ECO builds then gave SIGNOFF PASS at both levels under the updated kit,
and every own check of both builds passed.
