Sign-off of the routed top (top-k)
==================================

The whole sign-off ran once on the top of ``top-k`` (``signoff run
signoff/driggs_tsc.toml -j 8 --out build/signoff/driggs_tsc_full``), on its
final DEF and merged GDS, the netlist of the synthesis with
``u_frame_bus.bus_out_release``, and the partition's views and GDS of
``lp-3``. It took 36 minutes, most of it in the decks (the extra rules run
on one core each). 27 checks passed and four failed::

   FAIL  structure    5 of 6 items passed, 7 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  crossings    2 of 3 items passed, 59 s
           fail unlisted/func: 81 crossings with no [[crossing]] entry: u_access_engine.ack (core_clk) to u_apb_bridge.u_ack_sync.stage1 (apb_clk), ...
   PASS  slack        45 of 45 items passed, 58 s
   PASS  clocks       16 of 16 items passed, 95 s
   PASS  lvs          11 of 11 items passed, 465 s
   PASS  drc          3 of 3 items passed, 1477 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lane_pair: build/signoff/lane_pair_full/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for driggs_tsc: run once with --record, and commit it
   SIGNOFF FAIL driggs_tsc (not signed off): 27 passed; failed: structure, crossings, levels, record; not applicable: frozen, rebuilt, faults

The layout checks all passed: placement, macros, grid, antenna, routing,
power, IR drop, DRC and LVS, as did equivalence, the bench on the netlists,
coverage and mutants.

- ``structure`` and ``crossings`` asked for entries that the configuration
  lacked. Every access is one word, so the byte address bits 1:0 are
  ignored, and the bridge takes a transfer from its setup phase, so PENABLE
  is unread. These are listed under ``[[allow]]``. The request, the
  acknowledge and the synchronized core reset are listed as synchronizers,
  and the hold and response registers as data qualified by them. Both
  checks were run again alone (``--only structure,crossings``) and passed,
  7 of 7 and 6 of 6.
- ``levels`` needs the partition's own whole run to pass on the same GDS and
  RTL. That run ended FAIL on its register check, so the top stays open
  with it.
- ``record`` needs a whole run with ``--record``, which this one was not.

=======================  ============
Figure                   top-k
=======================  ============
setup slack              +0.746 ns
hold slack               +0.075 ns
die area                 7.633 mm2
cell area (top)          244,110 um2
signal wire length       2.47 m
power                    181.3 mW
lane latency (bench)     15 cycles
samples per lane, cycle  1
=======================  ============

The two open items were listed in ``signoff/pending`` until the second
run (below).

Second whole run (top-k, with --record)
---------------------------------------

After the partition's whole run passed, the top's whole run was made again
on the same files with ``--record`` (about 30 minutes with 8 jobs). Every
check passed; the two failures were the pending rows themselves, which no
longer covered a failing item::

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed, 524 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/lane_pair: nothing fails under the pending row driggs_tsc:levels:lane_pair: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row driggs_tsc:record: remove the row
   SIGNOFF FAIL driggs_tsc (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

The rows were removed, and ``--only lock,levels`` then passed. The run wrote
the top's figures into ``runs/signoff.csv``. A whole run that gives SIGNOFF
PASS in one piece with the rows removed was the next step (third run,
below).

=======================  ============
Figure                   top-k
=======================  ============
setup slack              +0.746 ns
hold slack               +0.075 ns
power                    181.3 mW
timed endpoints          11,879
=======================  ============

Third whole run (top-k)
-----------------------

With the stale rows removed, a third whole run on the same files (6 jobs,
about 30 minutes) gave the verdict in one piece, with the record compared
against ``runs/signoff.csv``::

   SIGNOFF PASS driggs_tsc: 31 passed; not applicable: frozen, rebuilt, faults

Both levels of the frozen design then gave SIGNOFF PASS. The project's flat
timing check failed on these runs (``flat-1``), so the design was not yet
signed off as a whole. Flat timing passed on the closure's runs ``lp-4`` and
``top-l`` (``flat-2``, record of flat timing across both levels).

Closure runs (top-l)
--------------------

The top of the closure, with the falling-edge lane stage, ran the whole
sign-off three times (``signoff run signoff/driggs_tsc.toml -j 8 --record
--out build/signoff/driggs_tsc_full``, about 30 minutes each).

The first, on the eighth layout, was stopped once it had failed two
checks::

   FAIL  antenna  3 nets break an antenna rule: net1167 on Metal3 at u_pair3/xe_in0[0]
                  (ratio 405.32, at most 200.00), net1188 on Metal4 at u_pair3/xe_in0[5] ...
   FAIL  slack    hold/func/fast_1p32V_m40C: -0.046702 ns, scan_in[6] to
                  u_loop_estimator.correction[1]$_DFFE_PP0P_/SCD

The router's own antenna check had passed those nets, and the scan input's
least delay counts from a mean clock arrival that had moved after the tree.
The tenth layout carries diodes on every net into a partition input and
gives the flow's hold repair 0.1 ns of room on such inputs (record of the
top's layout runs). Its whole run passed::

   SIGNOFF PASS driggs_tsc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its worst setup, +0.183 ns at the slow corner, was on the scan data path
from a falling-edge flop to the early input register after it in the chain.
Two further whole runs, on layouts that tried to raise that margin, failed
(port skew 0.93 ns at a scan output register; then setup -0.54 ns in the
access engine, port skew 0.60 ns and one antenna ratio of 200.7), and a third
was stopped at its first failures (record of the top's layout runs). The
scripts went back to those of the tenth layout, which rebuilt it bit for bit
(same DEF and netlist), and the last whole run, on that rebuild (commit
b55e512), is the sign-off of ``top-l``. It gave SIGNOFF PASS with 30 checks
passed (not applicable: frozen, rebuilt, faults, record), gatesim 16 of 16
and levels on the run of ``lp-4`` among them, at setup +0.183 ns and hold
+0.024 ns, the figures of the tenth layout's run (below).

=======================  ============  ============
Figure                   top-k         top-l (10th)
=======================  ============  ============
setup slack              +0.746 ns     +0.183 ns
hold slack               +0.075 ns     +0.024 ns
power                    181.3 mW      175.2 mW
static drop              within 1%     0.047%
cell area                244,110 um2   210,757 um2
=======================  ============  ============

The top's sign-off counts 16 exceptions. What each covers, in endpoints,
from the audit of the tenth layout's run:

===================================================  ======  ======
Exception (comment)                                  func    shift
===================================================  ======  ======
APB to core bound, crossing registers (max delay)    46      46
APB to core, no hold                                 46      46
core to APB bound, crossing registers (max delay)    35      34
core to APB, no hold                                 35      34
reset pins bound (max delay)                         7       1,613
reset pins, no hold                                  7       1,613
===================================================  ======  ======

The crossing exceptions now name their registers (the 46 held-word and
request registers of the access engine, and the 35 acknowledge, reset and
read-data registers of the bridge), where they named both clocks before; the
counts are the same, but a new path between the clocks would now be timed
and show. The reset pins' exceptions cover the synchronizers in functional
mode and, in shift mode, every register that the test-mode bypass reaches:
exactly the reset trees that their comment names. The remaining four are the
case analysis on ``scan_en`` and ``test_mode`` in each mode.
