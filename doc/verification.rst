Verification
============

The top-level testbench ``tb/driggs_tsc_tb.sv`` is self-checking and was
written from the specification and the reference model, not from the RTL.
It runs in Verilator, as the sign-off does, and in the simulator in four
states. The same bench serves the partition, through instance ``u_pair0``.

Reference model and cases
-------------------------

``model/driggs_model.py`` is a bit-exact model of the lanes, the pilot path,
the CORDIC, the loop estimator, the logger and the capture, written from the
specification. ``tests/gen_cases.py`` turns analog stimulus (a pilot tone and
in-band tones, each lane sampled at its skewed instant and quantized) into
the eight cases under ``tests/cases``, whose formats are described in the
test vector formats note there. ``model/test_model.py`` holds the model's own
checks, among them one that regenerates every case and compares it with the
committed files.

Bench runs
----------

=============  ==============================================================
Run            Checks
=============  ==============================================================
workload       sustained pilot and wideband traffic with skew on every lane,
               loop on; every sample against the model; throughput and
               latency figures; frame bus
skew           convergence on every lane, a weak lane, a weak lane 0 (R3, R6)
lane0          a programmed lane 0 delay (second review case 2), delays at
               the ends of their range
apply          delays that change sign under traffic (R5), all eight lanes
               loading in one frame (R4), coefficient writes, capture
tune           tuning word change (R7, second review cases 1 and 3), commits
               swept across a dump, the NCO table at every index, a reset
               through the test-mode bypass with the clock stopped
registers      every register and every word of the ten SRAMs through APB
               (R9), coefficient read-back after writes beyond T and after
               capture writes, at nonzero delays
resets         each reset alone in traffic, an access right after each
               release, minimum-length resets alone and together, resets
               swept over every cycle of eight kinds of transfer (R8)
collisions     each row of the interface's collision table, the hold bit
               (second review case 4)
=============  ==============================================================

Every run also checks that the corrected outputs are zero from reset until
``cor_valid`` rises. The workload run prints ``FIGURE
lane_samples_per_cycle 1`` and ``FIGURE latency_cycles 15``.

Coverage and mutants
--------------------

Figures from the sign-off's coverage and mutant checks of the whole runs
``lp-4`` (commit 9847238) and ``top-l`` (commit b55e512):

==========  ====================  ====================  =========  ==========
Level       Mutants, all          Mutants, control      Lines      Branches
==========  ====================  ====================  =========  ==========
driggs_tsc  28 of 30              19 of 20              100%       100%
lane_pair   28 of 30              18 of 20              100%       100%
==========  ====================  ====================  =========  ==========

The whole runs of the ECO build, ``lp-eco-1`` and ``top-eco-1`` (release
1.0), ``lp-eco-4``, ``top-eco-5`` and ``top-eco-6`` (release 1.1) and
``lp-eco-5`` and ``top-eco-7`` (release 1.2) and ``lp-eco-6`` and
``top-eco-8`` (release 1.3, with logic changes), gave the same figures.

One coverage exclusion is made: the notch's two saturation arms. The held
sums bound the rebuilt pilot below 4,094 and the raw sample is at most 2,048
in magnitude, so the difference stays within 6,142 and no input reaches
either arm.

Surviving mutants
~~~~~~~~~~~~~~~~~

These survive because no input that the specification allows makes them
visible at the top's ports. They are listed as weaknesses of the bench, not
waived.

================================================  ===============================================
Mutant                                            Why the ports cannot show it
================================================  ===============================================
top: ``u_dump_reader.dump_sel`` never reset       The select is loaded at the start of every pass
                                                  before it is used; only a partition's
                                                  ``dump_word`` pin shows the old value.
top: ``u_wrap_register.lane7_out`` never reset    Its input, lane 7's notched output, is held at 0
                                                  by the core reset, so the register is 0 one
                                                  cycle into any reset, and a reset lasts at
                                                  least four cycles. Drawn since the lane
                                                  capture change moved the draw.
top: ``u_access_engine`` '!req_seen' stuck at 0   The extra acknowledge pulse ends within about
                                                  four core cycles of an APB reset, while the
                                                  bridge is held in reset for at least 110 ns.
partition: ``u_farrow0.window`` never reset       A core reset also restores the Lagrange
                                                  coefficients and zero delays, under which the
                                                  stale tap is multiplied by zero.
partition: ``u_config.pending_flag`` stuck at 1   Without a pending commit the tuning word shadow
                                                  equals the active word, so a reload at every
                                                  dump loads the same word. They differ only when
                                                  ``scan_en`` opens the shadow's clock gate.
