=================================================
Run record: clock analysis of flow-full3
=================================================

1. Clocks of the chip and what was run
======================================

The core clock enters at the ``core_clk`` pad. The USB and SATA domains are
clocked from the PHY macros' ``clk_out`` pins through the test clock muxes
``u_core.u_clk.u_usb_clk_mux.u_mux`` and ``u_core.u_clk.u_sata_clk_mux.u_mux``
(both ``sg13g2_mux2_2``). With ``test_mode`` at 1 the muxes select input
``A1``, which is fed from the core clock tree, and every register is then
clocked from the ``core_clk`` pad. The tree stage of flow-full3 split each
clock into a tree for registers and a tree for everything else::

  [INFO CTS-0011]  Clock net "in_core_clk" for macros has 283 sinks.
  [INFO CTS-0011]  Clock net "in_core_clk_regs" for registers has 8567 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 2000.0 um.
  [INFO CTS-0101]  Average sink wire length 4270.99 um      (in_core_clk)
  [INFO CTS-0101]  Average sink wire length 3276.63 um      (in_core_clk_regs)

The 283 sinks of the macro tree are the 22 SRAM clock pins of the core
domain, the two test clock muxes and all 259 clock gates. The tree builder
puts every sink that is not a register on the macro tree, and the 3,172 core
registers behind clock gates hang below it.

``scripts/clock_arrivals.tcl`` reads one corner's Liberty (the platform's
cells, the SRAM, PHY and IO views that ``flow/config.mk`` names), a
database and a mode file from ``constraints/``, propagates every clock with
5% OCV and removal checks on, and reports register clock arrivals by domain
and tree, points on the clock network, clock gates, port registers, clock
pins over 150 ps of slew and every clock net longer than 600 um with its
routed length by layer. Each session ran with 2 threads in 18 to 50 s and
1.5 GB at most::

  PDK_ROOT=/opt/pdk CLOCK_CORNER=slow CLOCK_MODE=shift \
    CLOCK_ODB=build/flow/results/ihp-sg13g2/hfbs_chip/base/6_final.odb \
    CLOCK_SPEF=slow.spef CLOCK_OUT=shift_slow.txt \
    openroad -no_init -threads 2 -exit scripts/clock_arrivals.tcl

The routed chip was read with ``6_final.spef``. Sign-off's corner SPEFs are
that file with ``*C_UNIT`` set to 1.12 PF (slow) and 0.88 PF (fast), and the
copies read here were made the same way. The tree stage's database
(``4_1_cts.odb``) was read without a SPEF, which estimates the wires from
placement with ``flow/layer_rc.tcl`` as the tree stage's repair did.

The sessions give sign-off's figures to the last digit reported:

===============================  ==========================  ==========================
Figure                           sign-off (flow-full3)       this analysis
===============================  ==========================  ==========================
func setup, slow                 -0.753 ns                   -0.75 ns
func hold, slow / typ / fast     -1.094 / -1.080 / -0.993    -1.094 / -1.08 / -0.993
                                 ns, 3 / 22 / 51 ends        ns, 3 / 22 / 51 ends
shift hold, slow / typ / fast    -2.980 / -2.190 / -1.697    -2.980 / -2.19 / -1.70
                                 ns, 304 / 328 / 359 ends    ns, 304 / 328 / 359 ends
clock pin slew, typical          992.87 ps, 30 of 15,250     992.9 ps, 30 pins
shift port register, slow        6.143 ns against a mean     6.143 ns against a mean
                                 of 4.573 ns                 of 4.573 ns (+1.571)
===============================  ==========================  ==========================

The script counts 15,389 register clock pins, 139 more than sign-off. The
139 have no clock arrival, as many as there are spare groups, and are left
out of every mean.

2. Clock pin slew
=================

At typical, 30 register clock pins on 13 clock nets are over 150 ps. Every
one of those nets is driven by an ``sg13g2_buf_16`` whose own output slew
is 37 to 73 ps. The slew is made by the wire, whose routes are 1.3 to 11
times longer than the box of the pins they join:

===================================================  ====  =======  =======  =======  ======================
Net                                                  pins  slew ps  wire um  pin box  SRAM inside the
                                                                             um       pin box
