==========================================
Run record: flow-full5, fourth pass to GDS
==========================================

1. Changes since flow-full4
===========================

Run flow-full5 rebuilt the chip from synthesis with the flow of commit
e53befe, on the same RTL as flow-full4. Sign-off of flow-full4 had found
setup at -7.000 ns on paths through short nets that the global route had
sent up to 2 mm round the crowded middle of the core. The changes below
were made to relieve the crowding and to judge timing again on the final
global routes.

===================================  =================================================
Change                               Reason (flow-full4)
===================================  =================================================
TopMetal1 straps 2.2 um wide in      each strap's Metal1 to TopMetal1 via stack
place of 4.0 um, same 15 um pitch    blocked the upright Metal2 and Metal4 tracks
(``flow/pdn.tcl``)                   under it, about 27% of them
routing adjustments 0.55, 0.45,      upright layers full in the middle of the L
0.10, 0.05 on Metal2 to Metal5, in
place of 0.65, 0.5, 0.15, 0.05
(``flow/before_global_route.tcl``)
SRAM read registers moved in front   read registers of ``g_buf[0]`` and ``g_buf[2]``
of their pins after global           300 um from their pins in the median, read data
placement                            of ``g_buf[4]`` -1.467 ns at global route
(``flow/after_global_place.tcl``)
last repair of setup and hold on     nets rerouted by the legalizations after the
the final global routes              stage's repair were not judged again; the worst
(``flow/after_global_route.tcl``)    net of sign-off, 136 um between its pins, had
                                     been routed 173 um by the first global route
                                     and 2010 um in the end
===================================  =================================================

The last point was read from the routed database of flow-full4. Of the
96,372 nets that the first global route (``flow/probe_grt.tcl``) and the
detailed route share, 23 were routed over twice their first length plus
300 um. Their cells had moved by one row or a few sites in the
legalizations that follow each repair, so their nets were routed again
round routes already laid.

2. Synthesis, floorplan and placement
=====================================

Synthesis took 2 min 16 s, and floorplan and placement 16 min at ten
threads, of which 13 min 28 s was global placement. The floorplan check
passed every target::

  pass: L utilization 53.0% (cells 1.983 mm2 in 90916 instances, SRAMs 1.431 mm2, L 6.441 mm2)
  pass: scan chains of 3812, 3812, 3812, 3812 flops
  check_floorplan: every target met

Every SRAM read data pin had a single register behind it, which was moved::

  [INFO FLW-0979] after_global_place.tcl: 704 of 704 SRAM read data pins have their register moved in front of the pin

The distance from each read data pin to its load on the placed database is
listed below (``g_buf[4]`` has the worst read path).

============================  ===================  ===================
Read pin to load (um)         flow-full4           flow-full5
============================  ===================  ===================
``g_buf[0]``, median / max    300 / 322            33 / 49
``g_buf[2]``, median / max    300 / 337            33 / 50
``g_buf[4]``, median / max    86 / 343             21 / 40
worst of the other eight      ``u_tt_lo`` max 355  ``u_txq`` max 43
============================  ===================  ===================

3. Clock tree
=============

The tree stage took 3 min 13 s. The test clock taps moved both mux inputs
as in flow-full4, and the test clocking hold repair needed 125 buffers
(130 in flow-full4)::

  [INFO FLW-0960] test_hold.tcl: worst hold slack on the test clocking -3.513 ns
  [INFO FLW-0961] test_hold.tcl: worst hold slack on the test clocking after repair 0.050 ns

4. Global route and repair
==========================

The global router counts 10% more Metal2 and Metal4 resources with the
narrower straps (2,245,250 and 2,263,491 against 2,034,065 and 2,052,282).
With the new adjustments it routed without overflow after 5 extra
iterations (36 in flow-full4)::

  Total          6800152       1138692           16.75%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 10273672 um

``flow/probe_grt.tcl`` routed the tree database of flow-full5 twice without
repair, once with the new adjustments and once with those of flow-full4,
beside the run. The table compares them with the same probe on flow-full4.

