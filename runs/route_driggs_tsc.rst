Top scan, clock tree and routing (top-g to top-k)
=================================================

The top was placed again and taken to GDS on the routed partition of
``lp-3`` (its LEF, its slow, typical and fast Liberty views and its GDS),
with the netlist in which frame bus stage 2 leaves reset through
``u_frame_bus.bus_out_release``. The die grew with the partition to
4785.12 x 1595.16 um, with a west region of 525.12 um. Each run from the
floorplan to the merged GDS took about four minutes on 8 threads.

Scan
----

Every one of the top's 1,682 flops was swapped for its scan twin after the
floorplan (the partition's own swap script), and the chains were stitched
after the first global placement by the procs of the partition's stitching
script. Chains 0 to 3 leave partition 3 and run west through the 313 core
flops of the north band above partitions 1 to 3, chains 4 to 6 take the
other 1,281 core flops, and chain 7 the 88 APB flops. A trace of the routed
netlist through buffers and inverter pairs found every chain whole:

=====  ==============  ===========================================
Chain  Top flops       Last flop
=====  ==============  ===========================================
0-3    79, 79, 79, 78  ``u_config_master.rdata_pins``,
                       ``u_dump_reader.word_pins``, ``sample_i``
4-6    426, 426, 427   ``u_access_engine.wdata[11]``,
                       ``u_adc_input.raw_lanes[12]``, ``u_cordic.z``
7      88              ``u_apb_bridge.prdata[26]``
=====  ==============  ===========================================

No chain ends on a synchronizer's first stage. With the partitions' 811 or
812 flops, chains 0 to 3 are the longest, at about 890 flops.

Clock tree
----------

The tree builder balances the top's registers against the partitions'
insertion delay from their views (1.42 to 1.55 ns at the slow corner), so
the partition pins are clocked about 1.5 ns before the top's registers.

- top-g. Built from the north pin, the tree reached frame bus stage 2 at
  the east end of the south band through the west region, since the plain
  channels leave no rows between the bands elsewhere, and every sink was
  delayed to match::

     [INFO CTS-0102]  Path depth 52 - 69
     [INFO CTS-0901]  Latency 3685.0 - 5357.0 ps, skew 1672.0 ps

  The lane input registers then missed hold by 5.26 ns, because the lane
  inputs count from the clock pin with no least delay, and hold repair
  stopped at its buffer limit.
- top-h. A buffer at the top of the channel east of partition 3 drives one
  wire down the channel to a buffer that clocks the south band's east half.
  Latency fell to 1.77 to 3.46 ns (depth 28 to 44). The lane inputs still
  needed about 3.5 ns of buffers at the slow corner and half that at the
  fast one, and after routing two of them missed setup by 0.13 ns.
- top-i. The 96 lane input registers hang on twelve early leaves near the
  trunk, and are listed as offset from the mean arrival in the sign-off
  configuration. The delay that hold needs moves to their paths into the
  partitions, which scale with the clock. Global routing then failed
  (GRT-0116): 561 nets crossed into the south-east corner over 401 tracks.
  The frame bus port buffers had been placed just west of the stage 2
  region, so each bit crossed twice. They now join the region of their
  register.

The two SRAM clock pins are held off the tree and get leaf cells of their
own beside them. About 4,200 hold buffers, mostly on the lane bits, remain
the price of the lane input budget against a partition clocked 3.3 ns after
the pin.

Routing and sign-off timing
---------------------------

- top-j. Routed clean, but the flow's repair stopped at the shift paths from
  ``scan_en`` into the early input registers, which it times at the
  functional period. With the router's repair closing every reachable end, the
  flow read +0.38 ns. The sign-off timing checks then failed::

     fail setup/func/slow_1p08V_125C: -0.15529 ns, u_access_engine.address[0]$_DFF_PP0_/Q to u_access_engine.response_data[3]$_SDFF_PP0_/D
     fail recovery/shift/slow_1p08V_125C: -2.0224 ns, core_rst_n to u_access_engine.wdata[6]$_DFF_PP0_/RESET_B; 626 of 1604 endpoints miss
     fail slew/func/typ_1p20V_25C: 188.87 ps (at most 150), u_telemetry_logger.iq_read[5]$_DFF_PP0_/CLK
     fail slow_1p08V_125C: 12 of 16119 loaded nets have no or partial parasitics: clock_input_leaf0, ...

  The read-back mux read 0.53 ns worse at sign-off, which extracts the slow
  corner with 12% more wire capacitance. In shift mode ``core_rst_n`` drives
  every core register through the synchronizer's bypass within 7.5 ns, and
  the flow, which holds ``test_mode`` at 0, never saw that path: 4.0 ns from
  the west pin to the bypass mux and 5.3 ns from there. The slew came from a
  register leaf that also drove an SRAM clock pin 310 um away, and the
  missing parasitics from new nets named like their buffers. A setup margin
  of 0.6 ns alone left the read-back mux at +0.21 ns in the flow.
- top-k. The core reset enters on the north edge beside ``core_clk``, the
  test-mode reset paths are repaired with ``test_mode`` at 1 after the tree,
  the estimates take the 12% at the slow corner from the tree on, the SRAMs
  have their own leaves and the new nets their own names.

===============================  ===========  ===========  ===========
Figure                           top-h        top-j        top-k
===============================  ===========  ===========  ===========
flow, setup, slow (func)         -0.13 ns     +0.38 ns     +0.78 ns
flow, hold, slow / fast          +0.15 /      +0.08 /      +0.02 /
                                 +0.03 ns     +0.05 ns     +0.03 ns
sign-off, setup or recovery      n/a          -2.02 ns     +0.746 ns
sign-off, hold                   n/a          +0.054 ns    +0.075 ns
sign-off, clock slew (typical)   n/a          188.9 ps     pass
router violations                0            0            0
cells (no fill)                  16,539       15,278       14,733
cell area                        259,251 um2  244,851 um2  244,106 um2
===============================  ===========  ===========  ===========

The stages of top-k:

=====================  ===========  ===========  ===========  ===========
Figure                 Global       Detailed     Clock tree   Final
                       placement    placement    (estimated)  (extracted)
=====================  ===========  ===========  ===========  ===========
worst setup, slow      -5.39 ns     -1.98 ns     +0.71 ns     +0.78 ns
worst setup, fast      n/a          n/a          +2.47 ns     +2.59 ns
worst hold, slow       n/a          n/a          +0.11 ns     +0.02 ns
worst hold, fast       -0.01 ns     -0.01 ns     +0.10 ns     +0.03 ns
TNS                    -1448.9 ns   -85.7 ns     0            0
cells (no fill)        8,552        8,778        13,599       14,733
cell area              174,373 um2  179,096 um2  233,854 um2  244,106 um2
=====================  ===========  ===========  ===========  ===========

The placement figures have ideal clocks, so the reset recovery from the
synchronizer in the north band to frame bus stage 1 shows as the worst path
there. Global routing left no edge over its real capacity (645 tracks over
the reduced capacity that it keeps for pin access, the tightest cell at 110%
at the frame bus stage 2 pins), and the router went from 700 violations to
none. No antenna violation was left.

The sign-off timing checks (``--only timing``) passed on top-k: setup
+0.746 ns and hold +0.075 ns over both modes and all corners, every long
link included, and the port registers within 0.5 ns of the mean arrival.
The long links, read in a layout-tool session on sign-off's slow-corner
parasitics of top-k, functional mode:

===================================================  =========
Link                                                 Slack
===================================================  =========
partition 0 west outputs to partition 3 east inputs  +1.46 ns
partition 3 east outputs to W                        +1.82 ns
W to partition 0 west inputs                         +5.51 ns
``dly_apply``                                        +4.11 ns
``dly_lane*``                                        +2.83 ns
``dump``                                             +2.53 ns
frame bus stage 1 to stage 2                         +2.01 ns
===================================================  =========

The whole sign-off run is in its own record (sign-off of the routed top).

Left open
---------

- The core's clock latency is 3.3 ns at the slow corner, set by the
  partitions' 1.5 ns and the far corners of the south band.
- The floorplan document placed the core reset pin on the west edge. It
  now gives the north edge beside ``core_clk``, as built from top-k on.

Runs top-l: the lane samples through a falling-edge stage
---------------------------------------------------------

The closure of the frozen design changed three things at the top: the kit as
installed (no late-kit bar), the fixed outline, and the lane samples passing
a falling-edge stage on their way to the partitions (the record of the lane
capture has the cause and the numbers). The layout ran ten times in about an
hour, each to GDS in three to four minutes on 8 threads. The runs that
decided something:

=====  =================================================  ==================================
Run    What the run showed                                What followed
=====  =================================================  ==================================
l1     11,363 cells (14,733 before); recovery to the      the stage lost its reset
       stage only half a cycle, -0.02 ns
l2     scan input straight into a falling-edge flop:      stage moved behind a rising flop,
       half a cycle from the port, -0.33 ns, since scan   then paired (review)
       data pins are timed in functional mode
l3     +0.61 ns setup, 856 hold cells                     changed plan sent for review
l7     stage at mid-tree (aim 2.26 ns), pairs in the      no chain ends on a falling flop
       chains; chain 5 ended on a falling flop,
       ``scan_out[5]`` -0.13 ns
l8     hold -0.01 ns on ``scan_in[6]`` in the flow        hold margin 0.15 ns; first sign-off
l8     sign-off of l8: 3 antenna nets into partition 3    diodes on every net into a
       (ratio up to 425 of 200), hold -0.047 ns on        partition input; mean-arrival
       ``scan_in[6]``                                     inputs 0.1 ns early in the flow
l9     +0.05 ns: repair held on scan_en paths to the      scan_en's own paths left out of
       early registers (-0.78 ns, no mode has them)       the flow's timing
=====  =================================================  ==================================

The tenth layout passed the whole sign-off, with its worst setup (+0.183 ns)
on the scan data path from a falling-edge flop to the early input register
after it in the chain, which the late kit update may eat. Five more layouts
tried to move that margin and made other faults appear, each found by a
sign-off run:

=====  =================================================  ==================================
Run    Change                                             What sign-off found
=====  =================================================  ==================================
l11    a register of the tree after each pair; drive-8    ``scan_out[1]``'s register 0.93 ns
       inverter leaves for the stage                      after the mean arrival (port skew)
l12    scan output registers off the mean moved to        (flow) hold on ``fbus_out``
       leaves of their own                                +0.02 ns
l13    mean-arrival outputs 0.1 ns tighter in the flow    equivalence: a moved scan output
                                                          register had left its clock gate;
                                                          ``scan_in[5]`` without a buffer
l14    chains start and end on ungated tree registers     pairs still met early registers
                                                          (+0.16 ns)
l15    pairs moved to chains 4 to 6                       setup -0.54 ns in the access
                                                          engine, port skew 0.60 ns at a
                                                          chain head, one antenna ratio
                                                          200.7 of 200
=====  =================================================  ==================================

Each change moved the placement of the scan-connected registers and with it
the clock tree and the access engine's read path, whose sign-off slack went
from positive to -0.54 ns (the flow's own extraction, at nominal wire
capacitance, read +0.12 ns there). We went back to the scripts of the tenth
layout (commit a572024), which rebuild it exactly, and left the scan data
margin to the ECO's record. The run signed off is that layout, ``top-l``.

=====================  ===========  ===========
Figure                 top-k        top-l
=====================  ===========  ===========
cells (no fill)        14,733       11,771
cell area              244,106 um2  210,757 um2
hold cells             about 4,200  1,172
delay cells            0            796
drive-1 buffers and    0            3,175
inverters
partition diodes       0            648
worst setup, slow,     +0.78 ns     +0.32 ns
extracted (flow)
worst hold, fast,      +0.03 ns     +0.04 ns
extracted (flow)
router violations      0            0
=====================  ===========  ===========
