==========================================
Run record: flow-full4, third pass to GDS
==========================================

1. Changes since flow-full3
===========================

Run flow-full4 rebuilt the chip from synthesis on a new machine, with the
RTL of the transmit queue commit fix and the flow changes that
``clock-analysis.rst`` and the sign-off of flow-full3 called for. The table
lists them with the report that gave each reason.

===================================  =================================================
Change                               Reason (flow-full3)
===================================  =================================================
test clock taps                      USB and SATA registers 3.28 and 2.06 ns after
(``flow/test_hold.tcl``)             the core registers in shift at slow, since both
                                     mux ``A1`` inputs hung at macro tree leaves
chains start and end on the core     shift port register ``g_sync_publish[8]`` stage 1,
register tree                        1.5705 ns from the mean (limit 1.2 ns)
(``flow/after_global_place.tcl``)
macro tree clusters of 4 sinks       macro tree net of 1890 um pin box routed 6900 um,
within 200 um (``CTS_ARGS``)         func hold -1.094 ns
test clocking hold repair again      the repair after global routing resized or
after global routing                 removed delay cells of the test clocking
(``flow/after_global_route.tcl``)
VDD feeds as three 18 um TopMetal2   Slt.c.TM2 on the 65 um straps
fingers (``flow/pad_straps.tcl``)
equivalence netlist written from a   equiv: supply nets listed as ports
fresh read of the database
===================================  =================================================

2. Synthesis, floorplan and placement
=====================================

Synthesis took 2 min, and the floorplan and placement stages 13 min at
eight threads. The floorplan check passed every target::

  pass: L utilization 53.1% (cells 1.989 mm2 in 91387 instances, SRAMs 1.431 mm2, L 6.441 mm2)
  pass: scan chains of 3812, 3812, 3812, 3812 flops
  check_floorplan: every target met

Every chain now starts and ends on a register of the core register tree::

  [INFO FLW-0959] after_global_place.tcl: chain 3 starts on u_core.g_buf\[1\].u_buf.dout_q\[0\]$_DFF_P_, on the core register tree
  [INFO FLW-0968] after_global_place.tcl: chain 1 ends on u_core.u_usb.din_count\[6\]$_DFFE_PN0P_, 834.9 um from its pad

The early sign-off run on the placed database passed lock, exceptions, sdc
and constrained, and the power sources printed by
``scripts/power_sources.tcl`` are unchanged by the VDD fingers.

3. Clock tree
=============

The tree stage took 130 s. The test clock taps moved both mux inputs
close to the root of the core tree::

  [INFO FLW-0954] test_hold.tcl: u_core.u_clk.u_usb_clk_mux.u_mux A1 from clknet_4_9_2_in_core_clk (3.430 ns) to clknet_1_1_2_in_core_clk (1.724 ns estimated), core mean 4.150 ns, 2.407 ns below the mux
  [INFO FLW-0954] test_hold.tcl: u_core.u_clk.u_sata_clk_mux.u_mux A1 from clknet_leaf_76_in_core_clk (3.667 ns) to clknet_1_0_4_in_core_clk_regs (2.314 ns estimated), core mean 4.150 ns, 1.837 ns below the mux

``scripts/clock_arrivals.tcl`` on ``4_1_cts.odb`` (placement estimates)
gives the register clock arrivals in shift below, against the same script
on the tree stage of flow-full3.

==========================  ================  ================
Shift, slow (ns)            flow-full3        flow-full4
==========================  ================  ================
core registers              3.945 (register   3.970 (all core)
                            tree)
USB minus core              +1.592            -0.057
SATA minus core             +1.102            -0.135
test clocking hold buffers  882               130
==========================  ================  ================

The macro tree clusters did not shorten the tree's longest nets. Its
level-4 nets still join five leaf buffers over pin boxes of up to 2016 um
(``clknet_4_0_2_in_core_clk``), because the tree builder joins the last
point of its tree to the sink clusters without buffers, whatever the
cluster settings. Side runs of the tree stage on copies of the placed
database showed the same with clusters of 2 within 100 um (a 2005 um net),
no change at all with ``-balance_levels``, and a crash (signal 11) with
clusters of one sink.

4. Global route and repair
==========================

The global route converged to no overflow after 36 of its 60 congestion
iterations, with less wire than flow-full3::

  Total          6166157       1278868           20.74%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 11792095 um

The repair that follows took 2 h 18 min in all (8,298 s for the stage), of
which 4,007 s went to ``repair_timing``. Its repair of slew and
capacitance found 555 and 332 misses and inserted 868 buffers. Setup and
hold with global-route parasitics came out as below.

