make signoff from a clean checkout
==================================

Steps after a pending miss
--------------------------

In release 1.4's run below, the clock arrival check of revision B missed
with its key on ``signoff/pending``, and that stopped the make of step
``b_clock_arrivals``, so the two bad-case targets behind it in the same
step never ran. A listed key covers its whole step, so had they run and
failed, their failures would have shown as pending too. We changed
``scripts/signoff_all.sh`` as follows:

- ``clock-arrivals-b`` runs alone in ``b_clock_arrivals``, and the bad
  cases run in steps of their own, ``clock_arrivals_bad`` and
  ``hold_cells_bad``, whose keys are not listed.
- The steps that run several independent checks in one make
  (``scan_flush``, ``xcheck_routed``, ``eco_scan_flush``,
  ``b_xcheck_routed``) now run ``make -k``. Every target runs, and the step
  fails if any of them fails, since none of these keys is listed.
- ``eco_build`` keeps its three targets in one make, because each needs the
  one before it.
- ``floorplan`` and ``b_floorplan`` still stop inside one target: the top's
  floorplan check does not run after a failing partition check, and the bad
  regions case does not run after a failing check of revision B's layout.
  Neither key is listed, so such a failure still fails the run.

The step runner moved to ``scripts/signoff_steps.sh``, which takes the
pending list from ``SIGNOFF_PENDING`` (``signoff/pending`` by default).
``tests/signoff_steps.sh`` runs three steps through it with
``tests/cases/signoff_pending``: a miss whose key is listed, a miss whose
key is not listed (the list holds only a longer key that begins with it),
and a passing step after both::

   $ tests/signoff_steps.sh
   PENDING listed_miss (0 s): listed_miss  1.30 ns against a target of 1.2
   FAIL unlisted_miss (0 s), last lines of /tmp/tmp.uJ23po6Cdw/unlisted_miss.log:
       clock pin at 1.30 ns
   PASS after_misses (0 s)
   1 passed, 1 pending, 1 failed
   pending: listed_miss
   failed: unlisted_miss

   ok listed_miss: PENDING
   ok unlisted_miss: FAIL
   ok after_misses: PASS
   PASS signoff steps

With the listed key left out of the list, the test fails::

   $ grep -v '^listed_miss' tests/cases/signoff_pending > /tmp/pending_without_key
   $ tests/signoff_steps.sh /tmp/pending_without_key
   FAIL listed_miss (0 s), last lines of /tmp/tmp.kdDxpcBddw/listed_miss.log:
       clock pin at 1.30 ns
   FAIL unlisted_miss (0 s), last lines of /tmp/tmp.kdDxpcBddw/unlisted_miss.log:
       clock pin at 1.30 ns
   PASS after_misses (0 s)
   1 passed, 0 pending, 2 failed
   failed: listed_miss unlisted_miss

   FAIL signoff steps: listed_miss did not end PENDING
   ok unlisted_miss: FAIL
   ok after_misses: PASS
   FAIL signoff steps: 1 passed, 0 pending, 2 failed, not 1 of each
   FAIL signoff steps

It ends with status 1 there and 0 on the committed list. ``make signoff``
has not run with the new steps yet.

Release 1.7 (SRAM input check in test mode)
-------------------------------------------

With the SRAM input check limited to functional mode and to enabled edges,
and its new bench in ``make sram-check``, ``make signoff`` ran in a fresh
clone at commit 2912ffe, with an empty ``build/`` and the default
``SIGNOFF_JOBS`` of 8, from 18:53 to 22:01 UTC on 2026-12-26. A CI run on
another clone and a mutants run of the ECO top shared the machine for its
first half hour. Every step, in order::

   PASS build_lane_pair (103 s)
   PASS build_driggs_tsc (84 s)
   PASS signoff_lane_pair (1877 s)
   PASS signoff_driggs_tsc (2021 s)
   PASS flat_timing (30 s)
   PASS scan_flush (13 s)
   PASS xcheck_routed (8 s)
   PASS floorplan (3 s)
   PASS em (22 s)
   PASS eco_build (390 s)
   PASS eco_signoff_lane_pair (1808 s)
   PASS eco_signoff_driggs_tsc (2028 s)
   PASS eco_check (3 s)
   PASS eco_flat_timing (30 s)
   PASS eco_xcheck_routed (8 s)
   PASS sram_check (11 s)
   PASS eco_scan_flush (12 s)
   PASS eco_em (21 s)
   PASS b_build (148 s)
   PENDING b_signoff (1728 s)
   PASS b_check (2 s)
   PASS b_flat_timing (30 s)
   PASS b_scan_flush (7 s)
   PASS b_xcheck_routed (7 s)
   PASS b_floorplan (3 s)
   PASS b_em (23 s)
   PENDING b_clock_arrivals (1 s)
   PASS clock_arrivals_bad (2 s)
   PASS hold_cells_bad (2 s)
   PASS handoff (508 s)
   PASS handoff_check (351 s)
   29 passed, 2 pending, 0 failed

