Sign-off of the routed partition
================================

The whole sign-off ran twice on ``lane_pair``: on the layout of ``lp-2``,
and on that of ``lp-3`` after the two fixes that the first run led to. Each
took about 22 minutes with 8 jobs (``signoff run signoff/lane_pair.toml -j 8
--out build/signoff/lane_pair_full``). The files were the final DEF and GDS
of the run and the netlist of the first synthesis.

First run (lp-2)
----------------

27 checks passed. Two failed::

   FAIL  structure    5 of 6 items passed, 28 s
           fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": test_mode, xe_in1[0], xe_in1[10], xe_in1[11], xe_in1[12] and 10 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lane_pair: run once with --record, and commit it
   SIGNOFF FAIL lane_pair (not signed off): 27 passed; failed: structure, record; not applicable: frozen, rebuilt, levels, goals, faults

- With three Farrow taps the east window ends at lane 2p+2, so ``xe_in1``
  (lane 2p+3) feeds no tap, and the partition has no reset synchronizer for
  ``test_mode`` to bypass. Both are listed under ``[[allow]]`` with that
  reason, and ``--only structure`` then passed.
- The record needs a first row, which the second run wrote with
  ``--record`` (``runs/signoff.csv``).

Its setup slack at the slow corner was +0.136 ns, and the routed netlist held
7,175 cells that the late kit update bans. Both led to ``lp-3`` (run record
of the partition's routing).

Second run (lp-3)
-----------------

::

   PASS  slack        42 of 42 items passed, 142 s
   PASS  clocks       10 of 10 items passed, 228 s
   PASS  routing      6 of 6 items passed, 321 s
   PASS  lvs          10 of 10 items passed, 415 s
   PASS  ir           2 of 2 items passed, 937 s
   FAIL  rtl          5 of 6 items passed, 1251 s
           fail registers: 374 of 1772 registers' next states differ from the RTL: u_farrow0.g_branch[0].u_branch.branch_sum[0], ...
           note: 1474 registers of the RTL have no partner: u_farrow0.g_branch[1].u_branch.products[5], ...
           note: 1474 registers of the final netlist have no partner: u_alignment.aligned_stage[0][0], ...
   PASS  drc          3 of 3 items passed, 1323 s
   SIGNOFF FAIL lane_pair (not signed off): 27 passed; failed: rtl; not applicable: frozen, rebuilt, levels, goals, faults, record

The first run had passed ``rtl`` on the same RTL. The registers without a
partner are all bits of unpacked arrays of words (Farrow products, Horner
stages, tap and alignment registers), which the check names by word on the
RTL side and by word and bit in the netlist. The check for the
equivalence of the synthesized and routed netlists passed, and the
equivalence checker proved the routed netlist equal to the RTL (its make
target in ``tools/`` on the routed netlist, exit 0, registers free, scan_en and
test_mode at 0). The modules are listed under ``[[retimed]]``, and the check
then passed when run again alone::

   PASS  rtl          7 of 7 items passed, 620 s
           note: not a full proof: 989 of 10048 compare points rest on 20000 random cycles (u_demodulator0.in_phase_product[10], ...)

Every check has therefore passed on the layout of ``lp-3``, but in two runs.
No row for ``lane_pair`` stands in the pending list. A whole run that gives
the verdict in one piece was not started here while the top's sign-off run
held the machine. The third run (below) gave it.

========================  ==========  ==========
Figure                    lp-2        lp-3
========================  ==========  ==========
setup, func, slow         +0.136 ns   +0.400 ns
setup, func, typical      +0.733 ns   +0.762 ns
setup, func, fast         +0.925 ns   +0.951 ns
hold, func, slow          +0.242 ns   +0.211 ns
hold, func, typical       +0.124 ns   +0.113 ns
hold, func, fast          +0.058 ns   +0.050 ns
hold, shift, fast         +0.058 ns   +0.050 ns
clock latency             1.653 ns    1.644 ns
clock skew                0.139 ns    0.138 ns
port skew                 0.083 ns    0.080 ns
clock slew, typical       54 ps       54 ps
placed cells              50,995      50,770
cell area                 656,962     669,216
                          um2         um2
utilization               55.74%      56.70%
wire length               1.924 m     1.966 m
router violations         0           0
DRC markers               0           0
power                     39.6 mW     40.0 mW
IR drop                   0.030%      0.047%
========================  ==========  ==========

Shift mode has 40 ns of period, so its setup slack is over 32 ns at every
corner; its hold is that of the functional mode, since the flow repaired the
scan paths with the enable left free.

Third run (lp-3, whole)
-----------------------

With the ``[[retimed]]`` entries in place, a third whole run on the same
layout (commit 6d1727c and later, files unchanged) gave the verdict in one
piece, in about 24 minutes with 8 jobs::

   PASS  gatesim      16 of 16 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 962 s
   PASS  drc          3 of 3 items passed, 1156 s
   PASS  rtl          7 of 7 items passed, 1156 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

It was run with ``--record``, and its figures equal those already in
``runs/signoff.csv``.

Not checked here
----------------

- The IR drop is the partition's own, fed at its TopMetal1 pins with ideal
  supplies. The top's share and the flat drop are checked at the top.
- DRC ran without the kit's density rules, since no metal fill is drawn yet.
- Timing across the hierarchy (flat) is not part of this run. It is the
  project's own check, run on ``lp-3`` (``flat-1``) and on ``lp-4``
  (``flat-2``, passed) in the record of flat timing across both levels.

Run lp-4
--------

The whole sign-off ran once on ``lp-4`` with ``--record`` (``signoff run
signoff/lane_pair.toml -j 8 --record --out build/signoff/lane_pair_full``,
about 28 minutes) and gave the verdict in one piece::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals now include the locked outline (die area, width and height), which
the fixed floorplan meets exactly. Setup is +0.307 ns at the slow corner and
hold +0.054 ns at the fast one; power is 39.2 mW and the static drop 0.039%.
The figures were written to runs/signoff.csv. The project's own
electromigration check on this run's currents gave a worst ratio of 0.082,
on Metal1.
