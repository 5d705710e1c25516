Standard-cell Liberty 0.1.3 against 0.1.4
==========================================

The release timed both builds on the flow platform's standard-cell Liberty,
revision 0.1.3 (June 2025). The ECO build is now timed on the kit's own copy,
revision 0.1.4 (November 2025). Timed again on 0.1.4, the partition's ECO
database ``lp-eco-4`` lost 0.451 ns of setup slack at the slow corner on the
Farrow path from ``u_farrow0.window[2][1]`` to
``u_farrow0.g_branch[1].u_branch.products[2][27]`` (+0.271 ns on 0.1.3,
-0.179 ns on 0.1.4). Both runs read the same database, the same SPEF files
and the same constraints, so the Liberty alone moved the timing. We compared
the two revisions for every cell type in the ECO netlists to find out how.

Command
-------

::

   scripts/liberty_compare.py $FLOW_HOME/platforms/ihp-sg13g2/lib \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
       build/lane_pair/eco/final.v build/driggs_tsc/eco/final.v \
       --output build/rev014/liberty_compare.csv > build/rev014/liberty_compare.log

The netlists were the ECO build on 0.1.4 (SHA-256 beginning ``7307b1c8``
and ``762a6d48``). The partition is counted four times, which gives 215,834
standard cells of 49 types on the die. The SRAM macros are not compared.

For each type and corner the script reads every table at its middle point
and gives the mean over the arcs, the change of that mean and the arc that
changed most. It also lists the header and the cells and pins that differ
over the whole library, and the largest change at any point of any table of
the used types.

Middle point
------------

The middle point is the fourth of seven entries of each delay, transition
and power table, and the second of four of each constraint table. It is
the same in all three corners and in both revisions:

=====================  ============  ==========================
Tables                 Slew (ns)     Load or related slew
=====================  ============  ==========================
Delay, transition      0.3294        0.0648 pF (drive 1)
Internal power         0.3294        0.0648 pF (drive 1)
Setup, hold, recovery  0.51636       0.51636 ns
=====================  ============  ==========================

The load index of the larger cells scales with drive (0.1296 pF for drive
2, up to 1.0368 pF for drive 16). The script stops if a table's template,
variables or indices differ between the revisions, and none did.

What changed
------------

The tables barely changed. Of the used types, the delay and transition
tables differ in five (``a21oi_1``, ``a21oi_2``, ``a22oi_1``, ``o21ai_1``
and ``nand4_1``), by at most 0.27% and 0.66% at any point. Clock-to-Q,
setup, hold, recovery and removal tables are equal to the last digit in
every used type. Internal power differs in the same five types, by up to
29% at single points of ``a21oi_1``, but by +0.04% at most in the mean over
the die. Leakage moved by 0.03% or less.

The change that matters is in the input pins. In 0.1.3 each input pin's
``rise_capacitance_range`` and ``fall_capacitance_range`` hold one value
twice, equal to the pin's rise or fall capacitance. In 0.1.4 they hold a real spread
around an unchanged nominal value, in 75 of the 84 cells. The timer
(OpenSTA) takes the upper end as the pin load on late paths and the lower
end on early paths. Over all input pins on the die, weighted by use:

===========  ============  ==============  ==============
Corner       Nominal (fF)  Upper end       Lower end
===========  ============  ==============  ==============
slow         3.223         3.563 (+10.6%)  2.869 (-11.0%)
typ          3.442         3.832 (+11.3%)  3.053 (-11.3%)
fast         3.695         4.157 (+12.5%)  3.260 (-11.8%)
===========  ============  ==============  ==============

So every net now carries about 11% more pin load on a late path and 11%
less on an early one. The launch clock and the data are late, and the
capture clock is early for setup. The clock tree after the point that launch
and capture share is therefore skewed against us as well, and common path
pessimism removal does not credit that part. Hold loses in the same way
with the roles swapped. The recovery path to
``u_farrow0.g_branch[0].u_branch.products[0][14]`` shows it on the clock
input net, whose load was 58.18 fF both ways on 0.1.3::

   0.1.3   1   58.1766    0.1128    0.0808    0.0808 ^ core_clk (in)       (launch)
   0.1.3   1   58.1766    0.1128    0.0731    7.5731 ^ core_clk (in)       (capture)
   0.1.4   1   64.6928    0.1232    0.0896    0.0896 ^ core_clk (in)       (launch)
   0.1.4   1   47.0450    0.0956    0.0593    7.5593 ^ core_clk (in)       (capture)

