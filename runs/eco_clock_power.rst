Clock power recovery in the ECO (release 1.5)
=============================================

Release 1.3 left both ECO levels SIGNOFF OPEN on their power goals only:
the partition ``lp-eco-6`` read 41.221 mW against 40.00 mW and the top
``top-eco-8`` 184.93 mW against 180.8 mW, with each of its four partitions
counted at 41.22 mW. The three attempts before this one never touched the
clock tree (run record of the logic recovery). This release adds a fourth,
a clock power stage in the partition's ECO (``eco/clock_power.tcl``), and
the partition now reads 39.878 mW.

Power is measured as in releases 1.1 to 1.3: sign-off's power check, its
own workload, the typical corner and functional mode. The tries below ran
the partition's ECO from the frozen database in build folders of their own
and were judged by sign-off with ``--only power,slack,clocks``. The final
layout equals try d18 bit for bit (DEF d5115353…).

Pricing the clock
-----------------

``make clock-pricing`` lists every clock net of a sign-off run by depth
below the clock source, with its driver, its pin and wire capacitance at
the typical corner, the power of its driver from sign-off's power table
and the worst slew at the pins that it drives at the typical and the slow
corner (the slow corner with the updated kit's 12% more wire capacitance).
The tables below are excerpts of its output (``scripts/clock_pricing.py``
writes them, ``make clock-pricing`` and ``make clock-pricing-top``
generate them). The slew columns include the SRAMs' clock pins, which
sign-off's clock slew figure leaves out.

Partition ``lp-eco-6``, 781 clock nets, 3,248 sinks:

=====  ====  ==================================================  ======  =====  ======  =======  ===========  ============  ========  =========
depth  nets  drivers                                             leaves  sinks  pin fF  wire fF  internal mW  switching mW  typ. ps   slow ps
=====  ====  ==================================================  ======  =====  ======  =======  ===========  ============  ========  =========
1-14   96    inverters, one buf_8                                0       0      1,561   1,094    0.164        0.510         91.2      139.9
15     34    buf_2 14, buf_4 4, buf_8 13, inv_2 2, gate 1        0       0      359     710      0.189        0.202         71.1      105.8
16     77    buf_16 2, buf_2 53, buf_4 3, buf_8 12, gate 6       0       0      645     221      0.318        0.151         65.2      95.4
17     82    buf_8 50, buf_4 8, buf_2 5, others 7, gate 12       0       0      1,815   1,713    0.585        0.620         87.4      137.9
18     389   buf_4 345, buf_8 25, inv_4 11, inv_2 6, buf_2 2     364     2,602  9,545   4,688    1.920        2.431         127.0     186.3
19     85    inv_4 30, inv_8 27, buf_4 26, others 2              79      552    2,031   1,133    0.128        0.165         80.0      117.6
20     17    inv_4 13, inv_8 4                                   17      94     299     291      0.000        0.000         48.8      79.0
=====  ====  ==================================================  ======  =====  ======  =======  ===========  ============  ========  =========

========================================  ========  ========
Clock tree power (mW)                     lp-eco-6  top-eco-8
========================================  ========  ========
internal power of the tree's cells        3.304     1.947
switching of the sink pins                1.704     0.556
switching of the wires                    1.569     1.218
switching of the tree cells' input pins   0.807     0.849
all                                       7.384     4.571
========================================  ========  ========

The leaves (460 cells, 370 of them ``sg13g2_buf_4``) take 4.562 mW, the
branches above them (301 cells) 2.783 mW and the 19 clock gates 0.038 mW.
The clock wire is 73.1 mm long, on Metal2 15.8, Metal3 15.4, Metal4 21.3
and Metal5 20.6 mm. The partition's 3,246 registers are all scan flops
without ``Q_N`` (``sg13g2_sdfrbpq_1`` 3,158 at 19.179 mW and
``sg13g2_sdfrbpq_2`` 88 at 0.591 mW), so no register can move to a cheaper
cell by dropping an unused output. Its 490 hold cells take 0.128 mW: 380 end
at a register's D, 53 at an output port, 44 at an SRAM pin, 11 at a scan
input and 2 in logic.

What can move is therefore the tree cells' internal power, 3.3 mW, and
the tree cells' input pins, 0.8 mW. The sink pins and most of the wire,
3.3 mW, stay wherever the registers and leaves are. The sink pins' share
rests on the registers' clock pins, whose internal power in the kit's
Liberty is flat from 19 to 174 ps of input slew, so a slower clock edge
costs the registers nothing.

The top's own tree (``top-eco-8``, 835 cells down to depth 46, 70.3 mm of
wire with 36.1 mm on Metal5) takes 4.571 mW, of which 1.947 mW is internal.
Its 1,778 registers take 6.494 mW and its 2,715 hold cells 1.922 mW. With
the partitions at 40.00 mW the top would read about 180.0 mW, so the top's
tree was left for a fifth attempt that was not needed.

The stage
---------