=============================  ================  ================  ================
Global route, no repair        flow-full4        flow-full5,       flow-full5
                                                 old adjustments
=============================  ================  ================  ================
wire                           11.79 m           10.38 m           10.27 m
nets routed over twice their   5,145 of 27,114   3,953 of 26,788   3,878 of 26,788
box (box over 50 um)
routed / box                   1.702             1.401             1.384
worst setup                    -11.338 ns        -1.878 ns         -1.611 ns
setup TNS                      -6438.2 ns        -232.0 ns         -126.8 ns
worst hold                     -1.956 ns         -0.256 ns         -0.283 ns
=============================  ================  ================  ================

The straps and the read registers brought most of the gain, and the
adjustments a smaller part. The stage's own repair then ran as below.

==========================  ===================  ===================
Global route (slow)         flow-full4           flow-full5
==========================  ===================  ===================
setup before repair         -3.729 ns, 1,693     -1.102 ns, 245 ends
                            ends
setup after repair          -1.467 ns, 119 ends  -0.006 ns, 1 end
repair_timing               4,007 s              328 s
antenna violations          634, 406, 21, 14, 0  741, 458, 14, 10, 0
stage time                  2 h 18 min           19 min 52 s
==========================  ===================  ===================

The last repair of ``flow/after_global_route.tcl`` counted the nets left
far round by the incremental routes and judged timing on the routes as
they stood::

  [INFO FLW-0945] after_global_route.tcl: before_last_repair: 172 nets routed over twice their pins' box plus 200 um, worst net52091 (717 um over)
  [INFO FLW-0946] after_global_route.tcl: before_last_repair: worst setup -0.016 ns, TNS -0.0 ns, worst hold 0.049 ns
  [INFO FLW-0961] test_hold.tcl: worst hold slack on the test clocking after repair 0.050 ns
  [INFO FLW-0946] after_global_route.tcl: after_last_repair: worst setup 0.004 ns, TNS 0.0 ns, worst hold 0.050 ns

Setup and hold were met with global-route parasitics when detailed
routing started.

5. Detailed route and GDS
=========================

Detailed routing took 2 h 10 min at twelve threads and 10.2 GB, of which
the first route took 57 min. It fell from 34,964 violations to none in
eight passes. Antenna repair then inserted 93, 8 and 1 diodes, and each
reroute ended clean::

  Number of violations = 34964, 8168, 6688, 308, 42, 2, 2, 0
  Found 52 antenna violations, inserted 93 diodes; reroute 2303, 211, 164, 3, 0
  Found 7 antenna violations, inserted 8 diodes; reroute 183, 12, 7, 0
  Found 1 antenna violations, inserted 1 diodes; reroute 61, 4, 2, 0
  [INFO ANT-0002] Found 0 net violations.

The short of the SATA clock net over ``u_txq`` that flow-full4 kept did not
come back, and the final route report is empty. The first route took about
as long as in flow-full4, and the three antenna reroutes took most of the
rest. The final report, the GDS merge, the seal ring and the fill took
12 min. The fill of commit df453db estimated Metal2 at 38.6% of the die.

The final report's routing congestion map is shown below (red is fullest).
Against flow-full4 the band between the tag tables and the data queues is
lighter, and the fullest areas now lie at the ends of the SRAMs.

.. image:: congestion_full5.png

6. Sign-off, timing group
=========================

The sign-off command judged the layout of flow-full5 (variant ``full5``,
flow of commit e53befe, fill of commit df453db) in groups, each with an
output folder of its own::

    signoff run signoff/hfbs_chip.toml -D variant=full5 --only parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions,power,ir -j 3 --out build/signoff/full5_timing
    signoff run signoff/hfbs_chip.toml -D variant=full5 --only lock,rebuilt,lvs,routing,antenna,grid,macros,placement,structure,crossings,equiv,size -j 3 --out build/signoff/full5_layout
    signoff run signoff/hfbs_chip.toml -D variant=full5 --only drc -j 3 --out build/signoff/full5_drc

