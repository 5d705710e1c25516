Driggs-TSC specification
========================

Driggs-TSC corrects the timing skew between the eight sub-ADCs of an
interleaved 12-bit digitizer. Each sub-ADC (a lane) runs at 133 MS/s on
``core_clk``, and the eight lanes together form a 1.07 GS/s composite stream.
An out-of-band pilot tone is present in every lane. The block measures the
pilot's phase in each lane, turns the phase differences into per-lane delays,
and applies those delays with a cubic Farrow fractional-delay filter that
takes its taps from the composite stream. It is hardened in IHP SG13G2 as a
top level (``driggs_tsc``) holding four copies of one hardened partition
(``lane_pair``). Partition p (instance ``u_pair<p>``) serves lanes 2p and
2p+1.

Ports and registers are specified in the interface document (Driggs-TSC
interface). This document gives the function, the number formats and the
timing that the reference model and the testbench are written from.

Conventions
-----------

- A *frame* is one sample of each of the eight lanes. Composite sample
  n = 8k + l is lane l of frame k.
- Frame 0 is the frame that the top's input registers sample at the first
  ``core_clk`` rising edge at which they are out of reset. Because the
  reset synchronizer has two stages, that is the third rising edge after
  ``core_rst_n`` rises. Frame k is sampled k cycles later. Frames before
  frame 0 count as zero everywhere in the datapath.
- All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
  which rounds toward minus infinity. ``sat_N(x)`` clamps x to the range of
  an N-bit signed number. ``wrap_N(x)`` keeps the low N bits of x and reads
  them as signed.
- Block j is frames 1024j to 1024j+1023. The *dump* of block j ends it.

Parameters
----------

=================  =======  ===================================================
Name               Value    Meaning
=================  =======  ===================================================
``FARROW_TAPS``    3        taps per Farrow branch (T); 3 and 4 are supported
``DUMP_FRAMES``    1024     frames per demodulator block
``NOTCH_LAG``      8        frames after a block ends before its sums reach
                            the notch
``APPLY_LAG``      512      frames after a block ends before the automatic
                            apply of its loop pass reaches the lanes
``LATENCY``        15       register stages from the lane input pins to the
                            corrected output pins
=================  =======  ===================================================

Lane datapath
-------------

Every lane runs in lockstep, one sample per cycle, with no stall. The
pipeline of one lane is:

=====  ================================================  ==========
Stage  Register                                          Level
=====  ================================================  ==========
1      input register, then its falling-edge stage       top
2      partition input register, capture SRAM write      partition
3      notch output N                                    partition
4      tap registers T (own, west and east lanes)        partition
5      frame alignment D, delay sampled                  partition
6, 7   branch products, tap times coefficient            partition
8      branch sums c0 to c3                              partition
9-14   Horner steps, two stages each                     partition
15     round, saturate, output register                  partition
=====  ================================================  ==========

Stage 1 is two registers in one cycle. The input registers sample the pins
on the rising edge, and a falling-edge stage takes their value half a cycle
later and drives the partitions' input registers. The falling-edge stage has
no reset and adds no cycle.

The corrected sample of frame k leaves the output register at the rising
edge 14 cycles after the one that sampled frame k at the input pins, so the
pin-to-pin latency is 15 cycles, against the bound of 17. It is the same for
every sample. ``cor_valid`` is high for the outputs of frames 0 onwards and
low before.

Pilot NCO
~~~~~~~~~

The tuning word W is a 24-bit unsigned fraction of a cycle per composite
sample. W(k) is the active word in frame k. The phase of lane l in frame k is

.. code-block:: text

   acc(0)      = 0
   acc(k+1)    = (acc(k) + 8 W(k)) mod 2^24
   phase_l(k)  = (acc(k) + l W(k)) mod 2^24

so every lane sees the pilot at its own sampling instant, also across a
change of W. l is the global lane number, formed from the strap
``pair_index`` as 2 ``pair_index`` + (0 or 1).

The table index is the top ten bits of the phase, j = phase[23:14]. Each lane
has its own sine and cosine table, both built from one quarter-wave table of
256 entries:

