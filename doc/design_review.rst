Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came later from a reading of the plan against the requirements.
Each case that held is listed here with the fix that the specification now
carries and the test or run that covers it. The status column says whether
that test or run has been made and what it gave.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - At 4 taps a partition holds about 46 multipliers. With no full-adder
       cell in the kit the products and their registers need about 380,000
       um2, more than a 740 x 1,040 um core holds at 54%.
     - high
     - Partition core derived from the first synthesis at 54%.
       ``FARROW_TAPS`` set to the supported value nearest 18,000 cells, and
       the planned size corrected. No unit is cut.
     - Cell count and area of each level at the first synthesis; utilization
       measured at the floorplan by the floorplan check.
     - first synthesis: 47,303 cells at 3 taps; 54.02% at the floorplan (runs first_synthesis, lp-1)
   * - R2
     - The planned band heights and partition height exceed the die; a 417
       um SRAM with its halo does not fit a 450 um west region.
     - medium
     - Die derived from the sum of regions in both directions; west region at
       least 500 um.
     - Floorplan document; top placement and global route with no overflow.
     - floorplan derived (west region 525.12 um); top placed with no routing
       overflow at placement (run top-f); global routing of top-k and top-l
       with no edge over its capacity, router clean
   * - R3
     - The automatic apply waited for all eight shadows to be written, which
       never happens, since lane 0 is never written by the loop.
     - high
     - Apply once per enabled pass at a fixed cycle; weak lanes keep their
       shadow; a weak lane 0 skips every update.
     - Testbench: automatic apply every dump, one weak lane, weak lane 0.
     - bench run skew passes
   * - R4
     - Registering ``dly_apply`` and ``dly_lane*`` on both sides loads the
       active delays two cycles after the apply, or loads stale values.
     - medium
     - Both are long links into the active registers with no partition
       register.
     - Testbench: all active delays equal their shadows in the cycle after an
       apply; flat timing of these links.
     - bench runs apply and skew pass; flat timing passes on lp-4 and top-l
       (flat-2) and on lp-eco-1 and top-eco-1
   * - R5
     - An apply that flips a delay's sign while a sample is in the Farrow
       pipeline interpolates it one composite sample off.
     - medium
     - The delay is sampled once per sample at stage D; sign and mu travel
       with the sample.
     - Testbench: applies with sign changes under traffic, compared sample by
       sample with the model.
     - bench run apply (case sign_flip) passes
   * - R6
     - The loop integrated an error that the correction never changes, so a
       constant skew drives the delay to the end of its range.
     - high
     - Open-loop estimator that smooths toward each measurement, with
       saturation.
     - Testbench and model: constant skew on each lane converges and stays;
       saturation at the range ends.
     - bench run skew and case range_end pass
   * - R7
     - A tuning word change left each lane's phase offset at the old word.
     - high
     - Frame accumulator plus l times W each cycle; W and G loaded at a dump;
       that dump's pass skipped.
     - Testbench: tuning word changed mid-run; delays settle to the values
       without the change.
     - bench run tune passes
   * - R8
     - Handshake hold registers cleared by their own reset could turn into a
       write of 0 to address 0, or a read of 0 without error.
     - medium
     - Hold registers without reset; only request, acknowledge and state
       reset; outcome for each step in the interface document.
     - Testbench: each reset alone and together at every cycle of a read and
       a write.
     - bench run resets passes
   * - R9
     - A 12-bit APB address reaches 1,024 words; the SRAMs alone hold 2,560.
     - medium
     - ``apb_paddr`` is 14 bits.
     - Testbench: every SRAM word and register through APB.
     - bench run registers passes
   * - R10
     - Exchange budgets of 1.5 ns on both sides leave nothing for the channel;
       W midway leaves almost nothing on partition 0's west inputs.
     - medium
     - Exchange inputs 2.0 ns outside against 1.5 ns inside; W beside
       partition 0's west pins.
     - Flat timing across the exchange and both wrap links at both corners.
     - flat timing passes at both corners (flat-2 on lp-4 and top-l, and
       on the ECO build); through the partition pins of top-l, flat, the
       worst setup is +1.249 ns (slow) and the worst hold +0.155 ns (fast)
   * - R11
     - About 405 east-west bits need more than the usable tracks of a 120 um
       north band.
     - medium
     - Band sized from a net count at no more than 60% of the Metal3 and
       Metal5 tracks.
     - Track count in the floorplan document; top global route with no
       overflow in the band.
     - track count in the floorplan notes (143.5 um needed, 181.44 um built);
       global routing of top-k and top-l with no edge over its capacity
   * - R12
     - SRAM input hold of 0.85 ns at the slow corner leaves each address and
       enable input about 0.6 ns short.
     - medium
     - Hold repaired at both corners; room at the SRAM pins; those buffers
       counted for the ECO.
     - Sign-off hold at the slow corner on SRAM pins; ECO report of replaced
       buffers.
     - sign-off hold met at the slow corner, SRAM pins included: +0.203 ns
       in lp-4, +0.124 ns in top-l; the ECO records count every replaced
       cell (7,874 in the partition, 3,971 in the top)
   * - R13
     - At 6 taps lane 2p+1 needs lane 2p+4, which no neighbour sends.
     - medium
     - Only 3 and 4 taps are built; 5 and 6 need a third lane on each edge.
     - Recorded with the choice of ``FARROW_TAPS`` at the first synthesis.
     - recorded in the first synthesis record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - W written to the partitions one at a time can straddle a dump, leaving
       lanes 0 to 3 and 4 to 7 with different phase references until reset.
     - high
     - ``CMD.TUNE`` broadcasts W to all partitions in one cycle and marks W and
       G pending at every level; all load at the same dump.
     - Testbench: tuning change with a non-integer number of pilot cycles per
       block; delays compared with the model.
     - bench run tune passes (commit sweep across a dump)
   * - S2
     - The loop aligned lanes 1 to 7 to lane 0's raw instant and ignored lane
       0's programmed delay.
     - high
     - m = d_0 - G wrap(psi_l - psi_0), with d_0 lane 0's shadow delay.
     - Testbench and model: nonzero lane 0 delay, lanes converge to it.
     - bench run lane0 (case lane0_delay) passes
   * - S3
     - After a tuning change the old sums met the new gain, and the first
       valid block was the one skipped.
     - medium
     - The pass on the sums held at the dump that loads W and G is skipped.
     - Testbench: tuning change, the skipped pass seen in the log.
     - bench run tune passes; the skipped pass shows in the log
   * - S4
     - The automatic apply could load a half-written set of software delays.
     - medium
     - ``CTRL.HOLD`` blocks loop writes and the automatic apply from the next
       dump on; its state is in STATUS; the software apply still works.
     - Testbench: hold set, shadows written, no automatic apply, software
       apply loads all eight at once.
     - bench run collisions passes

