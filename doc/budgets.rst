Port budgets
============

The top's port budgets are fixed by the specification. The partition's are
ours, and we split every link between the partition and the top so that the two
sides add up to one core cycle (7.5 ns) less the setup uncertainty (0.22 ns).
A budget is the delay outside the partition, counted from the mean clock
arrival at the registers on each side. Flat timing across both levels checks
that the sides add up.

Partition budgets
-----------------

Every partition port is registered on both sides, except the wrap link from
partition 0 to partition 3, ``dly_apply`` and ``dly_lane*``. Those are long
links, launched by one top register and captured by partition registers with
no input register in between.

==================================  =====  =======  =======  ================
Ports                               Dir    Outside  Inside   Reference
==================================  =====  =======  =======  ================
``raw_lane*``, ``dump``,            in     2.5      4.78     north edge
``dump_sel``, ``capture``,
``cfg_sel``, ``cfg_write``,
``cfg_addr``, ``cfg_wdata``,
``pair_index``
``dly_apply``, ``dly_lane*``,       in     3.5      3.78     long links
``core_rst_n``
``xw_in*``                          in     2.0      5.28     exchange
``xe_in*``                          in     4.5      2.78     wrap, worst copy
``xw_out*``, ``xe_out*``            out    6.0      1.5      exchange
``cor_lane*``, ``cor_valid``        out    3.8      3.48     top pins
``dump_word``, ``cfg_rdata``        out    6.0      1.5      read-back
``scan_in``                         in     2.0      5.28     scan
``scan_out``                        out    6.0      1.5      scan
``scan_en``, ``test_mode``          in     3.5      3.78     flow only
==================================  =====  =======  =======  ================

All times are in ns. "Inside" is the period less the outside delay and the
setup uncertainty, except for outputs, where it is the time from the clock to
the pin. Every ``-min`` delay is 0, so each side repairs its own hold against
a neighbour that changes right at the clock edge.

North edge
   The top's input registers and control registers sit in the north band
   right above each partition. A top flop's clock to output at the slow corner
   and about 180 um of wire fit in 2.5 ns, and the partition keeps 4.78 ns to
   its input register. ``pair_index`` is a strap and is timed like its
   neighbours, so it needs no exception.

Exchange
   The N register drives its west and east pins within 1.5 ns. The receiving
   partition takes 2.0 ns outside, which leaves 0.5 ns for the 40 um channel
   and the clock skew between two partitions.

Wrap
   Partition 3's east inputs come straight from partition 0's west outputs,
   about 3.5 mm of top wiring. With 1.5 ns inside the sender, 3.0 ns remain
   for that wire, and partition 3 gets 4.5 ns outside. One partition master
   serves all four copies, so each port takes the budget of its worst copy.
   The interior copies lose nothing by it, because their east inputs still
   have 2.78 ns inside for one port buffer and the wire to the T register. The
   other wrap leg ends at the wrap register W beside partition 0's west pins,
   so partition 0 sees W as an ordinary exchange neighbour.

Long links
   The apply register sits in the middle of the north band, so its farthest
   partition is about 2 mm away. ``dly_lane*`` come from the shadow registers
   in the west region and must meet ``dly_apply`` at the active registers in
   the same cycle. The synchronized core reset is the same kind of link, a
   single top register spread along the die, so it shares the 3.5 ns budget
   and leaves 3.78 ns for the reset tree inside the partition.

Corrected lanes
   ``cor_lane*`` and ``cor_valid`` go straight to the top's output pins below
   the partition. The top's budget there is 3.4 ns outside, so the
   partition's output delay is 3.4 ns plus the top's own part: the south band
   wire (about 80 um), the top's port buffer, and up to 0.15 ns between the
   partition's mean clock arrival and the top's. We allow 0.4 ns for it, which
   gives 3.8 ns.

Read-back
   ``dump_word`` and ``cfg_rdata`` leave output registers within 1.5 ns. The
   top has 5.78 ns to carry them to the dump reader and the configuration
   read mux in the west region, up to about 4 mm from partition 3.

Scan
   Chains 0 to 3 pass through the four partitions in order, so a partition's
   ``scan_in`` comes from its western neighbour's ``scan_out`` across the
   channel, and takes the exchange split. In shift mode the period is 40 ns
   with the same delays, so the chains have ample setup margin, and hold is
   what matters there.

Test pins
   Sign-off holds ``scan_en`` and ``test_mode`` by case analysis in both
   modes, so their delays count only in the flow, which leaves them free. The
   scan enable fans out from the top's pin across the die, and gets the long
   link budget.

Top budgets
-----------

=============================  =====  =======  ==============================
Ports                          Dir    Outside  Reference
=============================  =====  =======  ==============================
``adc_lane*``                  in     3.0      edge at the ``core_clk`` pin
``cor_*``                      out    3.4      mean arrival, ``core_clk``
``fbus_in*``                   in     3.8      mean arrival, ``core_clk``
``fbus_out*``                  out    4.1      mean arrival, ``core_clk``
``apb_p*``                     both   8.0      mean arrival, ``apb_clk``
``scan_in[6:0]``               in     3.0      mean arrival, ``core_clk``
``scan_out[6:0]``              out    3.4      mean arrival, ``core_clk``
``scan_in[7]``                 in     3.0      mean arrival, ``apb_clk``
``scan_out[7]``                out    3.4      mean arrival, ``apb_clk``
``scan_en``, ``test_mode``     in     3.0      flow only
=============================  =====  =======  ==============================

The sub-ADC lanes are timed against the clock pin because the analog core
launches them on the divider clock that enters at ``core_clk``. In shift mode
no sample is taken, and they count from the mean arrival like the other ports,
with the same delay. The scan pins
sit on the same edges as the lane pins and take their budgets. Chain 7 holds
the APB domain, so its pins are timed on ``apb_clk``.

The two reset pins are asynchronous and have no budget. Each is bounded at
7.5 ns to every register it reaches, with hold cut. In functional mode that is
its reset synchronizer, and in test mode, where the synchronizers are
bypassed, the whole reset tree of its domain.

The APB handshake is the only crossing between the clocks. Both directions are
bounded at 7.5 ns with hold cut. A held word then settles within one core cycle
of its launch, before its request or acknowledge has passed the second flop of
its synchronizer.

Constraint files
----------------

======================================  =====================================
File                                    Use
======================================  =====================================
``constraints/lane_pair.sdc``           partition, functional mode, the flow
``constraints/lane_pair_shift.sdc``     partition, shift mode
``constraints/driggs_tsc.sdc``          top, functional mode, the flow
``constraints/driggs_tsc_shift.sdc``    top, shift mode
======================================  =====================================

In functional mode ``scan_en`` and ``test_mode`` are held low, and in shift
mode high, with both clocks at 40 ns. The flow must see the shift paths too,
so that hold repair covers the scan chains, and it reads the functional file
with the environment variable ``TEST_PINS_FREE`` set, which leaves both test
pins free. The files source no other project file, because the flow copies an
SDC into its own results folder before reading it.

All files derate cells and nets by 5% early and late and limit fan-out to 8.
Inputs are driven by ``sg13g2_buf_4``, and every output drives 10 fF.
