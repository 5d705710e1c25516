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
partition's first register before its clock. The budgets need a least
delay on these links, taken from the partitions' insertion delay, so that
the top's hold repair sees them; that is the next change to the
constraints. The slow-corner setup of +0.030 ns is the shortest
register-to-register path of the die and has no margin for the late kit
update.

The check first failed on port paths (-0.26 ns at ``fbus_out``), whose
budgets count from the top's own mean arrival; it now holds only paths
between registers, as described above.