Third review: lane capture through a falling-edge stage
-------------------------------------------------------

The lane samples now reach the partitions through a falling-edge stage
behind the input registers (specification, lane datapath and clocks). The
changed plan went to a reader who had only the requirements and that plan.
The cases below are the ones that reader worked through, with what we did
about each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - A rising-edge flop ahead of a falling-edge flop in a chain loses what
       it captured at the first unload shift, and every load forces the two
       to one value.
     - medium
     - Each falling-edge flop follows the input register that drives its data
       input, so the pair shifts as one stage and the input register's
       capture reaches scan out through its partner. No chain ends on a
       falling-edge flop.
     - Scan flush of the top's eight chains on the routed netlists, with the
       chain lengths of the trace.
     - passes on top-l and top-eco-1, every bit right
   * - L2
     - Clocked with the top's late registers, the stage's scan data path into
       an early input register fails setup in functional mode.
     - medium
     - The stage is clocked midway between the input registers and the
       partitions' registers (inverter leaves placed on the trunk by the
       clock script).
     - Top sign-off, setup in functional mode (scan data pins are timed).
     - passes, and stays the worst path: +0.183 ns in top-l, +0.041 ns in
       top-eco-1
   * - L3
     - The plan claimed half a cycle of hold margin from the input registers
       to the stage. Clocked with the late registers, the stage fires only
       about 0.65 ns before the input registers' next edge, and the margin
       is about 0.4 ns.
     - medium
     - As L2. The aim is the mean of the input registers' and the other
       registers' arrivals, so each link keeps about half a cycle less the
       arrival spread.
     - Top sign-off and flat timing, both links, both corners.
     - passes; flat, the lane links keep 3.49 ns of hold (fast) and 2.71 ns
       of setup (slow)
   * - L4
     - A scan step from an early input register to a late register fails
       hold in both modes by up to 3.3 ns.
     - medium
     - Every input register is followed in its chain by its falling-edge
       partner, which launches half a cycle later from mid-tree.
     - Top sign-off, hold in shift and functional mode.
     - passes in top-l (hold +0.024 ns, elsewhere)
   * - L5
     - A chain ending on a late top flop leaves ``scan_out`` 0.31 ns in
       functional mode.
     - none
     - No change. Port budgets count from the mean clock arrival of the
       registers, not from the clock pin, so the 3.4 ns budget starts at the
       late flops' edge.
     - Top sign-off, port budgets.
     - passes in top-l
   * - L6
     - The RTL ties ``scan_out`` low and the stitched netlist drives it, so
       an equivalence check fails on every scan output.
     - none
     - No change. The sign-off's equivalence holds the inserted scan inputs
       and compares the stitched netlist with the scan ports set aside.
     - Sign-off equivalence at both levels.
     - passes in lp-4 and top-l

