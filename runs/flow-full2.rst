============================================
Run record: flow-full2, first pass to the GDS
============================================

1. Run
======

Run flow-full2 took the chip from synthesis to a routed, sealed and filled
GDS in one pass at eight threads, with the RTL and flow files of commit
6690fd3 (the frozen RTL, tree ``4a4ea7e3``). The flow stages ran as
``make flow-place`` and then ``make signoff``. The GDS merge stopped once on
a lost backslash in the pattern of the SRAMs' empty cells and was repeated
after the fix (deb238e); nothing ahead of it changed.

The table lists the time of each stage, as the flow logged it.

=====================  ==========  ==========
Stage                  time (s)    peak (MB)
=====================  ==========  ==========
synthesis              119         1,105
floorplan and grid     41          695
global placement       339         1,493
resizing, legalizing   72          754
clock tree and repair  84          1,108
global route, repair   2,188       3,251
detailed route         5,723       8,817
fill cells, report     641         5,454
=====================  ==========  ==========

2. Placement and clock tree
===========================

The floorplan check passed every target on the placed database::

  pass: L utilization 53.1% (cells 1.987 mm2 in 91473 instances, SRAMs 1.431 mm2, L 6.441 mm2)
  pass: scan chains of 3811, 3812, 3812, 3812 flops
  check_floorplan: every target met

The 137 spare groups left no flop farther than 179.2 um from a spare flop.
The tree stage repaired hold with 1,049 buffers. With only the slow corner
loaded and placement parasitics, its worst setup slack was +0.01 ns and its
worst hold slack +0.14 ns. The SRAM clocks are recorded in
``sram-clocks.rst``.

3. Routing
==========

Global routing ended with no overflow, 11.0 m of wire and these uses of the
reduced layer capacity:

=======  ==========  =========
Layer    reduction   usage
=======  ==========  =========
Metal2   67.4%       32.1%
Metal3   52.0%       30.6%
Metal4   19.8%       20.3%
Metal5   18.3%       11.6%
=======  ==========  =========

Repair after global routing added 302 buffers for slew and capacitance and
50 hold buffers, and the antenna repair 583 diodes. Read at each corner on
its own with global-route parasitics, the worst setup slack was -0.11 ns at
slow, on three endpoints (``u_mover.g_ring[0].u_ring.room_ok`` -0.11,
``u_sb.u_grant.grant_left[8]`` -0.06, ``u_mover.g_ring[0].u_ring.seg_reserved[2]``
-0.01; TNS -0.18 ns), and the worst hold slack +0.05 ns at fast.

Detailed routing converged in six passes and 49 minutes::

  [INFO DRT-0199]   Number of violations = 34839.
  [INFO DRT-0199]   Number of violations = 8127.
  [INFO DRT-0199]   Number of violations = 7323.
  [INFO DRT-0199]   Number of violations = 197.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.

Antenna repair after routing then placed 54 diodes, and one more in a
second round. The router converged to no violation after each, and the
final antenna check found none. Plain fillers took out after decap
placement left room for every diode, so the DPL-0036 stop of flow-full1
did not recur.

4. Routed chip
==============

The project's check of the routed database (``scripts/check_final.tcl``)
gave::

  FAIL: cells: 99244 placed against about 31000 (3.20 times), outside +/- 20%
  pass: decap: every row gap that takes sg13g2_decap_4 holds decap
  pass: spares: 137 groups, 822 spare cells
  pass: spares: every input tied
  pass: spares: every flop within 179.8 um of a spare flop (limit 200 um)

Its first run on this database also reported 406 open gaps. That was a
fault of the check, which took the cells of the next row segment at the
same height as the end of the current one, so each macro between two row
segments counted as a gap. With each row clipped to its own extent the
check passes, and on a copy with five decap cells removed it fails.

The picture below is the routed chip from the flow's final report.

.. image:: layout_routed.png

5. Setup at sign-off, and its cause
===================================

