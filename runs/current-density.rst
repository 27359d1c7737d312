==========================================
Run record: supply current density check
==========================================

The supply grid of the chip is checked for DC current density by
``scripts/check_current_density.py`` (``make current-density``). It reads the
current file that PSM writes for each supply net in the sign-off IR run
(``<NET>.current.csv``), takes the width of every segment and the cut count of
every via from the special wiring, the via arrays and the instance pins of the
net in the database, and compares the result with the ``DCCURRENTDENSITY
AVERAGE`` value of the layer in ``sg13g2_tech.lef``. Every segment and every
cut must stay below 70 % of that value. A segment that lies in no supply
shape, a via row with no via array near it, or a layer without a limit fails
the check.

1. Method
=========

1.1 Segments
------------

The width of a segment is the dimension across it of the supply shape that
contains both of its nodes, and the longest such shape along the segment is
used. PSM merges the shapes of a layer before it places nodes, so a segment
can also run through several touching shapes (pins of abutted pad cells, a
rail into a cell pin). The widest shape at each point along it counts then,
and the narrowest point is taken.

1.2 Vias
--------

PSM gives each cut of a via array its own resistor, unless the whole array is
smaller than the node pitch (ten track pitches, at most 10 um), and then
merges the nodes of each metal within half a node pitch of a kept node. The
resistors between the same two merged nodes are folded into one. This was
seen in the sample: the 29-cut ``via1_2_12000_440`` array at (338.8, 370.44)
appears as five Via1 rows about 2.46 um (six cuts) apart, while the 10-cut
``via1_2_4000_440`` array at (1799.8, 1013.04) appears as one row. A via row
therefore stands for a group of cuts. The check rebuilds the group from the
merge windows, a cut inside the windows of several rows counts as a share in
each, and the row current is divided by the group size.

2. Sample run
=============

The check was run on the PSM sample for VDD (649,080 rows), written by
``analyze_power_grid -enable_em`` on the placed database
``flow/results/ihp-sg13g2/hfbs_chip/ci/3_place.odb`` at the default power of
PSM. The currents are not those of the sign-off workload, so the figures show
that the check works and are not a result for the chip. The figures of the
sign-off run will be added here from ``build/own/current_density.log``.

The per-layer figures of the sample are listed below.

=========  ==========  ========  =======  ======================
Layer      Limit       Rows      Worst %  At (um)
=========  ==========  ========  =======  ======================
Metal1     1 mA/um     445,359   334.77   (1798.920, 1013.040)
Via1       0.4 mA/cut  23,210    39.80    (1799.050, 1013.040)
Metal2     2 mA/um     1,077     0.31     (1771.000, 3536.000)
Via2       0.4 mA/cut  23,210    39.80    (1799.800, 1013.040)
Metal3     2 mA/um     1,436     6.21     (3351.000, 2102.500)
Via3       0.4 mA/cut  23,210    39.80    (1799.800, 1013.040)
Metal4     2 mA/um     6,484     16.01    (538.264, 658.325)
Via4       0.4 mA/cut  31,396    40.09    (1592.095, 1092.722)
Metal5     2 mA/um     10,667    22.61    (1408.507, 440.660)
TopVia1    1.4 mA/cut  28,993    89.21    (1769.800, 997.920)
TopMetal1  15 mA/um    29,042    13.58    (3323.720, 3150.130)
TopVia2    10 mA/cut   7,035     12.03    (3316.300, 2148.720)
TopMetal2  16 mA/um    17,961    11.43    (951.910, 344.070)
=========  ==========  ========  =======  ======================

The run ended with::

   VDD: 12568 segments judged across touching shapes, 1599 via rows with no cut of their own judged as one cut
   check_current: FAIL worst 334.77 % of the DC limit on VDD Metal1 at (1798.920, 1013.040), limit 70 %, 0 unjudged, 22 s

The Metal1 figure is the followpin rail (0.44 um) next to the 4 um via stack
at (1799.8, 1013.04), which carries 1.47 mA on the rail and 1.59 mA through
the stack. A run takes
about 22 s and 1.2 GB on one core.

3. Bad inputs
=============

Two altered copies of the sample were checked to show that the check fails.
In the first, the current of one Metal5 segment (line 574,442, 0.904 mA) was
multiplied by 50. In the second, the file was cut after 20,000,000 bytes, in
the middle of a line. The results are listed below.

==========================  ====  ============================================================
Input                       Exit  Last line
==========================  ====  ============================================================
one current times 50        1     ``FAIL worst 1130.50 % of the DC limit on VDD Metal5 at
                                  (1408.507, 440.660)``
cut at 20,000,000 bytes     2     ``ERROR ...VDD.current.csv:316439: unparsed line (expected 7
                                  fields): Metal1,1866.7850,2797.2000,Metal1,1866.9550,2797.200``
==========================  ====  ============================================================

An empty file (``file is empty``), a file for a net that is not in the
database (``net VDDX is not in ...``) and a missing database also stop the
check with exit 2. The sample with every current divided by ten passed, with
Metal1 at 33.48 % as the worst figure.

4. Open points
==============

The following were not checked or are known to be approximate:

* The cut groups of a via row are rebuilt from PSM's merge rule and not read
  from PSM. 1599 rows of the sample got no cut of their own, and they were
  judged as one cut, which is pessimistic.
* 12,568 segments of the sample were judged across touching shapes, where
  the width rule is an approximation of the merged polygon that PSM uses.
* A segment that runs across a wide shape, such as a ring, takes the length
  of that shape as its width, as PSM does. Such segments are judged too
  leniently.
* The node pitch rule is taken from the PSM source of this OpenROAD release
  and must be revisited when OpenROAD is updated.
* Only VDD was available as a sample. VSS and the sign-off currents are not
  checked yet.
