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

(stage table follows as the stages end)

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
