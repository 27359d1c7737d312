===========================================================
Run record: flow-reg, the chip of 00d67b3 to the filled GDS
===========================================================

1. Run
======

The flow of ``make flow-final`` and ``make flow-gds`` at twelve threads, on
a new clone of 00d67b3 (the RTL mends with the registered outstanding
request flags, ``rtl-defects.rst`` section 7) and an empty build folder.
The run was stopped once, after the global route was stamped, and resumed
from the stamps with the flow of a66da0f, which splits detailed routing
into the stages ``droute`` and ``antenna``; no flow input that the earlier
stages read differs between the two commits (the stamps' hash was checked
equal). Figures are from the flow's own logs and reports; setup and hold
are at slow, with the flow's global route parasitics, and are estimates.

============================  ============  ===========================================
Stage                         Time          Result
============================  ============  ===========================================
synthesis                     4 min 5 s
floorplan and grid            1 min 29 s
placement                     22 min 27 s   global placement 18 min 40 s, beside the
                                            sign-off function group at ``-j 3``
clock tree                    11 min 12 s   setup +0.022 ns after its repair
global route                  43 min 41 s   no overflow, 10.43 m; setup +0.029 ns,
                                            TNS 0, hold +0.126 ns after the last repair
first detailed route          1 h 31 min    clean after 12 passes; 8.40 m, 748,252 vias;
(``droute``)                                66 nets (81 pins) over the antenna ratio
antenna rounds (``antenna``)  about 85 min  two rounds: 66 nets, then 2, then none
fill cells, final report,     3 min
GDS merge
seal ring and fill            section 4
============================  ============  ===========================================

Detailed routing took about 2 h 56 min in all, against 5 h 44 min for the
verdict run of 331d2f1 (first route 2 h 1 min, five antenna rounds), and
the router's checker ends with no net over the ratio, against two there.
The final database holds 344,642 instances, 1,148 of them antenna diodes
(219 placed by the antenna rounds).

2. Antenna rounds
=================

The first route's checker found 66 nets over the kit's cumulative ratio
of 200 (81 pins). The verdict run found 59 at the same point, and its
flow's repair, which puts diodes only at the pins over the ratio, needed
five rounds (59, 14, 5, 1, 1) and left 2 nets.

``flow/antenna_rounds.tcl`` now gives a diode to every gate of each net in
the checker's report that has no diode of its net within 10 um, inside an
incremental global route, with the decap cells within 4 um of each diode
removed and every other cell locked while the diodes are legalized.

======  ============  ================  ============  =====================  ==========
Round   Nets over     Diodes placed     Decap cells   Router passes          Time
        the ratio                       removed       (violations)
======  ============  ================  ============  =====================  ==========
1       66            208               833           2403, 1118, 1061, 6,   43 min
                                                      0
2       2             11                36            101, 3, 0              39 min
======  ============  ================  ============  =====================  ==========

The legalizer moved the 208 diodes of the first round by 1,026.7 um in all
and 65.2 um at most. Both nets of the second round were new: neither was
among the 66 of the first, so each was pushed over by the reroute around
the new diodes. After the second round the checker found no net over the
ratio. Each round still reroutes the whole chip from pin access on, and its
first pass took about 20 min of each round, as in the verdict run.

Not checked: whether a diode that the legalizer set far from its gate
(the 65.2 um one) still protects that gate once the net is routed; the
checker passes the net. The sign-off command's own antenna check is the
judge (section 4).

3. Stamps on resume
===================

Resuming the finished flow to run its seal and fill, the flow's makefile
started synthesis again. ``flow_stamp.sh`` had dated each result of the
finished stages anew with the time of the touch, in the order of the old
dates, and two results of one old date (from an earlier resume) were put in
name order, one clock tick apart: the canonical RTLIL came out older than
its prerequisite ``clock_period.txt``. The run was stopped within seconds,
after only the RTLIL had been written again, and the RTLIL was given back
a date between its prerequisite and the synthesized netlist. A dry run of
every stage of the flow's makefile then found nothing to do. Since
a954825 a resume moves each old date by the time from the chain's last
stamp to now, which keeps equal dates equal; the resume before the seal
and fill used it, and the dry run again found nothing to do.

The RTLIL rewritten by the stopped synthesis was not compared with the one
it replaced; the netlist and every later result are those of the run.

4. Seal ring, fill and a partial sign-off
=========================================

``make flow-gds`` then merged the GDS again (the flow's makefile always
does) and sealed and filled it in 8 min 22 s, and stamped the fill. The
whole flow of 00d67b3 is now stamped, so ``make signoff`` on the same build
folder starts with the sign-off command. The layout as the flow's final
report draws it (reduced to 700 pixels):

.. image:: flow_reg_routed.png

The whole sign-off was not run in this session, since it takes about
1 h 41 min at ``-j 10``. Two runs of the command with ``--only``, each
with its own output folder, judged parts of this layout (``-D
variant=base``):

=============  ==========================================================
Check          Result
=============  ==========================================================
antenna        no net over the ratio; the check fails only because the
               pending row of the verdict run's two nets fails nothing,
               and the row is removed
parasitics     pass, 3 of 3
slack          setup -0.127 ns at slow in ``func`` and ``bist`` on 36 of
               33,600 endpoints (TNS -2.318 ns), worst
               ``u_sb.report_dwords[1]`` to
               ``u_sb.g_entry[11].u_entry.left_big``; every other item
               passes, hold included (worst +0.005 ns at fast in
               ``shift``, +0.089 ns at fast in ``func``); open on its row
grid           pass, 11 of 11
electrical     slew: 8 pins at slow, 7 at typical, 6 at fast in each
               mode, all inputs of the ``g_buf[4]`` SRAM (worst
               ``A_DIN[62]``, 0.7867 ns against 0.5952 ns); no
               capacitance miss; open on its row
clocks         clock pin slew 226.33 ps at typical on the same 8 registers
               ``u_tag.hold_addr`` behind ``u_tag.u_hold_gate``, against
               150 ps; open on its row
=============  ==========================================================

Against the verdict run of 331d2f1, setup misses by less on more
endpoints (-0.127 ns on 36, TNS -2.318 ns, against -0.332 ns on 11, TNS
-1.26 ns, in the same scoreboard logic), hold now
passes everywhere (-0.024 ns at fast there), the SRAM input slew misses
fell from 15 to 8 at slow and the capacitance misses from 4 to none, and
the clock pin slew of the 8 gated registers rose from 206.4 to 226.33 ps.
The routing, IR and LVS checks were started in the same runs and stopped
unfinished, to free the machine for a CI run of the commit; the routing
check had been working through its tiles for 28 min. The drc, rtl,
equivalence, gate-level and other checks were not run on this layout, and
the ``tool:`` row of the routing check could not be tried again on it. Setup at slow is the first item
for the ECO stage (``make flow-eco``) on this layout.