On that path the capture clock arrives 0.098 ns earlier and the data 0.103 ns
later, and the slack falls from +0.447 to +0.246 ns. On the failing setup
path the loss grows with depth, because each of the 35 cells after the
register sees about 10% more pin load.

Cell types
----------

Change from 0.1.3 to 0.1.4 in percent, by the use on the die. Delay is the
mean over the arcs at the middle point. Pin load is the mean over the input
pins of the upper end at the slow corner and the lower end at the fast
corner. Power is the mean internal power of the output arcs, and the worst
arc is the one that changed most.

============  =========  =====  ========  =====  ========  =====  ======  =======
Cell          Instances  Slow   Slow      Fast   Fast      Typ    Typ     Typ
                         delay  pin load  delay  pin load  power  worst   leakage
============  =========  =====  ========  =====  ========  =====  ======  =======
o21ai_1          24,498   0.00    +10.33   0.00    -13.00  -0.08   -0.27    +0.01
inv_2            21,943   0.00    +13.13   0.00     -9.92   0.00    0.00     0.00
nor2_1           20,908   0.00    +10.63   0.00    -12.12   0.00    0.00     0.00
a22oi_1          19,787   0.00     +9.95   0.00    -12.17  -0.01   -0.40    +0.01
buf_2            17,845   0.00     +6.06   0.00     -8.92   0.00    0.00     0.00
nand2_1          16,445   0.00    +10.62   0.00    -10.99   0.00    0.00     0.00
a21oi_1          14,402   0.00    +11.13   0.00    -12.51  +0.17   +1.00     0.00
sdfrbpq_1        14,231   0.00     +6.26   0.00     -9.12   0.00    0.00     0.00
xnor2_1          13,334   0.00    +16.71   0.00    -14.60   0.00    0.00     0.00
nand2b_1         12,004   0.00     +9.17   0.00    -10.82   0.00    0.00     0.00
xor2_1            8,637   0.00    +16.60   0.00    -14.49   0.00    0.00     0.00
nor2b_1           8,480   0.00     +8.93   0.00    -11.55   0.00    0.00     0.00
a221oi_1          4,654   0.00    +10.47   0.00    -12.85   0.00    0.00     0.00
a21o_1            3,212   0.00     +9.62   0.00    -12.80   0.00    0.00     0.00
or2_1             2,905   0.00     +8.05   0.00    -11.80   0.00    0.00     0.00
and2_1            2,735   0.00     +7.84   0.00    -11.46   0.00    0.00     0.00
buf_4             2,159   0.00     +5.77   0.00     -8.46   0.00    0.00     0.00
inv_4             1,109   0.00    +14.13   0.00     -9.78   0.00    0.00     0.00
nand3_1           1,086   0.00     +9.93   0.00    -11.49   0.00    0.00     0.00
nor3_1              660   0.00    +10.74   0.00    -12.80   0.00    0.00     0.00
buf_8               583   0.00     +6.20   0.00     -8.97   0.00    0.00     0.00
sdfrbpq_2           531   0.00     +6.25   0.00     -9.08   0.00    0.00     0.00
inv_8               388   0.00    +14.64   0.00    -10.38   0.00    0.00     0.00
nand4_1             371   0.00     +9.50   0.00    -11.58  +0.04   +0.62     0.00
and3_1              175   0.00     +8.07   0.00    -11.79   0.00    0.00     0.00
a21oi_2             162   0.00    +11.90   0.00    -13.17  +0.30   +2.60     0.00
or3_1               137   0.00     +9.23   0.00    -13.25   0.00    0.00     0.00
mux2_1              126   0.00    +12.81   0.00    -14.20   0.00    0.00     0.00
slgcp_1             103   0.00    +12.49   0.00     -9.40   0.00    0.00     0.00
inv_16               46   0.00    +17.47   0.00    -24.19   0.00    0.00     0.00
buf_16               37   0.00     +6.41   0.00     -9.59   0.00    0.00     0.00
============  =========  =====  ========  =====  ========  =====  ======  =======

The tie cells have no arcs and are left out. The kit has no full adder, so
the arithmetic is built from the ``xor2``, ``xnor2``, ``a21oi`` and
``o21ai`` rows above. The clock tree is built from ``buf_2`` to ``buf_16``
and ``inv_2`` to ``inv_16``. Its inverters have some of the widest spreads,
``inv_16`` with +19.5% and -26.5% on its input.

