==========================================
Run record: flow-full3, second pass to GDS
==========================================

1. Changes since flow-full2
===========================

Run flow-full3 took the chip from synthesis to the routed GDS again, with
the fixes that the sign-off run of flow-full2 called for. The table lists
them with the report that gave each reason.

=====================================  ===============================================
Change                                 Reason (flow-full2)
=====================================  ===============================================
``phy_ready`` through a ``sync_cell``  crossings: one register captured it (bff7a25)
in the link
layer parasitics fitted to the         setup -2.69 ns at sign-off, where the flow read
extraction (``flow/layer_rc.tcl``)     -0.66 ns; Metal5 0.086 against about 0.2 fF/um
                                       (``layer-rc.rst``)
shift mode holds ``rst_n``,            shift removal -3.46 ns from ``rst_n``, hold
``test_mode`` and ``scan_en``          -3.42 ns at the ``test_mode`` pad register
hold repair on the test clocking       231 D-pin and 5 SCD-pin hold misses in shift
after the tree
(``flow/test_hold.tcl``)
analog straps before detailed          LVS: 25 opens on the unrouted analog nets
routing (``flow/analog_straps.tcl``)   (``analog-straps.rst``)
Metal5 global-route reduction 0.05,    37 overflows at the SRAM side edges in the
60 iterations, congestion allowed      first global route of this run (section 3)
=====================================  ===============================================

2. Floorplan probe with turned SRAMs
====================================

Beside this run, a copy of the flow turned the four SRAMs inside the L
(``u_txq``, ``u_rxq``, ``u_dinq``, ``u_doutq``) upright by 90 degrees, so
that a net crossing them vertically would detour round a 137 to 220 um wide
macro instead of a 685 to 703 um wide one, while Metal5 still crosses them
horizontally. Its global placement had 10% more wire (6.98 m against
6.34 m), and its detailed placement stopped::

  [INFO DPL-0312] Found 880 edge spacing violations and 0 padding violations.
  [WARNING DPL-0201] Placement check failure during legalization.
  Error: detail_place.tcl, 38 bad optional access

The probe was not pursued further in this run.

3. Global route
===============

The first global route with the PHY analog nets handed to the router failed
(``analog-nets.rst``), and the nets were drawn instead. Without them, the
first global route ended with 37 overflows (33 on Metal5), all at the side
edges of the ``u_dinq`` and ``u_doutq`` SRAMs, of ``g_buf4`` and of
``g_buf2``, where the nets that go round the SRAMs crowd the only layer
that crosses them. With Metal5 reduced by 0.05 instead of 0.15 and 60
iterations, 6 overflows were left::

  Total          6166157       1317149           21.36%             1 /  0 /  6
  [INFO GRT-0018] Total wirelength: 12122294 um

The detailed router is left to clear those. The repair that followed then
stopped on a hold buffer of the test clocking that the tree stage had set
dont_touch (``RSZ-3006``, ``hold52619/A``). The buffers are now left free,
and the tree stage was run again.

4. Placement and clock tree
===========================

The flow ran at eight threads through global routing and at fourteen for
detailed routing. The floorplan check passed every target on the placed
database::

  pass: L utilization 53.1% (cells 1.987 mm2 in 91169 instances, SRAMs 1.431 mm2, L 6.441 mm2)
  pass: scan chains of 3811, 3812, 3812, 3813 flops
  check_floorplan: every target met

The 139 spare groups left no flop farther than 179.9 um from a spare flop.
With the fitted parasitics the tree stage found setup at -1.98 ns before
its repair and -0.33 ns after it (placement parasitics), where flow-full2
had read +0.01 ns with the platform's. Its functional hold repair inserted
400 buffers (1,049 in flow-full2). The repair on the test clocking then
found 303 endpoints, worst -3.62 ns, and inserted 882 hold buffers, after
which the worst hold slack on the test clocking was +0.05 ns::

  [INFO FLW-0960] test_hold.tcl: worst hold slack on the test clocking -3.619 ns
  [INFO RSZ-0046] Found 303 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 882 hold buffers.
  [INFO FLW-0961] test_hold.tcl: worst hold slack on the test clocking after repair 0.050 ns

5. Global route and repair
==========================

The global route took 980 s and left the 6 overflows of section 3. The
repair that follows it, with global-route parasitics, ran for 57 minutes in
all. Its setup repair found 1,089 endpoints, worst -3.53 ns, and stopped at
-0.707 ns (TNS -78.7 ns) with ``RSZ-0062 Unable to repair all setup
violations``. Its hold repair found 1,501 endpoints, most at SCD pins of
scan flops behind long clock nets (worst -1.50 ns), and ended with
``RSZ-0064 Unable to repair all hold checks within margin``. The antenna
repair inserted 639, 24 and 1 diodes in three rounds and then found no
violation. The stage took 74 minutes and 3.4 GB.

======================  ================  ================
Figure at global route  flow-full2        flow-full3
======================  ================  ================
wire                    11.0 m            12.1 m
overflow                0                 6 (allowed)
setup WNS after repair  -0.11 ns          -0.71 ns
                        (platform RC)     (fitted RC)
antenna diodes          583               664
======================  ================  ================

6. Detailed route and finish
============================