The reader also left open questions. The clock's duty cycle is not given by
the requirements; the half-cycle links keep more than a nanosecond each, so
the integration notes state the duty cycle that the design tolerates. The
lane inputs keep their hold buffers in front of the input registers, since
their least delay is 0 against the pin; the late kit update's ECO rebuilds
them from allowed cells.

Review of release 1.0
---------------------

The released design and its hand-off were read against the requirements
after release 1.0. The findings and what release 1.1 did about each:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - The handed-off SDC sourced the sign-off's port budget helper by its
       absolute path and kept the layout flow's ``TEST_PINS_FREE`` branch,
       so chip integration could not read it without that tool.
     - high
     - ``make handoff`` writes plain SDC of each build, level, mode and
       corner, each budget referred to the pin and edge that the helper
       chose on the handed-off netlist and SPEF, with no flow branch.
     - ``make handoff-check`` reads the committed SDC with the helper and the
       plain one without it and compares every port at every corner; a
       budget moved by 0.1 ns must fail it (``tests/cases``).
     - passes in ``make signoff`` (``runs/make_signoff.rst``)
   * - H2
     - The verification notes and the top's ECO run record said that runs
       had not been made which later were.
     - low
     - Each document says what was run and by which run each figure came.
     - Reading of doc/verification.rst and the run records.
     - done
   * - H3
     - Scan chains 0 to 3 are about 3,360 flops long and chain 7 is 88, so
       shift takes about 1.8 times as long as a balanced split.
     - medium
     - No layout change, since it would move the frozen top. The figures
       and what a balanced split needs are in the README's open items and
       the integration notes (Scan chains).
     - Scan flush of both builds gives the chain lengths.
     - open, stated
   * - H4
     - The ECO top kept +0.041 ns of setup on the half-cycle lane link and
       a port skew of 0.4995 ns against 0.5 ns.
     - medium
     - The recovered ECO keeps more setup on that link, and the integration
       notes give the clock skew that the chip may add at each clock pin
       (Clock skew at the clock pins).
     - ECO top's whole sign-off run; ``scripts/clock_skew_room.py`` on its
       timing tables.
     - see the README's ECO column
   * - H5
     - The top's hand-off had no Liberty timing model.
     - medium
     - ``make handoff`` writes the top's timing model at each corner for each
       build, one corner a session, from the sign-off run's layout and SPEF,
       and the integration notes say what it holds and leaves out.
     - ``make handoff-check`` reads each model back; a model without a
       clock port must fail it (``tests/cases``).
     - passes in ``make signoff`` (``runs/make_signoff.rst``)

Review of release 1.1
---------------------

