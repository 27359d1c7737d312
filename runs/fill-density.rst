======================================
Run record: metal and TopMetal fill
======================================

1. Fill
=======

``scripts/finish_gds.sh`` now draws the Metal1 to TopMetal2 fill of the
sealed chip GDS with ``scripts/fill_metal.py`` instead of the kit's
``filler.py``. On flow-full3 the kit's fill left 83 window markers of
Metal2 to Metal5 under 25% coverage and Metal2 at a global density under
35% (M2.j), and it broke its own spacing rules against drawn metal
(M5Fil.c 3, TM1Fil.c 230). The Activ and GatPoly fill of ``scripts/fill_activ.py`` is
unchanged.

Every size and distance is read from the kit's ``sg13g2_tech_default.json``
at run time. Where it is stricter than the maximal deck (``MFil_a1`` 2.0 um
against 1.0 um, ``MFil_b`` 0.6 um against 0.42 um), the rule file is
followed. Each layer is filled in three passes into what the previous
passes left: the rule file's fill rectangle, the same rectangle upright for
channels between vertical wires, and squares of the minimum fill width. The
dense pattern sets the rectangles at the minimum fill space and is used on
Metal1 to Metal5 only, where the estimated coverage calls for it (section
2). The fill shapes are listed below.

============  ===========================  =================  ===========  ======================
Layers        Shapes (um)                  Pitch (um)         Open area    Clearance (um)
============  ===========================  =================  ===========  ======================
Metal1 to 5   5.0 x 2.0, rows shifted 3.1  6.2 x 3.2          50.4%        0.42 to metal, 0.6 to
standard      2.0 x 5.0, 2.0 x 2.0         3.2 x 6.2, 2.6                  fill, 1.0 to TRANS
Metal1 to 5   5.0 x 2.0, rows shifted 3.1  5.6 x 2.6          68.7%        as above
dense         2.0 x 5.0, 2.0 x 2.0         2.6 x 5.6, 2.6
TopMetal1,    5.0 x 10.0, rows shifted     8.0 x 13.0         48.1%        3.0 to metal, 3.0 to
TopMetal2     7.5, 10.0 x 5.0, 5.0 x 5.0   13.0 x 8.0, 8.0                 fill, 4.9 to TRANS
============  ===========================  =================  ===========  ======================

One grid step (5 nm) is added to every clearance, because sizing a 45 degree
edge rounds onto the database grid. Fill also keeps out of the following,
grown by the clearance of the layer: the seal ring and everything outside
its hole, Passiv and dfpad, each SRAM outline on the layers of its LEF pins
and obstructions (Metal1 to Metal4 for the four SRAMs of the chip), and the
outlines of the PHY black boxes (LEF block whose GDS cell is empty) and of
the pad cells (LEF class PAD, COVER or ENDCAP, or any cell holding dfpad)
on every layer. Existing fill, the no-fill and slit layers and NoMetFiller are kept
out as well. The LEFs are the chip's SRAMs, ``views/usb_phy_ctrl.lef``,
``views/sata_phy.lef`` and the kit's IO LEF, all taken from
``flow/config.mk``.

2. Tiles and density
====================

The chip is cut into 200 um tiles from the corner of the chip boundary, so
every 400 um step of the 800 um density windows falls on a tile edge. Each
tile and layer is filled on its own by one of the worker processes
(``threads``, 2 by default), inside the tile shrunk by half the fill space,
so fill of neighbouring tiles keeps the fill space. KLayout's fill picks an
origin per part of a polygon, and shapes of two parts that meet closer than
the fill space are dropped and filled again in the next of three rounds. A
last check in each tile drops any shape that breaks a fill space or a
clearance. It dropped none in the runs below.

After the first fill the coverage of every window, and of the chip, is
estimated from the metal area of each tile (drawn and fill). Tiles that
overlap a window under 27% (the minimum plus a 2% margin) are filled again
with the dense pattern. When the whole chip is under the global minimum
plus 2%, every tile of the layer is. The script prints the estimate per
layer, for example on the test layout of section 3::

    fill_metal.py: Metal2    estimated 45.7% on the chip (35% to 60%), 24.0% to 58.0% in 9 windows, 1 under 25%, 0 over 75%

