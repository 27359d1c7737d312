==============================================
Run record: make signoff at commit 2050071
==============================================

1. Run
======

The whole sign-off target was run on a new checkout of commit 2050071 with
an empty build folder::

    make signoff FLOW_CORES=12 SIGNOFF_ARGS="-j 4 --record"

It rebuilt the chip from the RTL to the sealed and filled GDS in variant
``base``, ran the sign-off command on it with every check, and then the
project's own checks. Against flow-full5 (flow of commit e53befe) the run
has three changes, none of them in the RTL:

===================================  =================================================
Change                               Reason
===================================  =================================================
synthesis keeps every register and   the ``rtl`` check could not pair 6,794 registers
does no FSM recoding (commit         of flow-full3; on flow-full5 the SRAM inputs of
be106a9)                             ``g_buf[4]`` missed hold at fast from input
                                     registers that synthesis had shared with
                                     ``g_buf[0]``
slew and capacitance repaired to     flow-full5: 35 capacitance misses at sign-off,
80% of their limits (commit          up to 377.1 fF against 300 fF, and the worst
4ec5b0e)                             setup path through loads of 197 to 336 fF
the last setup repair at global      flow-full5: that repair ended at +0.004 ns, and
route to a 0.2 ns margin, then       sign-off read the same paths at down to
antenna repair to a 20% ratio        -0.308 ns; three antenna rounds after detailed
margin (commit 2050071)              routing took about 12 min each
===================================  =================================================

The synthesis now gives each SRAM wrapper its own 64 input registers
(``g_buf[0]`` to ``g_buf[4]``, ``u_buf.din_q``), read from the netlist
``1_2_yosys.v``.

2. Synthesis, floorplan and placement
=====================================

Synthesis took 3 min 30 s. Global placement took 24 min 29 s at twelve
threads, while a check of the continuous-integration command ran beside it
at low priority. The floorplan check on ``3_place.odb`` (``scripts/check_floorplan.tcl``)
passed every target::

  pass: L utilization 53.6% (cells 2.019 mm2 in 92705 instances, SRAMs 1.431 mm2, L 6.441 mm2)
  pass: scan chains of 3926, 3927, 3927, 3927 flops

  [INFO FLW-0979] after_global_place.tcl: 704 of 704 SRAM read data pins have their register moved in front of the pin
  [INFO FLW-0965] after_global_place.tcl: 136 spare groups, farthest flop 176.2 um from a spare flop

The cell area is 1.8% above flow-full5 (1.983 mm2), from the registers that
synthesis no longer shares.

3. Clock tree
=============

The tree stage took 3 min 34 s. Its timing repair took setup from
-0.928 ns on 264 endpoints to +0.008 ns and inserted 1,004 hold buffers,
and the test clocking repair 134 more. The SRAM clock report
(``make flow-sram-clocks``, one corner a session) on ``4_1_cts.odb``::

  slow: sram_clock_pins 30, sram_clock_early_min_ns 0.430, hold_buffers 1138, hold_buffers_into_sram 285, sram_input_hold_slack_ns 0.105
  fast: sram_clock_pins 30, sram_clock_early_min_ns 0.201, hold_buffers 1138, hold_buffers_into_sram 285, sram_input_hold_slack_ns 0.050

No SRAM clock pin is late at either corner; the least lead rose from
0.350 and 0.157 ns (flow-full5) to 0.430 and 0.201 ns, still short of the
0.6 to 0.8 ns of design review DR-12.

4. Global route and repair
==========================

The global route stage took 43 min 15 s, against 19 min 52 s in
flow-full5: the global route itself 316 s (81 s before, with the CI check
beside it), repair_design 379 s at the new slew and capacitance margins,
the stage's repair_timing 611 s and the hook 808 s. The global route left
no overflow, at 10.46 m of wire::

  Metal2 30.56%, Metal3 26.60%, Metal4 15.48%, Metal5 7.90%, overflow 0 on every layer
  [INFO FLW-0946] after_global_route.tcl: before_last_repair: worst setup 0.006 ns, TNS 0.0 ns, worst hold 0.048 ns
  [INFO FLW-0946] after_global_route.tcl: after_last_repair: worst setup 0.173 ns, TNS 0.0 ns, worst hold 0.050 ns
  [INFO FLW-0946] after_global_route.tcl: after_antenna_repair: worst setup 0.173 ns, TNS 0.0 ns, worst hold 0.050 ns

The stage's own antenna repair found 741 violations and cleared them in
three rounds with 300 jumpers and 970 diodes. The hook's repair to the 20%
margin, after the last timing repair, found 11 and cleared them with 9
jumpers and 10 diodes::

  [INFO GRT-0012] Found 741 antenna violations.   (stage, first round)
  [INFO GRT-0012] Found 11 antenna violations.    (hook, 20% margin)
  [INFO GRT-0012] Found 0 antenna violations.

