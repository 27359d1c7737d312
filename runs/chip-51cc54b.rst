===========================================================================
Run record: chip-51cc54b, macro pin diodes to the filled GDS
===========================================================================

1. Run
======

``make flow-gds FLOW_CORES=12`` on a new clone with an empty build folder,
started at 09:10 at commit 408daf4 (diodes with the global placement).
The diodes after the last timing repair at global route (fc54cb3) were
pulled into the clone at 09:37, while the clock tree stage ran and before
the global route stage that reads them started, so the layout is that of
the flow inputs of fc54cb3, which are those of 51cc54b. The RTL is that of
chip-1b38926. The bench change of 51cc54b reaches neither the flow nor the
layout. Beside the flow, the bench changes ran on three threads in a
folder of their own.

The filled GDS of 3cdddde held one net over the kit's antenna ratio that
no check of the flow or of sign-off saw: ``u_core.g_buf[4].u_buf.u_macro``
``A_ADDR[4]`` (net ``net50479``) at 259 on Metal4 against 200, counted on
the GDS with the SRAM's own wire and gates. The router's check leaves out
the wire behind each macro pin, which the SRAM's LEF gives as up to 41% of
the ratio, and the PHY black boxes have no drivers in the merged GDS. The
flow now puts a diode beside each macro input and each gate on a PHY
output, first with the global placement and again after the last timing
repair, where repair had split the net.

2. Flow
=======

Times are from the flow's logs (``scripts/stage_times.py``). Setup and hold
are at slow with the flow's global-route parasitics, and are estimates.

============================  ============  ===========================================
Stage                         Time          Result
============================  ============  ===========================================
synthesis                     2 min 46 s
floorplan and grid            40 s
placement                     10 min 46 s   1,758 diodes at macro inputs and 129 at
                                            gates on PHY outputs before legalization
clock tree                    5 min 58 s
global route                  30 min 29 s   no overflow, 10.39 m; 774 diodes after the
                                            last repair; setup +0.097 ns and hold
                                            +0.127 ns after the antenna repair
first detailed route          51 min 21 s   clean; 8.35 m, 751,666 vias; 46 nets over
                                            the router's antenna ratio
antenna rounds                44 min        46 nets and 153 diodes (618 decap cells
                                            removed), then 1 net and 5 diodes (24),
                                            then none
fill cells, final report,     about 8 min   7_filled.gds at 11:45
GDS merge, seal ring and
fill
============================  ============  ===========================================

The whole flow took 2 h 35 min. The machine ran faster than for
chip-1b38926 (4 h 26 min) at every stage, the global route among them,
whose work is about the same, so the times of the two runs are not
compared.

The layout as the flow's final report draws it (reduced to 700 pixels):

.. image:: chip_51cc54b_routed.png

3. Sign-off
===========

``signoff run signoff/hfbs_chip.toml -D variant=base -j 6 --record`` ran in
the clone, at ca0ad4a (the flow inputs of 51cc54b; the pending rows of
slack, clocks and electrical read from the quick timing run below), from
15:25 to 16:57, beside the GDS antenna check and the ECO stage. The clone
lies outside the project's usual folder, so the lock check had no lock to
compare there (N/A); CI compares it on every run. ::

  SIGNOFF OPEN hfbs_chip (not signed off): 23 passed; open: mutants, routing,
  drc, slack, clocks, electrical; not applicable: lock, frozen, levels,
  faults, record

=============  =======================================================
check          result on this layout
=============  =======================================================
slack          setup -0.884 ns at slow in ``func`` and ``bist`` on 2 of
               33,601 endpoints, ``u_bist.u_usb_engine.expect_value[2]``
               to ``u_bist.u_usb_engine.fail``; hold met everywhere, worst
               +0.008 ns at fast in ``shift``
clocks         232.35 ps at typical on 8 of 15,794 register pins, the
               ``u_tag.hold_addr`` registers, in each mode
electrical     slew at SRAM inputs in each mode: 13 at slow, 12 of them at
               the ``g_buf[4]`` SRAM (worst ``A_DIN[54]``, 0.8017 ns
               against 0.5952) and ``u_rxq`` ``B_ADDR[1]`` (0.5956 ns);
               9 at typical and 10 at fast, all at ``g_buf[4]``
routing        the Minimum Cut markers inside the PHY analog straps' via
               arrays (1,528, 4,584, 2,344 and 1,544 on Metal2 to Metal5),
               the same counts as on chip-1b38926
