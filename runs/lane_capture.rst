Boundary timing and the lane capture
====================================

This record covers the links between the top and the partitions: why flat
timing missed hold by 82 ps at the fast corner while each level passed, and
why the top spent about 4,200 hold cells on the lane bits. The runs are
``lp-3`` and ``top-k`` (commit d7fa3cc) before, ``lp-4`` and ``top-l``
(commit a572024) after.

The 82 ps
---------

The flat check of ``flat-1`` read the standard cells' Liberty from the kit's
own library folder, while the flow and the sign-off read the flow platform's
copy. The two are different revisions of the same views (0.1.4 and 0.1.3),
and on the same netlists and parasitics the flat hold at the fast corner
moved from -0.082 ns to +0.046 ns when the flat check took the platform's
copy. The flat check now reads what the sign-off reads.

That left the top's view of each boundary path 16 to 35 ps more optimistic
than flat timing. We checked the partition's timing views for the usual
causes, writing the fast view three times from one database:

- the derates are in the views: with them the hold arc of ``xw_in0[13]``
  is 0.475 ns, without them 0.436 ns;
- the clock uncertainty is not in the views (the arcs are equal with and
  without it), so the top counts it once;
- each view is written in a session of its own, from constraints without a
  driving cell.

What remains comes from the boundary nets themselves. A view lumps the
partition's own wire behind an input pin into that pin's capacitance (72.7 fF
on ``xw_in0[13]`` in ``lp-3``, against 25 fF seen flat), so the top sees a
slower launching register than the flat netlist does, and an earlier
arrival is what hold is about. The top's flow now repairs hold with
0.15 ns in hand, which covers that, and the worst boundary hold after the
change is 155 ps flat.

Hold through each partition pin, fast corner, before (``top-k`` with the
views of ``lp-3``, flat with the sign-off netlists and parasitics of both)::

   Pin                                Dir     Top (ns) Flat (ns)    Diff  Flat startpoint
   u_pair0/xw_in0[13]                 input      0.079     0.046  -0.033  u_wrap_register.lane6_out[13]$_DFF_PP0_/Q
   u_pair0/xw_in0[12]                 input      0.091     0.059  -0.032  u_wrap_register.lane6_out[12]$_DFF_PP0_/Q
   u_pair1/raw_lane1[3]               input      0.087     0.065  -0.022  u_adc_input.raw_lanes[39]$_DFF_PP0_/Q
   u_pair1/raw_lane0[7]               input      0.096     0.079  -0.017  u_adc_input.raw_lanes[31]$_DFF_PP0_/Q
   u_pair1/raw_lane1[10]              input      0.101     0.080  -0.022  u_adc_input.raw_lanes[46]$_DFF_PP0_/Q
   u_pair0/xw_in1[8]                  input      0.106     0.082  -0.024  u_wrap_register.lane7_out[8]$_DFF_PP0_/Q
   u_pair0/xw_in1[0]                  input      0.099     0.082  -0.017  u_wrap_register.lane7_out[0]$_DFF_PP0_/Q
   u_pair3/raw_lane0[9]               input      0.100     0.083  -0.017  u_adc_input.raw_lanes[81]$_DFF_PP0_/Q
   u_pair0/xw_in1[13]                 input      0.117     0.084  -0.033  u_wrap_register.lane7_out[13]$_DFF_PP0_/Q
   u_pair0/xw_in0[3]                  input      0.120     0.086  -0.035  u_wrap_register.lane6_out[3]$_DFF_PP0_/Q
   u_pair1/raw_lane1[4]               input      0.103     0.086  -0.017  u_adc_input.raw_lanes[40]$_DFF_PP0_/Q
   u_pair1/raw_lane0[9]               input      0.105     0.087  -0.018  u_adc_input.raw_lanes[33]$_DFF_PP0_/Q
   u_pair0/xw_in0[1]                  input      0.107     0.088  -0.019  u_wrap_register.lane6_out[1]$_DFF_PP0_/Q
   u_pair0/raw_lane1[2]               input      0.118     0.096  -0.022  u_adc_input.raw_lanes[14]$_DFF_PP0_/Q
   u_pair0/xw_in0[11]                 input      0.133     0.098  -0.035  u_wrap_register.lane6_out[11]$_DFF_PP0_/Q
   u_pair1/raw_lane0[11]              input      0.116     0.100  -0.017  u_adc_input.raw_lanes[35]$_DFF_PP0_/Q
   u_pair3/raw_lane1[2]               input      0.122     0.100  -0.021  u_adc_input.raw_lanes[86]$_DFF_PP0_/Q
   u_pair3/raw_lane1[10]              input      0.122     0.101  -0.021  u_adc_input.raw_lanes[94]$_DFF_PP0_/Q
   u_pair3/raw_lane1[8]               input      0.127     0.105  -0.022  u_adc_input.raw_lanes[92]$_DFF_PP0_/Q
   u_pair1/raw_lane0[6]               input      0.122     0.106  -0.016  u_adc_input.raw_lanes[30]$_DFF_PP0_/Q
   worst min: top 0.079 ns, flat 0.046 ns over 884 pins