==========================  ===================  ===================
Global route (slow)         flow-full3           flow-full4
==========================  ===================  ===================
overflow                    6 (allowed)          0
wire                        12.1 m               11.79 m
setup before repair         -3.53 ns             -3.729 ns, 1,693 ends
setup after repair          -0.707 ns            -1.467 ns, 119 ends
                                                 (``g_buf[4]`` read data)
func hold before repair     -1.50 ns             -1.956 ns, 2,625 ends
                                                 (``g_buf[4]`` ``A_DIN``)
func hold after repair      not recorded         -0.812 ns, TNS -9.36 ns
                            (``RSZ-0064``)       (``RSZ-0064``)
test clocking hold, after   not run              -1.462 to -0.795 ns
the functional repair                            (``RSZ-0064``)
antenna diodes              664                  rounds of 634, 406, 21,
                                                 14 violations, then 0
==========================  ===================  ===================

Both hold repairs stopped with ``RSZ-0064 Unable to repair all hold checks
within margin``. The functional hold misses that were left are SCD pins of
registers behind clock gates on the macro tree (``u_sb.u_grant.gr_addr``,
``u_sb.request_size``), the same kind as in flow-full3.

5. Detailed route
=================

Detailed routing took 1 h 43 min at fourteen threads and 10.5 GB. The
first route fell from 41,778 violations to one in five passes and kept one
to the 64th pass. Antenna repair then inserted 97 and 5 diodes, and each
reroute ended with three violations, all one short of the SATA clock net
to a VDD stripe on Metal5::

  violation type: Short
        srcs: net:clknet_1_1_0_sata_clk net:VDD
        bbox = (1221.1600, 944.0600) - (1221.3600, 946.0600) on Layer Metal5

The point lies over the SRAM ``u_txq`` (die 932 to 1630 um in x), where
Metal5 is the only signal layer across the macro and the macro grid's
Metal5 stripes run between the signal tracks. flow-full3 routed clean. The short is left in this layout, and it
fails LVS and the routing check until a reroute of that net removes it.

6. Clock net buffers, tried beside the run
==========================================

Since the cluster settings could not shorten the macro tree's last nets, a
script after the tree (``clock_split.tcl``, commit 058bf03) put a buffer at
each group of far loads of every clock net over 600 um and a repeater
every 300 um back to the driver. On a copy of the placed database the tree
stage looked better with it: the longest macro tree pin box fell from 2016
to 1083 um, and setup and hold were met at both corners with placement
estimates. ``flow/probe_grt.tcl`` then routed both tree databases globally
without repair, which the tree stage cannot show:

=========================  ================  ================
Global route, no repair    flow-full4 tree   with clock_split
=========================  ================  ================
overflow                   0                 0
wire                       not printed       11.81 m
worst setup                -11.338 ns        -13.028 ns
setup TNS                  -6438.2 ns        -7560.5 ns
worst hold                 -1.956 ns         -4.762 ns
=========================  ================  ================

The worst hold without the script equals the figure of the run's own
global route stage before its repair (-1.956 ns), so the probe reads the
same timing as the stage. With the script one register of the
scoreboard was clocked 7.70 ns after the clock edge against a core mean of
about 4.2 ns. The script was withdrawn from the flow, and why its buffers
slow the clock so much at global route was not read. The probe script
needed a fix first, because it read the wire length report as
comma-separated and divided by zero.

7. Sign-off, partial
====================

The sign-off command judged the layout of flow-full4 (variant ``base``,
built with the flow of commit e5350d4) in groups, each with an output
folder of its own, because a whole run (3 h 15 min for flow-full3) could
not end inside this session::

    signoff run signoff/hfbs_chip.toml --only parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions,power,ir -j 2 --out build/signoff/timing
    signoff run signoff/hfbs_chip.toml --only drc -j 2 --out build/signoff/drc
    signoff run signoff/hfbs_chip.toml --only lock,rebuilt,lvs,routing,antenna,grid,macros,placement,structure,crossings,equiv,size -j 2 --out build/signoff/layout

The timing group gave the figures below, against the whole run on
flow-full3.

==============================  ==========================  ==========================
Figure                          flow-full3                  flow-full4
==============================  ==========================  ==========================
func setup, slow                -0.753 ns, 131 ends,        -7.000 ns, 630 ends,
                                TNS -34.6 ns                TNS -498.1 ns
func hold, slow / fast          -1.094 / -0.993 ns          -0.756 / -0.739 ns,
                                                            5 / 106 ends
