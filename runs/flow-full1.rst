==================================
Run record: first pass to the GDS
==================================

Run ``flow-full1`` takes the full chip from synthesis to the filled GDS with
``make flow-gds`` (8 threads), on the RTL of commit 5826ea0 (all twelve bench
runs pass on it), the 3660 um die and the routing hooks.

Placement and clock tree
------------------------

The placed database meets every floorplan target and the core clock. Its
slow-corner paths in the flow's ``func`` constraints, with ideal clocks::

  pass: L utilization 53.1% (cells 1.987 mm2 in 91486 instances, SRAMs 1.431 mm2, L 6.441 mm2)
  pass: scan chains of 3812, 3812, 3812, 3811 flops
  check_floorplan: every target met
  tns max -0.19
  wns max -0.19
  scan_out[3] (output)                    8.00    8.19   -0.19 (VIOLATED)

The worst ``core_clk`` endpoint has +0.21 ns. The tree stage inserted 1058
hold buffers, and its repair ended at -0.274 ns of setup (34 endpoints).

Global route
------------

The router's cells are 7.2 um squares. With every macro pin edge inside a
cell (see ``flow-die3660.rst``) global routing finished with no overflow::

  Metal2          662463        209980           31.70%             0 /  0 /  0
  Metal3         1330163        399058           30.00%             0 /  0 /  0
  Total          5843119       1204244           20.61%             0 /  0 /  0

Antenna repair at this stage found 630 violations and inserted 656 diodes.

Detailed route
--------------

Decap went into every row gap before routing (236,533 decap cells). The
first attempt failed twice at the edges of the stage:

- The filler placement stopped on a gap of 811 sites (DPL-0002) when given
  decap cells alone. Plain fillers were added to the same step.
- The router converged, from 34,312 violations at the first pass (mostly
  Metal2 shorts and spacing next to pins) to 263 after the third iteration
  and to none after 49 passes, in 64 minutes. The antenna check then found
  40 violations, and the placer could not legalize the repair's diodes in
  rows filled to the last site (DPL-0036), so no routed database was
  written. The plain fillers are now removed again right after the decap
  placement, which leaves free sites for diodes; the fill step after
  routing closes them.

The second attempt resumed from the global route with that change, on the
same RTL and placement. The router converged the same way (34,324, 8,364,
7,518, 285 and 71 violations after the first five passes, none after 49),
the antenna check found 39 violations and the repair placed 64 diodes, and
the router then began its incremental pass (720 violations at 80% of its
first iteration when this record was written). That pass, the fill step, the
final report, the GDS with seal ring and fill, and the sign-off run had not
finished when this record was written, so no DRC, LVS, IR, antenna or
extracted timing figure of the routed chip exists yet.
