========================================
Run record: placement on the 3660 um die
========================================

The die was derived again from the placed area of ``flow-ci`` (1.965 mm2 of
cells, 1.431 mm2 of SRAM): 53% over the L gives an L of 6.44 mm2, a core box
of 2930 um and a die of 3660 um. Macro slots, channels and pads were placed
anew on it. Two runs followed at ``LIVE_CONTEXTS`` 4.

Run ``flow-die3660`` (synthesis to detailed placement) met the utilization
target for the first time::

  pass: L utilization 53.0% (cells 1.982 mm2 in 91314 instances, SRAMs 1.431 mm2, L 6.441 mm2)
  FAIL: scan chains of 3783, 3782, 3784, 3781 flops are not balanced within 2

Its slow-corner paths, read with the flow's SDC at that time, missed by
1.23 ns in ``core_clk`` and by 2.71 ns on the BIST result pads. Two of the
misses came from the constraints and the pad choice, not from the logic.

- The flow mode left ``test_mode`` free, so every PHY-domain register was
  also timed on ``core_clk`` through the test clock muxes, and its paths fell
  under the 8 ns bound of the crossings (the SATA scramblers at -0.70 ns).
  That clocking exists only in shift at 40 ns. The flow mode now holds
  ``test_mode`` at 0 by case analysis, and leaves ``scan_en`` free.
- ``bist_done`` and ``bist_fail`` used 4 mA pads, whose delay into the
  10 pF board load is 9.09 ns alone, against the 8 ns bound on slow pads.
  They became 16 mA pads, like the LED pads.

The core misses all started at a queue's unit-reset request
(``u_w_handshake.u_sync_request.q``) fanning out as a synchronous clear into
the scoreboard entries (-1.23 ns), the mover rings (-0.91 ns) and the
data-in engine (-0.86 ns), and in the tag mapper's issue pick (-0.74 ns).
These went to the RTL (registered clear, earlier lookups).

Run ``flow-grt1`` repeated the flow with the new constraints, pads and chain
split and went on through the clock tree to global routing.

=====================================  ============  ============
Figure                                 flow-die3660  flow-grt1
=====================================  ============  ============
WNS at placement, all groups (ns)      -2.71         -1.21
TNS at placement (ns)                  -101.65       -14.51
worst core_clk path at placement (ns)  -1.23         -0.80
WNS after the tree and repair (ns)     not run       -0.342
hold buffers in the tree stage         not run       614
global route overflow                  not run       5
=====================================  ============  ============

The remaining placed miss of ``flow-grt1`` in ``usb_clk`` (-1.21 ns) ends at
``u_usb.din_delivered``, from the USB macro's ready pin; that pin is now
registered in the RTL. Global routing failed with five overflows, each in a
router cell of no capacity at a macro's pin edge: the ``u_dinq`` pin edge lay
0.08 um below a 7.2 um cell boundary, so its pins fell in the cell over the
macro, and ``g_buf[4]``'s lay 0.66 um inside its cell. The slots of
``u_dinq``, ``u_rxq`` and ``g_buf[4]`` moved by 2.4 to 4.3 um to put every
pin edge at least 1.2 um inside a cell.

Not run in either: detailed routing and sign-off timing.
