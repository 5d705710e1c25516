First synthesis and the choice of FARROW_TAPS
=============================================

The first synthesis of each level ran at the slow corner (1.08 V, 125 C)
with the technology LEF for wire loads, on the RTL of commits 980a9ec
(partition) and c095707 (top). The partition was synthesized alone at both
supported tap counts; the top with the partitions as black boxes.

=============================  ========  ===============  ===========  ===========
Run                            Cells     Without buffers  Area (um2)   Est. slack
=============================  ========  ===============  ===========  ===========
lane_pair, FARROW_TAPS 4       56,204    54,509           745,145      +0.13 ns
lane_pair, FARROW_TAPS 3       47,303    45,796           644,755      +0.21 ns
driggs_tsc, partitions boxed   5,700     5,373            220,956      +0.06 ns
=============================  ========  ===============  ===========  ===========

Areas include the SRAMs. The slack is synthesis's own estimate with its wire
model; the same netlists read -1.1 ns (partition) and -0.55 ns (top) with
ideal clocks and fanout-based wires before any repair, on the demodulator
products and the Horner steps.

Where the cells go
------------------

A unit-by-unit synthesis of the partition at 4 taps gave, per lane:

=========================  =======
Unit                       Cells
=========================  =======
Farrow filter, 4 taps      19,371
Farrow filter, 3 taps      15,501
pilot notch                2,583
I/Q demodulator            1,644
sine and cosine table      828
=========================  =======

and per partition 859 for the configuration slave, 703 for the NCO, 266 for
the tap and alignment registers and 158 for the capture controller. A 14x16
product is about 820 cells in this kit, which has no full-adder cell, and a
lane's Farrow holds 4T of them plus three Horner products.

Decision
--------

Both tap counts are far above the planned 18,000 cells. Three taps is the
supported value nearest to it, so ``FARROW_TAPS`` is 3, and the planned
partition size is corrected to about 47,000 cells in the specification.
No unit was cut and nothing was padded. At 4 taps the partition would also
exceed the size check's 1.5 x 36,000 = 54,000 logic cells; at 3 it holds
45,796.

The top's own logic is about half of its 11,000-cell estimate, since the
CORDIC is iterative and the loop arithmetic is shared by all lanes.