The verdicts of the five whole sign-off runs (``lp-4``'s and ``top-l``'s
layouts, then ``lp-eco-9``, ``top-eco-11`` and ``top-rb-9``). None passed
``--record``, and the record check compared every run with
``runs/signoff.csv`` and passed::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lane_pair_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF OPEN driggs_tsc_b (not signed off): 29 passed; open: clocks, electrical, goals; not applicable: rebuilt, faults

Every DEF came out bit for bit as in release 1.6: the frozen 704c4ef1...
and 88cde9cf..., the ECO partition d5115353..., the ECO top b693bfaf...
and revision B 4e8aca8c.... Revision B's synthesis netlist from the new
ECO RTL is the one of release 1.6, byte for byte. The equivalence and RTL
checks of the three ECO-RTL runs compare the layouts with the new RTL and
pass. ``sram_check`` printed::

   PASS ECO RTL: the reset test passes with no SRAM input change between edges
   PASS frozen RTL with the check: 5 reports at 2 SRAMs, as it must fail: driggs_tsc_tb.dut.u_pair1.u_capture.u_memory1 driggs_tsc_tb.dut.u_telemetry_logger.u_log_delay
   PASS ECO RTL test_read: 0 reports at 0 SRAMs, 0 expected
   PASS ECO RTL test_capture: 0 reports at 0 SRAMs, 0 expected
   PASS ECO RTL func_read: 0 reports at 0 SRAMs, 0 expected
   PASS ECO RTL func_capture: 0 reports at 0 SRAMs, 0 expected
   PASS frozen RTL func_capture: 8 reports at 8 SRAMs, 8 expected
   PASS bad check test_read: 10 reports at 10 SRAMs, 10 expected
   PASS bad check test_capture: 8 reports at 8 SRAMs, 8 expected

No step changed a tracked file.

Release 1.6 (SRAM inputs at a core reset)
-----------------------------------------

With the ECO RTL's reset change and the record check on at every level,
``make signoff`` ran in a fresh clone at commit 6c6b806, with an empty
``build/`` and ``SIGNOFF_JOBS=10``, from 14:49 to 17:45 UTC on
2026-12-26. A CI run on another clone shared the machine for its first
half hour. Every step, in order::

   PASS build_lane_pair (86 s)
   PASS build_driggs_tsc (73 s)
   PASS signoff_lane_pair (1678 s)
   PASS signoff_driggs_tsc (1746 s)
   PASS flat_timing (31 s)
   PASS scan_flush (13 s)
   PASS xcheck_routed (8 s)
   PASS floorplan (3 s)
   PASS em (20 s)
   PASS eco_build (430 s)
   PASS eco_signoff_lane_pair (1507 s)
   PASS eco_signoff_driggs_tsc (1946 s)
   PASS eco_check (3 s)
   PASS eco_flat_timing (20 s)
   PASS eco_xcheck_routed (5 s)
   PASS sram_check (6 s)
   PASS eco_scan_flush (10 s)
   PASS eco_em (17 s)
   PASS b_build (148 s)
   PENDING b_signoff (1685 s)
   PASS b_check (2 s)
   PASS b_flat_timing (25 s)
   PASS b_scan_flush (7 s)
   PASS b_xcheck_routed (6 s)
   PASS b_floorplan (3 s)
   PASS b_em (18 s)
   PENDING b_clock_arrivals (2 s)
   PASS clock_arrivals_bad (1 s)
   PASS hold_cells_bad (2 s)
   PASS handoff (491 s)
   PASS handoff_check (372 s)
   29 passed, 2 pending, 0 failed

The verdicts of the five whole sign-off runs. None passed ``--record``,
and the record check compared every run with ``runs/signoff.csv`` (the
record of the release 1.6 layouts, written in runs of their own before)::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lane_pair_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF OPEN driggs_tsc_b (not signed off): 29 passed; open: clocks, electrical, goals; not applicable: rebuilt, faults