partition: ``coefficient_read`` loads on every    Only a change of ``cfg_addr`` in the cycle after
cycle (two mutants)                               a read's select would show it, and the top holds
                                                  ``cfg_addr`` from one access to the next.
================================================  ===============================================

Own checks
----------

===================================  =========================================
Check                                What it holds, and its bad input
===================================  =========================================
four-state reset check               no control or data output unknown after
(``make xcheck``,                    reset, from an unknown start, on the RTL,
``make xcheck-routed``,              the synthesized netlists and the routed
``make xcheck-routed-eco``)
                                     ones; a copy with one reset removed
                                     fails, synthesized and routed
scan flush                           every chain traced through the
(``make scan-flush-lane_pair``,      partitions, one clock a chain or a
``make scan-flush-driggs_tsc``,      change of clock through a lockup latch
``make scan-flush-b``)               clocked by the domain it leaves, each
                                     falling-edge flop at a chain's head or
                                     behind the flop that drives it; a
                                     pattern shifted through every chain
                                     appears at its output after exactly the
                                     traced length; fixtures with a cut
                                     chain, a cut link between blocks and
                                     misplaced falling-edge flops fail
floorplan check                      utilization, keep-outs, pin sides, macro
(``make floorplan-check``)           orientation, layers and scan ports of the
                                     placed partition; a bad DEF fails
west unit regions                    revision B's units each in one region
(``make floorplan-check-b``)         clear of the partitions and the other
                                     regions, every register of a unit inside
                                     it; a top outline with a stray register,
                                     two overlapping regions and six missing
                                     ones fails for each
clock arrivals                       each partition clock pin, the latest top
(``make clock-arrivals-b``)          register and the mean arrival against
                                     their limits on a sign-off run's own
                                     netlist, parasitics and constraints, the
                                     mean equal to sign-off's within 5 ps; a
                                     late hand-written top, a missing run, a
                                     top with no register, another Liberty and
                                     a wrong recorded mean each fail
                                     (``make clock-arrivals-bad``)
hold cells by place                  the layout's hold cells grouped by where
(``make hold-cells``)                their path ends; the hand-written top
                                     must give its known table, and a netlist
                                     without hold cells or a missing one fails
                                     (``make hold-cells-bad``)
SRAM input check                     in each SRAM wrapper of the ECO RTL
(``eco/rtl/sram_check.patch``,       (assertion), with ``test_mode`` low at
``make sram-check``)                 both edges: the inputs at a falling clock
                                     edge equal those at the next rising edge,
                                     only the enable where it is low at both;
                                     the bench's reset test and the four cases
                                     of ``tb/sram_check_tb.sv`` (a core reset
                                     in the low half of a cycle, either mode,
                                     after accesses or in a capture) pass
                                     with no report on the ECO RTL. The
                                     frozen RTL with the check alone fails the
                                     reset test (``tests/cases/
                                     sram_check_bad.toml``) and reports at
                                     the eight capture SRAMs in functional
                                     mode; a check that judges every mode
                                     (``tests/cases/
                                     sram_check_all_modes.patch``) fails the
                                     test-mode cases
flow checks (``make ci-flow``)       no constraint that matches nothing, no
                                     unconstrained endpoint, legal macros,
                                     connected supplies; a bad SDC fails
===================================  =========================================

Routed netlists
~~~~~~~~~~~~~~~

Both checks were run on the routed netlists of ``top-l`` over ``lp-4`` and
of ``top-k`` over ``lp-3``. The scan flush shifts all eight chains of the top
at once, with both clocks on the shift clock and ``scan_en`` and
``test_mode`` high, and the partition's own netlist linked under the top.
Chains 0 to 3 pass chain 0 to 3 of ``u_pair0`` to ``u_pair3`` (811, 812,
811 and 812 flops in both partitions) before the top's own flops. In
``top-l`` each of the 96 falling-edge lane flops follows the input register
that drives it, and each such pair shifts as one stage, so a chain's length
in shift cycles is its flop count less its falling-edge flops.