The analog straps were drawn ahead of detailed routing (25 nets, 2 supply
and 6 signal tracks in the east gap, 2 and 3 in the south gap). The router
converged to no violation in eight passes, and four rounds of antenna
repair (96, 26, 1 and 1 diodes) each routed clean again::

  [INFO DRT-0199]   Number of violations = 39950.
  [INFO DRT-0199]   Number of violations = 8532.
  [INFO DRT-0199]   Number of violations = 7359.
  [INFO DRT-0199]   Number of violations = 164.
  [INFO DRT-0199]   Number of violations = 24.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

The stage took 75 minutes at fourteen threads and 11.3 GB. The final
report took 85 s and the seal ring and fill 16 minutes. The picture below
is the routed chip from the flow's final report, and the second its worst
path as the flow saw it.

.. image:: layout_routed.png

.. image:: worst_path_full3.png

7. Sign-off
===========

``make signoff SIGNOFF_ARGS="--record -j 3"`` ran from commit 65bdbc2 on
variant ``base``. It was stopped after 2 h 17 min of the sign-off command,
while its main DRC deck, the routing check, the gate-level runs and the
mutants were still running, so it wrote no ``report.json`` and no
``runs/signoff.csv``. The checks that had reported are listed below with
the command's own figures (coverage passed as well).

===========  ======  ===========================================================
Check        Result  Figures
===========  ======  ===========================================================
lock,        pass
rebuilt,
design,
size,
structure
rtl          error   ``[[inserted]] ports: VDD matches no port of the final
                     netlist``
equiv        open    same stop as rtl
antenna      pass
crossings    open    14 of 15; the shift entry for ``rst_n`` matched no
                     crossing; ``phy_ready`` passes
placement,   pass    IR drop 0.43% on VDD and VSS (5.14 mV worst)
power,
grid, ir,
corners
bench        pass    15 of 15, read 284 MB/s, DMA Setup 6 cycles
parasitics   open    26 nets: the 25 strapped analog nets and
                     ``spare_104_low``
electrical   open    97 slew and 39 capacitance misses at slow (func)
slack        open    40 of 51 items
lvs          pass    28 of 28 design items; the only miss was the stale pending
                     row of the 25 opens, which the straps closed
===========  ======  ===========================================================

The slack items against flow-full2 are given below.

=============================  =====================  ====================
Item                           flow-full2             flow-full3
=============================  =====================  ====================
func setup, slow               -2.69 ns, 694 ends,    -0.753 ns, 131 ends,
                               TNS -333.5 ns          TNS -34.6 ns
func hold, fast                -0.043 ns, 4 ends      -0.993 ns, 51 ends
shift removal, slow            -3.46 ns               none
shift hold, slow               -3.42 ns               -2.98 ns, 304 ends
=============================  =====================  ====================

The worst setup path runs from ``u_core.u_mover.u_din.look_ctx[3]`` to
``u_core.u_sb.ctx_look_tail[7]``. The func hold misses are SCD pins of
``u_core.u_sb.g_info[0]`` behind the long clock nets that the repair after
global routing could not mend (``RSZ-0064``). The shift hold misses are D
pins of USB-domain registers fed from core-domain FIFO words
(``u_usb.u_sts_fifo.storage`` to ``u_usb.u_sts_tx.spare_data``). The
first reading, that the test-clocking repair left them for want of setup
margin, is wrong: the tree-stage log shows them met. The routed clock
detours doubled the USB tree's lead over the core tree in test clocking,
and the functional repair after global routing resized or removed some of
the test-clocking hold cells (runs/clock-analysis.rst).

The rtl and equiv errors come from the configuration, which listed the
RTL's supply ports under ``[[inserted]]``, and the crossings miss from its
shift entry for ``rst_n``. Both entries were taken out after the run and
not run again.

A later run of the sign-off command on the same layout finished every
check (``signoff-full3.rst``).

8. Own checks
=============

The project's own checks ran on the same layout beside the sign-off
command, with the results below.

=====================  ======  =========================================================
Check                  Result  Figures
=====================  ======  =========================================================
final (cells)          fail    101,446 cells, 3.27 times the plan
final (decap, spares)  pass    every gap with decap; 139 spare groups, farthest flop
                               172.2 um; every spare input tied
analog straps          pass    25 of 25 nets from PHY pin to pad; 1,283 nearby shapes
                               keep their spacing
SRAM clocks            pass    no pin late; least lead 0.481 ns at slow, 0.168 ns at
                               fast (DR-12 asks 0.6 to 0.8 ns); 37 of 1,282 hold
                               buffers into SRAM inputs
scan shift             pass    every chain on the final netlist, 15,248 scan flops
four-state, netlist    fail    ``scan_out[3]`` unknown in 384 of 400 cycles (gate-model
                               pessimism, ``xcheck-netlist.rst``)
current density        fail    79.65% of the DC limit on a VSS Metal1 rail at
                               (3035.8, 1840.8) um, against 70%
=====================  ======  =========================================================

The current density miss lies in the short rows between the top of the PHY
quarter and the south-west corner of ``g_buf4``; its cause has not been
read. Of sign-off's DRC decks, the density deck reported 87 windows of 800 x
800 um under its minimum fill coverage (Metal2 to Metal5 and Activ) and
Metal2 under 35% over the die, and one extra deck 3 TopMetal2 slit markers
(Slt.c.TM2); five extra decks and the wells deck found none. The main deck
was stopped with 1,332 markers written, most of them pad rules (Pad.fR on
Metal2 to TopMetal2) and TopMetal1 fill (TM1Fil.c); these have not been
read further.
