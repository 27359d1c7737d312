===========================================================================
Run record: chip-1b38926, the mended RTL to the filled GDS and sign-off
===========================================================================

1. Run
======

``make signoff`` at twelve threads on a new clone of 1b38926 with an
empty build folder, started at 18:46 as ``make signoff SIGNOFF_VARIANT=eco
FLOW_CORES=12 SIGNOFF_ARGS="-j 10 --record"``. The RTL is that of the
sixteen mends (``rtl-defects.rst``); the flow's inputs are those of
1880606, whose layout is run flow-abort (``flow-abort.rst``). The chain was
stopped at 23:12, in the first seconds of the ECO stage, once the flow's
layout had its sealed and filled GDS, and the sign-off command was started
on that layout (variant ``base``) with ``make signoff SIGNOFF_VARIANT=base
FLOW_CORES=12 SIGNOFF_ARGS="-j 10 --record"``, which found every flow stage
stamped and ran nothing of the flow again. The ECO stage routes its
changes and runs antenna rounds, the final report and fill again, and with
the whole sign-off after it (1 h 41 min on earlier layouts) the run would
not have ended within the working time left, so the ECO variant of this
layout is not part of this record.

The machine ran nothing else, except two runs of the sign-off bench group
at ``-j 2`` on another clone from 18:48 to 18:58, the SRAM clock and
floorplan checks at two threads and one from 19:23 to 19:31, and the
timing checks of section 3 at ``-j 4`` from 23:13 to 23:28.

2. Flow
=======

Times are from the flow's logs (``scripts/stage_times.py``). Setup and hold
are at slow with the flow's global-route parasitics, and are estimates.

============================  ============  ===========================================
Stage                         Time          Result
============================  ============  ===========================================
synthesis                     3 min 22 s
floorplan and grid            1 min 5 s
placement                     14 min 46 s   global placement 12 min 2 s
clock tree                    7 min 51 s
global route                  47 min 8 s    no overflow, 10.56 m; setup +0.049 ns
                                            after the last repair and -0.023 ns
                                            after the antenna repair, TNS 0.0 ns;
                                            hold +0.121 ns
first detailed route          1 h 28 min    clean after 12 passes; 8.41 m, 751,507
                                            vias; 51 nets over the antenna ratio
antenna rounds                1 h 30 min    two rounds: 51 nets and 174 diodes (694
                                            decap cells removed beside them, 49
                                            min), then 1 net and 5 diodes (24 decap
                                            cells, 40 min), then none
fill cells, final report,     about 13 min
GDS merge, seal ring and
fill
============================  ============  ===========================================

The global route reads the same figures as flow-abort (wire length,
setup after each repair, hold). The first route gives 751,507 vias
against the 750,696 that flow-abort records, so the two layouts are not
taken to be the same. The floorplan check on the placed database reads
53.2% over the L (1.673 mm2 of cells in 93,442 instances, 1.431 mm2 of
SRAM, L of 5.837 mm2) and four scan chains of 3,948 flops.

The layout as the flow's final report draws it (reduced to 700 pixels):

.. image:: chip_1b38926_routed.png

3. Timing checks ahead of the whole run
=======================================

The sign-off command reads ``signoff/pending`` when it starts, and a row
under which nothing fails fails its check. So that the whole run judges
this layout's open items, ``signoff run -D variant=base --only
parasitics,slack,clocks,electrical,antenna -j 4`` ran beside it in a folder
of its own (23:13 to 23:28). Its items agree with those of the whole run
(section 4). The pending rows of 1b38926 for slack, clocks and electrical
each still had a failing item under them, and antenna, which has no row,
passed.

4. Whole sign-off
=================

The sign-off command ran from 23:12 to 00:53 (1 h 41 min at ``-j 10``)
and ended::

  SIGNOFF OPEN hfbs_chip (not signed off): 23 passed; open: mutants, routing,
  drc, slack, clocks, electrical; not applicable: lock, frozen, levels, faults, record

Each check, with its time in seconds (``scripts/signoff_summary.py``)::

  ===========  =====  =======  ================
  check        state  seconds  items
  ===========  =====  =======  ================
  lock         n/a    0
  design       pass   6        14 pass
  bench        pass   243      15 pass
  coverage     pass   635      3 pass
  mutants      open   4950     1 fail, 1 pass
  gatesim      pass   3109     24 pass
  size         pass   26       2 pass
  equiv        pass   420      6 pass
  rtl          pass   3029     6 pass
  structure    pass   89       6 pass
  crossings    pass   357      13 pass
  frozen       n/a    0
  placement    pass   266      3 pass
  macros       pass   3917     27 pass
  grid         pass   1667     11 pass
  routing      open   5923     4 fail, 5 pass
  antenna      pass   261      1 pass
  power        pass   2105     3 pass
  ir           pass   3464     2 pass
  drc          open   5211     5 fail, 3 pass
  lvs          pass   6040     28 pass
  corners      pass   554      15 pass
  parasitics   pass   473      3 pass
  slack        open   549      2 fail, 49 pass
  clocks       open   1054     3 fail, 6 pass
  electrical   open   476      12 fail, 16 pass
  sdc          pass   1078     32 pass
  constrained  pass   1078     26 pass
  exceptions   pass   1007     3 pass
  rebuilt      pass   0        8 pass
  levels       n/a    0
  goals        pass   0        3 pass
  faults       n/a    0
  record       n/a    0
  ===========  =====  =======  ================

