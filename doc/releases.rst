Driggs-TSC releases
===================

Driggs-TSC is released as two builds of one design. The frozen build is the
design as it was signed off on the flow platform's standard-cell Liberty
revision 0.1.3. The ECO build applies the late kit update to the frozen
databases of the partition and the top. The update bans the delay cells and
the drive-1 buffers and inverters, and raises wire capacitance by 12%. Each
release builds both at both levels from its own checkout to GDS, with
hand-off views, and records one run of ``make signoff`` from a clean
checkout (run record make signoff from a clean checkout, under the
release's section). The chip takes the ECO build.

=======  ============  ===================  ===========  ============  ==========================
Release  Frozen        ECO                  ECO Liberty  ECO verdict   Clean ``make signoff``
=======  ============  ===================  ===========  ============  ==========================
1.0      lp-4, top-l   lp-eco-1, top-eco-1  0.1.3        SIGNOFF PASS  0b98c3f, 16 passed
1.1      lp-4, top-l   lp-eco-4, top-eco-6  0.1.3        SIGNOFF OPEN  834c9fb, 16 passed,
                                                                       2 pending
1.2      lp-4, top-l   lp-eco-5, top-eco-7  0.1.4        SIGNOFF OPEN  5226e7d, 16 passed,
                                                                       2 pending
1.3      lp-4, top-l   lp-eco-6, top-eco-8  0.1.4        SIGNOFF OPEN  50d181f, 16 passed,
                                                                       2 pending
1.4      lp-4, top-l   lp-eco-6, top-eco-8  0.1.4        SIGNOFF OPEN  fa32dbd, 23 passed,
                                                                       4 pending
1.5      lp-4, top-l   lp-eco-7, top-eco-9  0.1.4        SIGNOFF PASS  a15df02, 27 passed,
                                                                       2 pending
1.6      lp-4, top-l   lp-eco-8,            0.1.4        SIGNOFF PASS  6c6b806, 29 passed,
                       top-eco-10                                      2 pending
1.7      lp-4, top-l   lp-eco-9,            0.1.4        SIGNOFF PASS  2912ffe, 29 passed,
                       top-eco-11                                      2 pending
=======  ============  ===================  ===========  ============  ==========================

The frozen build has given SIGNOFF PASS at both levels in every release,
on Liberty 0.1.3, and none of its levels has a row on ``signoff/pending``.
Release 1.4 adds revision B of the top (``top-rb-6``), which is handed off
beside the ECO top but not taken by the chip.

ECO build by release, from each level's whole sign-off run:

=======  ===================  =================  ===============  ================
Release  Runs                 Cell area, um2     Power, mW        Commit
                              partition / top    partition / top
=======  ===================  =================  ===============  ================
1.0      lp-eco-1, top-eco-1  669,615 / 242,814  40.4 / 183.7     3825c30
1.1      lp-eco-4, top-eco-6  664,148 / 213,638  40.272 / 180.69  b4ed6c9, 834c9fb
1.2      lp-eco-5, top-eco-7  667,737 / 218,480  41.292 / 185.42  abfc7df
1.3      lp-eco-6, top-eco-8  664,442 / 217,011  41.221 / 184.93  5a8abbf
1.5      lp-eco-7, top-eco-9  661,548 / 215,863  39.878 / 179.48  a15df02
1.6      lp-eco-8,            661,548 / 220,691  39.878 / 179.53  6c6b806
         top-eco-10
1.7      lp-eco-9,            661,548 / 220,691  39.878 / 179.53  6c6b806 (sign-off
         top-eco-11                                               at 2912ffe)
=======  ===================  =================  ===============  ================

Release 1.1 set the ECO goals that later releases are held to: a cell area
of at most 664,600 um2 in the partition and 232,000 um2 in the top, and a
power of at most 40.00 mW and 180.8 mW.

Release 1.7
-----------

Release 1.7 limits the SRAM input check of the ECO RTL to what the
documents promise. The check judges an edge pair only with ``test_mode``
low at both edges, and only the enable where the enable is low at both,
since the macros time their other inputs only when enabled. In test mode a
core reset clears the registers behind the SRAM inputs at once, and the
check of release 1.6 reported that at all ten SRAMs with every enable low.
A bench of its own, ``tb/sram_check_tb.sv``, lets a core reset fall in the
low half of a cycle in either mode, after software accesses or during a
capture (run record SRAM inputs at a core reset (release 1.6), The check in
test mode (release 1.7)). The check is simulation code: synthesis gives the
same netlists, and every layout is release 1.6's, bit for bit. The sign-off
runs ``lp-eco-9``, ``top-eco-11`` and ``top-rb-9`` read the new RTL and give
release 1.6's figures.

The specification, interface and integration notes now limit the
first-edge clear of the partitions and the logger to the ECO build and
revision B in functional mode, say that a core reset in ``test_mode`` may
change SRAM words, and say that the handshake table counts the APB cycles
after the setup phase.

Release 1.6
-----------

Release 1.6 mends a fault that a core reset could cause in the SRAMs. Their
inputs came from registers that the synchronized core reset clears
asynchronously, so a reset could change them inside a macro's setup or
hold window and make it write a word that no access named. The ECO build
and revision B now take their RTL from the frozen RTL with two patches in
``eco/rtl``. One adds a check to each SRAM wrapper, which fails every bench
run on the frozen RTL. The other gives the core reset synchronizer a third
register, ``edge_stage``, whose copy of the reset asserts at a rising edge
of ``core_clk`` and releases with the synchronized reset, and moves the
partitions and the telemetry logger to it (run record SRAM inputs at a core
reset (release 1.6)). The frozen build keeps the fault.

The partition's layout is unchanged (``lp-eco-8`` has ``lp-eco-7``'s DEF).
The ECO top makes the change on its routed database before its first
round and keeps the hold buffers on its port paths. It gives SIGNOFF PASS
(``top-eco-10``) at 220,691 um2 and 179.53 mW, against the goals of 232,000
um2 and 180.8 mW. Revision B is synthesized from the ECO RTL and laid out
again (``top-rb-8``), and its flow repairs the test-mode reset path and
slew once more on the global routes. ``make signoff`` now compares every
level with the record, where release 1.5 wrote the ECO and revision B
figures instead.