The IR check stopped at first on a feed point that no longer lay on metal::

    error drop/VSS: power.sources: ['TopMetal1', 1059.8, 320.0] lies on no wire of VSS

The VSS strap under the south pad is narrower now, and
``scripts/power_sources.tcl`` printed 1060.70 um for it on the flow-full5
floorplan. With that point in ``signoff/hfbs_chip.toml`` (commit of the
same name) IR was run again alone and passed. The timing group gave the
figures below, against the same group on flow-full4.

==============================  ==========================  ==========================
Figure                          flow-full4                  flow-full5
==============================  ==========================  ==========================
func setup, slow                -7.000 ns, 630 ends,        -0.630 ns, 22 ends,
                                TNS -498.1 ns               TNS -2.955 ns
func hold, typical / fast       not recorded / -0.739 ns    -0.081 / -0.132 ns,
                                                            1 / 12 ends
shift hold, fast                not recorded                -0.132 ns, 18 ends
clock pin slew, typical         416.64 ps, 10 pins          339.58 ps, 7 pins
slew misses, slow (func)        191 (PHY analog pins)       137 (PHY analog pins first)
capacitance misses, slow        70, up to 999.4 fF          35, up to 377.1 fF
nets without parasitics         25 (PHY analog nets)        25 (PHY analog nets)
IR drop, VDD / VSS              0.473% / 0.403%             0.641% / 0.511%
power, corners, sdc,            pass                        pass
constrained, exceptions
==============================  ==========================  ==========================