The ECO of release 1.1 was read again before release 1.2. The findings and
what release 1.2 did about each:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The ECO's mirror step named one hold buffer that its own rounds
       create and number, so any change to the rounds renames it and the
       mirror lands on another cell or on none.
     - medium
     - The step is dropped. The top's worst electromigration ratio on
       release 1.2's ECO is 0.1351 on Metal1, against a limit of 1.
     - ``make em-check-eco`` on ``top-eco-7``.
     - done
   * - R2
     - The ECO's layout settings (slack targets, removal thresholds, clock
       slew and port skew bounds, the mirror list) stood in the tools' make
       include.
     - low
     - They stand in ``eco/settings.mk`` beside the ECO script, with the
       kit's Liberty folder and revision; the tools' include keeps the tool
       calls.
     - Reading of ``tools/eco.mk`` and ``eco/settings.mk``; the ECO DEF of
       the partition built again from them is the same bit for bit.
     - done
   * - R3
     - The pending row of the partition's power goal said that its drive-1
       inverters can only become ``sg13g2_inv_2``. That holds only because
       the ECO configuration keeps ``logic`` in its ``[frozen]`` table.
     - low
     - The pending row and the run record state that condition, and that
       absorbing the inverters into their loads' inverted inputs or a flop's
       inverted output was not tried.
     - ``signoff/pending``; run record of the kit's Liberty revision.
     - done, absorption not tried

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - The partition's setup target of 0.15 ns rested on a minimum period
       of its view that nobody had traced, and it cost the partition area
       and power.
     - medium
     - Traced: the view's writer timed the partition with the router's own
       extraction, which reads the setting path 0.137 ns slower than
       sign-off's, and the ECO's views were also written from the shift
       scene's constraints. The ECO's views now read the ECO's final
       extraction and each corner's functional constraints, and the
       partition's setup target is 0.03 ns.
     - Run record of the logic recovery, attempt C; the slow view of
       ``lp-eco-6`` gives 7.464 ns for a sign-off setup slack of +0.038 ns;
       the top's sign-off on that view and flat timing of the ECO build.
     - done
   * - S2
     - The open item on the views' hold optimism said that the top's
       0.15 ns hold margin covers it. That margin belongs to the frozen
       top's flow; the ECO top repairs to 0.02 ns.
     - low
     - The README says per build what covers it: the frozen top's hold
       margin, and for the ECO build flat timing with its figure.
     - README, open items; ``make flat-timing-eco``.
     - done
   * - S3
     - The pending rows said "after three attempts", where release 1.2 had
       made one attempt with two settings changed.
     - low
     - Each row now names the attempts as they were, release 1.2's and
       release 1.3's apart.
     - ``signoff/pending``.
     - done

Review of revision B of the top
-------------------------------