=====  ================================  ===========  ===========  ===========  ======
Chain  Path                              top-l flops  top-l shift  top-k flops  Result
=====  ================================  ===========  ===========  ===========  ======
0      ``core_clk``, partitions and top  3,361        3,325        3,323        pass
1      ``core_clk``, partitions and top  3,361        3,328        3,327        pass
2      ``core_clk``, partitions and top  3,328        3,325        3,323        pass
3      ``core_clk``, partitions and top  3,328        3,328        3,326        pass
4      ``core_clk``, top                 424          424          426          pass
5      ``core_clk``, top                 448          424          426          pass
6      ``core_clk``, top                 424          424          427          pass
7      ``apb_clk``, top                  88           88           88           pass
=====  ================================  ===========  ===========  ===========  ======

The falling-edge flops of ``top-l`` sit on chains 0, 1, 2 and 5 (36, 33, 3
and 24). ``top-k`` has none, so its lengths in shift cycles equal its flop
counts.

Every bit of every chain came out right, at the traced length, in both
pairs. The partition alone (``make scan-flush-lane_pair``) passed on
``lp-4``. The reset check passed on ``lp-4`` under the top's RTL and on
``top-l`` over ``lp-4`` (635 samples, ``cor_valid`` high in 554, no unknown
output, five APB accesses), and the same on ``lp-3`` and ``top-k``. The
``lp-4`` copy with the reset of ``valid_count[0]`` removed failed on
``cor_valid``, as it must.

Earlier layouts of ``top-l`` were refused by the trace. Two put each group
of falling-edge flops behind the nearest rising-edge flop, which does not
drive them, so that flop's capture would be lost. Given each chain's flop
count as its length, the shift of the first of these found wrong bits on
chains 4 to 6. A third ended chain 5 on a falling-edge flop.

The scan flush of the ECO build (``top-eco-1`` over ``lp-eco-1``) also
passed, every chain of both levels with every bit right (Late kit update on
the top, section Whole sign-off and own checks), and so did that of release
1.1's ECO build (``top-eco-5`` and ``top-eco-6``, each over ``lp-eco-4``,
``make scan-flush-eco``), of release 1.2's (``top-eco-7`` over
``lp-eco-5``) and of release 1.3's (``top-eco-8`` over ``lp-eco-6``), whose
absorbed inverters leave every register and its place in the chain as it
was.

Revision B of the top
~~~~~~~~~~~~~~~~~~~~~

Revision B's eight chains take the sixteen chains of the ECO partition two
apiece, in an order of their own, and chain 7 crosses into the core domain
and back through two lockup latches (floorplan document, Revision B of the
top). The trace follows a chain into any partition chain and refuses a
change of clock without a latch, a latch on the wrong clock, an inverted
latch gate, a latch reset not tied high and a partition chain left unused;
the fixtures of ``make scan-flush-check`` show each. On the routed netlist
of revision B over ``lp-eco-6`` (``make scan-flush-b``):

=====  =====================================  =====  =====  ======
Chain  Path                                   Flops  Shift  Result
=====  =====================================  =====  =====  ======
0      ``u_pair0`` 0 and 1, top               1,846  1,775  pass
1      ``u_pair1`` 0 and 1, top               1,846  1,846  pass
2      ``u_pair1`` 2 and 3, top               1,846  1,846  pass
3      ``u_pair2`` 0 and 1, top               1,846  1,846  pass
4      ``u_pair2`` 2 and 3, top               1,846  1,846  pass
5      ``u_pair3`` 0 and 1, top               1,846  1,846  pass
6      ``u_pair3`` 2 and 3, top               1,840  1,840  pass
7      APB, latch, ``u_pair0`` 2 and 3, top,  1,846  1,821  pass
       latch, APB
=====  =====================================  =====  =====  ======

The longest chain holds 1,846 flops (at most 1,900 was the aim), so the
shift takes 1,846 cycles against 3,328 in the frozen and ECO tops. The reset
check passed on revision B's routed netlist over ``lp-eco-6``, and the copy
with a reset removed failed as it must (``make xcheck-routed-b``).

Gate-level simulation
---------------------

The sign-off's gatesim check runs the eight bench runs on the synthesized
and on the routed netlist of its level, each from three random register
states and from all ones, 16 items a level. Every whole sign-off run of the
release passed it:

