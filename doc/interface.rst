Driggs-TSC interface
====================

This document gives what is seen at the ports and in the registers of the
top (``driggs_tsc``) and of the partition (``lane_pair``). Function, number
formats and timing are in the Driggs-TSC specification.

Top ports
---------

All ports are synchronous to ``core_clk`` unless the table says otherwise.

====================  ====  ======  ==========================================
Port                  Dir   Width   Description
====================  ====  ======  ==========================================
core_clk              in    1       core clock, 7.5 ns
core_rst_n            in    1       core reset, active low, asynchronous
apb_clk               in    1       APB clock, 20 ns, asynchronous to core_clk
apb_rst_n             in    1       APB reset, active low, asynchronous
adc_lane0 .. 7        in    12      raw samples, signed, one per cycle
cor_lane0 .. 7        out   14      corrected samples, signed
cor_valid             out   1       corrected samples valid (frame 0 onwards)
fbus_in               in    128     frame bus in (west)
fbus_in_valid         in    1       frame bus valid in
fbus_out              out   128     frame bus out (east), two cycles later
fbus_out_valid        out   1       frame bus valid out
apb_psel              in    1       APB3 select (apb_clk)
apb_penable           in    1       APB3 enable (apb_clk)
apb_pwrite            in    1       APB3 direction, 1 for write (apb_clk)
apb_paddr             in    14      APB3 byte address, bits 1:0 ignored
apb_pwdata            in    32      APB3 write data (apb_clk)
apb_prdata            out   32      APB3 read data (apb_clk)
apb_pready            out   1       APB3 ready (apb_clk)
apb_pslverr           out   1       APB3 error (apb_clk)
scan_en               in    1       scan shift enable, 0 in functional mode
test_mode             in    1       bypasses reset synchronizers, 0 in
                                    functional mode
scan_in               in    8       scan chain inputs
scan_out              out   8       scan chain outputs (tied low in the RTL)
====================  ====  ======  ==========================================

Partition ports
---------------

====================  ====  ======  ==========================================
Port                  Dir   Width   Description
====================  ====  ======  ==========================================
core_clk              in    1       core clock
core_rst_n            in    1       core reset from the top. ECO build and
                                    revision B: asserts and releases at a
                                    rising edge of core_clk. Frozen build:
                                    the synchronized core reset, which
                                    asserts asynchronously. test_mode: the
                                    pin.
pair_index            in    2       strap: partition number p
raw_lane0, raw_lane1  in    12      lanes 2p and 2p+1 from the top's input
                                    registers
cor_lane0, cor_lane1  out   14      corrected lanes 2p and 2p+1
cor_valid             out   1       corrected samples valid, rises at the
                                    15th rising edge at which core_rst_n is
                                    high. The sample that the partition
                                    takes at the second such edge is frame 0.
xw_in0, xw_in1        in    14      notched lanes 2p-2, 2p-1 (west)
xe_in0, xe_in1        in    14      notched lanes 2p+2, 2p+3 (east)
xw_out0, xw_out1      out   14      notched lanes 2p, 2p+1, west edge
xe_out0, xe_out1      out   14      notched lanes 2p, 2p+1, east edge
dump                  in    1       end of block, with frame 1024j+1023
dump_sel              in    2       held sum select (0 I0, 1 Q0, 2 I1, 3 Q1)
dump_word             out   23      held sum, two cycles after dump_sel
dly_lane0, dly_lane1  in    16      shadow delays of lanes 2p and 2p+1
dly_apply             in    1       load both active delays on the next edge
capture               in    1       start a 256-sample capture
cfg_sel               in    1       configuration access to this partition
cfg_write             in    1       1 for write
cfg_addr              in    10      word address (map below)
cfg_wdata             in    24      write data
cfg_rdata             out   16      read data, from the fourth cycle after
                                    cfg_sel
scan_en               in    1       scan shift enable
test_mode             in    1       test mode
scan_in               in    4       scan chain inputs
scan_out              out   4       scan chain outputs (tied low in the RTL)
====================  ====  ======  ==========================================

The top holds ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from one select
to the next, and keeps any two of its selects at least six cycles apart
(select to select), whichever partitions they go to.