Sign-off timing, with parasitics extracted from the routed chip, found the
worst ``func`` setup slack at -2.69 ns at the slow corner (694 endpoints),
where the flow had read -0.66 ns after its repair at global route::

  fail setup/func/slow_1p08V_125C: -2.6919 ns (at least 0), u_core.u_mover.dowf_count[0]$_DFF_PN0_/Q to u_core.u_mover.mv_dout_word_ctx[4]$_DFFE_PN0P_/D; 694 of 32510 endpoints miss, by 333.5 ns in all

The worst path crosses two nets of over 300 fF, each driven by a cell of
the smallest size::

     1  325.9499    1.6851    1.3870    7.2176 v place45287/X (sg13g2_buf_1)
     1  366.2376    4.6540    3.9201   13.9497 ^ _190929_/Y (sg13g2_nor2_1)

The second is a two-pin net whose pins are 374 um apart, but whose route
is 1,611 um long, most of it on Metal5. Over the whole chip the routed
length is 1.23 times the half perimeter of the pins, and 680 of the 31,248
nets with a half perimeter over 50 um run more than twice that (230 more
than three times). The SRAMs block Metal1 to Metal4, and Metal5 is the only
signal layer over them, which runs horizontally. A net that has to cross
an SRAM row vertically therefore goes round it. Clock nets are among them
(``clknet_4_5_0_u_core.u_tag.hold_clk``: 2,561 um for a half perimeter of
386 um), which is also where the clock slew misses come from.

The flow did not see the size of these misses because its layer
parasitics, taken from the platform, give Metal5 0.086 fF/um, while the
extracted wire of the net above has about 0.2 fF/um. The repair at global
route therefore left the long nets on weak drivers.

The fixes that follow from this, for the next pass, are layer parasitics
fitted to the sign-off extraction of this run, a floorplan that leaves
vertical channels through the SRAM rows or keeps the logic of each SRAM on
its own side, and the repair of slew and capacitance at global route with
those parasitics.

6. Timing ECO on the routed chip
================================

The ECO stage (``make flow-eco``) was run once on this database with the
parasitics of the sign-off run. Its repair resized 171 instances and added
43 buffers for slew and capacitance, and took the estimated worst setup
slack from -2.69 to -0.835 ns (TNS -46.2 ns), after which the tool reported
``RSZ-0062 Unable to repair all setup violations``; it then added 35 hold
buffers and released 3,694 nets for rerouting. The run was stopped during
its detailed routing, because the sign-off run beside it had been stopped
by the kernel for want of memory (the sign-off process held 15 GB, the ECO
router 9 GB and three DRC decks 19 GB). Its result has not been judged.

7. Sign-off
===========