==========  ==========  ======  ========  ======  =============
Run         Level       Build   Items     Time    Verdict
==========  ==========  ======  ========  ======  =============
lp-4        lane_pair   frozen  16 of 16  910 s   SIGNOFF PASS
top-l       driggs_tsc  frozen  16 of 16  207 s   SIGNOFF PASS
lp-eco-1    lane_pair   ECO     16 of 16  883 s   SIGNOFF PASS
top-eco-1   driggs_tsc  ECO     16 of 16  247 s   SIGNOFF PASS
lp-eco-4    lane_pair   ECO     16 of 16  955 s   SIGNOFF OPEN
top-eco-5   driggs_tsc  ECO     16 of 16  200 s   SIGNOFF OPEN
top-eco-6   driggs_tsc  ECO     16 of 16  161 s   SIGNOFF OPEN
lp-eco-5    lane_pair   ECO     16 of 16  409 s   SIGNOFF FAIL
top-eco-7   driggs_tsc  ECO     16 of 16  202 s   SIGNOFF FAIL
lp-eco-6    lane_pair   ECO     16 of 16  777 s   SIGNOFF OPEN
top-eco-8   driggs_tsc  ECO     16 of 16  206 s   SIGNOFF OPEN
lp-eco-7    lane_pair   ECO     16 of 16  525 s   SIGNOFF PASS
top-eco-9   driggs_tsc  ECO     16 of 16  116 s   SIGNOFF PASS
lp-eco-8    lane_pair   ECO     16 of 16  965 s   SIGNOFF PASS
top-eco-10  driggs_tsc  ECO     16 of 16  140 s   SIGNOFF PASS
==========  ==========  ======  ========  ======  =============

The runs of release 1.1's ECO build are SIGNOFF OPEN only on the partition's
power goal. Those of release 1.2 (on the kit's Liberty 0.1.4) miss the
partition's power and area goals and the top's power goal, which
``signoff/pending`` now lists (README, open items). The simulation reads no
Liberty timing, so the revision does not enter it. ``lp-eco-5`` and
``top-eco-7`` ended in SIGNOFF FAIL only because their missed goals were not
yet on ``signoff/pending`` and the record still held release 1.1's figures.
Both were then written (the record by a run of the figures' checks with
``--record``), and ``make signoff`` from a clean checkout repeats both whole
runs. Those of release 1.3 meet the partition's area goal and miss the power
goals of both levels alone. Those of release 1.5, with the clock power
stage, and those of release 1.6 (``lp-eco-8``, ``top-eco-10``) meet every
goal and give SIGNOFF PASS at both levels.

It had also passed on ``lp-3`` (third whole run, 16 of 16) and on
``top-k``.
Each run of ``make signoff`` from a clean checkout repeated all four whole
runs, gatesim included: for release 1.0 each ended in SIGNOFF PASS, for
release 1.1 the frozen ones in SIGNOFF PASS and the ECO ones in SIGNOFF
OPEN on the partition's power goal alone, and for release 1.2 the frozen
ones in SIGNOFF PASS and the ECO ones, on the kit's Liberty 0.1.4, in
SIGNOFF OPEN on the pending power and area goals, and for release 1.3 the
frozen ones in SIGNOFF PASS and the ECO ones, with their logic changes, in
SIGNOFF OPEN on the pending power goals alone, and for release 1.5 all four
in SIGNOFF PASS (record of make signoff from a clean checkout).

Flat timing
-----------

``make flat-timing`` links the top and the four partitions flat from the
netlists and parasitics of a pair of whole sign-off runs, and times every
path between registers and SRAMs at both corners in both modes (record of
flat timing across both levels). Worst slack over both modes:

==========  ====================  ===============  ==============  ======
Check       Sign-off runs         Setup, slow      Hold, fast      Result
==========  ====================  ===============  ==============  ======
flat-1      lp-3, top-k           +0.030 ns        -0.082 ns       fail
flat-2      lp-4, top-l           +0.183 ns        +0.024 ns       pass
ECO         lp-eco-1, top-eco-1   +0.041 ns        +0.103 ns       pass
ECO 1.1     lp-eco-4, top-eco-5   +0.059 ns        +0.112 ns       pass
ECO 1.1     lp-eco-4, top-eco-6   +0.059 ns        +0.112 ns       pass
ECO 1.2     lp-eco-5, top-eco-7   +0.091 ns        +0.042 ns       pass
ECO 1.3     lp-eco-6, top-eco-8   +0.037 ns        +0.039 ns       pass
==========  ====================  ===============  ==============  ======

The hold miss of ``flat-1`` came from a later revision of the standard
cells' Liberty, which the check read at the time (record of the boundary
timing and the lane capture). The ECO's flat timing is in the record of the
late kit update on the top, that of release 1.1 in the run record of the
late-kit recovery, that of release 1.2, on the kit's Liberty 0.1.4, in the
run record of the kit's Liberty revision, and that of release 1.3 in the run
record of the logic recovery. Each passing check ran again as a step of a clean
``make signoff`` run and passed.