3. Runs
=======

Two layouts were filled both ways and checked with the kit's full DRC
(main deck, density and maximal deck). The chip GDS was not available.

* ``gcd`` of ORFS for ihp-sg13g2 (186.2 um die), with the fill of the ORFS
  flow removed and the kit's seal ring added at the die size. The seal ring
  hole (113.4 um square) lies inside the core, so most of the DRC markers of
  this layout come from the seal ring over the cells and are the same both
  ways.
* A 1600 um test layout with one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` from
  the kit's GDS at (300, 250), an empty ``usb_phy_ctrl`` cell at
  (300, 800), a ``sg13g2_IOPadIn`` with a ``bondpad_70x70``, wires on every
  metal (Metal5 and TopMetal straps across the SRAM), a 45 degree Metal3
  wire, a TRANS box and a Metal3 no-fill box, sealed at 1600 um.

The kit's fill ran as in the former ``finish_gds.sh``, the new fill with
the four LEFs, and DRC with three processes of one thread each::

    klayout -n sg13g2 -zz -r filler.py -rd no_activ -rd output_file=kit_metal.gds sram_sealed.gds
    klayout -n sg13g2 -zz -r scripts/fill_metal.py -rd input=sram_sealed.gds -rd output=own_metal.gds -rd threads=3 -rd lefs="..."
    python3 run_drc.py --path=own_metal.gds --topcell=fill_test --run_dir=drc_own --mp=3 --density_thr=1

On ``gcd`` both fills were followed by ``fill_activ.py``. On the test
layout it was not run, because its black-box table holds the chip's PHY
positions. ``scripts/finish_gds.sh`` itself was run once on the ``gcd``
GDS, where it sealed a 3660 um die from ``flow/config.mk`` and ended with
``finish_gds.sh: wrote .../7_filled.gds``.

4. Results
==========

The DRC counts of every fill and density rule are listed below (kit fill /
new fill). Rules not listed had no marker in any run: M1Fil to M5Fil .a1,
.a2, .b, .c, .d and .k, TM1Fil and TM2Fil .a, .a1, .b, .c and .d, AFil.a to
AFil.j except those listed, GFil.a to GFil.j, M1.k to M5.k, TM1.c, TM1.d,
TM2.c and TM2.d.

======================  =============  ===============
Rule                    gcd            Test layout
======================  =============  ===============
M1Fil.h to M5Fil.h      0 / 0 each     0 / 1 each
M1.j to M5.j            1 / 1 each     0 / 0
AFil.g                  1 / 1          1 / 1
AFil.g2                 0 / 0          9 / 9
GFil.g                  0 / 0          1 / 1
======================  =============  ===============

The one window of the test layout under 25% is (400, 800) to (1200, 1600),
whose area is 60% black box. It reaches 24.01% with the dense pattern on
every free part, and the script estimated 24.0%. The kit's fill has no
marker there because it fills the black box, as the shape counts inside
the outlines show (kit / new).

==========  ===============  ===============  ==========
Layer       SRAM outline     PHY outline      Pad cell
==========  ===============  ===============  ==========
Metal1      0 / 0            19,200 / 0       184 / 0
Metal2      2 / 0            19,200 / 0       384 / 0
Metal3      262 / 0          13,527 / 0       29 / 0
Metal4      353 / 0          13,527 / 0       29 / 0
Metal5      4,192 / 8,097    13,527 / 0       29 / 0
TopMetal1   1,140 / 1,249    3,648 / 0        0 / 0
TopMetal2   1,176 / 1,325    4,000 / 0        11 / 0
==========  ===============  ===============  ==========

The global densities of the density deck are listed below (kit / new). On
``gcd`` the seal ring hole is 37% of the die, so no fill can reach 35%
there, and Metal1 gets no fill because no 2 um square fits between the cell
rails.

==========  =================  =================
Layer       gcd                Test layout
==========  =================  =================
Metal1      32.53 / 32.53%     44.21 / 46.56%
Metal2      12.45 / 18.39%     42.59 / 45.68%
Metal3      11.86 / 20.09%     40.18 / 46.51%
Metal4      15.93 / 25.70%     40.90 / 47.19%
Metal5      17.10 / 27.18%     41.27 / 40.88%
TopMetal1   27.36 / 29.02%     42.29 / 36.42%
TopMetal2   25.03 / 30.23%     42.94 / 35.27%
==========  =================  =================

Time and peak memory, measured with ``/usr/bin/time``, are listed below.

==============================================  ============  ===============
Step                                            Wall time     Memory
==============================================  ============  ===============
``filler.py``, test layout                      17 s          673 MB
``fill_metal.py``, test layout, 3 processes     41 s          531 MB
``fill_metal.py``, ``gcd``, 2 processes         7 s           408 MB
``finish_gds.sh``, 3660 um die (fill 114 s)     197 s         945 MB
DRC, test layout (kit / new)                    528 / 562 s   1.29 / 1.24 GB
DRC, ``gcd`` (kit / new)                        135 / 151 s   548 / 548 MB
==============================================  ============  ===============

5. Bad inputs
=============

The script raises, and ``klayout`` exits with 1, on a missing input, a GDS
without seal ring (``gcd`` before sealing), a LEF with an unknown layer and
the standard cell LEF, whose macros would keep the core clear::

    ERROR: RuntimeError: fill_metal.py: missing.gds is missing
    ERROR: RuntimeError: fill_metal.py: no EdgeSeal in the layout
    ERROR: RuntimeError: fill_metal.py: bad.lef:150: unknown layer Metal9
    ERROR: RuntimeError: fill_metal.py: .../sg13g2_stdcell.lef:33: macro of class CORE or without SIZE

It also stops when a metal layer is missing, when fill cells are already in
the layout, on an ORIGIN other than 0 0, and when no fill is placed on any
layer. Only macros of class BLOCK, PAD, COVER and ENDCAP are accepted.

6. Open points
==============

* The fill has not run on the chip. Its time on the routed chip is not
  known. On the empty 3660 um die it took 114 s.
* The M5Fil.c and TM1Fil.c markers of the kit's fill on flow-full3 did not
  appear on either test layout, so their cause is not confirmed.
* Metal1 fill needs 2 um free between rails, so the core gets almost none.
  M1.j passed on flow-full3 with the kit's 1 um squares, and it must be
  checked again on the next chip run.
* Where every tile is filled densely for a low global density, the global
  maximum (60%) is only estimated, not enforced.
* Windows that are mostly black box (``usb_phy_ctrl``) stay under 25% by
  design until the PHY layout is merged.
* AFil.g2 (3 windows on flow-full3) was not addressed. ``fill_activ.py``
  was left as it is.

5. First run on the chip
========================

``scripts/finish_gds.sh`` filled the sealed GDS of flow-full4 in 791 s
with two processes. The script's own estimates, from the metal area of
each 200 um tile, are listed below. The sign-off DRC of that GDS had not
ended at this record, so these are estimates and not DRC counts.

==========  =========  ===========  ============  =================
Layer       shapes     dense tiles  chip (est.)   windows under 25%
==========  =========  ===========  ============  =================
Metal1      162,604    40           42.4%         1
Metal2      326,985    361          34.1%         3
Metal3      254,227    112          43.6%         5
Metal4      289,484    32           46.3%         1
Metal5      345,238    32           47.9%         1
TopMetal1   11,062     0            not judged    not judged
TopMetal2   47,413     0            not judged    not judged
==========  =========  ===========  ============  =================

Metal2 stays under its 35% global minimum even with every tile filled
densely, and the windows left under 25% need a reading of where they lie
against the SRAMs and the empty PHY outlines.