The sequential cells are timed the same in both revisions (ns, at the
middle point):

=========  ================  ===========  ==========  ==============  =============
Cell       Clock-to-Q, slow  Setup, slow  Hold, fast  Recovery, slow  Removal, fast
=========  ================  ===========  ==========  ==============  =============
sdfrbpq_1  0.690             0.368        -0.130      0.295           -0.125
sdfrbpq_2  0.756             0.368        -0.130      0.295           -0.125
slgcp_1    -                 0.240        -0.083      -               -
=========  ================  ===========  ==========  ==============  =============

Their input pins have a smaller spread than the logic, +6.3% and -6.7% for
``sdfrbpq_1`` at the slow corner. The clock pin alone has +6.3% and -6.6%
to -7.7%, depending on the edge.

Slack before and after
----------------------

We compared the slack at every endpoint of the two sign-off runs, on the
release's databases ``lp-eco-4`` and ``top-eco-6``. For the top the 0.1.4
run also read partition views written on 0.1.4. Functional mode, in ns:

=========  ======  ========  =========  ======  ======  ======  =======
Level      Corner  Check     Endpoints  0.1.3   0.1.4   Median  Largest
                                        worst   worst   change  loss
=========  ======  ========  =========  ======  ======  ======  =======
partition  slow    setup         6,565  +0.243  -0.179  -0.047  -0.451
partition  slow    recovery      3,246  +0.447  +0.246  -0.206  -0.239
partition  fast    hold          6,565  +0.079  -0.021  -0.015  -0.125
partition  fast    removal       3,246  +0.173  +0.079  -0.105  -0.123
top        slow    setup         4,245  +0.058  -0.069  -0.097  -0.415
top        slow    recovery      1,604  +0.126  -0.098  -0.251  -0.281
top        fast    hold          4,194  +0.091  -0.050  -0.040  -0.195
=========  ======  ========  =========  ======  ======  ======  =======

No endpoint gained slack in any of these checks, nor at the partition's
typical corner. That is the mark of a wider spread between early and late
timing rather than of slower cells. The deepest paths lose most on setup.
The partition's recovery and removal paths lose an even 0.19 to 0.24 ns at
the slow corner, nearly all of it in the clock tree.

Headers, cells and pins
-----------------------

In all three corners the headers differ only in ``date`` and
``revision``. Units, thresholds, nominal process, voltage and temperature,
the operating conditions, the wire-load tables with the default ``1k``
model, and the table templates are the same.

Both revisions hold the same 84 cells with the same pins, areas and
directions. The ``dont_use`` list is the same 11 cells (``antennanp``,
``decap``, ``fill``, ``lgcp_1``, ``sdfbbp_1``, ``sighold`` and
``slgcp_1``). Other differences do not change timing:

- ``clear``, ``preset``, ``enable`` and ``next_state`` of the flops and
  latches are written with ``!`` instead of a trailing quote, with the same
  logic;
- ``sdf_cond`` uses ``&&`` instead of ``&`` in five cells, and ``sdf_edges``
  is added in 22 sequential cells;
- ``cell_footprint`` is renamed in 48 cells (``AO21`` to ``a21o``, ``BU`` to
  ``buf``). The drives of ``nand2b`` and ``einvn`` now share one footprint,
  which matters only to sizing that keeps the footprint;
- the nominal pin capacitance moved by less than 0.1% in every cell but
  ``sdfrbp_1`` and ``sdfrbp_2``, whose ``RESET_B`` moved by up to 5.7%. We
  do not use either cell.

Not compared
------------

- Table points other than the middle one enter only the count of changed
  tables and the largest change at any point.
- Minimum pulse width, input-pin internal power and state-dependent
  leakage are not reported per cell. The table counts show no change in
  the pulse width tables and less than 0.01% in input-pin power.
  ``max_capacitance`` and ``max_transition`` are compared only as
  attributes, and they did not change.
- Output pin capacitance, the SRAM Liberty and the other corners of the
  kit are not read.
- Function expressions are compared as text. We read the rewritten ones
  and found the same logic.
- The slack comparison covers the functional mode. The scan shift mode and
  the top's typical corner were not compared endpoint by endpoint.

The script stops with a message on a cell that either revision lacks, on a
group it cannot parse, and on tables whose indices differ. We checked each
case once on a made-up input.
