=====================================================
Run record: the ECO stage on the verdict layout
=====================================================

1. Purpose
==========

The verdict run of 331d2f1 (``runs/verdict.rst``) left setup, hold, slew,
capacitance and two antenna nets open on its routed chip. This record is
the ECO stage (``make flow-eco``, ``flow/eco.tcl``) run on that routed
database, ``6_final.odb`` of variant ``base``, into variant ``eco`` of the
same build folder, and the sign-off of its result.

2. Tries
========

Each try ran ``make flow-eco`` in a new clone of the commit named, whose
``build/`` linked to the verdict run's build folder. The stage reads only
the base variant's final database and constraints and writes its own
variant, so the verdict run's results were not touched.

=====  =======  =======  ==================================================
try    commit   threads  what happened
=====  =======  =======  ==================================================
1      0c2fce2  4        repair as committed: slew and hold. Before the
                         repair, its own extraction read setup -0.332 ns
                         and hold -0.024 ns, equal to sign-off's to the
                         picosecond. The stage had no setup repair, so it
                         was stopped in its route.
2      07403d2  4        setup repair added (sizing and buffering to 0.1
                         ns, no buffer removal, no cloning): setup +0.045
                         ns on the estimate, 27 cells resized, 6 pin swaps;
                         hold +0.050 ns after 4 hold buffers. The route of
                         327 nets reached 0 violations in 54.8 min. Its
                         antenna round found 3 nets and stopped at once
                         in the detailed router: ``DRT-0218 Guide is not
                         connected to design for net net425``, after
                         ``DRT-0215 Pin ...A_BM[28] not covered by guide``.
                         ``net425`` is one of the two nets that the flow's
                         route left over the ratio; its guides were the
                         flow's, and no global route had run for it.
3      5972111  12       antenna repair put inside an incremental global
                         route, diodes legalized alone with the decap
                         beside them removed. Stopped by hand after 4 min,
                         to add the scan input repair below.
4      82808cf  12       hold repair of the scan inputs under the shift
                         mode's minimum input delay (2.0 ns from
                         ``core_clk``), with the flow's hold exception on
                         them lifted for it and put back after it. Its
                         report before the repair read the sign-off's path
                         to the picosecond (``scan_in[3]`` to ``g_buf[1]``
                         ``din_q[0]``, ``SCD``, -0.077 ns), and one hold
                         buffer took it to +0.450 ns on the estimate. The
                         stage then stopped in legalization
                         (``DPL-0036``) on that buffer, which the repair
                         had set beside the input pad, off the rows.
5      8b778d0  12       new cells off the rows are moved onto a cell that
                         they drive before the decap around them is
                         removed (1 cell moved; one SRAM-side buffer,
                         which drives only its SRAM pin, stayed where it
                         was and was legalized). Legalization passed: 45
                         cells added, 27 resized, 1,648 decap cells
                         removed. The route of 329 nets reached 0
                         violations in 21.7 min at twelve threads. The
                         antenna round found 3 nets, inserted 14 diodes
                         inside the incremental global route and placed
                         them (100 decap cells removed), and the detailed
                         router stopped again on ``net425`` with the same
                         two messages.
6      b26b2ce  12       the antenna round is off unless
                         ``HFBS_ECO_ANTENNA`` is 1, so the antenna nets of
                         the routed chip stay as they are and the sign-off
                         antenna check judges them.
=====  =======  =======  ==================================================

The cause of the guide message on ``net425`` was not found. The net runs
to the bit-mask pin ``A_BM[28]`` of the ``g_buf[0]`` SRAM; in the flow's
route it was routed, and left over the antenna ratio, with the guides of
the flow's global route. In tries 2 and 5 the router read 385 guides for
the 21 nets of the round and found none on that pin.


3. The stage's own figures (try 6)
==================================