===================================================  ====  =======  =======  =======  ======================
clknet_8_164_0_in_core_clk_regs                      1     992.9    3467     568      ``u_doutq``
clknet_8_166_0_in_core_clk_regs                      1     912.0    3140     715      ``u_dinq``, ``u_doutq``
clknet_3_1_0 of ``u_sb.g_entry[2]`` count_clk        2     846.8    3057     280      none
clknet_3_1_0 of ``u_sb.g_entry[13]`` count_clk       1     701.5    3041     291      none
clknet_6_10_0 of the USB register tree               2     445.3    1713     527      ``u_doutq``
clknet_2_0_0 of ``u_sb.g_entry[16]`` identity_clk    6     404.8    2144     351      none
clknet_4_2_0 of ``u_tag.hold_clk``                   3     376.2    1919     404      ``g_buf[3]``
clknet_6_3_0 of the USB register tree                1     358.1    1304     314      ``u_dinq``
clknet_2_0_0 of ``u_sb.look_clk``                    7     321.3    1434     500      ``u_doutq``
clknet_8_136_0_in_core_clk_regs                      1     310.2    1359     424      ``u_doutq``
clknet_8_160_0_in_core_clk_regs                      3     279.1    1267     574      ``u_dinq``
clknet_8_134_0_in_core_clk_regs                      1     220.6     904     699      ``u_dinq``
clknet_8_86_0_in_core_clk_regs (``scan_en_q``)       1     194.3    1306     535      none
===================================================  ====  =======  =======  =======  ======================

Nine nets (20 pins) join pins on both sides of an SRAM. The worst one
clocks ``u_usb.u_dinq.sram_a_write``, which stands in the 116 um channel
between ``u_dinq`` and ``u_doutq`` at (2419, 2157) um, while its driver is
north of ``u_doutq`` at (2734, 2330) um. The SRAM views obstruct Metal1 to
Metal4, and the route goes east round the SRAMs to x = 3334 um and back.
The other four nets (10 pins) have no SRAM
between their pins and are detoured by congestion. The count clock of
``g_entry[2]`` joins pins within 50 by 230 um at x = 1920 um, and its route
runs west on Metal5 to x = 547 um, 1365 um outside the pin box. The global
route guides of that net already reach x = 540 um, which makes the detour
the global router's. Vertical capacity is what is short (Metal2 and Metal4 are
the vertical layers)::

  Metal2     Vertical      2034065        662463          67.43%
  Metal3     Horizontal    2768015       1330163          51.95%
  Metal4     Vertical      2052282       1646941          19.75%
  Metal5     Horizontal    2698532       2526590          6.37%

None of this shows at the tree stage. On ``4_1_cts.odb`` with placement
estimates only 4 pins exceed 150 ps at slow (the LED pad registers on a
1031 um net) and none at fast. The clock nets carry no non-default rule,
and nothing after the tree repairs clock net slew.

3. Func hold at the SCD pins of ``u_sb.g_info[0]``
==================================================

The launching register ``u_sb.g_entry[11].u_entry.live`` hangs on the
register tree, 23 buffers below ``clkbuf_regs_0_core_clk``. The capturing
``g_info[0].info[29]`` hangs below the clock gate
``g_info[0].u_info_gate``, which is a sink of the macro tree: pad,
``clkbuf_0_in_core_clk``, 12 tree buffers, ``clkbuf_4_12_1_in_core_clk``,
``clkbuf_leaf_32_in_core_clk``, the gate and 3 buffers. The data path is
the Q pin of ``live`` straight into SCD (0.45 ns at slow).

==========================================  ===========  ===========  ===========  ===========
Figure                                      slow, tree   slow,        fast, tree   fast,
                                            stage        routed       stage        routed
==========================================  ===========  ===========  ===========  ===========
launch clock at ``live``/CLK (ns)           3.727        3.896        1.596        1.767
load of ``clknet_4_12_1_in_core_clk`` (fF)  424          1227         363          994
delay to ``clkbuf_leaf_32`` X (ns)          0.207        2.110        0.093        1.421
capture clock at ``info[29]``/CLK (ns)      3.915        5.802        1.648        3.042
hold slack (ns)                             +0.637       -1.094       +0.233       -0.993
==========================================  ===========  ===========  ===========  ===========

