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

3. Timing checks
================

``signoff run -D variant=base --only parasitics,slack,clocks,electrical,antenna
-j 4`` ran from 14:29 to 14:38 in a folder of its own::

  SIGNOFF PARTIAL hfbs_chip (not signed off): 2 passed; open: slack, clocks,
  electrical

* ``antenna`` and ``parasitics`` pass.
* ``slack``: setup -0.884 ns at slow in ``func`` and ``bist`` on 2 of
  33,601 endpoints (0.894 ns in all), ``u_bist.u_usb_engine.expect_value[2]``
  to ``u_bist.u_usb_engine.fail``. The path runs through one-size cells
  into 115 to 208 fF (``expect_value[2]`` Q at 1.31 ns of slew, a
  ``nand3_1`` at 2.35 ns). The global routes read +0.097 ns, so the loss
  comes with detailed routing. Its cause was not traced in this session.
* ``clocks``: 232.35 ps at typical on 8 of 15,794 register pins, the
  ``u_tag.hold_addr`` registers.
* ``electrical``: 13 inputs of the ``g_buf[4]`` SRAM over their slew limit
  at slow (worst ``A_DIN[54]``, 0.8017 ns against 0.5952 ns).

Each is a miss on the pending rows of chip-1b38926, which name that run's
figures. The setup miss is 13 times worse than there.

4. Antenna ratios on the GDS
============================

``scripts/check_antenna_gds.sh`` (``make antenna-gds``) was started on
this layout's ``7_filled.gds`` at 14:29 with eight threads. It had reached
the Metal4 ratio at 14:49, about three minutes a layer, and had not ended
when this record was written, so this layout has no result of it. Its
probe (``make antenna-probe``) fails on the inverter over the ratio alone,
as it must.

5. Not run
==========

The whole sign-off command and the own checks other than the GDS antenna
check did not run on this layout, since the session's working time ended
first: LVS, DRC, routing, equivalence, gate-level runs and IR among them.
The function group of 51cc54b (bench, coverage, mutants) passed its bench
(15 of 15, 56 s) and coverage (3 of 3) under the sign-off command, and was
stopped in its mutants, which would have taken over an hour, so the mutant
figure is that of chip-1b38926.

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