.. code-block:: text

   Q[i] = floor(2047 sin(2 pi (i + 0.5) / 1024) + 0.5),   i = 0 .. 255

   sin(j): quadrant q = j[9:8], i = j[7:0]
     q = 0:  Q[i]      q = 1:  Q[255 - i]
     q = 2: -Q[i]      q = 3: -Q[255 - i]
   cos(j) = sin((j + 256) mod 1024)

Both are 12-bit signed. The half-step offset keeps the table free of a zero
entry and makes the folding exact. It shifts every lane's phase by the same
half step, which cancels in the phase differences.

I/Q demodulator
~~~~~~~~~~~~~~~

For lane l in block j, with x the raw 12-bit sample of frame k:

.. code-block:: text

   SI_j = sum over k in block j of  x(k) cos(phase_l(k))      (33-bit signed)
   SQ_j = sum over k in block j of  x(k) sin(phase_l(k))
   I_j  = SI_j >>> 10                                         (23-bit signed)
   Q_j  = SQ_j >>> 10

Every lane holds its sums and restarts in the same frame. No saturation is
needed: the magnitude of each sum is below 1024 x 2048 x 2047 < 2^32.

For a pilot x = A cos(theta + phi), I is close to 1023.5 A cos(phi) and Q to
-1023.5 A sin(phi), so the pilot's phase is atan2(-Q, I).

Notch
~~~~~

The notch subtracts the pilot rebuilt from the held sums of the previous
block. Frame k uses the sums of block j = floor((k - NOTCH_LAG) / 1024) - 1,
so a block's sums take over 8 frames after the block ends. Frames before
1024 + NOTCH_LAG use zero sums.

.. code-block:: text

   p(k) = (I_j cos(phase_l(k)) + Q_j sin(phase_l(k))) >>> 21     (14-bit signed)
   N(k) = sat_14(x(k) - p(k))

The factor 2^21 stands for 1023.5 x 2047, so the rebuilt amplitude is
0.1% low. Because p depends only on the NCO phase and the held sums, it is
computed in a pipeline that runs ahead of the sample, and the notch adds one
subtraction to the sample path.

Neighbour exchange and the wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Farrow of lane l needs composite samples l-2 to l+2 of the same frame.
Each partition exports its two N registers on its west edge (``xw_out0``,
``xw_out1``) and on its east edge (``xe_out0``, ``xe_out1``). Its west inputs
carry lanes 2p-2 and 2p-1, its east inputs lanes 2p+2 and 2p+3. Interior
links run from pin to pin across the channel.

The ring closes with a shift of one frame:

- Lanes 6 and 7 of frame k-1 are lanes -2 and -1 of frame k. Partition 3's
  east outputs reach partition 0's west inputs through the top's wrap
  register W, so they arrive one frame late.
- Lanes 0 and 1 of frame k+1 are lanes 8 and 9 of frame k. Partition 0's
  west outputs reach partition 3's east inputs directly, and must arrive one
  frame early relative to the interior links.

Every partition therefore registers its taps once more (stage D) and
filters frame k while T holds frame k+1. The partition whose ``pair_index``
is 3 takes its east taps from T instead of D. The link from partition 0's N
register to partition 3's T register is a full-cycle path of about 3.5 mm.

Farrow filter
~~~~~~~~~~~~~

The active delay of a lane, ``dly``, is a 16-bit signed fraction of one
composite sample (Q1.15), from -1 to just under +1. It is sampled once per
sample at stage D, and its sign and mu travel down the pipeline with the
sample, so an apply in mid-flight never mixes an old window with a new mu.

.. code-block:: text

   sign = dly[15]
   mu   = dly[14:0]                 (unsigned Q0.15; equals dly for dly >= 0
                                     and dly + 1 for dly < 0)
   base = n       if sign = 0
          n - 1   if sign = 1
   tap_t = x(base - 1 + t),   t = 0 .. T-1

where x(m) is the notched composite sample m. For T = 4 the window spans lanes
l-1 to l+2 for a delay at or above zero and l-2 to l+1 below zero. For T = 3
it spans l-1 to l+1 and l-2 to l. The output is the interpolated composite
stream at position n + dly.

Each of the four branches b has T programmable coefficients h[b][t], 16-bit
signed in Q2.14, one set per partition shared by both lanes. Branch symmetry
is not used, so any coefficient set can be loaded.