The capture clock is 1.91 ns (slow) and 1.28 ns (fast) later than the
launch clock. The stage from ``clkbuf_4_12_1_in_core_clk`` to the output of
``clkbuf_leaf_32_in_core_clk`` grew by 1.90 ns (slow) and 1.33 ns (fast)
from the tree stage, and almost all of it is the wire of
``clknet_4_12_1_in_core_clk``. Its five sinks are leaf buffers from the
SATA mux's leaf at (1297, 1041) um to the scoreboard's gates at
(1471, 2686) um, a pin box of 1890 um already at the tree stage. It was
routed 6900 um long (Metal4 2367 um, Metal5 4471 um) by way of the west
core edge at x = 345 um. The eight latest clock gates of the chip
(``g_info[0,2,3,4]`` on ``clkbuf_leaf_32``, ``g_current[0..3]`` on
``clkbuf_leaf_36``) are all below this net, at 4.84 to 4.87 ns against the
register tree's 3.95 ns mean, and their registers are exactly the failing
SCD endpoints. The repair after global routing saw them (worst -2.061 ns)
and stopped at -1.436 ns with ``RSZ-0064``.

4. Test clocking
================

In test clocking every register is clocked from the ``core_clk`` pad. The
table gives the clock arrival (midpoint of early and late rise, the figure
that sign-off averages) in shift mode, on the routed chip and on the tree
stage's database.

==================================  ======  ==========  ==========  ==========  ==========
Registers                           count   slow,       slow, tree  fast,       fast, tree
                                            routed      stage       routed      stage
==================================  ======  ==========  ==========  ==========  ==========
core, register tree                 8,567   3.945       3.945       1.764       1.688
core, behind clock gates            3,172   3.882       3.575       1.789       1.517
SATA domain                         1,373   5.983       4.947       2.905       2.107
USB domain                          2,138   7.207       5.437       3.324       2.264
all registers                       15,250  4.573       4.167       2.091       1.771
USB minus core                              3.279       1.592       1.553       0.622
SATA minus core                             2.055       1.102       1.134       0.465
==================================  ======  ==========  ==========  ==========  ==========

On the routed chip at slow the core registers span 3.32 to 5.53 ns, the
SATA registers 5.75 to 6.26 ns and the USB registers 6.85 to 7.90 ns. The
USB path at slow is made up as follows:

====================================================  =========  ==========
Segment (slow, ns)                                    routed     tree stage
====================================================  =========  ==========
pad to mux ``A1`` (macro tree, 15 buffers)            2.847      2.390
mux ``A1`` to ``X``                                   1.074      0.614
mux output net (3765 um routed, 784 um pin box)       0.573      0.016
``clkbuf_regs_1_core_clk``                            0.450      0.270
USB tree to the register mean                         1.646      1.411
pad to the USB register mean                          6.590      4.702
pad to the core register mean                         3.311      3.110
====================================================  =========  ==========

The offset of the PHY domains comes from these causes, largest first.

The test clock muxes sit at leaves of the core macro tree. The USB mux's
``A1`` is clocked at 3.46 ns, only 0.47 ns before the core register mean,
and the SATA mux's ``A1`` at 4.10 ns, after it, because its leaf
``clkbuf_leaf_69`` is fed from ``clknet_4_12_1_in_core_clk`` (section 3).
Everything below the mux (mux, root buffer and the domain's own tree, 3.74
ns for USB and 1.88 ns for SATA) therefore adds to nearly the full core
latency. The tree builder balances the USB and SATA trees neither against
the core registers nor against each other::

  [INFO CTS-0033] Balancing latency for clock core_clk
  [INFO CTS-0036]  inserted 0 delay buffers

The USB mux is placed at (2429, 2179) um, in the 116 um channel between
``u_dinq`` and ``u_doutq``. Its two loads lie north of ``u_doutq`` and
south of ``u_dinq``, and the mux2_2 drives a 3765 um route of 500 fF (slow) with
1.570 ns of slew at its output and 1.913 ns at ``clkbuf_regs_1_core_clk``.
Mux, net and root buffer take 2.10 ns routed against 0.90 ns at the tree
stage. The SATA mux stands at (1565, 990) um between ``u_txq`` and
``u_rxq``, but its nets stay short (378 and 429 um).

Tree depth adds less. The USB tree takes 1.65 ns below its root buffer and
the SATA tree 1.29 ns. Counting the pad and the mux, the USB registers are
30 cells below the pad and the SATA registers 28, against 25 for the core
register tree.