The top connects ``xe_in`` of partition p to ``xw_out`` of p+1 and ``xw_in``
of p to ``xe_out`` of p-1. Partition 0's ``xw_in`` comes from the wrap
register W, loaded from partition 3's ``xe_out``. Partition 3's ``xe_in``
comes straight from partition 0's ``xw_out``. ``cor_valid`` at the top is
the AND of the four partitions' ``cor_valid``. ``dly_apply`` and
``dly_lane*`` come straight from the top's apply and shadow registers. All
other partition inputs come from top registers and are registered again
inside the partition.

Partition configuration map
---------------------------

``cfg_addr`` is a word address.

==============  ======  =====================================================
Address         Access  Contents
==============  ======  =====================================================
0x000 - 0x0FF   RW      capture SRAM of local lane 0, 16-bit words
0x100 - 0x1FF   RW      capture SRAM of local lane 1, 16-bit words
0x200 + 8b + t  RW      coefficient h[b][t], 16-bit signed, b = 0 .. 3,
                        t = 0 .. T-1
0x3FF           W       tuning word shadow (24 bits), sets W pending
others          -       read 0, writes ignored
==============  ======  =====================================================

During a capture the capture SRAMs are written by the capture and a
configuration access to them is not performed. The top never issues one
then (see collisions below).

APB register map
----------------

Addresses are byte addresses. Every access is a 32-bit word. An address
outside the map completes with PSLVERR and has no effect. Writes to
read-only fields are ignored without an error. Unused bits read 0.

===============  ==============  ======  ======================================
Address          Name            Access  Contents
===============  ==============  ======  ======================================
0x0000 - 0x03FC  LOG_IQ[256]     RW      log_iq SRAM: {I[22:7], Q[22:7]}
0x0400 - 0x07FC  LOG_DELAY[256]  RW      log_delay SRAM: {amp, delay}
0x0800           ID              RO      0x5453_4301
0x0804           CTRL            RW      [0] LOOP_EN, [1] HOLD, [7:4] K
0x0808           CMD             W       [0] APPLY, [1] CAPTURE, [2] TUNE;
                                         reads 0
0x080C           STATUS          RO      [0] CAPTURE_BUSY, [1] TUNE_PENDING,
                                         [2] HOLD_ACTIVE, [3] LANE0_WEAK,
                                         [15:8] WEAK (lane l at bit 8+l),
                                         [31:16] DUMP_COUNT
0x0810           TUNE_W          RW      [23:0] tuning word shadow
0x0814           LOOP_G          RW      [15:0] loop gain shadow, Q8.8
0x0818           AMP_THRESH      RW      [15:0] amplitude threshold
0x081C           LOG_PTR         RO      [4:0] slot of the next dump,
                                         advances at the end of each pass,
                                         with STATUS
0x0820           TUNE_W_ACTIVE   RO      [23:0] active tuning word
0x0824           LOOP_G_ACTIVE   RO      [15:0] active loop gain
0x0840 + 4l      DLY_SHADOW[l]   RW      [15:0] shadow delay of lane l, Q1.15
0x0860 + 4l      DLY_ACTIVE[l]   RO      [15:0] delay last applied to lane l
0x1000 + 0x100p  COEF[p]         RW      partition p coefficient h[b][t] at
 + 4(8b + t)                             0x1000 + 0x100p + 4(8b + t),
                                         [15:0] signed, b = 0 .. 3,
                                         t = 0 .. 7. t >= T reads 0.
                                         Offsets 0x80 to 0xFC of each
                                         partition's window are outside the
                                         map.
0x2000 + 0x400l  CAPTURE[l]      RW      capture SRAM of lane l, word w at
 + 4w                                    0x2000 + 0x400l + 4w, [15:0]
===============  ==============  ======  ======================================

``DLY_SHADOW`` and ``DLY_ACTIVE`` of lane l sit at 0x0840 + 4l and
0x0860 + 4l, l = 0 .. 7. Reads of ``DLY_SHADOW`` and ``DLY_ACTIVE`` return
the 16-bit value in [15:0], not sign-extended. Reset values are 0, except
ID, the coefficients (the Lagrange set of the specification) and ``CTRL``
(0: loop off, hold off, K = 0). ``DUMP_COUNT`` counts dumps since reset and
wraps at 2^16.

Handshake timing
----------------

An APB transfer takes at least the setup phase plus the handshake: the
request through two core flops, the access, and the acknowledge through two
APB flops. PREADY is low until then, and PSLVERR is valid with PREADY. At the
rated clocks a transfer takes the following APB cycles after its setup
phase, the one with PREADY high included:

==============================================  ==========
Access                                          APB cycles
==============================================  ==========
register access, coefficient or SRAM write      5 to 8
coefficient read, capture SRAM read             7 to 10
log SRAM read                                   6 to 9
==============================================  ==========

A write that sets ``CMD.TUNE`` takes one more core cycle, and up to three
more when it meets the last three cycles of a block. Two waits are longer
(Where requests meet). An access to a capture SRAM during a capture waits
until ``CAPTURE_BUSY`` falls, and an access to a log SRAM waits for the pass
of a dump, so a log SRAM read just after a dump takes about 190 APB cycles.

Where requests meet
-------------------

==========================  ===================================================
Requesters and resource     Outcome
==========================  ===================================================
logger and software on a    The logger wins. A software access to a log SRAM
log SRAM                    that reaches the core between a dump and the end of
                            its pass waits until the pass ends, then completes
                            normally with current data.
capture and software on a   The capture wins. A software access to any capture
capture SRAM                SRAM waits until ``CAPTURE_BUSY`` is low, then
                            completes normally.
loop and software on a      The later write wins. A software write in the same
shadow delay                cycle as the loop's write of that lane wins, and
                            the loop's value is lost. The pass takes a value
                            written before it reads the lane as d_l, and
                            overwrites one written between that read and its
                            write (Driggs-TSC specification, Shadow delays and
                            apply). To load a set of delays, set ``CTRL.HOLD``,
                            wait until ``STATUS.HOLD_ACTIVE`` reads 1, then
                            write the set and ``CMD.APPLY``. After clearing
                            ``CTRL.HOLD``, wait until ``HOLD_ACTIVE`` reads 0
                            before setting it again, since it shows the last
                            finished pass.
software write and a        A pass reads ``CTRL.K``, ``AMP_THRESH`` and
running pass                ``DLY_SHADOW[0]`` at each lane's step, so a write
                            during a pass may reach some lanes' updates and not
                            others.
hold and the loop           ``CTRL.HOLD`` is sampled at each dump. A pass that
                            sampled 1 writes no shadow and issues no automatic
                            apply. A pass already running finishes.
software apply and          Either loads the active delays. If both fall in
automatic apply             one cycle there is one load.
tuning commit and dump      A commit whose broadcast reaches the partition pins
                            less than three cycles before a dump takes effect
                            at the following dump, at every level alike.
                            ``TUNE_PENDING`` is high until then.
CMD.CAPTURE while busy      Ignored.
CMD.TUNE while pending      Sends the current ``TUNE_W`` again. The commit still
                            takes effect at the next dump. If its broadcast
                            comes too late for the next dump (the top never
                            sends one in the last three cycles of a block), the
                            earlier word commits at that dump and the new one
                            at the following dump. A partition whose pins see
                            a second broadcast less than three cycles before a
                            dump does the same.
CMD bits written together   Each bit acts. An apply and a capture in one write
                            are independent.
STATUS and a pass           ``HOLD_ACTIVE``, ``LANE0_WEAK``, ``WEAK`` and
                            ``DUMP_COUNT`` change together at the end of each
                            pass.
==========================  ===================================================

Access in flight at a reset
---------------------------

The steps are those of the specification's APB slave: (1) setup, ``req``
raised, (2) core side has seen ``req``, (3) core has raised ``ack``, (4) APB
side has seen ``ack`` and completes, (5) ``req`` low, waiting for ``ack``
low.

=====  ============================================  ==========================================
Step   Core reset asserts                            APB reset asserts
=====  ============================================  ==========================================
1      not performed; PSLVERR                        not performed, or performed once if the
                                                     core sampled ``req``; no response
2      not performed, or performed once if the       performed once; no response
       access had ended; PSLVERR
3      performed once; completes normally if the     performed once; no response
       APB side sees ``ack`` before the reset,
       else PSLVERR
4      performed once; completes normally            performed once; transfer ends
5      performed once; next transfer waits for the   performed once; the bridge waits for
       core to leave reset, then PSLVERR while in    ``ack`` low before the next request
       reset
=====  ============================================  ==========================================

"Performed" means the register or SRAM write took place, or the read data
was taken. No access other than the one issued is ever performed, and none
twice. Note that a core reset clears every core register anyway, so only
SRAM writes survive it.