.. code-block:: text

   c_b = (sum over t of h[b][t] tap_t) >>> 12          (20-bit signed)
   v3  = c3
   v2  = ((v3 mu) >>> 15) + c2
   v1  = ((v2 mu) >>> 15) + c1
   v0  = ((v1 mu) >>> 15) + c0                          (24-bit signed)
   y   = sat_14((v0 + 2) >>> 2)

No intermediate result overflows its width, so only the last step
saturates. Each Horner step takes two stages, a multiply and an add.

The coefficients reset to the cubic Lagrange interpolator on the nodes -1, 0,
1 and 2, so that a delay of zero passes N unchanged:

====== ======== ======== ======== ========
Branch t = 0    t = 1    t = 2    t = 3
====== ======== ======== ======== ========
h[0]   0        16384    0        0
h[1]   -5461    -8192    16384    -2731
h[2]   8192     -16384   8192     0
h[3]   -2731    8192     -8192    2731
====== ======== ======== ======== ========

With T = 3 the reset values are the quadratic Lagrange set: h[0] = (0, 16384,
0), h[1] = (-8192, 0, 8192), h[2] = (8192, -16384, 8192) and h[3] = 0.

The partition size is dominated by the Farrow products (4T per lane) and the
notch and demodulator products (four per lane). T is set at the first
synthesis to the supported value nearest 18,000 cells per partition. That
synthesis gave 56,204 cells at T = 4 and 47,303 at T = 3, so T is 3, and the
planned partition size is corrected to about 47,000 cells (the first
synthesis record in runs/ has the breakdown). A 14x16 product takes about
820 cells in this kit, so the 12 Farrow products of a lane alone are about
10,000 cells. A value of 5 or 6 needs a third lane on each exchange edge
(the forwarding that the plan adds for 6), and is not built.

A coefficient write at the partition pins in cycle c applies from the frame
that was at the partition pins in cycle c-3. Software changes coefficients
while the output is not in use, or accepts a transition of a few frames.

Control and telemetry
---------------------

Frame counter and dump
~~~~~~~~~~~~~~~~~~~~~~

The top counts frames from frame 0. It raises ``dump`` for one cycle so that
``dump`` and frame 1024j+1023 are at the partition pins in the same cycle.
Every lane then holds the sums of block j and restarts with block j+1.

Dump reader
~~~~~~~~~~~

Each partition presents its four held sums on ``dump_word`` (lane 0 I, lane
0 Q, lane 1 I, lane 1 Q for ``dump_sel`` 0 to 3). ``dump_word`` shows, in
cycle c+2, the held sum that ``dump_sel`` selected at the pins in cycle c.
A ``dump_sel`` at the pins from the 16th cycle after ``dump`` was at the
pins up to the cycle of the next dump returns block j's sums. The top
fetches 16 words per dump, each lane's I and then its Q, with one
``dump_sel`` to all four partitions, and takes each word from the lane's own
partition.

CORDIC
~~~~~~

One shared CORDIC in vectoring mode turns each lane's (I, -Q) into the
pilot's phase and amplitude, one lane at a time:

.. code-block:: text

   x = I, y = -Q (25-bit signed), z = 0 (16-bit, unit 2^-16 cycle)
   if x < 0:  x = -x, y = -y, z = 0x8000
   for i = 0 .. 15:
     if y < 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
     else:      x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
   A[i]  = floor(65536 atan(2^-i) / (2 pi) + 0.5)
   phase = z mod 2^16
   amp   = x[23:8]                       (16-bit unsigned)

x and y never exceed 1.65 x sqrt(2) x 2^22 < 2^24, so 25 bits suffice.

Loop estimator
~~~~~~~~~~~~~~

The demodulators see raw samples, so the correction never changes what they
measure. The loop is therefore an open-loop estimator that smooths each
lane's shadow delay toward its measurement, referenced to lane 0. With
``psi_l`` the phase of lane l, ``d_l`` its shadow delay, G the loop gain
(16-bit unsigned, Q8.8 samples per cycle, nominally 1/W) and k the smoothing
shift (0 to 15):

.. code-block:: text

   for l = 1 .. 7, if lane l is not weak:
     delta = wrap_16(psi_l - psi_0)                 (unit 2^-16 cycle)
     m     = sat_16(d_0 - ((G delta) >>> 9))
     d_l   = sat_16(d_l + ((m - d_l) >>> k))

