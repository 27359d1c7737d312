===========================================================
Run record: the ECO stage on the chip-51cc54b layout
===========================================================

1. Purpose
==========

The flow's layout of 51cc54b (``runs/chip-51cc54b.rst``) misses setup by
0.884 ns at slow, clock pin slew on 8 registers and slew at inputs of the
``g_buf[4]`` SRAM, and its filled GDS has two gates over the antenna ratio
on the PHY clock outputs. This record is the ECO stage (``make flow-eco``,
``flow/eco.tcl``) run twice on that layout's routed database, in the clone
of the chip-51cc54b run and at four threads each, beside that layout's
sign-off:

=======  =========  =======  ================================================
variant  commit     started  stage as run
=======  =========  =======  ================================================
eco      4e27705    15:08    the stage as it stood (flow inputs of 51cc54b)
eco2     294df1f    16:28    the same, and a diode at each gate on a PHY
                             output that has none within 10 um, clock
                             outputs included (``make flow-eco
                             ECO_VARIANT=eco2 FLOW_CORES=4``)
=======  =========  =======  ================================================

2. Variant eco
==============

From the stage's log (``FLW-0992`` lines are the stage's own reports; those
after a repair and before the route are estimates)::

  before: worst setup -0.884 ns, worst hold 0.094 ns, 25 slew and 12 capacitance misses (1.6 min)
  8 register clock pins over 0.17 ns
  12 SRAM-side buffers at g_buf[4] inputs; 3 clock buffers for the u_tag.hold_clk leaves
  5 buffers beside weak drivers on the failing path
  after_weak_drivers: worst setup -0.692 ns
  after_repair_setup: worst setup 0.204 ns, worst hold 0.076 ns
  35 cells added, 8 resized, 27 with a pin on another net
  420 decap cells removed around 43 new or resized cells, 591 placed back
  62 nets routed again (56.3 min), 1 antenna violation after the route
  antenna round 1: 1 net, 1 diode, 52 min
  after_route: worst setup 0.153 ns, worst hold 0.041 ns
  after_route: 2 slew and capacitance misses besides the output pads

The stage's extraction before its repair read the flow layout's setup to
the picosecond (-0.884 ns, as sign-off). The antenna round for one net
took 52 minutes, since each detailed route reruns the router's first
passes on the whole chip. The whole stage took 2 h.

The sign-off command on variant ``eco`` (``signoff run -D variant=eco -j
8``, started at 17:06, with the pending rows of the flow's layout and no
row for slack) read:

* ``slack`` passes, 51 of 51 items: setup and hold are met in every mode
  and corner.
* ``clocks``: 183.55 ps at typical on 4 of 15,794 register pins
  (``u_tag.hold_lba[21]`` worst), against 232.35 ps on 8 before.
* ``electrical``: at slow in each mode, slew at the ``u_rxq`` SRAM's
  ``B_ADDR[1]``, 0.5956 ns against 0.5952 ns, and 317.8 fF on the USB
  PHY's ``din_ready`` output against its 300 fF. The 12 slew misses at the
  ``g_buf[4]`` SRAM are gone. ``B_ADDR[1]`` read the same 0.5956 ns on the
  flow's layout: the stage's SRAM input buffers took only A-port pins, so
  the B ports of the two-port SRAMs were left out. ``din_ready`` drives two gates about 1,000
  um away over 1,230 um of wire, the same net, loads and routed length as
  in the flow's layout, where its capacitance passed; the cause of the rise
  was not traced.

This variant keeps the flow's PHY clock nets without diodes, so its GDS
would fail the gate antenna check as the flow's layout does; it was not
run on it.