Of the 22 setup misses, 20 lie in the scoreboard (``u_sb``, from
``report_pending`` and the entry registers, -0.308 ns at worst) and one
in the BIST engine of the USB clock, the worst::

     7  205.8844    1.0553    1.1156    4.4631 v u_core.u_bist.u_usb_engine.expect_value[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     7  336.4050    1.7277    1.5382    6.0013 v place45002/X (sg13g2_buf_1)
     1  197.2901    2.6804    2.5595   10.0625 v _206979_/Y (sg13g2_nand3b_1)
                                       -0.6304   slack (VIOLATED)

Its three weak drivers carry 197 to 336 fF, loads that the flow's own
estimates had kept under the Liberty limits. The capacitance misses are of
the same kind, the worst on the read registers of ``u_txq`` and ``u_doutq``
that now stand at their SRAM pins and drive their loads from there. The
flow therefore repairs slew and capacitance to 80% of their limits from
commit 4ec5b0e on, which has not yet been run.

The hold misses all end at SRAM data inputs of ``g_buf[4]`` and come from
the input registers of ``g_buf[0]``, which synthesis shares between the five
``g_buf`` wrappers::

    hold/func/fast_1p32V_m40C fail -0.13207 ns (at least 0), u_core.g_buf[0].u_buf.din_q[54]$_DFF_P_/Q to u_core.g_buf[4].u_buf.u_macro/A_DIN[54]

The synthesis change of commit be106a9 gives each wrapper its own input
registers again (``rtl-check.rst``, section 4).

7. Own checks
=============

The project's own checks ran on the same layout, with the current density
check reading the currents of the IR run above.

============================  ======  ============================================
Check                         Result  Figures
============================  ======  ============================================
floorplan                     pass    53.0% of the L; chains of 3812 flops
final, cells                  fail    98,648 cells (pending ``final_cells``)
final, decap and spares       pass    135 groups, farthest flop 182.8 um
SRAM clocks (tree stage)      pass    no pin late; least lead 0.350 ns (slow) and
                                      0.157 ns (fast), pending ``sram_late_clock``
scan shift                    pass    ``SCAN PASS`` on the final netlist
four-state, netlist           pass    ``XCHECK PASS 400 cycles``
analog straps                 pass    every target met
current density               pass    49.85% on a VDD Metal1 rail
============================  ======  ============================================

The current density rose from 36.71% to 49.85%, at the east end of a
Metal1 rail (3291.5, 1837.2), within the 70% target. The narrower TopMetal1
straps halve the cuts of each Metal1 to TopMetal1 stack, and the highest
Via1 figure rose from 2.41 to 3.30% of its limit. Why the Metal1 rail
figure rose by a third at an unchanged strap pitch was not traced. The SRAM clock lead fell from 0.480 to 0.350 ns
at slow, and the tree stage needed 819 hold buffers.

8. Sign-off, layout group
=========================

The layout group passed every check once the pending rows of routing and
LVS, which described the clock short of flow-full4, were removed. Both
checks failed only on those rows::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 0 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    6 of 6 items passed, 31 s
  PASS  placement    3 of 3 items passed, 35 s
  PASS  antenna      1 of 1 items passed, 86 s
  PASS  crossings    14 of 14 items passed, 136 s
  PASS  equiv        6 of 6 items passed, 138 s
  PASS  grid         11 of 11 items passed, 189 s
  FAIL  lvs          28 of 29 items passed, 2723 s
          fail pending/*: nothing fails under the pending row hfbs_chip:lvs: remove the row
  FAIL  routing      6 of 7 items passed, 3382 s
          fail pending/*: nothing fails under the pending row hfbs_chip:routing: remove the row
  PASS  macros       27 of 27 items passed, 3392 s

9. Synthesis of commit be106a9, global route probe
==================================================

The synthesis that lets the rtl check pair the registers
(``rtl-check.rst``, section 4) was taken through placement and the tree
as variant full6 beside the sign-off runs. Its global route stage was
stopped to keep memory for the DRC decks, and ``flow/probe_grt.tcl`` then
routed its tree database without repair. The table compares it with the
same probe on flow-full5.

=============================  ================  ================
Global route, no repair        flow-full5        full6
=============================  ================  ================
cells in the L                 1.983 mm2         2.017 mm2
nets routed over twice their   3,878 of 26,788   3,785 of 27,085
box (box over 50 um)
routed / box                   1.384             1.383
worst setup                    -1.611 ns         -1.509 ns
setup TNS                      -126.8 ns         -51.8 ns
worst hold                     -0.283 ns         -0.469 ns
=============================  ================  ================

The state machines in their RTL encoding did not slow the design at this
stage. The repair of the stage and the later stages were not run on it.

10. Sign-off, DRC group
=======================

The DRC group took 2 h 7 min. Every deck but density reported no marker
(main, maximal, front-end and well rules), and 1,087 markers where bond
pads meet their I/O cells lie inside the kit's black boxes and are not
counted. Metal2 now reaches 38.64% over the die, so M2.j is met. Twelve
window markers remain, listed below.

======================================  ======================  ================
Window (um)                             Rules                   Coverage
======================================  ======================  ================
(2400, 1200) to (3200, 2000)            AFil.g2, M1Fil.h to     18.6 to 21.3%
                                        M5Fil.h
(800, 1600) to (1600, 2400)             M2Fil.h, M3Fil.h        24.8%, 24.0%
(800, 2000) to (1600, 2800)             M2Fil.h, M3Fil.h        24.3%, 24.2%
(1200, 2000) to (2000, 2800)            M2Fil.h, M3Fil.h        23.9%, 23.8%
======================================  ======================  ================

The first window lies over the empty ``usb_phy_ctrl`` black box, which
covers 60% of it. The others lie in the most crowded part of the core,
where the routing leaves gaps narrower than a 2.0 um fill square with its
clearances. They stand in ``signoff/pending``.

11. Not done
============

A whole sign-off run was not made on flow-full5, since the flow and the
sign-off groups took most of the session. The function group (bench,
mutants, coverage, gatesim) and rtl were not run on this layout; bench and
mutants ran in CI on the same RTL (15 of 15 bench items, mutants 24 of
30). The synthesis change of commit be106a9 and the repair margins of
commit 4ec5b0e have not been taken to a routed layout, and no timing ECO
was tried on flow-full5.