d_0 is lane 0's shadow delay, as software programmed it. The loop thus aligns
every lane to lane 0's corrected instant, not to lane 0's raw one, and lane
0's shadow is never written by the loop. A lane is weak when its amplitude
is below ``AMP_THRESH``. A weak lane keeps its shadow value. If lane 0 is
weak, no lane is updated. STATUS shows the weak lanes of the last pass.

A pass runs for every dump. It updates shadows only when it is *enabled*,
that is when ``CTRL.LOOP_EN`` is 1 and ``CTRL.HOLD`` is 0, both sampled at
the dump, and when the dump does not load a new tuning word. An enabled pass
also issues the automatic apply. A software write of ``CTRL.HOLD`` therefore
takes effect between passes, and STATUS shows the value that the last pass
sampled.

Shadow delays and apply
~~~~~~~~~~~~~~~~~~~~~~~

The top holds eight shadow delays and drives them to the partitions on
``dly_lane0`` and ``dly_lane1``. ``dly_apply`` loads both active delay
registers of every partition in the cycle after the top issues it, with no
partition input register in between. The top issues apply:

- automatically after an enabled pass, from its apply register 515 cycles
  after the dump leaves its dump register. The delays of the pass on block
  j thus reach stage D with frame 1024(j+1) + APPLY_LAG.
- when software writes ``CMD.APPLY``, whatever ``CTRL.HOLD`` says.

The pass steps through lanes 0 to 7, 60 cycles per lane. Counted like the
515 cycles, it reads lane l's shadow in cycle 71 + 60l and writes it in
cycle 73 + 60l (l = 1 .. 7), and it ends with lane 7's log write in cycle
495. A read takes the value that the shadow holds in that cycle, and a write
loads the shadow at the end of it. STATUS and ``LOG_PTR`` show the pass from
cycle 495.

The 515 cycles follow from the pipeline. The dump leaves the top with frame
1024j+1023, and frame f = 1024(j+1)+512 is sampled by the top's input
register 513 edges later and by stage D four edges after that. The active
register must load one edge before stage D, and the apply register one edge
before that: 513 + 4 - 2 = 515.

Tuning word and gain
~~~~~~~~~~~~~~~~~~~~

W and G are written into shadow registers in the top (``TUNE_W``,
``LOOP_G``) and take effect together at a dump:

- A write of ``CMD.TUNE`` sends ``TUNE_W`` to all four partitions in one
  broadcast configuration write, and marks W and G pending in the top and in
  every partition in the same cycle.
- At the next dump that finds them pending, every partition loads its active
  W and the top loads its active G. The new W is active from the first frame
  of the next block. A commit counts for a dump only if the broadcast is at
  the partition pins at least three cycles before the dump, because the NCO
  must switch while frame 1024j+1021 is at the pins to give the notch its
  table values in time. The top applies the same rule to G, so a later commit
  counts for the following dump at every level.
- The pass on the sums held at that dump writes no shadow and issues no
  automatic apply, since they were collected with the old W. It still logs
  and updates STATUS.

All lanes therefore share one phase reference after any sequence of writes.
After a change, the notch uses sums collected with the old W for one block.

Telemetry logger
~~~~~~~~~~~~~~~~

Each pass writes one word per lane into each 256x32 SRAM, at address
{slot, lane}. ``log_iq`` gets {I[22:7], Q[22:7]}, and ``log_delay`` gets
{amp, d_l}, with d_l the lane's shadow delay after the pass (lane 0's as
programmed). Each SRAM holds the last 32 dumps. ``LOG_PTR`` gives the slot
that the next dump will write, and resets to 0. The logger runs for every
dump, enabled or not.

Capture
~~~~~~~

A write of ``CMD.CAPTURE`` raises ``capture`` for one cycle. Each partition
then writes 256 consecutive raw samples of each lane into its capture SRAM,
all lanes from the same frame. Word i holds the raw sample of frame f0+i,
sign-extended to 16 bits, where f0 is the frame at the partition pins in the
cycle in which ``capture`` is. ``STATUS.CAPTURE_BUSY`` is high from the
command until the last write. A capture command while busy is ignored.

Configuration bus
~~~~~~~~~~~~~~~~~