After (``top-l`` with the views of ``lp-4``)::

   Pin                                Dir     Top (ns) Flat (ns)    Diff  Flat startpoint
   u_pair0/xw_in0[8]                  input      0.171     0.155  -0.016  u_wrap_register.lane6_out[8]$_DFF_PP0_/Q
   u_pair0/xw_in0[6]                  input      0.179     0.161  -0.017  u_wrap_register.lane6_out[6]$_DFF_PP0_/Q
   u_pair0/xw_in0[2]                  input      0.183     0.166  -0.017  u_wrap_register.lane6_out[2]$_DFF_PP0_/Q
   u_pair0/xw_in0[12]                 input      0.186     0.167  -0.019  u_wrap_register.lane6_out[12]$_DFF_PP0_/Q
   u_pair0/xw_in1[1]                  input      0.187     0.170  -0.017  u_wrap_register.lane7_out[1]$_DFF_PP0_/Q
   u_pair0/xw_in0[5]                  input      0.189     0.170  -0.018  u_wrap_register.lane6_out[5]$_DFF_PP0_/Q
   u_pair0/xw_in1[10]                 input      0.189     0.174  -0.016  u_wrap_register.lane7_out[10]$_DFF_PP0_/Q
   u_pair0/xw_in1[9]                  input      0.205     0.185  -0.020  u_wrap_register.lane7_out[9]$_DFF_PP0_/Q
   u_pair0/xw_in1[11]                 input      0.205     0.186  -0.018  u_wrap_register.lane7_out[11]$_DFF_PP0_/Q
   u_pair0/xw_in1[4]                  input      0.203     0.187  -0.017  u_wrap_register.lane7_out[4]$_DFF_PP0_/Q
   u_pair0/xw_in0[3]                  input      0.205     0.188  -0.017  u_wrap_register.lane6_out[3]$_DFF_PP0_/Q
   u_pair0/xw_in0[0]                  input      0.207     0.190  -0.017  u_wrap_register.lane6_out[0]$_DFF_PP0_/Q
   u_pair0/xw_in0[4]                  input      0.208     0.192  -0.016  u_wrap_register.lane6_out[4]$_DFF_PP0_/Q
   u_pair0/xw_in0[11]                 input      0.208     0.193  -0.015  u_wrap_register.lane6_out[11]$_DFF_PP0_/Q
   u_pair0/xw_in1[12]                 input      0.211     0.194  -0.017  u_wrap_register.lane7_out[12]$_DFF_PP0_/Q
   u_pair0/xw_in1[2]                  input      0.212     0.196  -0.017  u_wrap_register.lane7_out[2]$_DFF_PP0_/Q
   u_pair0/xw_in1[3]                  input      0.216     0.200  -0.016  u_wrap_register.lane7_out[3]$_DFF_PP0_/Q
   u_pair0/xw_in1[5]                  input      0.224     0.207  -0.017  u_wrap_register.lane7_out[5]$_DFF_PP0_/Q
   u_pair0/xw_in1[6]                  input      0.226     0.209  -0.017  u_wrap_register.lane7_out[6]$_DFF_PP0_/Q
   u_pair0/xw_in0[10]                 input      0.234     0.216  -0.018  u_wrap_register.lane6_out[10]$_DFF_PP0_/Q
   worst min: top 0.171 ns, flat 0.155 ns over 884 pins

