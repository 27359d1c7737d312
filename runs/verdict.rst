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

* 2026-12-25, commit 331d2f1 in a new clone: synthesis to the final report
  and GDS (stamped synth 09:46, floorplan 09:46, place 10:06, cts 10:10,
  grt 10:52, route 16:36, finish 16:40, fill 16:47). The sign-off command,
  the own checks and the hand-off views started at 16:47 and were stopped
  with the session a few minutes later, before any of the long checks.
* Next: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS="-j 10 --record"`` in a
  new checkout whose ``build/`` links to the same folder resumes after the
  last stamped stage and runs the sign-off (about 1 h 50 min at 2050071).