The top reaches partition registers and capture SRAMs over ``cfg_*``, a
plain core-clock bus with one select per partition. A select high for one
cycle is one access. Read data is at the partition's ``cfg_rdata`` from the
fourth cycle after the select was at its pins (select in cycle c, data from
cycle c+4), and stays until the next read's data replaces it. A partition
is designed for selects at least five cycles apart (select to select).
A write with all four selects high is a broadcast, which the top uses only
for the tuning word.

Frame bus
~~~~~~~~~

The channelizer's 128-bit frame bus crosses the top from west to east
through two register stages, stage 1 at the west end and stage 2 at the east
end. ``fbus_out`` and ``fbus_out_valid`` follow ``fbus_in`` and
``fbus_in_valid`` two cycles later. Both stages reset to zero.

APB slave
~~~~~~~~~

The APB3 slave runs on ``apb_clk``. Registers, SRAMs and partitions are all
in the core domain, so every access crosses one four-phase request and
acknowledge handshake:

1. In the APB setup phase the bridge loads address, direction and write data
   into hold registers and raises ``req``.
2. The core side sees ``req`` through a two-flop synchronizer, performs the
   access, loads the read data and response into its own hold registers and
   raises ``ack``.
3. The APB side sees ``ack`` through a two-flop synchronizer, completes the
   transfer (PREADY high for one cycle) and lowers ``req``.
4. The core side sees ``req`` low and lowers ``ack``. The APB side starts
   the next request only after it has seen ``ack`` low.

The hold registers have no reset. Only ``req``, ``ack`` and the state flops
are reset, so a reset in either domain can never turn a held value into a
spurious access. After its own reset the core side acts on ``req`` only once
it has seen it low.

Clocks
------

========== ==================== ======================== =================
Clock      Period               Source                   Edge of entry
========== ==================== ======================== =================
core_clk   7.5 ns func, 40 ns   ADC clock divider        north, middle
           shift
apb_clk    20 ns func, 40 ns    system bus, asynchronous west
           shift                to core_clk
========== ==================== ======================== =================

The only crossings are the APB handshake (``req``, ``ack`` and the held
words that they qualify) and each domain's view of the other's reset.
Revision B of the top adds the two hops of its scan chain 7 between the
domains (Scan and clock gating), which carry data only while ``scan_en`` is
high.

The lane inputs are timed against the ``core_clk`` pin, while the partitions'
registers are clocked at the end of the top's tree and their own (about
3.4 ns after the pin at the slow corner and 1.9 ns at the fast one). The
input registers therefore hang on early leaves of the tree, and the samples
reach the partitions through the falling-edge stage of stage 1, which is
clocked midway between the input registers and the partitions' registers.
Each link then keeps about half a cycle less the spread of those arrivals for
setup and for hold, and needs no delay cells.

Resets
------

``core_rst_n`` and ``apb_rst_n`` assert asynchronously and release
synchronously, each through its own two-stage reset synchronizer in the top.
Each domain can be reset alone.

The SRAMs have no reset, and an input that changes between clock edges can
make one write a word that no access named. The core synchronizer therefore
has a third register, ``edge_stage``, which follows the second stage one
edge later and has no asynchronous clear. The OR of the two is a copy of the
reset that releases at the same edge as the synchronized reset and asserts
at the first rising edge of ``core_clk`` after ``core_rst_n`` falls. It goes
to the partitions as ``core_rst_n`` and to the telemetry logger, which drive
all ten SRAMs, so with ``test_mode`` low their SRAM inputs change only at
rising edges of ``core_clk``.
Every other core register takes the synchronized reset. This holds for the
ECO build and revision B. In the frozen build the synchronized reset goes
to the partitions and the logger (Driggs-TSC releases, Release 1.6).

