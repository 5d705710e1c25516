DC electromigration of the supply grids (lp-3, top-k)
=====================================================

The specification's IR-drop target also asks for the kit's DC
electromigration limits to be met. The sign-off command measures the static
drop and writes the current in every grid segment and via
(``ir/VDD.current.csv``, ``ir/VSS.current.csv``), but it does not judge
them. ``scripts/em_check.py`` (commit 3f79dab) does this. We ran it once,
with ``make em-check``, on the last whole sign-off run of each level. Both
runs are from commit d7fa3cc:

- partition ``lane_pair``, run ``lp-3`` (``build/signoff/lane_pair_full``),
  at 40.03 mW;
- top ``driggs_tsc``, run ``top-k`` (``build/signoff/driggs_tsc_full``), at
  181.3 mW, of which 160.4 mW is in its macros (four partitions, two SRAMs).

Both levels pass. The worst ratio of current to limit is 0.198 at the top
and 0.091 in the partition, both on Metal1. The two levels took 22 s
together.

Limits
------

The limits come from the SG13G2 Process Specification, Rev. 1.2, section
2.15 (Maximum Current Densities). They hold for 11 years at 105 °C (note
A.v), and the document gives no rule for other temperatures. The check
therefore holds the slow corner's 125 °C to these figures unchanged, and the
reports say so.

=================  ==================================================
Layer              Limit
=================  ==================================================
Metal1             0.36 mA up to 0.36 um wide, 1 mA/um above
Metal2 to Metal5   0.6 mA up to 0.3 um wide, 2 mA/um above
TopMetal1          15 mA/um
TopMetal2          16 mA/um
Via1 to Via4       0.4 mA per cut
TopVia1            1.4 mA per cut
TopVia2            10 mA per cut
=================  ==================================================

The technology LEF's ``DCCURRENTDENSITY`` values are the same as these
densities for wide wires and the same per cut. The LEF leaves out the fixed
current for narrow wires.

Results
-------

Worst ratio (current over limit) per layer. A dash means that the level has
no grid on that layer.

===========  ================  ===================
Layer        lane_pair, lp-3   driggs_tsc, top-k
===========  ================  ===================
Metal1       0.0914            0.1984
Via1         0.0091            0.0155
Metal2       -                 0.0021
Via2         0.0091            0.0155
Metal3       -                 0.0002
Via3         0.0091            0.0155
Metal4       0.0003            0.0005
Via4         0.0091            0.0155
Metal5       0.0004            0.0021
TopVia1      0.0065            0.0111
TopMetal1    0 (ideal source)  0.0076
TopVia2      -                 0.0078
TopMetal2    -                 0 (ideal source)
===========  ================  ===================

Lines from ``build/em/driggs_tsc.rpt``::

   layer         rows  over   worst    current      size     limit  where
   Metal1      268023     0  0.1984   71.44 uA   0.26 um  0.360 mA  VDD (299.695, 53.252) to (299.825, 52.587), pin of hold9789 and pin of input693
   Via1         12376     0  0.0155   62.10 uA   10 cuts  4.000 mA  VSS (284.760, 41.580), 1 array(s), 1 row(s)
   TopMetal1    16229     0  0.0076  453.70 uA   4.00 um 60.000 mA  VDD (627.720, 1379.700) to (627.720, 1394.000), pin of u_pair0
   TopVia2       6267     0  0.0078  313.30 uA    4 cuts 40.000 mA  VSS (602.520, 749.700), 1 array(s), 1 row(s)
   PASS driggs_tsc: worst ratio 0.1984 on Metal1

The worst Metal1 rows are short pieces through the 0.26 um pin stubs of
cells that sit on a rail. The analysis merges these stubs with the rail, and
the check judges such a piece at the narrower shape. On the rails themselves
the worst ratio is 0.087 in the partition (38.4 uA) and 0.166 at the top
(72.9 uA, at (302.0, 52.9)). Since the worst ratio is below 0.2, the limits
at 125 °C could be five times lower than the 105 °C figures before any layer
failed.

How rows are matched
--------------------

- A segment is judged at the widest shape of its net that holds both of its
  ends. Such a shape is a special wire (at its DEF width), a via's metal, a
  block pin or the pin of a placed cell or macro (from the LEFs that the
  run's layout was read with). A piece that runs from a rail into a pin stub
  is judged at the narrower of the two shapes that it joins.
- A via row belongs to the via arrays of its cut layer whose outline holds
  one of its ends. Rows and arrays that meet are taken as one group, and the
  group's current is divided by all its cuts. The analysis merges nodes that
  lie closer than 10 um. At the top it had moved both ends of 221 TopVia2
  rows off their via, to between 2.1 and 4.9 um from its center. These rows
  matched nothing until such a row was allowed to take the nearest via
  within 10 um.
- Every row of the four current files was matched. A row that no shape or
  via holds fails the check, as ``make em-check-bad`` shows (below).
- The partition's LEF had been rewritten by a later flow run, so its hash
  no longer matched the one that the top's run recorded. The check then
  takes the copy that the run keeps, whose hash matches.

The bad cases (``tests/cases/em_cases.rst``) end as they must::

   Metal1          10     1  1.3636  600.00 uA   0.44 um  0.440 mA  VDD (10.540, 7.560) to (20.000, 7.560), special wire
   Via1             3     1  1.2500 5000.00 uA   10 cuts  4.000 mA  VDD (20.000, 7.560), 1 array(s), 1 row(s)
   FAIL em_overload: worst ratio 1.3636 on Metal1
   VDD.current.csv:9: Metal2 segment VDD (30.000, 7.560) to (30.000, 15.120) lies in no shape of the net
   VSS.current.csv:11: Via1 via VSS (25.000, 3.780) to (25.000, 3.780) has no via of the net within 10 um
   FAIL em_stray: 2 rows matched no grid shape

What was not checked
--------------------

- Signal wires are not judged, and neither are AC, peak or RMS limits. Only
  the grid's DC currents are checked.
- The currents are those at the sign-off's power figure. This is the
  functional workload at the typical corner (1.2 V, 25 °C), not the power at
  the slow corner.
- No temperature derating is applied, since the kit gives none (see above).
- The analysis feeds each level through its top supply pins as ideal sources
  along their whole length. These are TopMetal1 in the partition's own run
  and TopMetal2 at the top, so those layers carry no current in the reports.
  The partition's TopMetal1 stripes are judged in the top's run as the
  partitions' pins (0.0076), with each partition's power drawn at its pins.
  For TopMetal2 we only have an estimate by hand. Each net carries 151 mA
  over 32 or 33 straps, which is 4.7 mA per strap even if a strap were fed
  from one end. Against 80 mA for a 5 um strap, that is a ratio of 0.06.
- The top treats each partition as a block that draws its power at its
  pins. The partition's inner grid is judged only in its own run.

Closure runs
------------

The check ran again on the whole sign-off runs ``lp-4`` and ``top-l``
(commit b55e512). Every grid layer stays within its limit; the worst
ratios are on Metal1, 0.082 in the partition and 0.121 at the top. The
top's TopMetal1, where the partitions draw their power, reaches 0.007.
