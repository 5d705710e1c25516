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

The two open items stand in ``signoff/pending``.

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
PASS in one piece with the rows removed is the next step; flat timing
(own check, ``runs/flat_timing.rst``) still stands open, so the design is
not signed off.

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

Both levels of the frozen design now give SIGNOFF PASS. The project's flat
timing check still fails (``runs/flat_timing.rst``), so the design is not yet
signed off as a whole.
