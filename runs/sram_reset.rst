SRAM inputs at a core reset (release 1.6)
=========================================

The ten SRAMs have no reset, and their inputs came from registers that the
synchronized core reset clears. That reset asserts asynchronously, so it
could change an SRAM's enable, write, address or data at any moment of a
``core_clk`` cycle. The kit's slow Liberty of both SRAMs asks 0.32 to
0.85 ns of setup on ``A_MEN`` and ``A_WEN`` and up to 0.85 ns of hold on
``A_ADDR`` for an enabled edge, so about 1.2 ns of each 7.5 ns cycle is a
window in which the macro may write a word that no access named. Two places
were affected:

- The log SRAMs (``u_telemetry_logger``): the port registers (enables,
  write, address, both data words) had the core reset on their clear pins.
- The capture SRAMs of every partition (``u_capture``): enable, write,
  address and data come through gates from ``busy``, ``capture_address``
  and the configuration slave's input registers, all cleared by the
  partition's ``core_rst_n``.

A zero-delay simulation shows nothing wrong, and no timing check covers the
assertion of a reset.

The check
---------

Each SRAM wrapper of the ECO RTL holds an assertion
(``eco/rtl/sram_check.patch``): the inputs as they stand at a falling edge
of the clock must equal those at the next rising edge. In zero-delay
simulation every legal change falls on a rising edge, so a reset that
asserts in the low half of a cycle and clears an input register trips it.
Inputs still unknown from power-up are not judged. A change in the high
half of a cycle is not seen; the bench asserts its resets at the edges of
``core_clk``, so the check sees every reset that asserts at a falling edge.

On the frozen RTL with the check alone (``build/eco_check``, the bad case):