drc            density under 25% in the 800 um window at (2800, 1600)
               over the USB PHY black box, Activ and Metal1 to Metal4
mutants        25 of 30 caught, the same draw and survivors as before
=============  =======================================================

LVS (28 items), the kit's main deck apart from density, IR, power, the
router's antenna check, equivalence and the gate-level runs pass.

The path that misses setup runs through one-size cells into 115 to 208 fF
(``expect_value[2]`` Q at 1.31 ns of slew, a ``nand3_1`` at 2.35 ns). Read
on the routed database and on the global route guides, its nets were
already routed three to four times their pins' box by the global router:
611 um for two pins 159 um apart, 708 um for 199 um and 1,025 um for 353
um, with guides of about the same length. The flow's estimate on those
global routes read +0.097 ns after the last repair, so the loss is not a
detour of the detailed router; why the estimate of these long, detoured
nets read 0.98 ns better than the extraction was not traced.

The quick timing run that came first (``--only
parasitics,slack,clocks,electrical,antenna -j 4``, 14:29 to 14:38 on the
previous day's checkout) read the same slack, clock and slow-corner slew
figures.

4. Antenna ratios on the GDS
============================

``scripts/check_antenna_gds.sh`` on this layout's ``7_filled.gds``, eight
threads, 15:07 to 16:23 (a first start on the previous day was ended
unfinished)::

  FAIL: metal ratio over 220 at 4 gates, worst 483.8 on Metal5 at (2302.99, 2089.01) in hfbs_chip
    483.8 on Metal5 at (2302.73, 2087.28) in hfbs_chip
    268.7 on Metal5 at (1487.95, 972.05) in hfbs_chip
    268.7 on Metal5 at (1487.69, 973.52) in hfbs_chip
    stands: 204.9 on Metal4 at (2978.09, 2205.47) in hfbs_chip
    stands: 204.9 on Metal4 at (2976.49, 2205.47) in hfbs_chip
    stands: 202.3 on Metal3 at (554.03, 2117.07) in hfbs_chip
    stands: 202.3 on Metal3 at (552.43, 2117.07) in hfbs_chip
  check_gds: 30 markers read, 8 gates over the kit's metal ratio, 4 over 220, 0 markers of other rules

The markers over 220 lie on the two clock muxes,
``u_core.u_clk.u_usb_clk_mux.u_mux`` and ``u_core.u_clk.u_sata_clk_mux.u_mux``
(``sg13g2_mux2_2``), whose ``A0`` gates are on the ``clk_out`` nets of
the two PHY black boxes. The flow's diode steps left out nets and pins of
clock type, so these two gates had none. The markers that stand lie inside
the ``g_buf[4]`` and ``g_buf[2]`` SRAMs. The net of the fault reported on
3cdddde (``g_buf[4]`` ``A_ADDR[4]``) is not among the markers. Both diode
steps of the flow now take the clock nets of PHY outputs, and the ECO stage
gives a diode to each gate on a PHY output that has none within 10 um
(294df1f); neither change has run through the whole flow.

5. Not run
==========

The project's own checks other than the GDS antenna check did not run on
this layout. Their pending rows (SRAM clock leads, row gaps without decap)
carry the figures of chip-1b38926.

6. Bench case for the DMA buffer offset
=======================================

No bench case sent a DMA Setup with a non-zero buffer offset, so an RTL
that took the offset from another dword of the FIS passed every run. The
protocol run now has drive 2 send the DMA Setup of a queued read and of a
queued write with an offset of 200h. Measured with the bench build of
51cc54b, in Verilator at three threads:

=====================================  ======================================
RTL                                    protocol run
=====================================  ======================================
as committed                           PASS, 7.2 s; both commands end with
                                       sense 0Bh/4Bh/00h, one SRST each
line 165 of ``sata_receive.sv``        FAIL, 4 checks: status 00 and no SRST
negated, in a copy outside the tree    for both commands; no other case fails
=====================================  ======================================

The whole bench passes on the committed RTL (12 runs, 284 MB/s, DMA Setup
6 cycles).

7. After this run
=================

The ECO stage ran twice on this layout's routed database; the second
variant, with diodes at the PHY output gates, meets setup and hold and
passes the GDS antenna check (``runs/eco-51cc54b.rst``).