Try 6 ran from 19:57:55 to 20:49:36 (51 min 41 s), with a clean checkout
built beside it on low priority for part of the time. From its log
(``6_eco.log``; ``FLW-0992`` lines are the stage's own reports, whose
figures after a repair are estimates)::

  before: worst setup -0.332 ns, worst hold -0.024 ns, 27 slew and 16 capacitance misses (3.5 min)
  after_repair_design: worst setup -0.332 ns, worst hold -0.024 ns, 26 slew and 16 capacitance misses (5.4 min)
  after_repair_setup: worst setup 0.045 ns, worst hold -0.153 ns, 14 slew and 16 capacitance misses (5.9 min)
  after_repair_hold: worst setup 0.045 ns, worst hold 0.050 ns, 14 slew and 16 capacitance misses (6.0 min)
  after_repair_scan_hold: worst setup 0.045 ns, worst hold 0.050 ns, 14 slew and 16 capacitance misses (6.5 min)
  45 cells added, 27 resized, 117 with a pin on another net; 1648 decap cells removed around 72 new or resized cells
  route: 329 nets routed; router violations 736, 135, 88, 23, 18, 13, 13, 0 (35.4 min)
  antenna nets left as they are (HFBS_ECO_ANTENNA is not 1): 3 nets
  after_route: worst setup -0.504 ns, worst hold 0.042 ns, 15 slew and 20 capacitance misses (37.9 min)

Design repair inserted 15 buffers in 46 nets; setup repair resized 27
cells up and swapped pins on 6; hold repair added 4 buffers and 1 more for
the scan inputs in shift (``scan_in[3]``: -0.077 ns to +0.450 ns on the
estimate); 12 buffers were set beside ``g_buf[4]`` SRAM inputs. The
largest legalization move was 15.9 um.

The estimates after the repairs were far from what the route gave. The
repairs ran with the extracted parasitics of the routed chip read from
SPEF and printed ``EST-0027 no estimated parasitics. Using wire load
models.``: the nets that the repairs create or split have no parasitics
but those of the wire load model until the route. This is the likely cause
of the gap, not yet checked by a run.

The stage's own figure after the route (-0.504 ns) is not the layout's.
Its SPEF of the slow corner (``6_eco_after_slow.spef``), read in a new
OpenSTA session on the ECO's final database with the ``func`` constraints,
gave -0.055 ns on ``grant_left[8]``, the figure that sign-off gave (section
4). The stage's session had lifted and put back the test mode case
analysis and the scan inputs' hold constraints by then; which of its
constraints differed was not found.

4. Sign-off of the ECO layout
=============================

``make signoff SIGNOFF_VARIANT=eco FLOW_CORES=12 SIGNOFF_ARGS="-j 12"`` in
the clone of try 6 (``9df35a8``, the same stage and fill scripts), started
at 20:50:30. The verdict run's sign-off, own check and hand-off folders
were moved aside first. Against the verdict layout:

=============================  ============================  ============================
Figure                         verdict layout (base)         ECO layout (eco)
=============================  ============================  ============================
Setup, slow, ``func``/``bist``  -0.332 ns, 11 endpoints,      -0.055 ns, 1 endpoint
                               TNS -1.26 ns                  (same end point,
                                                             ``grant_left[8]``)
Hold, fast, ``func``/``bist``   -0.024 ns, 1 endpoint         met
Hold, ``shift``                 -0.077 ns at slow             -0.011 ns at fast on 2
                               (``scan_in[3]``), -0.024 ns   endpoints
                               at fast                       (``u_rxq.record_target`` to
                                                             ``record_bound``)
Slew misses, slow              15 (``g_buf[4]`` SRAM          3 (``g_buf[4]`` ``A_DIN[48]``
                               inputs, worst 0.807 ns)       2.506 ns; ``u_dinq`` SRAM
                                                             ``B_REN`` and ``B_MEN``
                                                             0.612 ns)
Capacitance misses, slow       4 (316 fF at most)            7 (ECO fanout buffers,
                                                             ``fanout54113`` 371.2 fF)