What each open check reported, in short:

* ``slack``: setup -0.068 ns at slow in ``func`` and ``bist`` on 2 of
  33,596 endpoints (TNS -0.095 ns), ``u_mover.u_din.state[0]`` to the
  clock gate of ``u_sb.g_entry[0].u_entry.u_data_gate``; every other item
  passes, hold at worst +0.075 ns at fast in ``shift`` and +0.091 ns at
  fast in ``func``.
* ``clocks``: 294.71 ps at typical on 10 of 15,794 register pins in each
  mode, the 8 ``u_tag.hold_addr`` registers (283 to 295 ps) and
  ``hold_lba[3]`` and ``[21]`` (152 and 154 ps), behind
  ``u_tag.u_hold_gate``; port skew 0.127 ns at most.
* ``electrical``: 9 inputs of the ``g_buf[4]`` SRAM over their slew limit
  at slow (worst ``A_DIN[51]``, 0.7423 ns against 0.5952 ns) and 7 at
  typical and fast, in each mode; one capacitance miss at slow,
  ``_188226_/Y`` (an ``sg13g2_inv_1`` with three loads) at 307.2 fF
  against 300 fF.
* ``routing``: opens, shorts and layers pass; 10,000 Minimum Cut markers
  listed on Metal2 to Metal5 (1,528, 4,584, 2,344 and 1,544), every one on
  ``sata_avdd[0]`` or ``sata_avss[0]``, the analog straps' multi-cut
  arrays (the ``tool:`` row, tried again on this layout).
* ``drc``: kit main deck clean; AFil.g2 and M1Fil.h to M4Fil.h each with
  one window marker at (2800, 1600), the 800 um window over the empty USB
  PHY black box; AFil.g3 met.
* ``mutants``: 25 of 30 over all modules (83.3%, against 85%), the same
  survivors 2, 7, 11, 17 and 24 as the function groups of 5ceb0dd and
  00d67b3; control logic 16 of 20 (80.0%).

Passed checks with figures: bench 15 of 15 (283 MB/s read, DMA Setup in 6
cycles, the runs 78 s in all); coverage 96.8% of lines and 94.5% of
branches; size 69,500 cells without buffers and ties; IR drop 0.555% on VDD
(6.66 mV) and 0.519% on VSS; LVS 28 of 28 items over 345,061 instances;
the final netlist against the RTL 6 of 6; equivalence 6 of 6; gate-level
runs 24 of 24; antenna, no net over the ratio. The sign-off's own counts
of the routed chip: 104,335 placed cells, 53.6% utilization of the core
rectangle with the PHY macros, 8.41 m of wire and 751,582 vias. The run's
figures are in ``signoff.csv``.

5. Own checks and hand-off views
================================

``make signoff`` ran the project's own checks and the hand-off views
beside the sign-off command (``build/own``).

=====================  ================================================================
Check                  Result
=====================  ================================================================
floorplan              every target met: 53.2% over the L, macros and PHY pins as
                       planned, four chains of 3,948 flops, grid connected
final layout           missed: 457 row gaps without decap that could take
                       ``sg13g2_decap_4``, first at (1402.08, 593.46), 9.12 um wide;
                       103,173 placed cells against about 101,600 (1.02 times);
                       122 spare groups of 732 cells, inputs tied, every flop
                       within 177.6 um of a spare flop
SRAM clocks            10 pins outside 0.6 to 0.8 ns of lead at slow (pending rows
                       ``sram_late_clock`` and ``sram_early_clock``): 5 under 0.6
                       ns, least ``u_txq`` ``A_BIST_CLK`` at 0.265 ns, and 5 over
                       0.8 ns, most ``u_rxq`` ``B_BIST_CLK`` at 0.908 ns; every pin
                       ahead of its registers at fast
scan shift             pass: 4,148 pattern bits through each chain on the final
                       netlist, 0 mismatches
four-state netlist     pass, 400 cycles; the start without reset is caught
analog straps          every target met, 150 via ends against the minimum cut rules
current density        pass: 40.58% of the DC limit at worst, on a VSS Metal1
                       rail at (2277.44, 2105.21), limit 70%
hand-off views         pass, 32 of 32 items read back
=====================  ================================================================

The decap miss was not listed in ``signoff/pending`` when the run started,
so ``make signoff`` fails on it (section 6). Its cause: the antenna
rounds remove the decap cells within reach of each new diode, 718 in this
run, so that the legalizer can place the diodes, and only plain fillers
are placed after detailed routing. The ECO stage places decap in the free
sites of its routed chip; it did not run on this layout.

6. Not run, and weak points
===========================

* The ECO stage and its sign-off on this layout.
* ``make signoff`` itself fails, on the own check of the final layout,
  since its decap miss had no row when the run began; the row
  ``final_decap`` now stands in ``signoff/pending``. The run was not
  repeated with it.
* The sign-off lock check reads N/A in this clone, which has no lock
  folder beside it. ``signoff lock`` in the project's checkout read LOCK
  PASS on the same files.
