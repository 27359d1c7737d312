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

3. Variant eco2
===============

The same stage with the diodes at PHY output gates, from its log::

  before: worst setup -0.884 ns, worst hold 0.094 ns, 25 slew and 12 capacitance misses (1.6 min)
  6 diodes at gates on PHY outputs: the A0 gates of u_sata_clk_mux and
    u_usb_clk_mux on the two clk_out nets, two wire buffers on cmd_data[2]
    and [25] and two capture registers on dout_stream[13] and dout_last
  the same SRAM-side, clock and weak-driver buffers as variant eco
  after_repair_setup: worst setup 0.204 ns, worst hold 0.076 ns
  41 cells added, 8 resized, 27 with a pin on another net
  490 decap cells removed around 49 new or resized cells, 591 placed back
  68 nets routed again (58.6 min), 1 antenna violation after the route
  antenna round 1: 1 net, 56 min
  after_route: worst setup 0.131 ns, worst hold 0.041 ns
  after_route: 2 slew and capacitance misses besides the output pads
    (u_rxq B_ADDR[1] at 0.596 ns against 0.595; din_ready at 0.304 pF
    against 0.300)

The four signal gates had no diode of their net within 10 um on the
flow's layout; the GDS check had not found them over the ratio. The one net over the
router's ratio after the stage's route, in both variants, is
``eco_weak_net54055``, a net of one of the stage's own buffers beside a
weak driver, which gets no diode at its loads; its antenna round cost 52
and 56 minutes. The whole stage took 2 h 6 min, from 16:30 to 18:36.

4. Sign-off of variant eco2
===========================

``signoff run signoff/hfbs_chip.toml -D variant=eco2 -j 8 --record``
ran in the clone at ed2f5a8, from 18:37 to 19:51, with the pending rows
of variant eco (no slack row), beside ``make own-checks
SIGNOFF_VARIANT=eco2 ANTENNA_THREADS=6``. The lock had nothing to compare
in the clone's folder (N/A), as in section 3 of ``runs/chip-51cc54b.rst``. ::

  SIGNOFF OPEN hfbs_chip (not signed off): 24 passed; open: mutants, routing,
  drc, clocks, electrical; not applicable: lock, frozen, levels, faults,
  record

=============  =======================================================
item           result on variant eco2
=============  =======================================================
slack          pass, 51 of 51: setup +0.131 ns at slow in ``func`` and
               ``bist`` (``u_sb.g_entry[18].u_entry.live`` to
               ``u_sb.u_grant.grant_left[5]``); hold +0.028 ns at fast in
               ``shift``, +0.041 ns at fast in ``func`` and ``bist``
clocks         183.55 ps at typical on 4 of 15,794 register pins, the
               ``u_tag.hold_lba`` registers [3], [16], [18] and [21];
               port skew 0.147 ns at most
electrical     at slow in each mode: ``u_rxq`` ``B_ADDR[1]`` at 0.5956
               ns against 0.5952 ns, and ``din_ready`` of the USB PHY at
               303.9 fF against 300 fF
routing        the Minimum Cut markers inside the PHY analog straps' via
               arrays, the same counts as before (``tool:`` row)
drc            density in the 800 um window over the USB PHY black box
mutants        25 of 30, the same draw and survivors
others         LVS 28 of 28, IR 0.550% on VDD and 0.524% on VSS, antenna
               (router's check) 0 nets, equivalence and the RTL proof
               (15,968 registers), gate-level runs 24 of 24, power 367.5
               mW (estimate), coverage 97% of lines and 94.8% of branches
=============  =======================================================

The project's own checks on variant eco2:

* gate antenna ratios on the filled GDS (``make antenna-gds``, six
  threads, 18:37 to 19:51)::

    pass: metal ratio at most 220 at every gate
      stands: 204.9 on Metal4 at (2978.09, 2205.47) in hfbs_chip
      stands: 204.9 on Metal4 at (2976.49, 2205.47) in hfbs_chip
      stands: 202.3 on Metal3 at (554.03, 2117.07) in hfbs_chip
      stands: 202.3 on Metal3 at (552.43, 2117.07) in hfbs_chip
    check_gds: 18 markers read, 4 gates over the kit's metal ratio, 0 over 220, 0 markers of other rules

  The four that stand are gates inside the ``g_buf[4]`` and ``g_buf[2]``
  SRAMs, as on the flow's layout; the two clock mux gates are gone.
* ``check_floorplan.tcl``: every target met. ``check_final.tcl``: 102,833
  placed cells, spares met (farthest flop 179.8 um), decap missed in 1 row
  gap (pending ``final_decap``), against 457 on chip-1b38926.
* SRAM clocks on the tree of chip-51cc54b: 7 pins under the 0.6 ns lead
  and 5 over 0.8 ns at slow, none at fast (pending rows).
* ``make scan-shift`` and ``make xcheck-netlist`` on the final netlist:
  ``SCAN PASS``, ``XCHECK PASS 400 cycles``; the analog strap check: every
  target met; supply current density 45.71% of the DC limit at worst
  (limit 70%).

The hand-off views were not built for this variant.

The routed chip of variant eco2 as the flow's final report draws it
(reduced to 700 pixels):

.. image:: eco2_51cc54b_routed.png