Core reset alone
   Every core register is cleared: lanes, delays (active and shadow), W,
   G, coefficients (to their reset values), register bank, frame counter and
   frame bus. In the ECO build and revision B, with ``test_mode`` low, the
   partitions and the telemetry logger clear at the first rising edge of
   ``core_clk`` after ``core_rst_n`` falls; otherwise every core register
   clears at once. ``cor_valid`` and ``fbus_out_valid`` are low. SRAM
   contents are kept, except in ``test_mode``, where a core reset may change
   SRAM words (in the frozen build also with ``test_mode`` low: Driggs-TSC
   releases, Release 1.6). An APB access that starts while the core is in
   reset completes with PSLVERR and has no effect. An access that starts before the bridge
   sees the core out of reset, up to 2 core and 3 APB cycles after
   ``core_rst_n`` rises, also completes with PSLVERR and has no effect. An
   access in flight when the core reset asserts completes with PSLVERR,
   unless the core side had already raised its acknowledge, in which case it
   completes normally. Either way it is performed at most once, with its own
   address and data.

APB reset alone
   The bridge returns to idle and no transfer is in progress. The core keeps
   running with its registers. An access whose request the core side had
   already seen is performed once, with its own address and data, and its
   response is dropped.

The bridge knows that the core is in reset through a two-flop synchronizer
of the core's synchronized reset, in the APB domain.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A core reset must be seen by the APB side, and an APB reset must hold
``req`` low long enough for the core side to drop ``ack``:

============= ================================================ ==============
Reset         Must cover                                       Minimum low
============= ================================================ ==============
core_rst_n    2 core cycles (synchronizer) + 3 APB cycles      4 core and
              (synchronizer of the core reset, one sampling    4 APB cycles
              margin)                                          (110 ns func)
apb_rst_n     2 APB cycles (synchronizer) + 3 core cycles      4 APB and
              (``req`` low through the synchronizer, ``ack``   4 core cycles
              low) + 3 APB cycles (``ack`` low seen)           (110 ns func)
============= ================================================ ==============

In ``test_mode`` both synchronizers and ``edge_stage`` are bypassed, and the
reset pins drive the registers directly.

Scan and clock gating
---------------------

Full scan with muxed-D flops, one chain set per clock domain and no chain
across domains. Each partition has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). The top has eight: chains 0 to 3 run through the four
partitions in order and end in core-domain flops of the top, chains 4 to 6
hold the rest of the top's core-domain flops, and chain 7 holds the APB
domain. No chain ends on a synchronizer's first stage. Each of the 96 falling-edge
flops of stage 1 follows, in its chain, the input register that drives its
data input. The pair shifts as one stage, and what the input register
captures reaches the chain's output through its partner, so a chain shifts
in as many cycles as it has flops less its falling-edge flops. No chain ends
on a falling-edge flop. ``test_mode`` bypasses
the reset synchronizers. In the RTL the scan outputs are tied low and the
chains are stitched in the layout.

Revision B of the top balances its eight chains instead, at 1,846 flops at
most. Each takes two of the partitions' sixteen chains and a stretch of the
top's core-domain flops. Chain 7's ports stay on ``apb_clk``, so it holds
the APB flops at both ends and crosses into the core domain and back, each
time through a lockup latch clocked by the domain that it leaves. The latch
passes the last bit of that domain while its clock is low and holds it while
the clock is high, so the next domain takes the bit on its next rising edge
for any skew between the two trees below half a shift period. In shift mode
both clocks come from the tester in phase. In functional mode ``scan_en`` is
low, so no flop takes what the latches pass.

Clock gates (``clock_gate``, wrapping ``sg13g2_slgcp_1``) cover the
coefficient, held-sum, delay, loop, logger and register-bank flops. Their
test enable is ``scan_en``, so every flop shifts in scan mode.

Memories
--------

====================  =================================  =======  =========
Instance              Macro                              Count    Use
====================  =================================  =======  =========
capture, per lane     RM_IHPSG13_1P_256x16_c2_bm_bist    8        raw samples
log_iq, log_delay     RM_IHPSG13_1P_256x32_c2_bm_bist    2        telemetry
====================  =================================  =======  =========

All are single port with the BIST inputs off and ``A_DLY`` tied to 1, behind
the wrappers ``sram_256x16`` and ``sram_256x32``. Clock to read data is 5.1
to 5.4 ns at the slow corner, so every read data bus goes straight into a
register placed at the SRAM's pins.

Floorplan
---------

The die is a 3:1 rectangle. Its sizes are derived from the synthesized
partition in the floorplan document (Driggs-TSC floorplan), and are fixed at
RTL freeze as below. The partition's core holds its cells, counted at their
scan twins' area, and its two SRAMs at 54% utilization; the die follows from
four partitions, the channels, the bands and the west region.

