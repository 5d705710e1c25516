Top placement and its regions (top-a to top-f)
==============================================

The top was placed on the partition's views from lp-1 and the netlist of the
first synthesis (5,728 cells with the partitions as black boxes). The die is
4660.32 x 1553.58 um. These runs decided which top cells are held to
placement regions.

Slack figures are those of functional mode, with ``scan_en`` and
``test_mode`` at 0. The flow itself leaves both free, and then reads worse on
one path that does not exist in either mode (below).

Runs
----

=====  =============================================  ===========  ===========  ===========
Run    Regions and settings                           Global       Detailed     Route over
                                                      placement    placement    100%
=====  =============================================  ===========  ===========  ===========
top-a  none                                           -1.36 ns     +0.19 ns     0%
top-b  west units in the west region, W, apply,       -3.08 ns     -0.48 ns     3%
       frame bus stages
top-c  as top-b, configuration master left free       -8.77 ns     -6.39 ns     3%
top-d  as top-c, global placement not timing-driven   -17.12 ns    -5.04 ns     3%
top-e  as top-c, placement density 0.30               -9.31 ns     -4.00 ns     13%
top-f  W, apply and frame bus stages only             +0.44 ns     -0.40 ns     0%
=====  =============================================  ===========  ===========  ===========

Only top-f's scripts were committed.

Cause
-----

In top-a the placer left the wrap register W, the apply register and the
frame bus stages where their nets pulled them, against the plan's places,
and moved most of the west units into the north band over partition 0.

Held to the west region (top-b), those units piled up in its north-east
corner, where every one of the 410 trunks enters the north band. Global
routing found the horizontal layers there at three times their capacity::

   Metal3  Max H 37    Metal5  Max H 19
   Tightest area (590.4, 1324.8) (619.2, 1353.6) um: 2970% of what detailed
   routing can fill; 2.6% of the die is above 100%.

The nets in the crowded cells were the west units' own (``u_cordic.y``,
``u_register_bank.tune_word``, ``u_shadow_delays.active``), not the trunks.
Spreading the cells with a lower density (top-e) lengthened every wire and
made it worse, and neither taking the configuration master out of the region
(top-c) nor a placement without timing (top-d) removed the corner.

Fix
---

top-f holds only the registers whose place the timing plan fixes: W beside
partition 0's west pins, the apply register mid north band, and the frame bus
stages at the two ends of the south band. The west units go where the
placer puts them. The routes then fit (worst 117% in one gcell at the frame
bus stage 2 pins, none over 100% in the north band), and the planned long
links have room at detailed placement:

===================================================  =========
Path                                                 Slack
===================================================  =========
frame bus stage 1 to stage 2 (4.3 mm)                +2.35 ns
partition 3 east outputs to W                        +1.99 ns
W to partition 0 west inputs                         +6.01 ns
partition 0 west outputs to partition 3 east inputs  +1.59 ns
apply register to the partitions                     +4.94 ns
shadow delays to the partitions                      +2.62 ns
===================================================  =========

Open
----

- The worst path after detailed placement is the reset recovery at frame bus
  stage 2 (``u_core_reset.stage2`` to ``u_frame_bus.bus_out[59]``, -0.40 ns):
  the synchronized core reset crosses 4.4 mm through a chain of about 40
  buffers that resizing strung along the net. Timing repair after the clock
  tree may mend it. If it does not, the reset needs one more register stage
  near the east end (and near each partition), which adds a cycle to the
  reset release that the specification counts in its definition of frame 0.
  Before the RTL freeze, frame bus stage 2 was given a release flop of its
  own beside it (``u_frame_bus.bus_out_release``, record of the RTL freeze),
  and the runs from top-g on were built on that netlist.
- With the test pins free, as the flow reads the SDC, the worst path runs
  from ``test_mode`` through the reset bypass mux to ``u_pair3/core_rst_n``
  (-1.63 ns at global placement, -3.87 ns after resizing). ``test_mode`` is
  static in both modes, so repairs spend buffers on a path that does not
  exist. The flow should leave only ``scan_en`` free.
- Before resizing, the read-back mux of ``u_access_engine.response_data`` and
  the dump reader's ``word_pins`` read worst (unbuffered loads of 0.2 to
  0.3 pF on one-drive gates); resizing clears them in top-f.
- Hold is not repaired at placement (-0.11 ns, ideal clocks). It is
  repaired after the clock tree (record of the top's scan, clock tree and
  routing).