shift hold, slow                -2.980 ns, 304 ends         -0.756 ns, 5 ends
clock pin slew, typical         992.87 ps, 30 pins          416.64 ps, 10 pins
shift port registers            one at 1.5705 ns            every one within its bound
slew misses, slow (func)        97 (PHY analog pins)        191 (PHY analog pins first)
capacitance misses, slow        39, up to 341.5 fF          70, up to 999.4 fF
nets without parasitics         26                          25 (the PHY analog nets)
power, corners, sdc,            pass                        pass
constrained, exceptions
==============================  ==========================  ==========================

The clock changes did what they were for. Shift hold fell from -2.980 to
-0.756 ns and from 304 to 5 endpoints, every port register now lies within
its bound, and the clock slew misses fell to a third. The hold misses left
are SCD and D pins of ``u_sb.u_grant.gr_addr`` behind a clock gate of the
macro tree, launched from ``u_sb.g_entry[9]`` read pointers.

Setup became far worse. The worst path, from ``u_sb.g_entry[7]`` to
``u_sb.request_ctx[0]``, passes two gates whose output nets were routed
many times their pin distance (extraction of ``6_final.odb``)::

     2  463.0087    5.9130    4.3537   12.9514 ^ _130265_/Y (sg13g2_a21oi_1)

=============  ============================  ==================================
Net            driver to loads               detailed route
=============  ============================  ==================================
``_060522_``   136 um, upright               Metal5 1726 um, Metal4 197 um
``_060516_``   116 um, upright               Metal5 308 um, Metal4 87 um
``net56911``   242 um, upright (hold cell)   Metal5 2450 um, Metal4 1469 um,
                                             Metal3 575 um
=============  ============================  ==================================

The global route reached no overflow only by sending short upright nets
of the crowded middle of the core far round on Metal5, and nothing after
the repair at global routing judged them again. The same path also holds
three delay cells of the hold repair (``hold53862`` to ``hold53864``,
2.25 ns together). Fewer congestion iterations, which leave overflow to
the detailed router as flow-full3 did, or less crowding in the middle of
the core, are the next things to try; neither was run.

The final report's routing congestion map below (red is fullest) shows
the whole middle of the L crowded, with the fullest band between the tag
tables in the north-west and the data queues in the middle.

.. image:: congestion_full4.png

The IR run of the same group passed (0.47% on VDD, 0.40% on VSS), and the
project's current density check on its current files passed::

  check_current: PASS worst 36.71 % of the DC limit on VDD Metal1 at (3283.363, 1867.204), limit 70 %, 0 unjudged, 128 s

flow-full3 had read 79.65% on a VSS Metal1 rail. What changed between the
two layouts at that point was not traced.

The layout group passed lock, rebuilt, size, structure, placement,
antenna, crossings (14 of 14), grid (11 of 11) and equiv. Equiv now passes every item, and
its pending row was removed as the check asked::

  FAIL  equiv        6 of 7 items passed, 203 s
          fail pending/*: nothing fails under the pending row hfbs_chip:equiv: remove the row

8. Own checks
=============

The project's own checks ran on the same layout.

============================  ======  ============================================
Check                         Result  Figures
============================  ======  ============================================
floorplan                     pass    53.1% of the L; chains of 3812 flops
final, cells                  fail    102,897 cells (pending ``final_cells``)
final, decap and spares       pass    138 groups, farthest flop 180.0 um
SRAM clocks (tree stage)      pass    no pin late; least lead 0.480 ns (slow) and
                                      0.207 ns (fast), pending ``sram_late_clock``
scan shift                    pass    ``SCAN PASS`` on the final netlist
four-state, netlist           pass    ``XCHECK PASS 400 cycles``
analog straps                 pass    every target met
current density               pass    36.71%
============================  ======  ============================================

The four-state check of the final netlist passes for the first time, and
its pending row was removed. Its miss on flow-full3 had been traced to
gate-model pessimism at the commit mux of ``u_txq`` (``xcheck-netlist.rst``).
The transmit queue commit change touched that logic, and whether it alone
removed the unknown was not traced.

9. Not done
===========

At this record the sign-off drc run and the routing, lvs and macros checks
of the layout group were still running, and rtl, gatesim, coverage, bench,
mutants and goals were not run on flow-full4 at all (bench and mutants ran
in CI on the same RTL: 15 of 15 bench items, mutants 24 of 30). The layout
of flow-full4 holds the clock short of section 5, so no ECO was tried on it.