Antenna nets                   2                             3: ``net425`` as before,
                                                             and two nets of the ECO
                                                             (``fanout54107/A`` 215.10,
                                                             ``hold54133/A`` 285.27);
                                                             ``u_core.buf_din[117]``
                                                             no longer breaks the rule
Parasitics                     pass                          pass
DRC (kit main deck, density)   6 density rules: AFil.g2,     6 rules: the same five
                               M1Fil.h to M4Fil.h in the     minimum rules in the USB
                               USB window, AFil.g3 at        window (Activ free part
                               76.83% below it               48.55%), AFil.g3 gone with
                                                             the new Activ fill; one
                                                             M2.b space marker at
                                                             (1688.07, 1316.89), new
LVS                            pass, 28 of 28                pass, 28 of 28
rtl, equiv, gatesim, mutants,  pass                          pass (rtl 6 of 6 with its
ir, power, grid, macros                                      row removed)
=============================  ============================  ============================

The ECO layout's fill was made by the changed Activ fill
(``runs/verdict.rst``, section 11), and the kit's deck found no window over
the Activ maximum on it. The M2.b marker is new against the verdict layout,
whose deck run found no spacing marker; whether it lies on a wire of the
ECO's route was not traced (the stage checks new wires against kept ones,
but not kept ones against each other).

The setup path that remains runs through the same ``sg13g2_nand4_1``
into 60 fF (1.015 ns) as in the verdict run. ``A_DIN[48]`` is now driven by a
wire buffer of the design repair (``wire54108``, ``sg13g2_buf_1``, net
``net54107``), and the capacitance misses are on the outputs of the design
repair's own fanout buffers: the nets that those buffers drive were sized
by the wire load model (section 3). The ECO layout is therefore not taken as the one that
``make signoff`` judges; the default stays ``base``.

The whole run ended at 22:33 (sign-off command 1 h 41 min at ``-j 12``)::

  SIGNOFF FAIL hfbs_chip (not signed off): 24 passed; failed: routing, record;
  open: antenna, drc, slack, clocks, electrical; not applicable: frozen, levels, faults

* ``routing`` fails on items that the verdict layout did not have: 3
  ``Metal_Spacing`` markers on Metal2 on net ``_036923_`` at (1688.16,
  1316.89), the place of the deck's M2.b marker, and ``Min_Area`` markers on
  Metal2 (16,064), Metal3 (2,289) and Metal4 (788) on nets across the chip
  that the stage did not route, such as ``_000049_`` at (1636.32, 882.84).
  The kit's deck found no minimum area error on the same GDS. Whether the
  stage's handling of the kept nets (wires detached, held as special boxes,
  attached again, all stored access points cleared) changed what the
  router's checker reads was not traced. The minimum cut items stand as on
  the verdict layout.
* ``record`` fails because the committed ``runs/signoff.csv`` holds the
  verdict layout's figures (setup -0.332 ns against -0.055 ns here); this
  run was not made with ``--record``.
* ``clocks``: the same 8 register pins at 206.39 ps.
* Own checks beside it: floorplan, scan shift (``SCAN PASS``), four-state
  netlist (``XCHECK PASS``) and analog straps pass; the SRAM clock check
  reads the tree database, which the stage does not change (11 misses at
  slow, pending). The final check misses its decap target: 642 row gaps
  without decap could take ``sg13g2_decap_4`` (first at (468.96, 370.44),
  30.24 um wide), since the stage removes decap around new cells and its
  fill places plain fill cells. Hand-off views: ``HANDOFF PASS``, 32 of 32.

5. Open
=======

* Setup on the ECO layout misses by 0.055 ns on one endpoint through the
  same ``sg13g2_nand4_1``; hold in shift at fast by 0.011 ns.
* The design repair of the stage works without estimated parasitics for
  the nets that it creates or splits.
* The antenna round stops the detailed router on ``net425``.
* The routing check's minimum area and spacing markers on the ECO layout.
* The decap gaps that the stage leaves.

Until these are closed, ``make signoff`` judges the flow's layout
(``base``).