- In Verilator (sign-off's bench, ``tests/cases/sram_check_bad.toml``)
  every one of the eight runs fails on the check, each at its first core
  reset (829 ns), where the assertion ends the run.
- In the four-state simulator the reset test (``make sram-check``) reports
  the check 1,820 times, 182 at each of the ten SRAMs, one for every core
  reset of the test that asserts at a falling edge.

On the ECO RTL the eight bench runs pass in Verilator and the reset test
passes in four states with no report.

The mend
--------

The core reset synchronizer gains a third register, ``edge_stage``
(``eco/rtl/sram_reset.patch``, module ``reset_sync_edge``). It follows the
second stage one edge later and has no asynchronous clear. The OR of the
two is a copy of the reset that releases at the same edge as the
synchronized reset and asserts at the first rising edge after the second
stage clears. In test mode a mux gives the reset pin, as the
synchronizer's own does. A first version loaded ``edge_stage`` from the
first stage, as the second stage does. Sign-off's crossing check failed it,
since a synchronizer's first stage must feed the next stage and nothing
else. The copy
goes to the four partitions' ``core_rst_n`` and to the telemetry logger.
Their registers then clear just after a rising edge, through the clear arcs
that sign-off times into the SRAM pins, so the SRAM inputs change only at
rising edges of ``core_clk``. Every other core register keeps the
synchronized reset, and the release timing, the frame numbering and every
cycle count of the specification are unchanged.

This was chosen over port registers without a reset at every SRAM because
the partitions' netlist and layout stay as released: the capture SRAMs
have no port registers, and adding them would cost a cycle on every
capture SRAM access and 43 new scan flops in each partition.

The frozen RTL stays as it is, and the frozen build keeps the fault. The
ECO build and revision B carry the mend. Their RTL is the frozen RTL with
both patches (``make eco-rtl``, ``design_eco.json`` and
``designs/lane_pair_eco.json``). The partition's RTL differs from the
frozen one only in the wrapper's check, so its layout is unchanged.

Layout of the ECO top
---------------------

``eco/sram_reset.tcl`` makes the change on the routed frozen top, before
the ECO's first round:

- ``u_core_reset.edge_stage$_DFF_P_`` takes stage2's master and clock net,
  stage2 as its data, a tie-high cell on ``RESET_B``, and the scan chain's
  place right after stage2 (ahead of ``u_frame_bus.bus_out[85]``). An
  ``sg13g2_or2_1`` gives the copy, and a second ``sg13g2_mux2_2`` is the
  test-mode bypass.
- The partitions' 4 reset pins and the logger's 148 registers move to the
  new reset. Each takes a copy of the old tree's path to it, cell for cell
  and in the same place (142 cells), and 41 cells of the old tree that were
  left without a load are removed.

What failed on the way:

- Moving the loads to one new net and letting ``repair_design`` buffer it
  strung a chain of 30 buffers across the die, and recovery at the logger
  (``u_telemetry_logger.iq_read[4]``) missed by 0.48 ns in the ECO's own
  timing. Copying the old tree's paths gives the loads the delays that the
  frozen tree had.
- With the copies, the fourth round ended at 4 ps of hold at
  ``fbus_out[52]`` against the ECO's target of 20 ps, after its hold buffer
  trimming had taken 587 buffers off in rounds 2 to 4. The top now keeps the
  hold buffers on port paths (``ECO_TRIM_PORT_PATHS=0``), as the partition
  has since release 1.5, and the ECO meets its targets in two rounds
  (setup +0.067 ns, hold +0.064 ns in its own timing).

Revision B
----------

Revision B is synthesized from the ECO RTL and laid out again. Its first
layout, with the flow as released, missed shift mode by 36 ps from the
``core_rst_n`` pin into partition 3 in sign-off's timing. In test mode the
pin runs to the new bypass mux, which placement put in the west beside the
logger, and from there to the partitions, and the flow repaired that path
only after the tree. The route stage now repairs it too, with test_mode at
1 on the pessimistic wires, ahead of the functional setup repair. The
tries, each a whole layout from synthesis, with sign-off's figures:

=====  ==============================  ======================================
Try    Change                          Sign-off
=====  ==============================  ======================================
b1     ``edge_stage`` on stage1, flow  shift setup -0.036 ns (reset pin to
       as released                     ``u_pair3``)
b2     test-mode repair after the      func setup -0.016 ns (loop estimator
       functional one                  to ``delay_wdata[3]``)
b3     test-mode repair ahead of it    slack and clocks pass, hold +0.007 ns
b4     ``edge_stage`` on stage2 (the   slack passes, port skew 0.515 ns, one
       final RTL), flow of b3          pin at 2.611 ns of slew (limit 2.507)
b5     b4 and slew repaired once more  hold -0.023 ns at ``adc_lane0[7]``,
       after the setup repairs         slew 2.538 ns, port skew 0.512 ns
b6     flow as released, test-mode     setup -0.043 ns into ``u_pair3``, hold
       repair last with 0.05 ns        -0.032 ns at ``adc_lane0[7]``, port
                                       skew 0.517 ns
=====  ==============================  ======================================

Each layout of the final RTL put ``u_shadow_delays.apply`` about 0.52 ns
after the mean port register arrival (limit 0.5 ns), and the functional
repairs moved a few marginal paths in and out of their limits from try to
try. Layout b4, which misses no timing, was kept; its port skew and the
one slew pin are on ``signoff/pending``.

Results
-------

Whole sign-off runs with ``--record``, on the layouts that the clean
``make signoff`` of the release rebuilt bit for bit. The partition's DEF is
``lp-eco-7``'s (d5115353), and its run differs only in the RTL that the
bench and the checks read.

==============================  ===============  ===============  ===============
Figure                          ``top-eco-9``    ``top-eco-10``   ``lp-eco-8``
==============================  ===============  ===============  ===============
Verdict                         SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Setup, ns                       +0.137           +0.088           +0.040
Hold, ns                        +0.034           +0.032           +0.032
Cell area, um2                  215,863          220,691          661,548
Power, mW                       179.48           179.53           39.878
Placed cells                    12,546           12,885           50,517
Port skew, ns                   0.491            0.481            0.248
Clock slew, ps                  103.9            103.9            139.6
IR drop, worst rail             0.053%           0.054%           0.033%
EM ratio, worst on Metal1       0.149            0.131            0.073
Flat setup / hold, ns           +0.040 / +0.043  +0.040 / +0.034
==============================  ===============  ===============  ===============

The top's cells grew by 339 and its area by 4,828 um2, mostly the hold
buffers on port paths that the ECO now keeps and the 142 copied tree
cells. Its power rose by 0.05 mW and stays under the goal of 180.8 mW.
Sign-off's crossing check passes with ``edge_stage`` on stage2, the
equivalence and RTL checks compare the layout with the ECO RTL and its
synthesis, and the bench, coverage and mutants run on the ECO RTL. The
four-state reset check passes on the routed ECO netlists
(``make xcheck-routed-eco``), and the scan flush finds ``edge_stage`` in
chain 6, which now has 425 flops.

Revision B, kept layout b4, against release 1.5's:

==============================  ===============  ===============
Figure                          ``top-rb-7``     ``top-rb-8``
==============================  ===============  ===============
Verdict                         SIGNOFF OPEN     SIGNOFF OPEN
Setup, ns                       +0.300           +0.074
Hold, ns                        +0.073           +0.003
Cell area, um2                  264,737          267,074
Power, mW                       184.90           185.29
Port skew, ns                   0.444            0.515
Partition clock pins, late, ns  1.200 to 1.349   1.222 to 1.378
Latest register, late, ns       3.529            3.619
==============================  ===============  ===============

Its open items are the rows of ``signoff/pending``: area, power, port
skew (its own goal of 0.45 ns and sign-off's 0.5 ns), one slew pin and the
clock arrivals.

The check in test mode (release 1.7)
------------------------------------

The check of release 1.6 judged every input at every edge in either mode.
A core reset in ``test_mode`` clears the registers behind the SRAM inputs at
once, as the specification says of test mode, so a reset that falls in the
low half of a cycle after a software access tripped it at all ten SRAMs,
although every enable was low and no macro could write. The kit's Liberty
of both SRAMs times ``A_WEN``, ``A_ADDR`` and ``A_DIN`` only with ``A_MEN``
high. Keeping SRAM contents at a core reset is a promise of functional
mode: test mode is there for scan, whose shift moves these registers
anyway.

The check now judges an edge pair only with ``test_mode`` low at both
edges, and where the enable is low at both it judges only the enable. The
wrappers take ``test_mode`` for the check alone, and ``capture_controller``
and ``telemetry_logger`` pass it down. Synthesis of the top's ECO RTL and of
revision B gives netlists identical byte for byte with release 1.6's; the
partition is not resynthesized. The reset patch was regenerated on top of
the check patch, with line offsets its only change.

A bench of its own, ``tb/sram_check_tb.sv``, lets ``core_rst_n`` fall
1.6 ns before a rising edge of ``core_clk``. Its cases are ``test_read``
and ``func_read`` (after a write and a read of ``CAPTURE[5]`` word 79 and
reads of both log SRAMs) and ``test_capture`` and ``func_capture`` (during
a capture, with ``CAPTURE_BUSY`` read high first). Reports of the check
in the four-state simulator, one run per case and RTL:

=================  ==========  ==============  ===============================
Case               ECO RTL     Frozen RTL      ECO RTL with release 1.6's
                               with the check  check (``tests/cases/
                                               sram_check_all_modes.patch``)
=================  ==========  ==============  ===============================
``test_read``      0           0               10, at all ten SRAMs
``test_capture``   0           0               8, at the capture SRAMs
``func_read``      0           0               0
``func_capture``   0           8, at the       0
                               capture SRAMs
=================  ==========  ==============  ===============================

``make sram-check`` asks for exactly these SRAM counts in the ECO RTL's
column, in ``func_capture`` on the frozen RTL and in the two test-mode
cases with release 1.6's check.

On the frozen RTL with the check, the bench's reset test now reports 5
times, at ``u_pair1.u_capture.u_memory1`` and ``u_log_delay``, where a
reset meets an enabled SRAM; release 1.6's check reported 1,820 times at
all ten. In Verilator (``tests/cases/sram_check_bad.toml``) the reset test
is the one run of eight that fails, on the check; the other seven have no
core reset during an SRAM access. The CI bad case asks for that: the reset
test fails on the check and no run fails on anything else. On the ECO RTL
the eight bench runs, coverage and mutants pass, and the reset test reports
nothing.

In the clean ``make signoff`` at commit 2912ffe (run record make signoff
from a clean checkout, Release 1.7), ``lp-eco-9`` and ``top-eco-11`` give
SIGNOFF PASS and ``top-rb-9`` SIGNOFF OPEN on its rows of
``signoff/pending`` alone, each on release 1.6's DEF and with its figures,
and the equivalence and RTL checks compare each layout with the new RTL.

What stays open
---------------

- ``edge_stage`` samples stage2 as the reset clears it. When that falls
  within the register's setup and hold aperture, some tens of picoseconds
  in each 7.5 ns cycle, it can go metastable, and its output acts on clear
  pins at once. Registers of the partitions or the logger could then clear
  partly, and an SRAM access formed from them could be taken at the next
  edge. The chance is about that aperture over the period, for each core
  reset that asserts during an access.
- A register that samples logic which the synchronized reset is clearing
  can take old and new bits at once. The partitions' input registers and
  the logger's port registers do so at the first edge after the reset
  asserts, and ``edge_stage``'s copy clears them just after that edge,
  before the SRAMs sample them. This holds while the synchronized reset
  takes longer through its tree to those registers' sources than stage2
  takes to ``edge_stage``, which the layouts give by a wide margin but no
  check times.
- The check sees a change from a falling edge to the next rising edge, not
  one in the high half of a cycle. In Verilator it ends each run at its
  first report.
- The check judges nothing in ``test_mode``, where a core reset that meets
  an SRAM access may change a word, as the specification now says.
- On the frozen RTL the released bench reaches the fault in one run of
  eight (the reset test), at two SRAMs. ``tb/sram_check_tb.sv``'s
  ``func_capture`` reaches all eight capture SRAMs; no case reaches
  ``u_log_iq``, since none lets a core reset meet a logger write.
- The frozen build keeps the fault.
- Revision B on the ECO RTL lost most of its setup and hold margin and
  missed its port skew and one slew limit in every layout that was tried.
