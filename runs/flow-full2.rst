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
