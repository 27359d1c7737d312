=====================================================
Run record: the verdict run of 331d2f1, make signoff
=====================================================

1. Run
======

The verdict run is one ``make signoff`` of commit 331d2f1, the first whole
run of the 3520 um outline. It was started at 09:41 on 2026-12-25, as the
first act of a session and before any change, in a new clone of that
commit whose ``build/`` was a link to an empty folder::

  make signoff FLOW_CORES=12 SIGNOFF_ARGS="-j 10 --record"

* Variant ``base``, the target's default: the routed chip goes to sign-off
  as it stands, without the ECO stage.
* Thread counts: the flow at 12 (pinned by ``FLOW_CORES``), the seal ring
  and fill at the target's 6 (``FILL_THREADS``), the sign-off command at
  10, the hand-off views beside it at 2 (``HANDOFF_THREADS``).
* Beside it the machine ran only editing, short reads and the scripts
  named in this record, each on one thread. The one-minute load was logged
  every minute; section 2 gives its mean and peak over each step.
* The commit predates the stage stamps (``scripts/flow_stamp.sh``), so the
  run took the flow's ``finish`` target in one call. A watcher outside the
  repository wrote each stage's stamp from this commit's inputs as the next
  stage began, so that a later checkout of the same inputs could resume the
  run on the same build folder.

2. Stage times
==============

The table is printed by ``scripts/stage_times.py`` from the flow's step logs
and the load log of the run (generated; the load is the one-minute average,
mean and peak over the step, on 15 cores).

Printed at 16:44 on 2026-12-25, while the seal ring and fill ran::

  ======================  ========  ========  =======  ====  ===========  ================
  step                    start     end       elapsed  CPU   peak memory  load mean / peak
  ======================  ========  ========  =======  ====  ===========  ================
  1_1_yosys_canonicalize  09:41:09  09:41:14  0:00:05  101%  0.1 GB       no sample
  1_2_yosys               09:41:15  09:44:10  0:02:56  118%  1.1 GB       1.3 / 2.2
  1_synth                 09:44:12  09:44:19  0:00:07  99%   0.4 GB       no sample
  2_1_floorplan           09:44:21  09:44:43  0:00:22  183%  0.7 GB       no sample
  2_2_floorplan_macro     09:44:45  09:44:56  0:00:12  99%   0.3 GB       no sample
  2_3_floorplan_tapcell   09:44:58  09:45:01  0:00:03  100%  0.2 GB       no sample
  2_4_floorplan_pdn       09:45:03  09:45:27  0:00:24  99%   0.7 GB       1.5 / 1.5
  3_1_place_gp_skip_io    09:45:31  09:45:33  0:00:02  100%  0.2 GB       no sample
  3_2_place_iop           09:45:34  09:45:37  0:00:02  100%  0.3 GB       no sample
  3_3_place_gp            09:45:38  09:57:57  0:12:19  233%  1.1 GB       2.5 / 5.2
  3_4_place_resized       09:57:59  09:59:24  0:01:25  314%  0.7 GB       2.7 / 2.7
  3_5_place_dp            09:59:25  10:00:41  0:01:15  99%   0.7 GB       3.7 / 3.7
  4_1_cts                 10:00:44  10:09:36  0:08:51  224%  1.6 GB       2.5 / 3.9
  5_1_grt                 10:09:38  10:51:57  0:42:19  321%  3.2 GB       3.3 / 11.8
  5_2_route               10:52:00  16:35:52  5:43:52  942%  10.2 GB      9.6 / 12.2
  5_3_fillcell            16:35:54  16:36:19  0:00:25  99%   1.2 GB       6.3 / 6.3
  6_1_fill                16:36:23  16:36:29  0:00:06  99%   0.4 GB       no sample
  6_1_merge               16:38:55  16:39:25  0:00:30  99%   0.9 GB       2.2 / 2.2
  6_report                16:36:32  16:38:51  0:02:20  146%  2.2 GB       2.4 / 3.0
  ======================  ========  ========  =======  ====  ===========  ================

3. Stage stamps
===============

``scripts/flow_stamp.sh`` was written during the run and is not part of
331d2f1. It was tried on a copy of the file names and order of an earlier
build folder (files of one byte, dated in stage order), with the inputs of
the checkout dated after every result, as in a new clone:

* without stamps, the flow's makefile asked for ``grt`` began again with
  synthesis (``synth_canonicalize.tcl``), which was stopped;