The lane bits have left the list: flat, their worst hold is now 3.49 ns at
the fast corner and their worst setup 2.71 ns at the slow one (the
falling-edge stage below). The slow-corner parasitics of ``lp-3``'s sign-off
were no longer on disk, so the slow corner has only an after table. Setup
through each partition pin at the slow corner, after::

   Pin                                Dir     Top (ns) Flat (ns)    Diff  Flat startpoint
   u_pair2/core_rst_n                 input      1.272     1.249  -0.024  u_core_reset.stage2$_DFF_PN0_/Q
   u_pair0/xw_out0[11]                output     1.371     1.258  -0.113  u_pair0/u_notch0.notched[11]$_DFF_PN0_/Q
   u_pair3/xe_in0[11]                 input      1.371     1.258  -0.113  u_pair0/u_notch0.notched[11]$_DFF_PN0_/Q
   u_pair3/core_rst_n                 input      1.325     1.301  -0.024  u_core_reset.stage2$_DFF_PN0_/Q
   u_pair3/cfg_wdata[22]              input      1.336     1.346   0.010  u_config_master.cfg_wdata[22]$_DFF_PP0_/Q
   u_pair2/cfg_wdata[22]              input      1.392     1.402   0.010  u_config_master.cfg_wdata[22]$_DFF_PP0_/Q
   u_pair3/cfg_wdata[4]               input      1.493     1.460  -0.033  u_config_master.cfg_wdata[4]$_DFF_PP0_/Q
   u_pair2/cfg_wdata[4]               input      1.540     1.510  -0.030  u_config_master.cfg_wdata[4]$_DFF_PP0_/Q
   u_pair3/cfg_wdata[8]               input      1.481     1.543   0.062  u_config_master.cfg_wdata[8]$_DFF_PP0_/Q
   u_pair3/cfg_wdata[9]               input      1.625     1.577  -0.048  u_config_master.cfg_wdata[9]$_DFF_PP0_/Q
   u_pair0/xw_out0[4]                 output     1.711     1.619  -0.092  u_pair0/u_notch0.notched[4]$_DFF_PN0_/Q
   u_pair3/xe_in0[4]                  input      1.711     1.619  -0.092  u_pair0/u_notch0.notched[4]$_DFF_PN0_/Q
   u_pair1/core_rst_n                 input      1.669     1.645  -0.024  u_core_reset.stage2$_DFF_PN0_/Q
   u_pair3/cfg_wdata[14]              input      1.706     1.645  -0.061  u_config_master.cfg_wdata[14]$_DFF_PP0_/Q
   u_pair2/cfg_wdata[9]               input      1.694     1.651  -0.043  u_config_master.cfg_wdata[9]$_DFF_PP0_/Q
   u_pair2/cfg_wdata[8]               input      1.594     1.656   0.062  u_config_master.cfg_wdata[8]$_DFF_PP0_/Q
   u_pair3/capture                    input      1.636     1.698   0.061  u_capture_control.capture$_DFF_PP0_/Q
   u_pair3/cfg_wdata[12]              input      1.774     1.715  -0.060  u_config_master.cfg_wdata[12]$_DFF_PP0_/Q
   u_pair3/cfg_wdata[19]              input      1.772     1.726  -0.046  u_config_master.cfg_wdata[19]$_DFF_PP0_/Q
   u_pair3/cfg_wdata[1]               input      1.681     1.741   0.059  u_config_master.cfg_wdata[1]$_DFF_PP0_/Q
   worst max: top 1.272 ns, flat 1.249 ns over 884 pins

