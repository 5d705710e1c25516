RTL freeze
==========

The RTL is frozen at the commit that adds this record. From here on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded in runs/.

What the freeze rests on:

- The bench passes all eight runs; coverage is 100% of lines and branches
  at both levels; the mutant bars are met at both levels (verification
  notes).
- The partition gives SIGNOFF PASS in one whole run (lp-3, signoff record
  of the partition). The top passed every layout, timing and deck check in
  its first whole run (top-k).
- The last RTL changes before the freeze, each with its reason:

  =========  ===========================================================
  Commit     Change and reason
  =========  ===========================================================
  a53ca09    partition defaults to three Farrow taps (first synthesis)
  a2226ad    the top instantiates the partitions without an override, as
             a hardened block requires
  9fc7931    coefficient reads kept inside the array at three taps (the
             equivalence proof of the placed netlist was undecided)
  ef58a78    frame bus stage 2 released from reset through a flop beside
             it (recovery missed by 0.85 ns across 4.7 mm at placement)
  =========  ===========================================================

Die outline at the freeze (derived in the floorplan notes, stated in the
specification's floorplan section), from the routed runs lp-3 and top-k:

======================  ======================
Item                    Size
======================  ======================
die                     4785.12 x 1595.16 um
die area                7.633 mm2
ratio                   3.000
partition outline       1005.12 x 1292.76 um
partition core          995.52 x 1285.20 um
west region             525.12 um
channels                39.84 um
north band              181.44 um
south band              83.16 um
======================  ======================