At the start of the partition's second ECO round, on the first round's
routed, extracted and repaired timing, every buffer and inverter of the
tree below depth 15 takes the next weaker allowed cell of its function,
from the leaves up, where every pin that it drives keeps 125 ps of slew at
the typical corner, two steps at most. The inverter trunk above depth 15
and the leaves of the 272 registers on port paths (73 cells) are kept. A
path that falls below the ECO's slack margin and below its slack before
the stage puts back the resized cell nearest its register on the side that
moved it (launch for setup, capture for hold), walking through clock gates
and from SRAM and gate clock pins too, one cell a pass. Repair then mends
the rest as in every round. Hold buffers on port paths are no longer
trimmed. The settings are derived in ``eco/settings.mk``.

From the ECO's figures of d18:

.. code-block:: text

   clock_power_port_registers 272
   clock_power_kept 73
   clock_power_step1_resized 500
   clock_power_step2_resized 110
   clock_power_max_pass1_paths_worse 59
   clock_power_max_pass1_cells_back 22
   clock_power_min_pass1_paths_worse 212
   clock_power_min_pass1_cells_back 13
   clock_power_reverted 81
   clock_power_resized 420
   clock_power_slew_worst_ns 0.1312
   round2_clock_pin_slew_worst_ns 0.1247
   round2_clock_pin_slew_worst_after_ns 0.1395
   timing met

Tries
-----

Each try is the partition's ECO with the stage in one form, judged by
sign-off. "Keep" is what the stage held for port registers: every cell
above them, their leaf and its parent, or their leaf. Tries d1 to d7 ran
with the revert rule as first written, which took the slacks after the
change and so could never fire (design review C1); d8 on ran with it
fixed.

=====  =====  ======  ========  ======  ========  ==========  ============  ============  ===========  =========
Try    Steps  Round   Keep      Power   Setup ns  Hold ns     Latency ns    Skew ns       Clock slew   ECO
=====  =====  ======  ========  ======  ========  ==========  ============  ============  ===========  =========
d1     1      1       none      39.370  +0.010    +0.031      1.971         0.415         97.1         missed
d2     2      1       none      39.148  +0.020    +0.031      2.122         0.539         132.4        missed
d3     1      1       all       39.944  +0.040    +0.044      1.743         0.464         97.9         met
d4     2      1       all       39.805  +0.030    +0.032      1.779         0.540         132.5        met
d5     1      1       2 cells   39.685  +0.027    +0.032      1.922         0.460         97.1         missed
d6     2      1       2 cells   39.473  -0.013    +0.031      2.100         0.550         133.8        missed
d7     2      1       leaf      39.366  +0.045    +0.041      2.112         0.558         133.1        met
d8     2      1       all       40.067  +0.040    +0.035      1.712         0.323         125.9        met
d9     2      1       leaf      39.996  +0.037    +0.042      1.763         0.437         125.8        met
d13    2      2       all       40.039  +0.040    +0.034      1.731         0.434         129.2        met
d14    2      2       leaf      39.738  +0.045    +0.038      2.029         0.545         122.3        met
d17    2      2       all       40.044  +0.045    +0.035      1.733         0.434         129.2        met
d18    2      2       leaf      39.878  +0.040    +0.032      1.762         0.435         139.6        met
=====  =====  ======  ========  ======  ========  ==========  ============  ============  ===========  =========

Latency, skew and clock slew are sign-off's figures (latency the mean
clock arrival at the slow corner, slew at the typical corner, in ps).
"ECO" is whether the ECO's own timing met its 0.03 ns setup and 0.02 ns
hold targets; ``lp-eco-6`` itself ended at +0.016 ns of setup there.

- d1 and d2 showed what the tree can give (1.85 and 2.07 mW) and why port
  registers need care. The ECO's worst path was a register straight into
  an output buffer, launched 0.43 ns after the reference register, which
  repair cannot size:

  .. code-block:: text

     Startpoint: u_notch0.notched[11]$_DFF_PN0_
     Endpoint: xw_out0[11] (output port clocked by core_clk)
       0.23    2.22 ^ clkbuf_leaf_145_core_clk/X (sg13g2_buf_2)
              -0.07   slack (VIOLATED)

- Keeping every cell above the port registers (d3, d4, d8, d13, d17) kept
  their arrivals but held 220 cells, most of the tree's upper levels. Once
  the revert rule worked, these tries read 40.04 to 40.07 mW.
- With only the port registers' leaves kept, the revert rule and the
  stage at the second round, d14 read 39.738 mW but moved the partition's
  least clock tree path in the slow view from 1.391 to 1.692 ns and the
  most from 1.771 to 2.361 ns, since the trunk shifts every register.
- d18 keeps the inverter trunk (depth 1 to 14), whose cells carry 0.67 mW
  in all. The view's least clock tree path stays at 1.387 ns and the most
  moves to 1.982 ns, for 0.14 mW more than d14.