The PHY clock loop through ``clk_in`` adds nothing to test clocking. With
``A1`` selected, ``clk_out`` reaches no register, and the views give no arc
from ``clk_in`` to ``clk_out``. ``u_usb_macro/clk_in`` is one sink of the
USB macro tree (5.52 ns at slow). The loop matters in function only, where
the USB registers are clocked 3.81 ns after ``clk_out`` at slow on the
routed chip (2.22 ns at the tree stage), through the same mux output net.

The tree stage's hold repair on the test clocking worked on offsets half
as large as the routed ones::

  [INFO FLW-0960] test_hold.tcl: worst hold slack on the test clocking -3.619 ns
  [INFO RSZ-0032] Inserted 882 hold buffers.
  [INFO FLW-0961] test_hold.tcl: worst hold slack on the test clocking after repair 0.050 ns

On ``4_1_cts.odb`` the shift mode hold slack is +0.10 ns at slow and +0.05
ns at fast, so every path met hold after that repair. The setup margin of
0.6 ns did not leave these paths (``flow-full3.rst``, section 7, says it
did). Routing then moved the USB offset by 1.69 ns at slow (0.93 ns at
fast), and the repair after global routing, which sees only the functional
clocking, took back part of the delay. Of the 882 test-clocking delay cells
(``hold51959`` to ``hold52840``) it resized five to plain buffers and
removed two (``hold52473``, ``hold52513``). One of the five is on the worst
path:

=======================================  ===========  ==========
Worst shift path (slow)                  tree stage   routed
=======================================  ===========  ==========
``u_sts_fifo.storage[7][6]``/CLK         3.743        3.694
``hold52532``                            dlygate4sd3  buf_2,
                                         1.081 ns     0.122 ns
data at ``u_sts_tx.spare_data[6]``/D     6.054        4.935
``spare_data[6]``/CLK                    5.776        8.212
hold slack                               +0.785       -2.980
=======================================  ===========  ==========

Of the 3.77 ns swing, 2.44 ns is the later capture clock, 1.12 ns the
faster data path and the rest hold time and pessimism removal. Of the 304
failing endpoints at slow, 225 are under ``u_usb`` and 21 in
``u_link.u_transmit``. Most of the other 58 are first synchronizer stages
of the SATA-side queues, and three are the scoreboard SCD pins of
section 3.

The port register comes from scan stitching. ``flow/after_global_place.tcl``
sorts its units by clock root name, and ``u_core.u_clk.u_sata_clk_mux.u_mux``
sorts before ``u_pad_core_clk``. The chain with the PHY-domain flops
therefore begins at the SATA flop ``u_txq.g_sync_publish[8].u_sync.stage1``
(``scan_in[3]``, four hold cells, its SCD pin). In shift it is clocked at
6.143 ns at slow, 1.571 ns after the mean of 4.573 ns against 1.2 ns
allowed (3.000 ns and +0.909 ns at fast). The 19 other port registers are
core registers at 0.53 to 0.80 ns before the mean, which the late PHY
domains pull upwards.

5. Proposed changes for the next run
====================================

Each change below answers a cause measured above. The tree stage took
1 min 38 s in flow-full3 (``clock_tree_synthesis`` 16 s, functional repair
32 s, ``after_cts.tcl`` 65 s with the test-clocking repair and
legalization). Global routing with its repair took 1 h 14 min and detailed
routing 1 h 15 min. Global placement, where the chains are stitched, took
8 min 10 s.

======================  ======================================  ======================================
Change                  Cause it answers                        Where it is judged
======================  ======================================  ======================================
macro tree clustering   macro tree nets with pin boxes of 1890  tree stage (1.6 min), and SRAM lead
                        to 2693 um, routed up to 6900 um        by ``make flow-sram-clocks``
test mux taps           3.46 and 4.10 ns of core latency ahead  tree stage, confirmed after global
                        of the USB and SATA muxes               routing
test mux placement      3765 um mux output net, 1.57 ns slew    global routing
test hold repair again  routed offsets 1.69 ns larger than      global routing, then sign-off
                        repaired, 7 delay cells undone
scan chain heads        SATA flop heads chain 3, +1.571 ns      global placement (8 min)
SRAM channels           9 of 13 slow clock nets cross an SRAM   global routing (74 min)
======================  ======================================  ======================================