Every DEF came out bit for bit as in the development build: the frozen
704c4ef1... and 88cde9cf..., the ECO partition d5115353... (as in release
1.5), the ECO top b693bfaf... and revision B 4e8aca8c.... Revision B is
open on the rows of ``signoff/pending`` alone. No step changed a tracked
file, so the hand-off's MANIFESTs note none.

Release 1.5 (clock power recovery)
----------------------------------

With the ECO's clock power stage and revision B's new aim (commits 08694ff
to a15df02), ``make signoff`` ran in a fresh clone at commit a15df02, with
an empty ``build/`` and ``SIGNOFF_JOBS=10``, from 00:23 to 02:40 UTC on
2026-12-26. Every step, in order, with the clock arrival check's bad cases
now steps of their own::

   PASS build_lane_pair (78 s)
   PASS build_driggs_tsc (59 s)
   PASS signoff_lane_pair (1529 s)
   PASS signoff_driggs_tsc (1342 s)
   PASS flat_timing (18 s)
   PASS scan_flush (8 s)
   PASS xcheck_routed (5 s)
   PASS floorplan (2 s)
   PASS em (14 s)
   PASS eco_build (316 s)
   PASS eco_signoff_lane_pair (1275 s)
   PASS eco_signoff_driggs_tsc (1344 s)
   PASS eco_check (2 s)
   PASS eco_flat_timing (19 s)
   PASS eco_scan_flush (9 s)
   PASS eco_em (17 s)
   PASS b_build (134 s)
   PENDING b_signoff (1295 s)
   PASS b_check (2 s)
   PASS b_flat_timing (21 s)
   PASS b_scan_flush (6 s)
   PASS b_xcheck_routed (5 s)
   PASS b_floorplan (3 s)
   PASS b_em (17 s)
   PENDING b_clock_arrivals (1 s)
   PASS clock_arrivals_bad (1 s)
   PASS hold_cells_bad (2 s)
   PASS handoff (357 s)
   PASS handoff_check (305 s)
   27 passed, 2 pending, 0 failed

The verdicts of the five whole sign-off runs. The record check compared the
frozen runs with ``runs/signoff.csv`` and passed, and the ECO and revision
B runs wrote their rows with ``--record``::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lane_pair_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS driggs_tsc_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF OPEN driggs_tsc_b (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The frozen DEFs came out bit for bit as in every release (704c4ef1... and
88cde9cf...), with the same verdicts. The ECO DEFs equal those of the
development build, ``lp-eco-7`` (d5115353...) and ``top-eco-9``
(e0a23c0b...), and the partition's equals try d18 of the run
record Clock power recovery in the ECO (release 1.5). Revision B's DEF
(1e3dca8d...) equals the trial build made with the same scripts. Both ECO levels
give SIGNOFF PASS; revision B is open on its area and power goals only,
and its clock arrival check misses as ``signoff/pending`` lists. The
``--record`` runs changed ``runs/signoff.csv`` in the clone before the
hand-off step, so each MANIFEST notes one tracked file changed in the
checkout; the file was then copied into the project. The later commits of
the release change documents and the wording of pending rows only.

Release 1.4 (revision B of the top)
-----------------------------------

With revision B of the top in the chain (commits acccad3 to fa32dbd),
``make signoff`` ran in a fresh clone at commit fa32dbd, with an empty
``build/`` and ``SIGNOFF_JOBS=10``, from 19:49 to 21:58 UTC on 2026-12-25.
Every step, in order::

   PASS build_lane_pair (67 s)
   PASS build_driggs_tsc (54 s)
   PASS signoff_lane_pair (1391 s)
   PASS signoff_driggs_tsc (1285 s)
   PASS flat_timing (20 s)
   PASS scan_flush (9 s)
   PASS xcheck_routed (5 s)
   PASS floorplan (2 s)
   PASS em (15 s)
   PASS eco_build (301 s)
   PENDING eco_signoff_lane_pair (1213 s)
   PENDING eco_signoff_driggs_tsc (1304 s)
   PASS eco_check (2 s)
   PASS eco_flat_timing (21 s)
   PASS eco_scan_flush (8 s)
   PASS eco_em (16 s)
   PASS b_build (119 s)
   PENDING b_signoff (1252 s)
   PASS b_check (1 s)
   PASS b_flat_timing (19 s)
   PASS b_scan_flush (6 s)
   PASS b_xcheck_routed (4 s)
   PASS b_floorplan (2 s)
   PASS b_em (15 s)
   PENDING b_clock_arrivals (2 s)
   PASS handoff (350 s)
   PASS handoff_check (249 s)
   23 passed, 4 pending, 0 failed

The verdicts of the five whole sign-off runs; the record check compared the
four frozen and ECO runs with ``runs/signoff.csv`` and passed, and revision
B's run wrote its row with ``--record``::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lane_pair_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN driggs_tsc_eco (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
   SIGNOFF OPEN driggs_tsc_b (not signed off): 29 passed; open: levels, goals; not applicable: rebuilt, faults, record

The frozen and ECO builds came out as in release 1.3, bit for bit: DEFs
704c4ef1... and 88cde9cf... (frozen), 7c6ebd68... and 1f0461ef... (ECO),
with the same verdicts. Revision B's DEF equals ``top-rb-6``'s
(7755a025...). It is open through ``levels`` on the partition's power goal
and on the three goals that ``signoff/pending`` lists (area 256,536 um2,
power 190.11 mW, port skew 0.4665 ns); every other check passes, DRC and
LVS included. Its own checks passed: no banned instance and the frozen
top's outline, macro places and pins (``b_check``), flat timing with
``lp-eco-6`` (setup +0.037 ns, hold +0.046 ns), the scan flush of all eight
chains, the routed reset check, the floorplan check with the unit regions
and its bad case, and the electromigration check (0.2314 on Metal1). The
clock arrival check is pending on the partitions' clock pins (1.227 to
1.385 ns against 1.2); since it stopped the step's make, the two bad-case
targets listed after it in that step (``clock-arrivals-bad``,
``hold-cells-bad``) did not run there; both passed when run on their own
at commit 62a438b. The hand-off wrote the three builds; revision B's
MANIFEST names its sign-off run as OPEN and the commit with one tracked
file changed, ``runs/signoff.csv``, which the ``--record`` run had
written. The row is committed since.