- d12, d15 and d16 checked single settings and are not in the table.
  Putting back one cell a pass from the register up (d12, 40.033 mW)
  saved 0.034 mW against putting back every moved cell (d8). Trimming the
  port paths' hold buffers as before (d15, 40.037 mW) changed d13 by
  0.002 mW. Leaving hold paths to repair alone (d16, 39.728 mW) changed
  d14 by 0.010 mW. The stage keeps the first and drops the other two
  changes, so hold is judged from the paths and the views keep their
  input paths' hold buffers.
- The ECO's own timing of the top on d18's views missed its 0.02 ns hold
  target by 3 ps on the frame bus outputs (``fbus_out[120]``, +0.017 ns),
  where sign-off reads the top's hold at +0.034 ns.

Before and after
----------------

Power by group (``scripts/power_groups.py`` on the power check's table):

===========  ========  ========
Group (mW)   lp-eco-6  lp-eco-7
===========  ========  ========
registers    19.772    19.651
clock tree   7.384     6.173
inverters    2.493     2.496
buffers      1.083     1.070
other logic  10.358    10.357
SRAMs        0.131     0.131
all          41.221    39.878
===========  ========  ========

The clock tree's internal power fell from 3.304 to 2.219 mW and its input
pins' switching from 0.807 to 0.665 mW; the sink pins (1.704 mW) and the
wire (1.569 to 1.586 mW) stayed. Cells by type that changed:

===============  ========  ========
Cell             lp-eco-6  lp-eco-7
===============  ========  ========
sg13g2_buf_2     3,134     3,487
sg13g2_buf_4     462       178
sg13g2_buf_8     118       59
sg13g2_buf_16    6         3
sg13g2_inv_2     4,852     4,920
sg13g2_inv_4     176       131
sg13g2_inv_8     67        45
sg13g2_inv_16    11        10
===============  ========  ========

The leaves are now 291 ``sg13g2_buf_2``, 92 ``sg13g2_buf_4`` (the port
registers' leaves and reverted ones), 50 ``sg13g2_inv_2`` and a few
others. The cell area fell from 664,442 to 661,548 um2. The routing of the
resized cells' nets changed only at their pins, so the layout picture is
not renewed.

Clock figures at the slow corner (latency and skew) and the typical corner
(clock slew), from sign-off:

====================================  ========  ========  =========  =========
Figure                                lp-eco-6  lp-eco-7  top-eco-8  top-eco-9
====================================  ========  ========  =========  =========
mean clock arrival (latency), ns      1.678     1.762     3.862      3.837
clock skew, ns                        0.194     0.435     4.302      4.258
port skew, ns                         0.100     0.248     0.488      0.491
clock slew, ps                        65.6      139.6     104.6      103.9
view least clock tree path, slow, ns  1.391     1.387
view most clock tree path, slow, ns   1.771     1.982
port registers' mean arrival, slow    -         1.755
====================================  ========  ========  =========  =========

The top
-------

The top's ECO ran unchanged on the new views. Its whole sign-off run
``top-eco-9`` counts each partition at 39.878 mW and gives SIGNOFF PASS:

=======================  =========  =========
Figure                   top-eco-8  top-eco-9
=======================  =========  =========
power, mW (goal 180.8)   184.93     179.48
cell area, um2           217,011    215,863
setup, slow, ns          +0.114     +0.137
hold, ns                 +0.031     +0.034
flat setup / hold, ns    +0.037 /   +0.040 /
                         +0.039     +0.043
IR drop                  0.053%     0.053%
EM ratio, Metal1         0.137      0.149
hold cells               2,715      2,614
=======================  =========  =========

The top's own tree is as it was (4.564 mW). Its hold cells on the
exchange pins were not touched, and the worst hold there fell from +0.155
to +0.128 ns at the fast corner (``u_pair1/xe_in0[10]``), since the new
views ask more hold of 31 partition inputs. Both ECO levels were recorded
with ``--record`` in the clean ``make signoff`` (run record make signoff
from a clean checkout, Release 1.5).

What stays open or weak
-----------------------

- The ECO top's electromigration ratio rose from 0.137 to 0.149 on Metal1
  (limit 1), with the partition's falling from 0.081 to 0.073. The top's
  hold cells moved with the new views; the rows were not traced further.

- The partition's clock slew at the typical corner rose from 65.6 to
  139.6 ps, 10 ps under sign-off's 150 ps. The stage bounds the pins at
  125 ps, but its slew check runs before the revert rule, and a cell that
  goes back loads its parent with a larger input: the stage ended at
  131.2 ps on a tree pin, and routing the resized cells' nets raised the
  register clock pins from 124.7 to 139.5 ps.
- The partition's clock skew more than doubled (0.194 to 0.435 ns) and
  its port skew rose from 0.100 to 0.248 ns (bound 0.5 ns). Timing holds
  in every scene, but with less room for a later change.
- The revert rule stops after six passes. In d18 its last setup pass
  still found 7 paths worse than before and put back 3 cells, and its
  last hold pass found 32 paths worse with no resized cell left on their
  capture side. Repair mended them in the rounds.