The sign-off command ran on the layout of variant ``fix`` (the routed
database of this run with the spare cells' supply pins joined, see below)
at commit f309892, with ``-j 8``. The kernel stopped it for want of memory
while its DRC, LVS and IR runs were under way (the command itself held
15.7 GB, and four DRC decks, the LVS extraction and the IR solver about 20 GB more). An earlier
run on the base database at ``-j 12`` had been stopped the same way. The
checks that had finished are listed below from the command's own lines;
the layout checks were then run alone at ``-j 3`` (section 8).

================  ======  ==========================================================
Check             Result  Figures
================  ======  ==========================================================
lock, design      pass
rebuilt, size     pass
structure         pass
placement         pass
antenna           pass    no violation on the routed wires
bench             pass    15 of 15 items, read 284 MB/s, DMA Setup 6 cycles
coverage          pass
grid              pass    after the spare supply fix (1,370 supply pins on no net
                          before it)
corners           pass
exceptions        pass    15 exceptions, each with its reason
sdc, constrained  pass
power             pass    estimate: the PHY macros draw only what their views state
gatesim           pass    24 of 24, on the base database (same netlist)
crossings         fail    ``phy_ready`` enters the link through one register
equiv             fail    every register proved; the RTL's supply ports differ
parasitics        fail    26 nets without extracted parasitics
electrical        fail    295 slew and 118 capacitance misses at slow
slack             fail    func setup -2.69 ns, func hold -0.043 ns, shift removal
                          -3.46 ns and hold -3.42 ns
clocks            fail    clock slew 559 ps at typical; shift port skew 2.44 ns
mutants           none    not reached; 24 of 30 at cfc6bae (``mutants.rst``)
record            none    not reached, so ``runs/signoff.csv`` was not written
================  ======  ==========================================================

The crossing miss is a design fault. The link's pin register
``ready_pin`` takes the SATA PHY's ``phy_ready``, which has no clock, and
feeds ``link_up`` and ``seen_align`` directly::

  fail reset/u_core.u_io.u_rst_sync.stage2: u_sata_phy.phy_ready to u_core.u_link.ready_pin: stage 1 of 2 (u_core.u_link.ready_pin) must feed one flip-flop of its own clock and nothing else, and feeds u_core.u_link.link_up, u_core.u_link.seen_align

The shift misses come from the test clocking. In shift every pad counts
its budget from the edge at the clock pad, while the registers beside the
pads are clocked about 4.1 ns later through the full tree, and the pad
reset reaches every flop. Hold at the pad registers and removal at the
reset pins therefore miss by up to 3.4 ns. The 231 hold misses at D pins
in shift (up to -1.96 ns at slow), seen in the first run, are functional
paths between the PHY domains' trees and the core tree, which all run on
the core clock pad in test mode. They do not affect shift, since the scan
enable selects SCD, but they would affect a capture cycle. One chain link
misses hold at its SCD pin (``u_clk.u_usb_rst.stage1``, -0.56 ns at slow).

The project's own checks on the same layout gave:

=====================  ======  =========================================================
Check                  Result  Figures
=====================  ======  =========================================================
floorplan              pass    every target met
final (cells)          fail    99,244 cells, 3.20 times the plan
final (decap, spares)  pass    every gap with decap; 137 spare groups, farthest flop
                               179.8 um; every spare input tied
SRAM clocks            fail    4 pins late at fast (``sram-clocks.rst``)
scan shift             pass    every chain on the final netlist
four-state, netlist    fail    ``scan_out[3]`` unknown in 381 of 400 cycles
=====================  ======  =========================================================

The four-state miss is on the output of chain 3, whose last flop is the
txq queue's ``publish_pointer[7]``. The same check passes on the RTL core,
and the cause in the netlist has not been found.

8. Layout checks
================

The layout checks (routing, macros, IR, DRC and LVS) were run again on
their own, at ``-j 3``, on the same layout::

  signoff run signoff/hfbs_chip.toml -D variant=fix --only ir,routing,macros,lvs,drc -j 3 --out build/signoff/layout

LVS finished after 68 minutes, with 27 of its 28 items passing::

  fail opens: 25 opens: sata_avdd[0] is in 2 pieces, the smallest with u_sata_phy/avdd[0] (2129.60, 646.66), sata_avdd[1] is in 2 pieces, [...]

The 25 opens are the analog nets between the PHY macros and their pads,
which the flow leaves unrouted; they are also the 25 analog nets without
parasitics in section 7. The PHY macros and SRAMs were compared as black
boxes. The rest of the run had not finished at this record, after 76
minutes: the DRC decks (the kit's density deck and five extra rule decks)
were still running, and the IR check, which needs the workload's activity,
had not started. No figure of DRC, IR or the routing check is therefore
claimed here. The routing check had written tile reports with
44 ``Metal Spacing`` markers on Metal2 to Metal4 in its strip 37, in
columns at fixed x (for example 1224.86 um at six heights), which the flow's
router had not reported. Their cause has not been read. Without the IR
current files the supply current density check (``make current-density``)
could not run, and it fails for that reason.