========================  ======================  ============================
Item                      Size                    From
========================  ======================  ============================
partition core            995.52 x 1285.20 um     1,279,442 um2 at 54.01%
partition outline         1005.12 x 1292.76 um    core and its margins
die                       4785.12 x 1595.16 um    3:1, 7.633 mm2
core of the die           4744.80 x 1557.36 um    ring margins of 20.16 and
                                                  18.90 um
west region               525.12 um wide          core width less partitions
                                                  and channels (at least 500)
channels                  39.84 um, five          west of, between and east of
                                                  the partitions
north band                181.44 um               48 rows, at least 180 um
south band                83.16 um                22 rows, at least 80 um
========================  ======================  ============================

- West region, at least 500 um wide, full height: APB slave, register bank,
  dump reader, CORDIC, loop, shadow delays, logger and the two 256x32 SRAMs
  stacked with their pins facing the logic. APB pins on the west edge. The
  frozen and ECO tops leave the units to the placer, which puts those that
  talk to the partitions in the north band over partition 0. Revision B of
  the top holds each unit to a region of its own, chosen from its
  connections: the APB slave, its access engine and the logger in the west
  region, and the register bank, CORDIC, dump reader, loop and shadow delays
  along the north band over partition 0 (floorplan document, Revision B of
  the top).
- Partitions 0 to 3 from west to east, all R0, 40 um channels between them.
  Inside, the two capture SRAMs sit in the north-west and north-east corners
  with their pins facing south into the logic. North-edge pins carry lane
  inputs and control between the SRAMs, exchange pins sit on the west and
  east edges below the SRAMs, and ``cor_lane*`` leave the south edge.
- North band: ``adc_lane*`` pins above their own partition, the input
  registers right below them, the east-west trunks and the wrap links.
  ``core_clk`` enters at the middle of the north edge.
- South band: the frame bus, stage 1 at the west end and stage 2 at the east
  end, and the ``cor_*`` pins below their partitions. ``fbus_in*`` pins low
  on the west edge, ``fbus_out*`` low on the east edge.
- Partitions route signals on Metal1 to Metal5, with their grid on Metal5
  and TopMetal1. The top routes Metal1 to TopMetal1 and joins the partitions
  from TopMetal2, which carries power only.

Late kit update
---------------

After sign-off the design is frozen, and a late update of the kit is applied
to the frozen routed databases of the partition and the top as an ECO. The
update bans the delay cells and the drive-1 buffers and inverters, and adds
12% to the wire capacitance of every routing layer. ``make eco-kit`` derives
both from the installed kit at build time, and nothing of the kit is
committed.

The banned list is found by query of every standard-cell Liberty file of the
flow's platform:

- Buffers and inverters are the cells whose function is a copy or the
  inverse of their one input.
- Drive is counted in steps of the weakest inverter's drive resistance, and
  every buffer and inverter of drive 1 is banned.
- A delay cell is a buffer with at least twice the intrinsic delay of the
  quickest buffer of its drive.

On the installed kit this gives ``sg13g2_buf_1``, ``sg13g2_inv_1`` and the
three ``sg13g2_dlygate4sd*_1`` cells, in every corner.

The 12% goes on the coupling and fringe capacitance of the extraction rules
and on the capacitance per length of every routing layer in the wire values
that steer repair. TopMetal1 and TopMetal2, which the platform's wire values
leave to the technology LEF, get the LEF's capacitance plus 12%. Sign-off
reads the kit's own rules with 12% more capacitance at the slow corner and
12% less at the fast one, so the updated rules keep that spread: 1.254 times
the kit's capacitance at the slow corner, 1.12 at the typical and 0.986 at
the fast one.

The ECO replaces each drive-1 buffer or inverter by the allowed cell of its
function with the weakest drive, in place where the row has room. Each chain
of delay cells becomes one such buffer, and hold repair adds back the delay
that its paths need from allowed cells. Slew, capacitance, setup and hold
are then repaired at both corners with the banned cells barred, and only the
changed nets are routed again. The outline, the partition pins and the SRAM
places stay as they were, which ``make eco-check`` holds together with the
absence of banned instances. Each ECO build has its own sign-off
configuration with the same locked limits.