Release 1.5
-----------

Release 1.5 recovers clock power in the ECO build, and both ECO levels
give SIGNOFF PASS for the first time since release 1.0 (run record Clock
power recovery in the ECO (release 1.5)). A new ECO stage, at the start of
the partition's second round, makes the clock buffers and inverters below
the inverter trunk one or two drives weaker where their pins keep 125 ps of
slew at the typical corner, keeps the leaves of the registers on port
paths, and puts back any cell whose change cost a path its slack. The
partition's clock tree fell from 7.384 to 6.173 mW and the partition from
41.221 to 39.878 mW (goal 40.00 mW), and the top, which counts each
partition at its own run's figure, from 184.93 to 179.48 mW (goal
180.8 mW). Timing, flat timing, IR drop and electromigration hold at both
levels. The partition's clock slew rose from 65.6 to 139.6 ps (150 ps
limit) and its clock skew from 0.194 to 0.435 ns.

The partition's views now carry the mean clock arrival of its port
registers, and revision B aims its taps there. Rebuilt over the new
partition (``top-rb-7``), revision B meets its port skew goal and stays
SIGNOFF OPEN on the area and power goals alone. The release also gave
``make signoff`` a step for each target whose miss may be pending, and cut
the README to its summary (this document took the release history).

Release 1.4
-----------

Release 1.4 keeps release 1.3's frozen and ECO builds and adds revision B of
the top, a second layout of the top built natively on the updated kit,
from synthesis on, around the ECO partition ``lp-eco-6`` (run record
Revision B of the top (release 1.4), and integration notes, Revision B of
the top). It has the frozen top's outline, pins and macro places. Its whole
sign-off run ``top-rb-6`` is SIGNOFF OPEN on the ECO top's area and power
goals and its own port skew goal, and its partitions' clock pins are late
against its target of 1.2 ns. It is better than the ECO top on setup, hold,
port skew, clock slew and shift time, and worse on area, power, IR drop,
electromigration and the lane stage's duty cycle room, so the chip keeps the
ECO top.