The last setup repair reached +0.204 ns before legalization and +0.173 ns
after it, so the 0.2 ns margin was not fully held.

5. Detailed route and GDS
=========================

Detailed routing took 3 h 6 min at twelve threads and 9.8 GB, against
2 h 10 min in flow-full5. The first route took 1 h 30 min (57 min before)
and fell from 34,818 violations to none in eight passes, about as many as
before; each of its first passes took longer (28 min against the whole
first route's 57 min over eight). The margin of the antenna repair at
global route did not cut the rounds after detailed routing: the router's
check still found 49 nets, then 1::

  Number of violations = 34818, 7836, 6216, 119, 35, 20, 20, 0
  Found 49 antenna violations, inserted 98 diodes; reroute 2064, 151, 98, 0   (40 min)
  Found 1 antenna violations, inserted 1 diodes; reroute 96, 4, 2, 0          (37 min)
  [INFO ANT-0002] Found 0 net violations.

The two reroutes took 77 min, against about 12 min each in flow-full5;
each reran the router's first passes over the whole chip (16 to 18 min a
pass). Why the passes were slower than in flow-full5 at the same thread
count was not found; the violation counts were alike. The final report and
the GDS merge took 6 min, and the seal ring and fill followed.

The final report's routed layout and congestion map are shown below.

.. image:: layout_routed.png

.. image:: congestion_make_signoff.png

6. Own checks, beside the sign-off run
======================================

The sign-off target runs the project's own checks after the sign-off
command. So that their figures were at hand before the end of the session,
the same scripts were also run by hand on the same results, into a folder
of their own (``build/early``), while the command ran:

============================  ======  ============================================
Check                         Result  Figures
============================  ======  ============================================
floorplan (``3_place.odb``)   pass    53.6% of the L; chains of 3926, 3927, 3927,
                                      3927 flops
final, cells                  fail    101,602 cells placed, 3.28 times the plan
                                      (pending ``final_cells``)
final, decap and spares       pass    every gap that takes sg13g2_decap_4 holds
                                      decap; 136 groups, 816 spare cells, inputs
                                      tied, farthest flop 176.7 um
SRAM clocks (tree stage)      pass    no pin late; least lead 0.430 ns (slow) and
                                      0.201 ns (fast), 1,138 hold buffers
                                      (pending ``sram_late_clock``)
scan shift, final netlist     pass    ``SCAN PASS``: 4,127 pattern bits through
                                      each chain, 0 mismatches; 15,707 of 15,707
                                      scan flops on the chains
four-state, final netlist     pass    ``XCHECK PASS 400 cycles``; the start without
                                      reset was caught
analog straps                 pass    every target met
current density               --      reads the sign-off IR run, see section 7
============================  ======  ============================================

The scan shift took 4 min 43 s and the four-state run 1 min 6 s.

7. Sign-off command
===================

The target then ran::

    signoff run signoff/hfbs_chip.toml -D variant=base -j 4 --record --out build/signoff/hfbs_chip

It started 4 h 48 min into the run. The whole run took 3 h 15 min on
flow-full3, and this one could not end within the session: at 1 h 40 min
all four of its slots held DRC decks (started at 36 min), with ``lvs``,
``routing``, ``macros``, ``ir``, ``clocks``, ``rtl``, ``mutants``,
``gatesim``, ``sdc``, ``constrained``, ``exceptions`` and ``drc`` itself
still open. It was stopped there, so it wrote no verdict and no
``runs/signoff.csv``. The lines it had printed, in its order::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    6 of 6 items passed, 72 s
  PASS  antenna      1 of 1 items passed, 194 s
  FAIL  crossings    12 of 14 items passed, 390 s
  PASS  grid         11 of 11 items passed, 997 s
  PASS  bench        15 of 15 items passed, 1039 s
  PASS  equiv        6 of 6 items passed, 1061 s
  PASS  placement    3 of 3 items passed, 1087 s
  PASS  coverage     3 of 3 items passed, 2011 s
  OPEN  parasitics   0 of 3 items passed, 2072 s
  OPEN  electrical   19 of 28 items passed, 2074 s
  OPEN  slack        48 of 51 items passed, 2104 s
  PASS  corners      15 of 15 items passed, 2111 s
  PASS  power        3 of 3 items passed, 2857 s

Its timing figures (``timing/MODE/CORNER/sta.tsv``), worst setup and hold
in ns:

=======  =================  =================  =================
Mode     slow               typical            fast
=======  =================  =================  =================
func     +0.072 / +0.044    +3.295 / +0.016    +4.873 / -0.028
shift    +7.388 / +0.044    +7.614 / +0.016    +7.749 / -0.028
bist     +0.072 / +0.044    +3.295 / +0.016    +4.873 / -0.028
=======  =================  =================  =================

Setup is met in every mode and corner, from -0.630 ns on 22 endpoints in
flow-full5. Hold misses at fast on 9 endpoints by 0.089 ns in all::

  fail hold/func/fast_1p32V_m40C: -0.027867 ns (at least 0), u_core.g_buf[4].u_buf.din_q[4]$_DFF_P_/Q to u_core.g_buf[4].u_buf.u_macro/A_DIN[4]; 9 of 33198 endpoints miss, by 0.08943 ns in all

These are the SRAM data inputs of ``g_buf[4]``, now from its own input
registers (flow-full5: -0.132 ns from the registers shared with
``g_buf[0]``). The flow's last repair had left every hold path at
+0.050 ns on global routes, so extraction took about 0.08 ns from these.

No capacitance miss is left (flow-full5: 35, up to 377.1 fF). Of the 46
slew misses at slow (``max_slew.rpt``), 25 are the PHY macros' analog pins
(150 ns against 1 ns, special nets without parasitics), 13 lie on the net
``u_core.test_mode_q`` (up to 6.03 ns against 2.51 ns), and 8 are SRAM
pins, up to 0.687 ns against 0.595 ns (seven address and data inputs of
``g_buf[4]`` and ``u_txq``'s ``A_CLK``). On the routed database
``u_core.test_mode_q`` is driven by one sg13g2_dfrbpq_1 and loads 12 pins
(the select pins of the two clock muxes and six reset bypass muxes, two cells and
two antenna diodes) with no buffer; why the flow's repair left that net was
not traced. The parasitics check misses on the 25 analog nets and on the
net ``spare_106_low`` of one spare group.

8. Crossings
============

The crossings check failed on two entries of ``signoff/hfbs_chip.toml``
that matched no crossing::

  fail synchroniser/u_core.*publish_gray*: u_core.*r_total*, u_core.*record_read_pointer*: matches no crossing that an earlier entry has not taken
  fail synchroniser/u_core.u_txs.write_pointer[3]: u_core.u_txs.write_pointer[3], u_core.u_usb.u_cmd_fifo.read_pointer[4], ... matches no crossing

Both named the binary counter registers with which the earlier synthesis
had shared the top bit of a Gray pointer. The synthesis of commit be106a9
keeps every register, so each Gray bit now crosses from its own register,
which the Gray name patterns of the first entry take, and no crossing was
left unlisted (``crossings/unlisted.toml`` empty). The two stale parts were
removed from the entries, and the check was run again alone on the same
layout::

  signoff run signoff/hfbs_chip.toml -D variant=base --only crossings -j 2 --out build/signoff/crossings_fix
  PASS  crossings    13 of 13 items passed, 74 s

The whole run above still used the entries as they were at commit 2050071.

9. The open checks, run apart
=============================

The checks that the stopped run had not ended, but for ``drc``,
``mutants`` and ``gatesim``, were run on the same layout in a run of their
own, from the entries of section 8::

  signoff run signoff/hfbs_chip.toml -D variant=base --only clocks,ir,rtl,sdc,constrained,exceptions,lvs,routing,macros -j 4 --out build/signoff/rest

The DRC group took 2 h 7 min alone on flow-full5 and was left out for
time; the fill that it judges is made by the same scripts as then, whose
estimates for this GDS are alike (Metal2 38.5% over the die, 4 windows of
81 under 25% on Metal2 and 4 on Metal3). ``mutants`` and ``gatesim`` were
left out as well: the RTL and the bench are those of the last whole run.

This run redid the layout export, the extraction and the timing sessions
that the checks read, and in its first 40 minutes, up to 40 minutes before
the end of the session, it ended no check: routing tiles, the timing audit
of each mode and the grid were still running. It was stopped with the
session, so ``clocks``, ``ir``, ``rtl``, ``sdc``, ``constrained``,
``exceptions``, ``lvs``, ``routing`` and ``macros`` have no figure on this
layout, and neither has the current density check, which reads the IR
run's currents. Their pending rows keep the figures of flow-full5.

10. Next
========

- Hold: an ECO on the routed database with the sign-off extraction
  (``make flow-eco``) for the 9 SRAM inputs of ``g_buf[4]`` (-0.028 ns),
  and buffering of ``u_core.test_mode_q`` and the SRAM pins over their
  slew limit.
- Time: the flow and a whole sign-off run together take longer than a
  session (4 h 48 min and over 3 h 15 min). The two antenna reroutes took
  77 min of detailed routing; the DRC decks take about 2 h of the sign-off.