The largest gap, 113 ps on the wrap links from partition 0's west outputs to
partition 3's east inputs, is again the lumped pin load, here on the
launching side, and those links keep 1.26 ns flat. Hold at the slow corner
and setup at the fast one, after::

   Pin                                Dir     Top (ns) Flat (ns)    Diff  Flat startpoint
   u_pair0/xw_in0[12]                 input      0.655     0.588  -0.068  u_wrap_register.lane6_out[12]$_DFF_PP0_/Q
   u_pair0/xw_in0[8]                  input      0.636     0.592  -0.044  u_wrap_register.lane6_out[8]$_DFF_PP0_/Q
   u_pair0/xw_in0[6]                  input      0.649     0.604  -0.045  u_wrap_register.lane6_out[6]$_DFF_PP0_/Q
   u_pair0/xw_in0[5]                  input      0.669     0.605  -0.065  u_wrap_register.lane6_out[5]$_DFF_PP0_/Q
   u_pair0/xw_in0[2]                  input      0.664     0.621  -0.043  u_wrap_register.lane6_out[2]$_DFF_PP0_/Q
   u_pair0/xw_in1[10]                 input      0.672     0.628  -0.044  u_wrap_register.lane7_out[10]$_DFF_PP0_/Q
   u_pair0/xw_in1[9]                  input      0.693     0.629  -0.065  u_wrap_register.lane7_out[9]$_DFF_PP0_/Q
   u_pair0/xw_in1[1]                  input      0.671     0.631  -0.040  u_wrap_register.lane7_out[1]$_DFF_PP0_/Q
   u_pair0/xw_in0[3]                  input      0.710     0.663  -0.048  u_wrap_register.lane6_out[3]$_DFF_PP0_/Q
   u_pair0/xw_in1[11]                 input      0.713     0.667  -0.046  u_wrap_register.lane7_out[11]$_DFF_PP0_/Q
   u_pair0/xw_in1[4]                  input      0.715     0.670  -0.045  u_wrap_register.lane7_out[4]$_DFF_PP0_/Q
   u_pair0/xw_in0[11]                 input      0.715     0.675  -0.040  u_wrap_register.lane6_out[11]$_DFF_PP0_/Q
   u_pair0/xw_in0[0]                  input      0.720     0.676  -0.044  u_wrap_register.lane6_out[0]$_DFF_PP0_/Q
   u_pair0/xw_in1[12]                 input      0.724     0.677  -0.047  u_wrap_register.lane7_out[12]$_DFF_PP0_/Q
   u_pair0/xw_in1[2]                  input      0.730     0.687  -0.044  u_wrap_register.lane7_out[2]$_DFF_PP0_/Q
   u_pair0/xw_in0[4]                  input      0.730     0.689  -0.041  u_wrap_register.lane6_out[4]$_DFF_PP0_/Q
   u_pair1/dump_word[13]              output     0.628     0.706   0.077  u_pair1/dump_word[13]$_DFF_PN0_/Q
   u_pair0/xw_in1[3]                  input      0.747     0.706  -0.041  u_wrap_register.lane7_out[3]$_DFF_PP0_/Q
   u_pair0/xw_in0[10]                 input      0.778     0.713  -0.065  u_wrap_register.lane6_out[10]$_DFF_PP0_/Q
   u_pair0/xw_in1[6]                  input      0.765     0.721  -0.044  u_wrap_register.lane7_out[6]$_DFF_PP0_/Q
   worst min: top 0.628 ns, flat 0.588 ns over 884 pins
   worst max: top 3.266 ns, flat 3.278 ns over 884 pins

The lane capture
----------------

The lane inputs are timed against the ``core_clk`` pin with a least delay
of 0, so their input registers hang on early leaves of the tree (0.3 ns at
the slow corner). The partitions' input registers are clocked at the end of
the top's tree and their own (about 4 ns). In ``top-k`` each lane bit
therefore needed about 1.7 ns of delay at the fast corner on its way into a
partition, which the flow built from hold buffers. We judged two remedies:

- A top tree with a lower insertion to the partitions, with a spine in the
  north band and feeds down the channels. It would shorten the gap by the
  top's share of the insertion (about 2 ns of 4) but not close it, since the
  partitions' own 1.7 ns stays, and every link would still need about half
  of today's delay.
- A half-cycle transfer of the lanes. We chose a falling-edge stage behind
  the input registers rather than capturing the pins on the falling edge,
  because it keeps the cycle behaviour of the pins, the model and the
  bench's latency (15 cycles) exactly as they were. The stage has no reset,
  is clocked midway between the input registers and the partitions
  (inverter leaves on the trunk at 2.5 to 3.3 ns, slow corner), and each of
  its flops follows its input register in the scan chain.

The changed plan went to a fresh reader, whose cases are in the design
review table (third review). Two of them changed the first version: the
stage had been clocked with the late registers, which left about 0.4 ns of
hold on the link into it, and in the chains a rising-edge flop ahead of a
group of falling-edge flops lost its capture.

=======================================  ===============  ===============
Figure                                   top-k            top-l
=======================================  ===============  ===============
hold cells in the top                    5,106            1,172
  of them on links into the partitions   about 2,400      119
  on the lane pins' input registers      989              356
top cells (no fill)                      14,733           11,771
partition clock pins, slow (late)        1.97-1.99 ns     2.31-2.44 ns
partition clock pins, fast (late)        0.90-1.02 ns     0.97-1.03 ns
skew at the partition pins, slow/fast    15 / 118 ps      138 / 52 ps
top register insertion, slow             0.27-3.82 ns     0.31-4.82 ns
top register insertion, fast             0.12-1.75 ns     0.13-1.91 ns
falling-edge stage, slow                 n/a              2.49-3.33 ns
worst boundary hold, fast, flat          +0.046 ns        +0.155 ns
=======================================  ===============  ===============

Insertion figures are sign-off's arrivals with the late derate (the early
derate for the lowest). The count of hold cells on the links into the
partitions is of chains that end on a partition pin. The top's tree came
out 0.4 ns longer to the partitions and 1 ns longer at its latest register
than in ``top-k``: the tree builder balanced the partitions against the
partitions' views of ``lp-4``, and the longest branch now runs to the
register bank in the west. The lower tree of the first remedy would cut
this and is left open.