``make signoff`` ran in a fresh clone at commit fa32dbd with an empty
``build/`` and 10 jobs. It rebuilt both frozen levels and the ECO of both
levels bit for bit (the DEFs of ``lp-4``, ``top-l``, ``lp-eco-6`` and
``top-eco-8``) with the same verdicts and the record compared. It built
revision B (the DEF of ``top-rb-6``), gave it SIGNOFF OPEN and wrote its
record with ``--record``. Every own check of the three builds passed except
revision B's clock arrival check, which is pending, and the hand-off of all
three builds was written and checked. 23 steps passed and 4 were pending
(the two ECO sign-off runs, revision B's and its clock arrival check), with
none failed. In that run the pending miss of the clock arrival check
stopped its step's make, so the bad cases of the clock arrival and hold
cell checks did not run there. Both passed when run on their own at commit
62a438b, and they are steps of their own since. The later commits of the
release change documents and the wording of pending rows only.

Open items at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

The rows of ``signoff/pending`` are listed in the README (Open items). The
items below have no row there.

- The worst setup of the frozen top, +0.183 ns, and of the ECO top,
  +0.114 ns on 0.1.4, is the scan data path from a falling-edge lane flop
  to the early input register after it in its chain, which functional mode
  times. Five layouts of the frozen top that tried to raise it each moved
  other paths over their limits (run record Top scan, clock tree and
  routing (top-g to top-k)). On 0.1.4 the ECO took that path from
  -0.007 ns to above +0.11 ns by strengthening the ten drive-2 stages of
  its launch clock branch.
- The frozen build is signed off on the flow platform's Liberty 0.1.3
  only. On the kit's 0.1.4 it misses setup by 0.099 ns in the partition and
  hold by up to 0.093 ns (``make frozen-kit-timing``, and run record The
  ECO build on the kit's Liberty revision 0.1.4 (lp-eco-5, top-eco-7)). It
  is not repaired for 0.1.4.
- The frozen partition's timing views stay 16 to 35 ps optimistic on hold
  against flat timing at the boundary (run record Boundary timing and the
  lane capture). In the frozen build the top's flow keeps 0.15 ns of hold
  margin, which covers it. The ECO top repairs hold to 0.02 ns only
  (0.03 ns between registers), so in the ECO build flat timing covers it.
  ``make flat-timing-eco`` reads +0.039 ns of hold at the fast corner
  across the hierarchy (``lp-eco-6``, ``top-eco-8``).
- The ECO top's tree reaches the partitions 2.3 to 2.4 ns after the pin at
  the slow corner, and its west units are left to the placer, in the north
  band over partition 0 and beside the SRAMs. Revision B plans both, but
  misses the area and power goals, so the chip keeps the ECO top.
- The power goals of release 1.1 are missed on 0.1.4, which leaves both ECO
  levels SIGNOFF OPEN. The partition reads 41.221 mW against 40.00 mW and
  the top 184.93 mW against 180.8 mW, in which each partition counts with
  its 41.22 mW. The frozen partition's layout reads 40.633 mW on 0.1.4 with
  the updated wires before the ECO changes a cell, and replacing the banned
  cells adds about 0.6 mW. Release 1.2 tried one approach with two settings
  changed, and release 1.3 tried inverter absorption, a second judgement of
  the kept buffers and the lower setup target that the traced view allows.
  Together they gave back 0.071 mW (run record Area and power recovery with
  logic changes (release 1.3)).
- Inverter absorption takes 257 of the partition's 5,312 inverters. 3,720
  drive a cell that the kit has no inverted-input twin of (mostly
  ``a22oi``, ``o21ai``, ``a221oi`` and ``a21oi``), and the register pattern
  (a flop's ``Q_N``, 697 inverters) missed setup by 0.28 to 0.82 ns in
  every form tried, so it is counted but not applied.
- The partition's ECO timing ends at +0.016 ns, 14 ps short of its own
  0.03 ns target, on the output ``xw_out0[11]``, whose budget counts from
  the register that the ECO's session took as the mean clock arrival.
  Sign-off reads +0.038 ns on the same layout.
- The ECO top keeps little room. Its port skew is 0.488 ns against 0.5 ns,
  and its hold at the fast corner +0.031 ns on a frame bus input. The
  integration notes give the clock skew and duty cycle that the chip may
  add at the pins.
- The ECO top's scan chains 0 to 3 are 3,328 to 3,361 flops long and chain
  7 is 88, so shift takes 3,328 cycles (133 us at 40 ns). Revision B
  balances them at 1,840 to 1,846 flops (integration notes, Scan chains and
  Revision B of the top).
- The top's flow tightens the least port delays by 0.1 ns and leaves
  ``scan_en``'s own paths out of its timing, since the port budgets count
  from a mean clock arrival that moves after the tree. Sign-off times the
  constraints as written.
- Surviving mutants that no port can show are listed in the verification
  notes (Verification, Surviving mutants).
- Revision B's open items are in its run record (Revision B of the top
  (release 1.4), Standing at release 1.4).

Release 1.3
-----------

Release 1.3 rebuilds the ECO from the same frozen databases and Liberty
0.1.4 (``lp-eco-6``, ``top-eco-8``, layouts of commit 5a8abbf, record
renewed with ``--record``). It now changes logic where the equivalence
checks prove it, and absorbs inverters into their loads, into pairs and
into single drivers. The partition's views are written from sign-off's
extraction, and the partition's setup target is lowered from 0.15 ns to
0.03 ns (run record Area and power recovery with logic changes (release
1.3)).

Every timing target of the specification holds at both levels, in both
modes and at every corner, with flat timing across the hierarchy, port
skew, clock slew, IR drop and electromigration. ``equiv`` and ``rtl`` prove
both ECO netlists, and every own check passes (no banned instance, outline,
pins and SRAM places unchanged, flat timing, the scan flush, the
electromigration check). The partition's cell area, 664,442 um2, now meets
its goal of 664,600 um2. The power goals do not hold on 0.1.4, and both
stand on ``signoff/pending``. The partition reads 41.221 mW against
40.00 mW and the top 184.93 mW against 180.8 mW. The frozen partition's
layout alone, before the ECO changes a cell, reads 40.633 mW on 0.1.4 with
the updated wires. Both ECO levels are therefore SIGNOFF OPEN, not signed
off.

``make signoff`` ran from a clean checkout at commit 50d181f. It rebuilt the
frozen DEFs bit for bit with SIGNOFF PASS and gave the DEFs of ``lp-eco-6``
and ``top-eco-8``, open only on the pending power goals (16 passed,
2 pending, none failed).

ECO timing against release 1.2, from the whole sign-off runs and flat
timing:

=======================================  =====================  =====================
Figure                                   1.2 (``lp-eco-5``,     1.3 (``lp-eco-6``,
                                         ``top-eco-7``)         ``top-eco-8``)
=======================================  =====================  =====================
setup, partition / top / flat            +0.160 / +0.112 /      +0.038 / +0.114 /
                                         +0.091 ns              +0.037 ns
hold, partition / top / flat             +0.040 / +0.032 /      +0.032 / +0.031 /
                                         +0.042 ns              +0.039 ns
static IR drop, partition / top          0.033% / 0.051%        0.033% / 0.053%
electromigration ratio, partition / top  0.081 / 0.135          0.081 / 0.137
top port skew                            0.490 ns               0.488 ns
clock slew, partition / top              65.69 / 102.1 ps       65.63 / 104.6 ps
cell area, partition / top               667,737 / 218,480 um2  664,442 / 217,011 um2
power, partition / top                   41.292 / 185.42 mW     41.221 / 184.93 mW
=======================================  =====================  =====================

Release 1.2
-----------

On the kit's standard-cell Liberty revision 0.1.4, the ECO build of release
1.1 failed setup and hold at both levels (run record The ECO build on the
kit's Liberty revision 0.1.4 (lp-eco-5, top-eco-7)). The new revision
gives every input pin a capacitance range whose upper end loads late paths
and whose lower end loads early ones (run record Standard-cell Liberty
0.1.3 against 0.1.4).
Release 1.2 rebuilds the ECO on 0.1.4 (``lp-eco-5``, ``top-eco-7``) and
meets every timing target, but misses three goals of release 1.1: the
partition's power (41.292 mW) and cell area (667,737 um2), and the top's
power (185.42 mW). The partition kept 0.160 ns of setup, since its slow
Liberty view gave the top a minimum period about 0.12 ns above 7.5 ns less
that slack. The frozen build stays on 0.1.3.

Timed once on 0.1.4 by sign-off (``make frozen-kit-timing``, timing only),
the frozen build misses setup in the partition by 0.099 ns (five Farrow
products), and hold by 0.054 ns at the partition's inputs and by 0.093 ns
in the top's APB response path. It is not repaired for 0.1.4, and the chip
takes the ECO build.

``make signoff`` ran from a clean checkout at commit 5226e7d: 16 passed,
2 pending, none failed.

Release 1.1
-----------

Release 1.1 rebuilds the ECO from the same frozen databases with fewer and
smaller cells, on Liberty 0.1.3 (run record Area and power recovery of the
late-kit build (lp-eco-4, top-eco-6)), and sets the area and power goals
above. The partition's ECO passes every sign-off check but its power goal
(40.272 mW against 40.00 mW), which stands on ``signoff/pending``, and the
top's ECO is open only through its levels check. ``make signoff`` now ends
with the hand-off and its check.

``make signoff`` ran three times from a clean checkout in this release, each
with 16 steps passed, 2 pending and none failed: at commit c4d4ec2
(``lp-eco-3``, ``top-eco-4``), at commit d2590ff (``lp-eco-4``,
``top-eco-5``) and at commit 834c9fb (``lp-eco-4``, ``top-eco-6``).

Release 1.0
-----------

Both levels of the frozen design give SIGNOFF PASS in one whole run each
(``lp-4`` and ``top-l``, with layouts of commits 9847238 and a572024 and
sign-off runs at commit b55e512). Every own check passes on them: flat
timing across the hierarchy at both corners in both modes, the scan flush
through every chain of both levels, the four-state reset check on the
routed netlists, the floorplan check on both routed levels and the DC
electromigration check of both grids. The frozen design is signed off.

The ECO of the late kit update is built at both levels on the frozen
databases, and both levels give SIGNOFF PASS under the updated kit
(``lp-eco-1``, ``top-eco-1``, commit 3825c30). ``make signoff`` ran from a
clean checkout at commit 0b98c3f, with 16 steps passed.
