=========================================================
Run record: eco-reg, the ECO stage on the flow-reg layout
=========================================================

1. Purpose
==========

The flow-reg layout of 00d67b3 (``flow-reg.rst``) misses setup at slow by
0.127 ns, clock pin slew on 8 gated registers and slew at 8 inputs of the
``g_buf[4]`` SRAM. The ECO stage of the verdict run (``eco-verdict.rst``)
routed its changes with the kept nets held as special boxes, and sign-off
then failed the routing check on minimum area markers across the chip. This
record is the reworked stage on the flow-reg layout, run into variant
``eco2`` of that run's build folder with ``make flow-eco
ECO_VARIANT=eco2 FLOW_CORES=4``, beside the flow of 1880606 at twelve
threads and, for 39 min, the function group at ``-j 4``.

2. Causes read on the flow-reg layout
=====================================

The figures below were read from the routed database with the sign-off
command's parasitics (``--only`` runs of flow-reg) in an OpenSTA session
of their own.

* Clock pins: the tree builder hung ``u_tag.hold_addr[0]`` to ``[4]`` and
  ``hold_lba[0]`` on ``clkbuf_4_0_0_u_core.u_tag.hold_clk`` (a
  ``sg13g2_buf_16``), 780 to 805 um away, with 1,353 um of routed wire,
  981 um of it on Metal5. The three other ``hold_addr`` registers sat 685
  um from their leaf buffer. The 4_cts database shows the same places, so
  the tree stage's placement estimate passed these nets. Clock pin slew:
  0.226 ns at typical and 0.276 ns at slow on the five, 0.162 and 0.212
  ns on the three. The four ``hold_lba`` registers on the same two leaf
  nets read 0.177 to 0.179 ns at slow, and every other register pin 0.142
  ns or less.
* SRAM inputs: the ``g_buf[4]`` SRAM (x 2962 to 3154 um) is driven from
  placement buffers 800 to 1,340 um away, over 1,160 to 1,660 um of wire,
  mostly on Metal5 (``A_DIN[62]``: 1,657 um from a ``sg13g2_buf_8``).
* Setup: the worst paths end on the scoreboard's ``left_big`` registers
  through a ``sg13g2_nand3b_1`` that drives 571 um of wire (145 fF) to a
  ``sg13g2_buf_8``: 1.97 ns of slew and 1.69 ns of delay at slow. The
  library has the cell in one size only. On paths within 0.2 ns of failing
  there are five drivers over 1 ns of slew.

3. Tries
========

=====  =======================  =========================================
try    stage as run             what happened
=====  =======================  =========================================
1      5_2_route.odb as input,  stopped 8 min into the detailed route with
       plain detailed route     ``DRT-1010 Unsupported non-orthogonal
                                wire`` on hundreds of nets that the stage
                                had not touched. The first route's
                                database has no such wire; extraction
                                reorders every wire (101,117 nets marked
                                ordered after it, none before)
2      extraction in a session  ran to its end in 2 h 28 min
       of its own
=====  =======================  =========================================

Try 2, from the stage's log (``FLW-0992`` lines are the stage's own
reports; those after a repair are estimates)::

  before: worst setup -0.127 ns, worst hold 0.089 ns, 20 slew and 12 capacitance misses (2.4 min)
  12 register clock pins over 0.17 ns
  after_clock_pins: worst setup -0.127 ns, worst hold 0.060 ns (2.9 min)
  after_repair_setup: worst setup 0.123 ns, worst hold 0.060 ns (3.4 min)
  10 cells added, 25 resized, 36 with a pin on another net
  795 decap cells removed around 35 new or resized cells
  router violations 1479, 683, ..., 0; 125 nets routed again (151.6 min)
  4 antenna violations after the route
  after_route: worst setup -0.267 ns, worst hold 0.026 ns (154.8 min)
  after_route: 1 slew and capacitance misses besides the output pads