* with synthesis to global route stamped, ``resume`` dated 71 files anew in
  their old order and the flow's makefile then had nothing to do for
  ``grt``;
* with a thread count other than that of the stamps (8 against 12),
  ``resume`` found no finished stage and deleted the stamps.

The hash of this run's inputs is
3c0a8d88fc5cd6e88ad4e9724db56d28a7daa7e4fe859edaba2a6f579393ae73, the same
for 331d2f1 and for the commits after it that change no flow input.

4. Flow to global route
=======================

Every stage to global route gave the figures of flow-v (RTL of e6294b2 with
the same floorplan and tree changes, four threads, ``runs/flow-die3520.rst``)
where both print them, at about 70% of its time:

* Placement: 3,751,034 um2 of instances (the flow's count, macros and pad
  ring included), global placement 12 min 19 s.
* Clock tree: 30 SRAM clock pins taken off the tree and given taps, 85
  registers taken off upper tree nets onto 81 buffers, one driver moved for
  a clock pin over 0.135 ns; 220 setup endpoints repaired and 935 hold
  buffers (805 and 130), as in flow-v. The ``g_buf[4]`` taps again land
  late: ``A_CLK`` 3.817 ns against its target of 3.407 ns at slow.
* Global route: no overflow after 6 extra iterations (2 min 28 s), 10.25 m
  of global wire, 18.65% of the resources used (Metal2 32.11%). The last
  repairs of the hook read, as in flow-v::

    before_last_repair: worst setup -0.989 ns, TNS -1.3 ns, worst hold 0.019 ns
    after_last_repair: worst setup -0.484 ns, TNS -0.5 ns, worst hold 0.104 ns
    after_final_repair: worst setup 0.034 ns, TNS 0.0 ns, worst hold 0.104 ns
    after_antenna_repair: worst setup 0.034 ns, TNS 0.0 ns, worst hold 0.084 ns

  The stage took 42 min 19 s: pin access 4 min 45 s, the global route
  2 min 29 s, and the repairs most of the rest on one or two threads
  (repair_design 242 s, the hold repair 417 s), which is why the load
  stayed near 3 through it.

5. Detailed route
=================

The first route ended clean after 18 passes in 2 h 0 min 56 s at twelve
threads (detailed_route 7,637 s with pin access), against 1 h 41 min for
flow-channel (older RTL, ten threads) and 1 h 30 min at 2050071. The
violation counts of the passes were::

  34579, 8235, 6770, 250, 108, 84, 70, 56, 36, 32, 25, 17, 5, 2, 2, 2, 1, 0

The third to seventh passes took 14, 5, 3 and 8 min for about a hundred
violations, all on Metal2 and most in one cluster near (1840, 2240) to
(1890, 2340) um, among the scoreboard entries' gated clock nets
(``clknet_1_*_u_core.u_sb.g_entry[*].u_entry.count_clk``), where the later
passes ran on one thread. The route's wire was 8.24 m with 736,183 vias.
The antenna check then found 59 nets (44 in flow-channel, 49 at 2050071),
and 99 diodes were inserted for the antenna round.