Macro tree clustering. Set ``CTS_ARGS`` in ``flow/config.mk`` to the
present flags (``-sink_clustering_enable -repair_clock_nets
-distance_between_buffers 100 -sink_clustering_size 8
-sink_clustering_max_diameter 60``) and add
``-macro_clustering_max_diameter 200 -macro_clustering_size 4``, because
ORFS takes ``CTS_ARGS`` in place of its own list. The target is that no
macro tree net in this script's list of long clock nets on ``4_1_cts.odb``
has a pin box over 600 um. It is judged at the tree stage, with the SRAM
clock lead of DR-12 checked at the same time.

Test mux taps. In ``flow/after_cts.tcl``, before the repair, move each test
mux's ``A1`` from its macro tree leaf to the core tree net whose arrival,
plus the mux and the domain's tree, lands on the core register mean. The
target is USB and SATA within 0.3 ns of the core registers at both corners
in shift. The tree stage gives the first estimate, but it saw only half of
the routed offset, and the tap must be confirmed after global routing.
This is the early tap that ``sram-clocks.rst`` (section 4) lists as untried
for the SRAM clock pins, applied to the two mux inputs.

Test mux placement. Place both muxes fixed beside their domain's root
buffer and out of the channels between SRAM pairs, in
``flow/macros.tcl``. The mux output nets should stay under 300 um after
global routing, against 3765 um for the USB mux now.

Test hold repair again. Run ``::hfbs_test_hold_repair`` a second time from
a ``POST_GLOBAL_ROUTE_TCL`` hook, after the functional repair has finished,
with its new cells legalized and routed in an incremental global route.
The setup margin of 0.6 ns can stay, because it did not limit the repair
at the tree stage.

Scan chain heads. In ``flow/after_global_place.tcl``, choose each chain's
first flop as its last is chosen, a core register-tree flop near the
chain's ``scan_in`` pad, so that no chain starts or ends in a PHY domain.
The placement log lines FLW-0964 and FLW-0968 and this script's port
register list show the result.

SRAM channels. Put a partial placement blockage in the channels between
``u_dinq`` and ``u_doutq`` and between ``u_txq`` and ``u_rxq``, and give
the clock trunks a non-default rule (``-apply_ndr``, strategy not yet
chosen). Moving the two SRAMs of each pair together, so that no cells
stand between them, would serve as well if the floorplan allows it. The
tree builder already avoids obstructions::

  [INFO CTS-0201] 12 blockages from hard placement blockages and placed macros will be used.

That keeps its buffers off the SRAMs but not its nets from joining pins
across them, and ``flow/fastroute.tcl`` gives clock nets nothing beyond
their layer range. The target is every clock net in the long-net list
within twice its pin box after global routing.

The first two changes should come first, because they act on the largest
offsets, the 1.90 ns that one macro tree net adds to the func hold miss,
and the 3.46 ns of core latency ahead of the USB mux, which is more than
the 3.28 ns USB offset. A single tree for every sink
(``-no_insertion_delay``) would also take the clock gates off the macro
tree, but it gives up the early SRAM clocks of design review DR-12, and it
is worth a tree-stage run only beside the clustering change. The
test-clocking repair after global routing mends what the tree stage cannot
foresee, and sign-off will still judge the detailed route.

6. What was not checked
=======================

No flow stage was run, and none of the changes above has been tried. Also,
the effect of the macro clustering options on the upper levels of the
macro tree (``clknet_4_12_1`` is such a level, not a leaf net) is expected
rather than measured. The ``bist`` mode was not run, because sign-off gives
it the same figures as ``func``. Routed lengths come from walking each
net's detailed route, which was not compared net by net with the SPEF
beyond the capacitance of ``clknet_4_12_1``. The shift mode checks D pins
while the scan enable is held at 1, and whether the flops' Liberty
conditions make those checks apply was not read. Why the repair after
global routing stopped at -1.436 ns was not traced, and its log reports
``Inserted 83 hold buffers`` although ``5_1_grt.odb`` holds 2,074 more
``hold*`` instances than the tree stage. The project's own global route
probe (``flow/probe_grt.tcl``) stopped with ``GRT-0229`` in flow-full3 and
was not run again. That the 139 clock pins without an arrival belong to the
spare flops was inferred from their number only.