The 8 SRAM-side buffers took every ``g_buf[4]`` input but one off its
limit (``A_DIN[26]`` reads 0.595 ns against 0.5952 ns). The two clock
buffers took the 12 register pins over 0.17 ns (the 8 ``hold_addr`` and
4 ``hold_lba`` registers). The setup repair's estimate of +0.123 ns
was not met: read once routed, the worst path runs from
``u_sb.report_dwords[1]`` through a side branch of six ``rebuffer`` cells
of the flow's own repair and the same ``sg13g2_nand3b_1`` stage (1.694 ns)
to ``g_entry[5].u_entry.left_big``, -0.267 ns. That net's wire is the same
571 um as before the stage. The stage's route left 4 nets over the
antenna ratio: three inputs of the SRAM-side buffers and the core clock's
root net ``clknet_0_in_core_clk_regs``.

4. Changes after the tries
==========================

From try 2, the stage now gives a ``sg13g2_buf_8`` beside each driver over
1 ns of slew on a path within its setup margin, before the setup repair,
a diode beside each SRAM-side and clock buffer that ends a long wire, and
decap back into the gaps round the moved cells before its route, and runs
the flow's antenna rounds on its route before the fill stage's hook
(``flow/eco.tcl``, ``flow/flow.mk``). From its sign-off (section 5), each
cluster of clock pins within 60 um gets a buffer of its own. None of these
changes has run on this layout.

5. Sign-off of try 2
====================

``signoff run -D variant=eco2 --only
parasitics,slack,clocks,electrical,antenna,routing -j 3`` in the flow-reg
clone, started at 16:06 beside the flow and the ECO stage on flow-abort::

  OPEN  antenna      0 of 1 items passed
        fail nets: 4 nets break an antenna rule: net52641 on Metal4 at eco_sram_buffer54281/A
        (ratio 374.45, at most 200.00), net50603 on Metal3 at eco_sram_buffer54287/A (ratio
        851.11), net50602 on Metal3 at eco_sram_buffer54288/A (ratio 835.17) and 1 more
  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_buf[4].u_buf.u_macro/A_DIN[26]
        0.5952 ns (at most 0.5952)
  OPEN  slack        49 of 51 items passed
        fail setup/func/slow_1p08V_125C: -0.2666 ns (at least 0), u_core.u_sb.report_dwords[1]$_DFF_P_/Q
        to u_core.u_sb.g_entry[5].u_entry.left_big$_DFF_PN0_/D; 20 of 33600 endpoints miss,
        by 4.432 ns in all

The fourth antenna net is the core clock root ``clknet_0_in_core_clk_regs``
(Metal3 cumulative ratio 279.43), which the stage did not touch: its cells
kept their masters and places, and its wire changed from 917 to 919 um
(Metal5 20 um to none), so the detailed router rerouted it while it repaired
its markers. Against flow-reg, the SRAM input slew misses fell from 8 to 1
in each mode (that pin is over its limit by 4 fs), hold is met in every
mode and corner, and setup is 0.14 ns worse on the same stage. Setup
fails in ``func`` and ``bist`` alike, and the slew item at slow in all three
modes. The clocks check ended after 79 min::

  OPEN  clocks       6 of 9 items passed
        fail slew/func/typ_1p20V_25C: 198.94 ps (at most 150),
        u_core.u_tag.hold_addr[5]$_DFF_P_/CLK; 3 of 15794 pins over

The buffer of the first leaf net, beside the five ``hold_addr`` registers,
took them under the limit. That of the second stood at the centre of two
clusters about 400 um apart (``hold_addr[5]`` to ``[7]`` at y 2560 um,
three ``hold_lba`` registers at y 2950 to 2980 um), and the three
``hold_addr`` pins rose from 162 to 199 ps. The stage now gives each
cluster of pins within 60 um a buffer of its own; that change has not run.
The routing check had not ended when this record was written.

