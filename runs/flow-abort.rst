=================================================================
Run record: flow-abort, the chip of 1880606 to the filled GDS
=================================================================

1. Run
======

The flow of ``make flow-eco-if-missed`` at twelve threads, on a new clone
of 1880606 (the sixteen RTL mends, ``rtl-defects.rst`` section 8) with an
empty build folder, from 12:25 to 16:32 (4 h 7 min). From 12:34 to 15:50
it shared the machine with ECO runs at four threads (``eco-reg.rst``), and
from 13:19 to 13:58 also with the function group at ``-j 4``. Figures are from the flow's own logs and
reports; setup and hold are at slow with the flow's global route
parasitics, and are estimates.

============================  ============  ===========================================
Stage                         Time          Result
============================  ============  ===========================================
synthesis                     2 min 56 s
floorplan and grid            1 min 11 s
placement                     16 min        global placement 12 min 46 s
clock tree                    9 min 21 s
global route                  50 min 8 s    no overflow, 10.56 m (Metal2 at 32.86% of
                                            its resources); setup +0.049 ns after the
                                            last repair and -0.023 ns after the
                                            antenna repair, TNS 0.0 ns; hold +0.121 ns
first detailed route          1 h 19 min    clean; 8.41 m, 750,696 vias; 51 nets over
(``droute``)                                the antenna ratio
antenna rounds (``antenna``)  74 min        two rounds: 51 nets and 174 diodes, then 1
                                            net and 5 diodes, then none
fill cells, final report,     about 3 min
GDS merge
seal ring and fill            11 min
============================  ============  ===========================================

The final database holds 345,061 instances, 1,162 of them antenna diodes
(179 placed by the antenna rounds). Against flow-reg (the layout of
00d67b3, ``flow-reg.rst``), the first route took 12 min less and the
antenna rounds 11 min less, and the global route ends 0.052 ns worse in
setup. Every stage is stamped, so ``make signoff`` on the same build folder
starts after the fill.

The layout as the flow's final report draws it (reduced to 700 pixels):

.. image:: flow_abort_routed.png

2. The ECO stage on this layout
===============================

``make flow-eco-if-missed`` went on to the ECO stage, whose own extraction
of the routed database reads setup -0.068 ns and hold +0.091 ns at slow,
with 21 slew and 13 capacitance misses (output pads included). The stage
was first started with the ECO script of 1880606 and stopped in its first
seconds, before any repair, and then run with that of 6a6885d (``eco-reg.rst``, section 4).
Its result is not part of this record.

3. Not run
==========

The sign-off command has not run on this layout.
