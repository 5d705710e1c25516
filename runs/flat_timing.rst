Flat timing across both levels (flat-1)
=======================================

``make flat-timing`` linked the top and the four partitions flat from the
netlists and extracted parasitics of the whole sign-off runs of ``lp-3``
(partition) and ``top-k`` (top), each partition's parasitics read by path,
and timed every path between registers and SRAMs at both corners in both
modes. Port budgets are left to each level's own sign-off, since a mean
clock arrival over both levels is not the one either level's budgets count
from.

=====  ===============  ============  ==========
Mode   Corner           Setup (ns)    Hold (ns)
=====  ===============  ============  ==========
func   slow_1p08V_125C  +0.030        +0.045
func   fast_1p32V_m40C  +4.244        -0.082
shift  slow_1p08V_125C  +5.873        +0.045
shift  fast_1p32V_m40C  +6.891        -0.082
=====  ===============  ============  ==========

Hold misses at the fast corner on the links from top registers into
partition input registers::

   Startpoint: u_adc_input.raw_lanes[46]$_DFF_PP0_
   Endpoint: u_pair1/sample1[10]$_DFF_PN0_
             -0.08   slack (VIOLATED)
   Startpoint: u_wrap_register.lane6_out[13]$_DFF_PP0_
   Endpoint: u_pair0/u_alignment.tap_stage[0][13]$_DFF_PN0_
             -0.07   slack (VIOLATED)

Each level meets hold alone, against a neighbour that may change right at
its clock edge (``-min`` delays of 0). Flat, the partition's registers are
clocked through the top's tree plus the partition's own 1.5 ns of insertion,
while the launching top registers sit on early leaves (the lane input
registers) or near the top's mean arrival (W), so the data reaches the
partition's first register before its clock. We expected the budgets to
need a least delay on these links, taken from the partitions' insertion
delay, so that the top's hold repair would see them. That change was not
made, since the miss came from the later Liberty revision that this check
read (Closure, below), and every ``-min`` delay is still 0. The slow-corner
setup of +0.030 ns is the shortest register-to-register path of the die and
has no margin for the late kit update.

The check first failed on port paths (-0.26 ns at ``fbus_out``), whose
budgets count from the top's own mean arrival; it now holds only paths
between registers, as described above.

Closure (flat-2)
----------------

``make flat-timing`` ran again on the whole sign-off runs of ``lp-4`` and
``top-l`` (commit b55e512). Two things changed since ``flat-1``. The check
now reads the standard cells from the flow platform's Liberty, as the flow
and the sign-off do; ``flat-1`` had read the kit's own library folder, which
holds a later revision of the same views (0.1.4 against 0.1.3). And the lane
samples now reach the partitions through the falling-edge stage (record of
the lane capture).

=====  ===============  ============  ==========
Mode   Corner           Setup (ns)    Hold (ns)
=====  ===============  ============  ==========
func   slow_1p08V_125C  +0.183        +0.125
func   fast_1p32V_m40C  +2.138        +0.024
shift  slow_1p08V_125C  +5.691        +0.125
shift  fast_1p32V_m40C  +6.816        +0.024
=====  ===============  ============  ==========

Every path between registers is met, so the flat check's row left the
pending list. The worst setup is the scan data path from a falling-edge
flop to the early input register after it in its chain, which functional
mode times too; it equals the top's own sign-off figure, as it lies inside
the top. The worst hold is inside the top as well (``u_telemetry_logger``
to ``u_access_engine``).

The +0.030 ns setup of ``flat-1`` was inside partition 0 (``u_farrow1``
window to product registers), where the partition's own sign-off read
+0.437 ns on the same endpoint. Timing that path in the partition alone on
``lp-3``'s netlist and extracted wires gives +0.482 ns with the platform's
Liberty and +0.069 ns with the kit's later revision, so the two levels'
budgets did add up and the difference was the library. We note it as an
open point: the kit's later Liberty revision is up to 0.4 ns slower on the
Farrow products, and nothing here is signed off against it.

The cost of the late kit update's wire capacitance on the frozen databases,
timed by sign-off with the updated extraction rules (ECO records), is
-0.192 ns of setup on the partition (+0.307 to +0.115 ns) and -0.376 ns on
the top (+0.183 to -0.193 ns), where the worst path became the read-back
into the access engine's response register. Hold lost 12 ps at the top's
fast corner and nothing in the partition.
Flat timing across both ECO levels is in the record of the top's ECO.