The first antenna round rerouted with 99 diodes in 47 min (pin access
6 min, then 41 min of passes: 2345, 367, 193, 29, 13, 0 violations). The
antenna check then still found 14 nets, and a second round began with 24
diodes, as at 2050071 (49 then 1 net). Each round reruns the router's first
pass over the whole chip (18 min for the first reroute's first pass).

The second round (24 diodes) took 47 min as well (passes 1229, 71, 38, 0,
40 min of them) and left 5 nets, and a third round began with 6 diodes at
about 14:42. The three rounds so far cost about as much as the first
route's first three passes, because each reruns the pin access and a first
pass over the whole chip.

The third round (6 diodes) took about 40 min (passes 238, 22, 17, 2, 2, 0)
and left 1 net, and a fourth round began at about 15:23. The flow allows
five rounds (``MAX_REPAIR_ANTENNAS_ITER_DRT``).

The fourth round (1 diode) took about 40 min as well (passes 35, 6, 3, 2,
2, 0) and left the same count, 1 net, so the fifth and last round the flow
allows began at about 16:04 with 1 diode. Five rounds for one net each in
the last two is the main cost of this route; the late passes of each round
run over the whole chip on few threads.

The fifth round (1 diode) took 30 min (passes 47, 14, 5, 2, 2, 0), and the
router's last check still found 2 nets; the flow allows no sixth round, so
the stage ended with them, for the sign-off's antenna check to judge. The
route stage took 5 h 43 min 52 s in all (20,632 s, 942% CPU, 10.4 GB): the
first route 2 h 1 min and the five antenna rounds about 3 h 35 min.

6. Final report, GDS, seal ring and fill
========================================

The final report took 2 min 19 s and the GDS merge 29 s; 343,949
instances in all (15,830 flops, 4,881 clock buffers, 15,161 repair
buffers, 1,192 antenna diodes, 240,735 fill cells). Its routed layout and
the congestion map of the global route that the database keeps are shown
below (from the flow's final report, reduced to 700 pixels).

.. image:: verdict_routed.png

.. image:: verdict_congestion.png

The seal ring and fill ran from 16:40 to 16:47 at six threads. The fill's
own estimates (``7_fill.log``; estimates from area sums, not the kit's
deck) left one 800 um window under 25% on each of Metal1 to Metal4, and
none on Metal5::

  Metal1    estimated 45.5% on the chip (35% to 60%), 24.0% to 54.2% in 64 windows, 1 under 25%, 0 over 75%
  Metal2    estimated 39.3% on the chip (35% to 60%), 22.7% to 49.8% in 64 windows, 1 under 25%, 0 over 75%
  Metal3    estimated 47.0% on the chip (35% to 60%), 22.6% to 59.7% in 64 windows, 1 under 25%, 0 over 75%
  Metal4    estimated 48.9% on the chip (35% to 60%), 24.1% to 60.0% in 64 windows, 1 under 25%, 0 over 75%
  Metal5    estimated 50.6% on the chip (35% to 60%), 27.3% to 60.4% in 64 windows, 0 under 25%, 0 over 75%

7. Sessions
===========

* 2026-12-25, first session, commit 331d2f1 in a new clone: synthesis to
  the final report and GDS (stamped synth 09:46, floorplan 09:46, place
  10:06, cts 10:10, grt 10:52, route 16:36, finish 16:40, fill 16:47). The
  sign-off command, the own checks and the hand-off views started at 16:47
  and were stopped with the session a few minutes later, before any of the
  long checks.
* 2026-12-25, second session, commit 0c2fce2 in a new clone whose
  ``build/`` linked to the same folder, started at 17:12 as the session's
  first act with the same command. 0c2fce2 changes no input of the flow's
  stages against 331d2f1 (only ``flow/flow.mk``, which the stamps leave
  out), so ``scripts/flow_stamp.sh resume`` found every stage through the
  fill stamped, dated 117 files anew, and the flow's makefile had nothing to
  do for synthesis to route. The ``finish`` target ran its GDS merge again
  (22 s), because the flow's merge rule depends on a phony target
  (``check-klayout``); the fill was stamped and not run again. The sign-off
  command ran from 17:13:05 to 18:54:18 (1 h 41 min at ``-j 10``), the own
  checks and the hand-off views beside it, and the current density check
  after it; the target ended at 18:57:58 with exit status 2. The
  one-minute load over the sign-off command, logged every minute as in
  the first session, was 11.7 on average (101 samples) and 14.9 at its
  peak, on 15 cores.

8. Sign-off
===========

The verdict, printed by ``scripts/signoff_summary.py`` from the command's
``report.json``::

  SIGNOFF FAIL hfbs_chip (not signed off): 22 passed; failed: rtl, routing,
  antenna, parasitics; open: drc, slack, clocks, electrical; not
  applicable: frozen, levels, faults, record

  ===========  =====  =======  ================
  check        state  seconds  items
  ===========  =====  =======  ================
  lock         pass   0        2 pass
  design       pass   5        14 pass
  bench        pass   118      15 pass
  coverage     pass   335      3 pass
  mutants      pass   4722     2 pass
  gatesim      pass   2050     24 pass
  size         pass   23       2 pass
  equiv        pass   408      6 pass
  rtl          fail   2143     1 fail, 6 pass
  structure    pass   84       6 pass
  crossings    pass   340      13 pass
  frozen       n/a    0
  placement    pass   114      3 pass
  macros       pass   3441     27 pass
  grid         pass   931      11 pass
  routing      fail   6046     4 fail, 5 pass
  antenna      fail   249      1 fail
  power        pass   1782     3 pass
  ir           pass   2670     2 pass
  drc          open   5413     6 fail, 3 pass
  lvs          pass   4722     28 pass
  corners      pass   442      15 pass
  parasitics   fail   415      1 fail, 3 pass
  slack        open   439      6 fail, 45 pass
  clocks       open   634      3 fail, 6 pass
  electrical   open   417      12 fail, 16 pass
  sdc          pass   635      32 pass
  constrained  pass   635      26 pass
  exceptions   pass   632      3 pass
  rebuilt      pass   0        8 pass
  levels       n/a    0
  goals        pass   0        3 pass
  faults       n/a    0
  record       n/a    0
  ===========  =====  =======  ================
  
  rtl (fail):

What each check that did not pass reported:

* ``rtl`` and ``parasitics`` fail only on their pending rows: nothing
  fails under them any more. The RTL of e6294b2 passes the final netlist
  against the RTL on a routed layout for the first time (6 of 6 items and
  the row), and the analog straps and the split tie net written as routed
  wiring before the fill leave 0 of 100,077 loaded nets without parasitics
  at every corner (2050071: 26). Both rows are removed.
* ``slack``: setup -0.332 ns at slow in ``func`` and ``bist`` on 11 of
  33,426 endpoints (TNS -1.26 ns), worst
  ``u_core.u_sb.discard_q[4]`` to ``u_core.u_sb.u_grant.grant_left[8]``;
  the final global routes had +0.034 ns. Hold -0.024 ns at fast on 1 of
  33,198 endpoints in ``func`` and ``bist`` and 2 of 33,408 in ``shift``,
  again an SRAM data input of ``g_buf[4]`` (``din_q[3]`` to ``A_DIN[3]``);
  and -0.077 ns at slow in ``shift`` from ``scan_in[3]`` to
  ``u_core.g_buf[1].u_buf.din_q[0]`` (``SCD``), a path that the flow's
  constraints do not hold-check.
* ``clocks``: clock pin slew 206.4 ps at typical on 8 of 15,709 register
  pins in each mode (worst ``u_core.u_tag.hold_addr[3]``), against 150 ps;
  2050071 had 351.72 ps on 12.
* ``electrical``: 15 slew misses at slow, 8 at typical and 7 at fast in
  each mode, all data, address and enable inputs of the ``g_buf[4]`` SRAM
  (worst ``A_DIN[48]``, 0.8065 ns against 0.5952 ns at slow); 4
  capacitance misses at slow, the output registers of the USB data-in
  queue's SRAM wrapper (``u_dinq ... a_dout_q[20]``, 316 fF against 300
  fF). The ``u_core.test_mode_q`` net (2050071: 13 misses up to 6.03 ns)
  and the SRAM clock pins no longer miss.
* ``antenna``: 2 nets over the ratio of 200, the two that the router's own
  check left after its fifth antenna round (section 5): ``net425`` on
  Metal3 at ``u_core.g_buf[0].u_buf.u_macro/A_BM[28]`` (302.51) and
  ``u_core.buf_din[117]`` on Metal2 at ``u_core.g_buf[2].u_buf.bist_q[1]``
  (``SCD``, 273.58).
* ``routing``: 4 items fail, ``Minimum_Cut`` on Metal2 to Metal5, all on
  PHY analog straps (section 10). Opens, shorts, layers and the die edge
  pass.
* ``drc``: the kit's main deck is clean but for density (section 11).

Figures that sign-off wrote (``report.json``; ``runs/signoff.csv`` holds
the 15 that ``--record`` keeps): 79,503 synthesised cells, 102,763 placed,
cell area 1.951 mm2, utilisation 53.35% by the command's own measure,
8.252 m of wire and 737,081 vias, power 367.5 mW at typical on the
workload (204.3 mW of it in the pads), static IR drop 0.557% on VDD
(6.68 mV) and 0.529% on VSS, bench 284 MB/s and a DMA Setup path of 6
cycles, 96.4% of lines and 94.1% of branches covered, 86.7% of mutants
and 80.0% of control mutants caught.

9. Worst paths
==============

Printed by ``scripts/worst_paths.py`` from the command's timing reports.
The setup path at slow, ``func`` (``bist`` is the same)::

    Startpoint: u_core.u_sb.discard_q[4]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_sb.u_grant.grant_left[8]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

                        0.0389    0.0005    4.1934 ^ u_core.u_sb.discard_q[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   64.7187    0.3411    0.5785    4.7719 v u_core.u_sb.discard_q[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8  121.2118    0.6249    0.6690    5.4409 v fanout50698/X (sg13g2_buf_1)
         2   53.7790    0.4527    0.5902    6.0311 ^ _151173_/Y (sg13g2_nor2_2)
         2   29.8317    0.6059    0.7026    6.7337 v _151181_/Y (sg13g2_nand4_1)
         3   10.1609    0.0800    0.3367    7.0705 v _151183_/X (sg13g2_and2_1)
         2   20.9761    0.1868    0.1654    7.2359 ^ _151226_/Y (sg13g2_nand3_1)
         2    6.8996    0.1072    0.1549    7.3908 v _151233_/Y (sg13g2_nand2_1)
         5   23.0534    0.1644    0.1934    7.5842 ^ _151273_/Y (sg13g2_nand2_1)
         5   68.0986    0.6536    0.6263    8.2105 v _151429_/Y (sg13g2_a21oi_1)
         7  119.7988    0.3215    0.5523    8.7627 v place39740/X (sg13g2_buf_2)
         4   59.0675    0.3091    0.4566    9.2193 v place39739/X (sg13g2_buf_1)
         1    4.3642    0.2086    0.2235    9.4429 ^ _151598_/Y (sg13g2_a22oi_1)
         1    5.8805    0.1469    0.2162    9.6591 v _151600_/Y (sg13g2_nand3_1)
         1    3.0274    0.2019    0.1737    9.8328 ^ _151602_/Y (sg13g2_a221oi_1)
         1   60.4798    1.1064    0.9892   10.8221 v _151615_/Y (sg13g2_nand4_1)
         2   81.4738    0.1094    0.4428   11.2649 v wire52698/X (sg13g2_buf_8)
         1    7.2032    0.0530    0.1755   11.4404 v place39064/X (sg13g2_buf_1)
                        0.0530    0.0004   11.4408 v u_core.u_sb.u_grant.grant_left[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           11.4408   data arrival time

                                 -0.2550   11.3398   clock uncertainty
                                  0.1175   11.4573   clock reconvergence pessimism
                                 -0.3487   11.1087   library setup time
                                           11.1087   data required time
                                           -0.3322   slack (VIOLATED)

Small drivers carry long loads: a ``sg13g2_buf_1`` fanout buffer with 121
fF (0.669 ns), a ``sg13g2_nand4_1`` into 60 fF (0.989 ns, 1.106 ns slew) and
two placement buffers of size 1 and 2. Setup at the final global routes was
+0.034 ns, so detailed routing and extraction took about 0.37 ns from this
path. Where on the die the path runs was not measured.

The setup path of ``shift`` at slow, +7.606 ns, is the bounded path from
the SATA PHY's ``phy_ready`` pin to its synchronizer's first register
(``set_max_delay 8.0``)::

  Startpoint: u_sata_phy/phy_ready (internal pin)
  Endpoint: u_core.u_sync_phy_ready.stage1$_DFF_PN0_
       3  168.2236    0.0000    0.0000    0.0000 v u_sata_phy/phy_ready (sata_phy)
                      0.0757    0.0397    0.0397 v u_core.u_sync_phy_ready.stage1$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                               -0.3543    7.6457   library setup time
                                          7.6059   slack (MET)

The shift hold path at slow from the command's ``hold.rpt``, up to the
data arrival (it already passes three hold buffers of the flow)::

  Startpoint: scan_in[3] (input port clocked by core_clk)
  Endpoint: u_core.g_buf[1].u_buf.din_q[0]$_DFF_P_
                                2.0000    2.0000 ^ input external delay
       2  194.7150    0.3215    0.2181    2.2181 ^ scan_in[3] (in)
       1   12.4678    0.0778    0.1094    2.3275 ^ u_pad_scan_in_3/p2c (sg13g2_IOPadIn)
       1   12.3638    0.1100    0.5942    2.9218 ^ hold51715/X (sg13g2_dlygate4sd3_1)
       1   13.3870    0.1163    0.6270    3.5488 ^ hold51620/X (sg13g2_dlygate4sd3_1)
       1   19.7051    0.1560    0.6630    4.2118 ^ hold51716/X (sg13g2_dlygate4sd3_1)
                      0.1561    0.0013    4.2131 ^ u_core.g_buf[1].u_buf.din_q[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                          4.2131   data arrival time

The hold path at fast, ``func`` (``bist`` and ``shift`` the same)::

    Startpoint: u_core.g_buf[4].u_buf.din_q[3]$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.g_buf[4].u_buf.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

                        0.0177    0.0017    1.7105 ^ u_core.g_buf[4].u_buf.din_q[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         2  153.8020    0.2074    0.2472    1.9577 ^ u_core.g_buf[4].u_buf.din_q[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         2  118.1176    0.0488    0.1637    2.1214 ^ place50100/X (sg13g2_buf_8)
                        0.1303    0.0398    2.1613 ^ u_core.g_buf[4].u_buf.u_macro/A_DIN[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                            2.1613   data arrival time

                                  0.0500    1.9447   clock uncertainty
                                 -0.0741    1.8706   clock reconvergence pessimism
                                  0.3146    2.1852   library hold time
                                            2.1852   data required time
                                           -0.0239   slack (VIOLATED)

10. Routing check: minimum cut markers on the analog straps
===========================================================

The ``routing`` check runs the detailed router's checker on the final
database in tiles. Its violation list holds 10,000 lines, all ``Minimum
Cut`` on the nets ``sata_avss[0]`` (7,560), ``sata_avdd[0]`` (2,312),
``sata_rx_p`` (80) and ``sata_rx_n`` (48); the tile reports hold 30,137
markers, 10,000 in each of three tiles, 30,000 of them ``Minimum Cut`` on
the same and other analog nets and 137 ``Metal Spacing`` on 137 signal
nets (94 on Metal2, 34 on Metal3, 9 on Metal4), which the check's items do
not name.

Each ``Minimum Cut`` marker is a 0.19 um square on the 0.48 um grid of a
strap's via array: for ``sata_avss[0]`` the markers on Metal2 fill the box
of its ``hfbs_analog_Via2_42x36`` array (42 by 36 cuts) at (1816.49,
329.70). The technology LEF asks for 2 cuts where a wire is 1.4 um wide or
more (``MINIMUMCUT 2 WIDTH 1.4`` on Metal1 to Metal5); every strap via has
an array of cuts, so the checker counts each cut of an array as a via of
its own. The straps were special wiring at 2050071, which the check does
not judge; written as routed wiring so that the extraction reads them
(``flow/analog_wires.tcl``), they come under it. The kit's deck
(``drc``) finds no via or enclosure error on them, and ``lvs`` passes.

The project's own check stands in (``scripts/check_analog_straps.tcl``):
each via of a strap whose wire is as wide as a ``MINIMUMCUT`` rule's width
or wider must have that rule's number of cuts, with the rules read from
the technology LEF. On this layout it checked 150 via ends and passed; on a
copy of the database with one ``hfbs_analog_Via2_42x36`` array reduced to
one cut it failed on the vias of that array, as it must. The sign-off
items stay open under a pending row whose reason starts with ``tool:``.
The 137 spacing markers were not traced in this run.

11. Density windows
===================

``scripts/density_windows.py`` on the command's ``density.lyrdb`` and the
instance boxes of the final database (``scripts/layout_boxes.tcl``)::

  =======  ============================  ========  ===============  =========  ===============
  rule     window (um)                   coverage  black-box share  free part  free part needs
  =======  ============================  ========  ===============  =========  ===============
  AFil.g2  (2400, 1200) to (3200, 2000)  21.98%    56.6%            50.65%     57.6%
  AFil.g3  (2400, 400) to (3200, 1200)   76.83%    0.0%             76.83%     65.0%
  M1Fil.h  (2400, 1200) to (3200, 2000)  23.96%    56.6%            55.21%     57.6%
  M2Fil.h  (2400, 1200) to (3200, 2000)  22.68%    56.6%            52.27%     57.6%
  M3Fil.h  (2400, 1200) to (3200, 2000)  22.63%    56.6%            52.14%     57.6%
  M4Fil.h  (2400, 1200) to (3200, 2000)  24.05%    56.6%            55.43%     57.6%
  =======  ============================  ========  ===============  =========  ===============

Five minimum rules miss in the one window that the ``usb_phy_ctrl`` black
box covers to 56.6%, whose free part is filled to 50.7 to 55.4% against the
57.6% it needs; the core windows that missed on Metal2 and Metal3 at
2050071 pass. New is ``AFil.g3``, the Activ maximum of 65%, at 76.83% in
the window below it. The Activ fill's own estimate printed the same figure
(``7_fill_activ.log``: 21.8% to 76.8% in 64 windows, 1 under 25%, 1 over
65%), and the script stops at printing it; which tiles of its packed
lattice lie in that window was not traced.

``scripts/fill_activ.py`` now gives the packed tiles of any window
estimated within its margin of AFil.g3 the dense pattern and fills again.
Run alone on this layout's metal-filled GDS (``7_metal_fill.gds``) at
three processes, it printed::

  fill_activ.py: 13 packed tiles in 1 windows near AFil.g3 take the dense pattern
  fill_activ.py: Activ estimated 42.3% on the chip (35% to 55%), 21.0% to 56.5% in 64 windows, 1 under 25%, 0 over 65%

The estimates of the first fill matched the deck to a fifth of a point in
both windows (21.8% against 21.98%, 76.8% against 76.83%). The window over
the black box moved from 21.8% to 21.0%. The kit's deck has not judged the
new fill on this layout.

12. Own checks and hand-off views
=================================

Beside the command (``make own-checks``, ``make handoff``, then ``make
current-density``):

* floorplan and final checks: every target met (101,571 cells placed
  against about 101,600; decap in every gap; 121 spare groups, every flop
  within 186.4 um of a spare flop).
* SRAM clocks on the tree database, one corner a session: 11 misses at
  slow, none at fast, all under the pending rows; the same pins and figures
  as on the tree of flow-v (9 over 0.8 ns up to 0.960 ns at ``u_tt_lo``
  ``A_CLK``; ``g_buf[4]`` ``A_CLK`` and ``A_BIST_CLK`` 0.340 and 0.342 ns,
  under 0.6 ns).
* scan shift on the final netlist: ``SCAN PASS``, 4,127 pattern bits
  through each chain, 0 mismatches.
* four-state check of the final netlist: ``XCHECK PASS``, 400 cycles, and
  the start without reset caught as it must be.
* analog straps: every target met.
* memory BIST on the final netlist, read from the sign-off's gate-level
  runs (``gatesim/final/run.test=bist.*.log``): in all four ``bist`` runs
  the bench logged ``BIST start`` at 112,132,000 ps and ``BIST done, no
  failure`` at 503,862,000 ps, 391.7 us or 46,227 periods of ``core_clk``
  at 8.474 ns, and ``BENCH PASS``.
* current density on the command's IR run: ``PASS``, worst 59.69% of the
  DC limit on a VDD Metal1 rail at (2283.983, 2260.441), against 70%.
* hand-off views: ``HANDOFF FAIL``, 29 targets met and 6 missed, in 543 s.
  At each corner the SPEF view partly annotates the 25 analog nets: the
  sign-off extraction now names their bond pads' pins
  (``IO_BOND_u_pad_sata_avdd_0:pad`` and the rest), and the hand-off
  netlist left out the bond pads with the other cells of class ``COVER``.

The hand-off netlists now keep the bond pads, as they keep the antenna
diodes (``scripts/handoff_layout.tcl``), and the netlist source target
allows for them (``scripts/handoff.sh``). ``make handoff`` with that change
on this layout and this run's SPEF files gave ``HANDOFF PASS``, 32 of 32
targets in 308 s: every routed net annotated at each corner, the plain
netlist equal to the flow's ``6_final.v`` with 1,192 antenna diodes and 72
bond pads. The first try of the change failed that target as it must, since
it still counted the diodes alone. The rows ``handoff_analog_straps`` and
``handoff_partial_annotation`` are removed: the 25 analog nets and the split
tie net are annotated whole.

13. Carried to the closure
==========================

* Setup in the scoreboard, the hold misses at the ``g_buf[4]`` SRAM and at
  ``scan_in[3]`` in shift, the slew misses at the ``g_buf[4]`` SRAM inputs,
  the capacitance misses and the two antenna nets: the ECO stage on this
  routed database (``make flow-eco``), which repairs setup, hold (the scan
  inputs under the shift mode's input delay too), slew and capacitance and
  then antennas, and routes the changes.
* Clock pin slew on 8 register pins: not repaired by the ECO stage.
* The SRAM clock arrivals of the tree: unchanged since flow-v.
* Density over the USB black box and the Activ maximum below it: the fill
  scripts.
* Minimum cut markers: a pending row whose reason starts with ``tool:``,
  with the strap check standing in.
* Hand-off: the bond pads kept in the hand-off netlists (done, section 12).