Release 1.3 (ECO with logic changes)
------------------------------------

After the ECO began to absorb inverters and to write the partition's views
from sign-off's extraction (commits 0748070 to 50d181f), ``make signoff``
ran in a fresh clone at commit 50d181f, with an empty ``build/`` and
``SIGNOFF_JOBS=10``, from 14:42 to 16:37 UTC on 2026-12-25. Every step, in
order::

   PASS build_lane_pair (85 s)
   PASS build_driggs_tsc (71 s)
   PASS signoff_lane_pair (1502 s)
   PASS signoff_driggs_tsc (1497 s)
   PASS flat_timing (22 s)
   PASS scan_flush (10 s)
   PASS xcheck_routed (5 s)
   PASS floorplan (3 s)
   PASS em (16 s)
   PASS eco_build (327 s)
   PENDING eco_signoff_lane_pair (1289 s)
   PENDING eco_signoff_driggs_tsc (1501 s)
   PASS eco_check (3 s)
   PASS eco_flat_timing (23 s)
   PASS eco_scan_flush (11 s)
   PASS eco_em (20 s)
   PASS handoff (272 s)
   PASS handoff_check (199 s)
   16 passed, 2 pending, 0 failed

The verdicts of the four whole sign-off runs, each with the record check
against runs/signoff.csv (passed at all four levels)::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lane_pair_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN driggs_tsc_eco (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults

The frozen build's rebuilt DEFs have the SHA-256 of ``lp-4`` and ``top-l``
(704c4ef1... and 88cde9cf...), and both frozen levels are signed off. The
ECO's final DEFs equal those of ``lp-eco-6`` (7c6ebd68...) and
``top-eco-8`` (1f0461ef...). The ECO build is open only on the power goals
that ``signoff/pending`` lists (the partition's 41.221 mW against 40.00 mW,
the top's 184.93 mW against 180.8 mW), and the top's levels check is open
through the partition; ``equiv``, ``rtl`` and ``frozen`` pass on both ECO
netlists. Flat timing of the ECO build gave setup +0.037 ns and hold
+0.039 ns, the electromigration check 0.0805 (partition) and 0.1371 (top)
on Metal1. Each hand-off MANIFEST names its Liberty revision and from what
the partition's views were written. Later commits change documents only.

Release 1.2 (ECO on the kit's Liberty 0.1.4)
--------------------------------------------

After the ECO moved to the kit's standard-cell Liberty revision 0.1.4
(commits abfc7df, cd8cf54 and 5226e7d), ``make signoff`` ran in a fresh
clone at commit 5226e7d, with an empty ``build/`` and ``SIGNOFF_JOBS=10``,
from 09:57 to 12:05 UTC on 2026-12-25. Every step, in order::

   PASS build_lane_pair (103 s)
   PASS build_driggs_tsc (84 s)
   PASS signoff_lane_pair (1531 s)
   PASS signoff_driggs_tsc (1557 s)
   PASS flat_timing (28 s)
   PASS scan_flush (12 s)
   PASS xcheck_routed (7 s)
   PASS floorplan (3 s)
   PASS em (22 s)
   PASS eco_build (375 s)
   PENDING eco_signoff_lane_pair (1588 s)
   PENDING eco_signoff_driggs_tsc (1760 s)
   PASS eco_check (2 s)
   PASS eco_flat_timing (26 s)
   PASS eco_scan_flush (13 s)
   PASS eco_em (22 s)
   PASS handoff (314 s)
   PASS handoff_check (205 s)
   16 passed, 2 pending, 0 failed

The verdicts of the four whole sign-off runs, each with the record check
against runs/signoff.csv (passed at all four levels)::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lane_pair_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN driggs_tsc_eco (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults

The frozen build, on the flow platform's Liberty 0.1.3, is signed off at
both levels, and its rebuilt DEFs have the SHA-256 of ``lp-4`` and
``top-l`` (704c4ef1... and 88cde9cf...). The ECO build, on 0.1.4, meets
every timing target and is open only on the goals that ``signoff/pending``
lists: the partition's power (41.292 mW against 40.00 mW) and cell area
(667,737 um2 against 664,600 um2), and the top's power (185.42 mW against
180.8 mW); the top's levels check is open through the partition. The ECO's
final DEFs equal those of ``lp-eco-5`` (8c267e6e...) and ``top-eco-7``
(80bda7f2...). Flat timing of the ECO build on 0.1.4 gave setup +0.091 ns
and hold +0.042 ns, the electromigration check 0.0808 (partition) and 0.1351
(top) on Metal1. The hand-off's MANIFEST names revision 0.1.3 for the
frozen build and 0.1.4 for the ECO build. Later commits change documents
only.

Release 1.1, third run (ECO try 12)
-----------------------------------

After the ECO's mirrored hold buffer at the top (commits 53ffc53 and
834c9fb), ``make signoff`` ran again in a fresh clone at commit 834c9fb,
with an empty ``build/`` and ``SIGNOFF_JOBS=10``, from 05:40 to 07:37 UTC
on 2026-12-25. Every step, in order::

   PASS build_lane_pair (97 s)
   PASS build_driggs_tsc (84 s)
   PASS signoff_lane_pair (1622 s)
   PASS signoff_driggs_tsc (1458 s)
   PASS flat_timing (27 s)
   PASS scan_flush (10 s)
   PASS xcheck_routed (6 s)
   PASS floorplan (2 s)
   PASS em (16 s)
   PASS eco_build (241 s)
   PENDING eco_signoff_lane_pair (1486 s)
   PENDING eco_signoff_driggs_tsc (1479 s)
   PASS eco_check (3 s)
   PASS eco_flat_timing (23 s)
   PASS eco_scan_flush (9 s)
   PASS eco_em (15 s)
   PASS handoff (242 s)
   PASS handoff_check (173 s)
   16 passed, 2 pending, 0 failed

The verdicts of the four whole sign-off runs, each with the record check
against runs/signoff.csv (passed at all four levels)::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lane_pair_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN driggs_tsc_eco (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults

The partition's ECO is open on its power goal alone (40.272 mW against
40.00 mW, on signoff/pending), the top's ECO only through its levels check.
The rebuilt frozen DEFs have the SHA-256 of ``lp-4`` and ``top-l``
(704c4ef1... and 88cde9cf...); the ECO's final DEFs equal those of
``lp-eco-4`` (47e1f6a5...) and ``top-eco-6`` (3fa7f1dc...). Flat timing of
the ECO build gave setup +0.059 ns and hold +0.112 ns; the electromigration
check 0.0799 (partition) and 0.1215 (top) on Metal1, the top's no longer
worse than the first ECO's 0.129. Later commits change documents only.

Release 1.1, second run (ECO tries 10 and 11)
---------------------------------------------

After the ECO's clock-slew bound and its few-cell later rounds (commits
d5a108f and b4ed6c9), ``make signoff`` ran again in a fresh clone at commit
d2590ff, with an empty ``build/`` and ``SIGNOFF_JOBS=10``, from 00:34 to
02:41 UTC on 2026-12-25. Every step, in order::

   PASS build_lane_pair (84 s)
   PASS build_driggs_tsc (69 s)
   PASS signoff_lane_pair (1502 s)
   PASS signoff_driggs_tsc (1695 s)
   PASS flat_timing (32 s)
   PASS scan_flush (12 s)
   PASS xcheck_routed (8 s)
   PASS floorplan (3 s)
   PASS em (18 s)
   PASS eco_build (253 s)
   PENDING eco_signoff_lane_pair (1649 s)
   PENDING eco_signoff_driggs_tsc (1653 s)
   PASS eco_check (3 s)
   PASS eco_flat_timing (30 s)
   PASS eco_scan_flush (12 s)
   PASS eco_em (27 s)
   PASS handoff (298 s)
   PASS handoff_check (249 s)
   16 passed, 2 pending, 0 failed

The verdicts of the four whole sign-off runs, each with the record check
against runs/signoff.csv::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lane_pair_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN driggs_tsc_eco (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults

The partition's ECO is open on its power goal alone (40.272 mW against
40.00 mW, on signoff/pending), the top's ECO only through its levels check;
the top's area and power goals pass (213,638 um2, 180.69 mW). The record
check compared both ECO runs with the figures of ``lp-eco-4`` and
``top-eco-5``. The rebuilt frozen DEFs have the SHA-256 of ``lp-4`` and
``top-l`` (704c4ef1... and 88cde9cf...), and the ECO's final DEFs equal
those of ``lp-eco-4`` (47e1f6a5...) and ``top-eco-5`` (21cbf8e7...). Flat
timing of the ECO build gave setup +0.059 ns and hold +0.112 ns; the
electromigration check 0.0799 (partition) and 0.1441 (top) on Metal1. The
later commits change comments and documents only: the ECO rebuilt from
commit 9ed82c0 gave the same two DEFs.

Release 1.1, first run
----------------------

``make signoff`` ran once in a fresh clone at commit c4d4ec2, with an empty
``build/`` and ``SIGNOFF_JOBS=10``, from 20:47 to 23:05 UTC on 2026-12-24.
Every step, in order::

   PASS build_lane_pair (102 s)
   PASS build_driggs_tsc (84 s)
   PASS signoff_lane_pair (1592 s)
   PASS signoff_driggs_tsc (1569 s)
   PASS flat_timing (24 s)
   PASS scan_flush (11 s)
   PASS xcheck_routed (6 s)
   PASS floorplan (3 s)
   PASS em (19 s)
   PASS eco_build (270 s)
   PENDING eco_signoff_lane_pair (1545 s)
   PENDING eco_signoff_driggs_tsc (1642 s)
   PASS eco_check (3 s)
   PASS eco_flat_timing (26 s)
   PASS eco_scan_flush (12 s)
   PASS eco_em (22 s)
   PASS handoff (239 s)
   PASS handoff_check (192 s)
   16 passed, 2 pending, 0 failed

The verdicts of the four whole sign-off runs, each with the record check
against runs/signoff.csv::

   SIGNOFF PASS lane_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lane_pair_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN driggs_tsc_eco (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults

The partition's ECO is open on its power goal alone (40.267 mW against
40.00 mW, on signoff/pending), and the top's ECO only through its levels
check, which needs the partition's run to say PASS; the top's own area and
power goals pass (214,139 um2, 180.70 mW). Neither ECO level is signed off.
These two runs are ``lp-eco-3`` and ``top-eco-4``.

The rebuilt final DEFs of the frozen levels have the SHA-256 of ``lp-4`` and
``top-l`` (704c4ef1... and 88cde9cf...), and the ECO's final DEFs equal
those built in the working checkout for the runs lp-eco-3 (cce0b4e6...) and
top-eco-4 (c63e0f68...). Flat timing of the ECO build gave setup +0.062 ns
and hold +0.112 ns; the electromigration check 0.0799 (partition) and 0.1406
(top) on Metal1. The hand-off check compared 24 plain SDC files with the
committed constraints (both builds, both levels, both modes, three
corners), read back the top's six timing models, and saw both bad cases
fail.

Release 1.0
-----------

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