Revision B changes the top's clock structure, its scan order and its
placement regions. A reader who had no part in it reviewed the plan (the
floorplan document's section on revision B) against the specification
alone, and worked cases through it. The review ran while the first layout
(``top-rb-1``) was built, and its findings were dealt with before the layout
that is signed off (``top-rb-6``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
     - Status
   * - B1
     - The plan gave chains of 1,846 or 1,847 flops, which needs 14,768 or
       more scan flops; the design has 14,762 (1,845.25 a chain).
     - medium
     - The floorplan document gives the lengths as traced: seven chains of
       1,846 flops and one of 1,840.
     - ``make scan-flush-b`` (chain table and flush of all eight chains).
     - done
   * - B2
     - The plan said that a lockup latch holds the last bit while its clock
       is low. ``sg13g2_dllrq_1`` is open while its gate is low, and a latch
       that held while low would lose a bit on every shift.
     - low
     - The text now says that the latch holds while the clock is high and
       passes while it is low. The scan trace refuses a latch whose gate is
       inverted or on the wrong clock.
     - ``make scan-flush-check`` (bad fixtures with an inverted gate and a
       gate on the wrong clock); ``make scan-flush-b``.
     - done
   * - B3
     - Revision B contradicts the specification: no chain across domains,
       the chain plan, "the only crossings are the APB handshake", and the
       west units in the west region.
     - medium
     - The specification now states revision B's chains, its two scan-only
       crossings and its unit regions beside the frozen and ECO tops'. The
       functional constraints bound both hops by one core period, and the
       hop into partition 0 has a crossing entry with its reason.
     - Specification (Clocks; Scan and clock gating; Floorplan); sign-off
       ``crossings``, ``constrained`` and ``exceptions`` of revision B.
     - done
   * - B4
     - The access engine's region covered the frozen top's 60 um strip of
       the wrap register, level with partition 0's west pins.
     - medium
     - The access engine's region stops at the strip. The floorplan check
       fails a unit region that overlaps another region of the top.
     - ``make floorplan-check-b``.
     - done
   * - B5
     - The SRAMs' read data registers might stand 100 to 540 um from the
       pins, where the plan puts a register at each pin.
     - low
     - The read registers are the logger's, and after global placement each
       register that takes an SRAM's read data straight from its pin moves
       to that pin.
     - Sign-off ``electrical`` (capacitance of the SRAMs' read data pins).
     - done
   * - B6
     - The balance aims the top's registers at the mean of the view's least
       and most clock tree paths (1.58 ns), while the partition's own mean
       arrival is 1.64 to 1.68 ns, so the top's registers are about 0.1 ns
       early against the partitions'.
     - low
     - Not changed: the fault is a bias of the aim, and the links between
       the top and the partitions are timed flat with their real arrivals.
     - ``make flat-timing-b``.
     - open, covered by flat timing
   * - B7
     - The lane input registers of partitions 0 and 3 hang on later nets of
       the trunk than those of partitions 1 and 2, so they need more hold
       delay under one input budget.
     - medium
     - The input registers take the earliest tree net within 1100 um. In
       ``top-rb-6`` those of partitions 1 and 2 hang on the trunk's root and
       middle, most of those of partitions 0 and 3 on nets three or four
       stages down; an early spine from the root to the lanes of partitions
       0 and 3 was not built. The hold cells that the lane inputs take are counted per
       build (1,116 in ``top-rb-6``, 1,227 in the ECO top).
     - ``make hold-cells``; run record of revision B.
     - open

Review of the clock power ECO
-----------------------------

The clock power stage of the partition's ECO (``eco/clock_power.tcl``, with
its settings in ``eco/settings.mk``) was read against the requirements, the
specification and the ECO script before a build with it was recorded. The
figures come from ``lp-eco-6``, ``top-eco-8``, the ECO database and the
kit's Liberty. The stage makes each clock buffer and inverter of the
partition one drive weaker where the pins that it drives keep 125 ps of slew
at the typical corner, keeps every cell above a register on a port path,
and then puts back cells whose change cost a path its slack. The review
ran beside the first four tries of the stage (d1 to d4 in the run record
Clock power recovery in the ECO (release 1.5)), not before them. The stage
as built differs from the version reviewed: it runs at the start of the
second round, keeps the inverter trunk and only the leaves of the port
registers, and puts back one cell a pass. The results below come from the
whole sign-off runs ``lp-eco-7`` and ``top-eco-9`` of the clean
``make signoff`` at a15df02 and from the tries.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - The revert rule, as the stage was first written, could never fire.
       The slacks that it compares against were taken after the cells were
       resized, so every path equalled its own earlier figure and none was
       found worse. ``clock_power_reverted`` read 0 whatever the tree did.
     - high
     - The slacks are now taken before the first cell is resized, and each
       pass reports the paths found worse and the cells put back.
     - ECO figures ``clock_power_*_pass*_paths_worse`` and
       ``clock_power_reverted`` on the partition's ECO run.
     - closed: in ``lp-eco-7`` the first setup pass found 59 paths worse
       and put back 22 cells, the first hold pass 212 and 13; 81 cells went
       back in all, and 420 stayed resized
   * - C2
     - The port rule and the revert rule walk back from a register's clock
       pin with the ECO's ``clock_cells``, which stops at a clock gate. An
       SRAM's clock pin and a gate's enable give no cells at all, since
       neither is a register clock pin. On the ECO database the walk from
       ``u_delays.active_delay1[10]`` (captured from ``dly_lane1[10]``)
       gives the five cells behind ``u_delay_gate`` and none of the 14
       above it. Paths into gated registers, into the SRAMs and into the
       gates' enables are never reverted, and a gated port register keeps
       its arrival only where the cells above its gate also clock an
       ungated one. In ``lp-eco-6`` these paths are close at the fast
       corner: ``dly_lane1[10]`` +0.032 ns, ``A_DIN[8]`` of
       ``u_capture.u_memory1`` +0.046 ns. Both SRAM clock pins hang on
       ``sg13g2_buf_4`` leaves whose other loads are seven demodulator and
       notch registers, so the stage may weaken them.
     - medium
     - The walk passes through a gate's clock input, and the SRAMs' and the
       gates' clock pins count as register clock pins in both rules.
     - ECO log of the cells kept above gates and of the SRAM leaves; sign-off
       hold at the fast corner on ``dly_lane*``, the SRAM inputs and the gate
       enables.
     - closed: ``clock_path`` in ``eco/clock_power.tcl`` walks through a
       gate's ``CLK`` and starts from an SRAM's ``A_CLK`` or a gate's
       ``CLK``. Sign-off hold at the fast corner in ``lp-eco-7``:
       ``u_delays.active_delay`` +0.047 ns (was +0.032), SRAM inputs
       +0.050 ns (was +0.046), ``u_delay_gate`` enable +0.214 ns (was
       +0.187)
   * - C3
     - The partition's port budgets count from the register nearest its mean
       clock arrival, in every ECO round and in sign-off. The stage delays
       registers off the port paths and keeps those on them, so the mean
       moves later while the boundary registers stay where they were. The
       partition then reads its input hold and output setup better, and its
       input setup and output hold worse, by the mean's shift, which the top
       never sees. The ECO takes hold cells off input paths and adds them to
       output paths, and the views hand both changes to the top. The interior
       exchange links cannot take a cell at the top, because the channels
       are placement blockages (floorplan document, Regions), and their worst
       hold at the top is +0.155 ns at the fast corner (``u_pair1/xe_in0[6]``
       in ``top-eco-8``). The shift also raises the partition's port skew,
       0.100 ns in ``lp-eco-6`` against 0.5 ns.
     - medium
     - Bound the stage so that the mean clock arrival moves by no more than
       10 ps at any corner, and leave the hold cells of port paths out of
       the ECO's hold trimming.
     - Hold and clock-to-output arcs of every port in the new views against
       those of ``lp-eco-6`` at the fast and slow corners; the partition's
       sign-off port skew and clock arrival figures; the top's sign-off hold
       on the exchange pins; ``make flat-timing-eco`` and
       ``make boundary-paths`` on the ECO views.
     - accepted, with the hold buffers of port paths kept and the port
       registers' leaves and the trunk kept, but the mean not bounded: the
       partition's mean arrival moved from 1.678 to 1.762 ns at the slow
       corner and its port skew from 0.100 to 0.248 ns. Against
       ``lp-eco-6``'s views the inputs' hold arcs rose by up to 0.160 ns at
       the slow and 0.053 ns at the fast corner (``pair_index[0]``), 31
       inputs by more than 20 ps at the fast corner. The top's hold on the
       exchange pins reads +0.128 ns at the fast corner
       (``u_pair1/xe_in0[10]``, was +0.155 ns), flat timing +0.040 ns setup
       and +0.043 ns hold, and ``top-eco-9`` is SIGNOFF PASS.
       ``make boundary-paths`` was not run on the new views
   * - C4
     - The views give the partition's least and most clock tree paths, 1.391
       and 1.771 ns at the slow corner in ``lp-eco-6``. The stage delays the
       latest registers most and the earliest hardly at all, so the most path
       grows while the boundary registers stay. Revision B aims its taps at
       the mean of the two (1.58 ns, floorplan document, revision B's clock
       tree), so its aim moves by half that growth and every tap takes more
       balancing buffers, where revision B already misses its area, power
       and port skew goals. The bias of B6 grows with it. The views are
       inputs of revision B's floorplan, so the whole revision is built
       again.
     - medium
     - Revision B aims at a figure that the stage does not move, the mean
       arrival of the partition's registers on port paths, written beside
       the views.
     - Revision B's log line of the partitions' insertion; ``make
       clock-arrivals-b``; revision B's sign-off area, power and port skew
       against ``top-rb-6``; the ECO top's sign-off port skew (0.488 ns in
       ``top-eco-8``, bound 0.5 ns).
     - closed: the view session writes the port registers' mean arrival
       (1.755 ns at the slow corner) and revision B aims there. With the old
       aim, B over the new partition read -0.301 ns of setup and 0.544 ns
       of port skew in a trial; with the new one it meets both (figures in
       the run record of revision B)
   * - C5
     - Slew is checked once for each cell, on the pins that it drives, at the
       typical corner on the frozen wires. A parent weakened after its leaves
       gives them a slower input edge that is not checked again, and the
       first round routes every net of a resized cell again. At the slow
       corner the output transition of ``sg13g2_buf_2`` at 20 to 40 fF is
       1.53 times its typical value and the wires carry 12% more
       capacitance, so 125 ps at the typical corner is about 190 to 200 ps
       there. No limit applies at the slow corner (``max_transition`` is
       2.507 ns on the cells and 0.595 ns on the SRAM clock pin, and the
       constraints set none on clock paths), so its effect is timing, which
       the rounds repair. The rounds strengthen only drivers of standard-cell
       register clock pins, so a gate's or an SRAM's clock pin keeps what the
       first round's routing gave it. The SRAMs' input hold grows with their
       clock slew (``A_ADDR`` at the slow corner, 0.900 to 0.943 ns for an
       edge of 62 to 107 ps).
     - low
     - After the last step, check every pin below each resized cell again,
       and report the worst clock slew of registers, gates, SRAMs and tree
       cells at the typical and slow corners after the last round.
     - ECO figure ``round*_clock_pin_slew_worst_after_ns`` (bound 140 ps);
       sign-off clock slew at the typical corner (65.6 ps in ``lp-eco-6``,
       bound 150 ps); ``scripts/clock_pricing.tcl`` at the typical and slow
       corners for every pin of the tree.
     - partly open: every tree pin is checked again after the steps (no
       cell went back for slew in any try), and the stage reports its worst
       tree pin. The check runs before the revert rule, whose cells load
       their parents: the stage ended at 131.2 ps on a tree pin, and the
       routed partition reads 139.6 ps at the register clock pins against
       sign-off's 150 ps
   * - C6
     - The stage and the first round time the port paths from the reference
       registers chosen on the frozen tree, which are read again only after
       the first round's extraction. At the slow corner that register is
       ``u_farrow1.g_branch[3].u_branch.branch_sum[11]``, a Farrow register
       on no port path, whose own branch the stage may weaken. Until the
       first round is extracted, every port budget moves with that one
       register.
     - low
     - Choose the reference registers again after the stage, before the
       revert rule and the first round's repair.
     - ECO log of the reference registers' arrivals before and after the
       stage; ECO figures of the first round.
     - accepted: re-choosing the references inside the stage needs an
       extraction, which failed there (nets whose frozen wires miss the
       resized cells' pins are written without connections). The stage now
       runs in the second round, on references chosen from the first
       round's extraction, and the rounds choose them again after each
       extraction
   * - C7
     - A weaker cell below a clock gate only lightens the gate's output. A
       weaker cell above it makes the gate's clock later and slower, which
       gives the enable setup and takes its hold. In ``lp-eco-6`` the
       enables keep at least +1.057 ns of setup at the slow corner and
       +0.187 ns of hold at the fast corner (``u_delay_gate`` from
       ``dly_apply``), and the coefficient gates +0.441 ns.
     - none
     - No change for the check itself. The gated branches' arrivals are C2.
     - Sign-off setup and hold on the gates' enables at the slow and fast
       corners.
     - closed: ``lp-eco-7`` keeps +1.027 ns of enable setup at the slow
       corner (``g_branch[1].g_tap[1]``), +0.214 ns of hold on
       ``u_delay_gate`` and +0.432 ns on the coefficient gates at the fast
       corner
