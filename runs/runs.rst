=================
Hinojosa-FBS runs
=================

Every run that decided something is listed below, failed ones too. Figures
come from the run's own reports; slack is at the slow corner in ``func`` with
ideal clocks before the clock tree. Runs marked "earlier RTL" used the
scoreboard and mover before their area reduction.

=================  =========================  ==========  =========  ========  =========  ==========  ===========================
run                stage reached              WNS (ns)    TNS (ns)   hold      overflow   DRC count   area
=================  =========================  ==========  =========  ========  =========  ==========  ===========================
flow-base          detailed placement         -2.574      -116.7     -0.694    0.192      not run     2.163 mm2 cells, 102,067
                   (LIVE_CONTEXTS 8,                                            (GPL)                 instances, 85.2% of the L
                   earlier RTL)
sizing-l8          synthesis                  not timed   not timed  n/a       n/a        n/a         158,836 cells, 80,673 without
                                                                                                      ABC buffers, 16,749 flops
sizing-l4          synthesis                  not timed   not timed  n/a       n/a        n/a         141,595 cells, 69,332 without
                                                                                                      ABC buffers, 15,108 flops
flow-ci            detailed placement         not timed   not timed  n/a       see log    not run     1.965 mm2 cells, 90,027
                   (LIVE_CONTEXTS 4)                                                                  instances, 80.6% of the L;
                                                                                                      early sign-off PARTIAL, 4 pass
flow-die3660       detailed placement         -2.71       -101.65    n/a       not run    not run     1.982 mm2 cells, 91,314
                   (3660 um die)              (core                                                   instances, 53.0% of the L
                                              -1.23)
flow-grt1          global route (failed,      -1.21 at    -14.51     614       5          not run     53% of the L; after the
                   5 overflows)               placement,             hold                             tree and repair -0.342 ns
                                              -0.80 core             buffers
flow-full1         detailed route (running    -0.19 at    -0.19      1058      0          see log     1.987 mm2 cells, 91,486
                   at this record)            placement,             hold                             instances, 53.1% of the L;
                                              core +0.21             buffers                          chains 3812/3812/3812/3811
                                              -0.274
                                              after tree
flow-full2         routed, sealed and filled  -2.69 at    -333.5     -0.043    0          0 router,   1.987 mm2 cells placed,
                   GDS; sign-off run (see     sign-off    (sign-     at sign-  (global    DRC deck    99,244 cells routed,
                   flow-full2.rst)            (slow,      off)       off       route)     see         53.1% of the L
                                              func)                  (fast)               record
flow-full3         routed, sealed and filled  -0.753 at   -34.6      -0.993    6 (left    0 router    1.987 mm2 cells placed,
                   GDS with analog straps;    sign-off    (sign-     at sign-  to the     (DRC deck   101,446 cells routed,
                   sign-off run (see          (slow,      off)       off       detailed   not         53.1% of the L
                   flow-full3.rst)            func)                  (fast)    router)    reported)
signoff-full3      every sign-off check on    -0.753      -34.63     -2.980    n/a        0 router;   102,233 placed cells,
                   flow-full3; SIGNOFF FAIL   (slow,                 (shift,              drc 9 of    48.2% of the core
                   (22 pass, drc fails,       func)                  slow)                12 rules
                   7 open)                                                                fail
eco-full3          ECO repair; stopped in     +0.023 by   0          -0.109    GRT-0115   not run     89 buffers, 11 hold
                   detailed routing           own extr.              (own)     after 10               buffers, 64 cells sized
                   (DRT-1010)                 (estimate)                       (allowed)
flow-full4         routed, sealed and filled  -7.000      -498.1     -0.756    0          3 router    1.989 mm2 cells placed,
                   GDS; sign-off in groups    (sign-off,  (sign-     (sign-                (a clock    102,897 cells routed,
                   (see flow-full4.rst)       slow,       off)       off,                  net short   53.1% of the L
                                              func)                  slow)                 to VDD)
flow-full5         routed, sealed and filled  -0.630      -2.955     -0.132    0          0 router    1.983 mm2 cells placed,
                   GDS; sign-off in groups    (sign-off,  (sign-     (sign-                           98,648 cells routed,
                   (see flow-full5.rst)       slow,       off)       off,                             53.0% of the L
                                              func)                  fast)
make-signoff       routed, sealed and filled  +0.072      0          -0.028    0          0 router    2.019 mm2 cells placed,
                   GDS from a new checkout    (sign-off,  (sign-     (sign-               (DRC not    101,602 cells routed,
                   of 2050071; whole sign-    slow,       off)       off,                 ended)      53.6% of the L
                   off stopped (see           func)                  fast)
                   make-signoff.rst)
signoff-2050071    whole sign-off of the      +0.072      0          -0.028    n/a        density     48.1% of the L without
                   make-signoff layout in     (sign-off,  (sign-     (sign-               only (main  the pad ring;
                   1 h 47 min; SIGNOFF OPEN   slow,       off)       off,                 deck        LVS, routing, IR pass
                   (23 pass, 7 open)          func)                  fast)                clean)
eco-2050071        ECO on the make-signoff    +0.072      0          +0.050    n/a        not run     24 + 7 buffers for slew,
                   layout; detailed route     (own        (own)      (own                             82 hold buffers; 3,629
                   stopped at 301,208         extr.,                 extr.,                           nets with extended points
                   violations (30% of the     estimate)              est.)                            rerouted (DRT-1010)
                   first pass)
flow-die3520       global route, stopped in   not timed   not timed  n/a       3 (60      not run     1.664 mm2 cells placed,
                   its repair (3520 um die;                                     iter.)                53.0% of the L; GPL 14 min,
                   see flow-die3520.rst)                                                              repair_design 1,759 s
flow-channel       global route of the wider  -0.364 on   -2.8       +0.120    0          0 after     stage 42 min 23 s; one
                   tag table channel, with    global                 (global              first       detour after the last
                   the SRAM clock taps, and   routes                 routes)              detailed    legalization, +0.005 ns
                   detailed route (see                                                    route;      after the repair added;
                   flow-die3520.rst)                                                      44          first route 1 h 41 min
                                                                                          antenna
                                                                                          nets
flow-v             global route of the RTL    +0.034 on   0          +0.084    0          not run     stage 53 min 53 s at four
                   of e6294b2 with every      global                 (global                          threads; 52.9% of the L in
                   floorplan and tree change  routes                 routes)                          its CI placement
                   (see flow-die3520.rst)
rtl-e6294b2        clock tree of the changed  +0.005      0          784       not run    not run     1.657 mm2 cells placed,
                   RTL (flow of 6e0ba68);     after the              hold                             91,949 instances,
                   sign-off rtl 6 of 6 (see   tree's                 buffers                          52.9% of the L
                   rtl-check.rst)             repair
eco-stage          ECO as a flow stage on     +0.072      0          +0.050    n/a        0 router    113 buffers, 1 resized; 477
                   the make-signoff layout;   (own        (own)      (own                 (6 passes,  nets routed, kept nets held
                   route clean in 63.9 min,   extr.,                 extr.,               7 antenna   as special nets; antenna
                   antenna round stopped      estimate)              est.)                nets)       round and timing after the
                                                                                                      route not reached
verdict-331d2f1    make signoff of 331d2f1    -0.332      -1.26      -0.077    0          0 router;   SIGNOFF FAIL: 22 checks
                   on a new clone, sign-off   (signoff,   (signoff)  (signoff             signoff     pass; rtl and parasitics
                   resumed in a second        slow;                  slow,                routing 4   fail on their rows alone;
                   session from 0c2fce2       global                 shift;               (minimum    routing (minimum cut on the
                   (verdict.rst)              routes                 fast                 cut),       analog straps), antenna (2
                                              +0.034)                -0.024)              drc 6       nets), drc, slack, clocks,
                                                                                          (density)   electrical open; flow 7 h
                                                                                                      10 min at twelve threads
                                                                                                      (detailed route 5 h 44
                                                                                                      min), sign-off 1 h 41 min
                                                                                                      at -j 10
eco-verdict        ECO stage on the verdict   -0.055      -0.055     -0.011    n/a        0 router;   route of 329 nets clean in
                   layout (try 6 of 6;        (signoff,   (signoff)  (signoff             signoff     27.6 min at twelve
                   eco-verdict.rst)           slow)                  shift,               antenna 3   threads; 45 cells added, 27
                                                                     fast)                nets        resized; antenna round off
                                                                                                      (stopped the router on
                                                                                                      net425); new nets sized by
                                                                                                      the wire load model: 3 slew
                                                                                                      and 7 capacitance misses;
                                                                                                      SIGNOFF FAIL, 24 pass,
                                                                                                      routing fails on min. area
                                                                                                      markers new to this layout
flow-mends         global route (make         -0.661      -24.0      +0.127    0          not run     RTL of the mends (7db51df);
                   signoff of 7db51df,        (GR, after                                              placement 13 min, tree
                   stopped at the start of    final                                                   23.6 min, global route
                   detailed route)            repair)                                                 62.6 min at twelve
                                                                                                      threads; 10.42 m of
                                                                                                      global wire; worst
                                                                                                      endpoint u_tag.count[5]
flow-reg           filled GDS of 00d67b3 at   -0.127      -2.318     +0.005    0          0 router;   registered request flags
                   twelve threads (flow-reg.  (signoff,   (signoff)  (signoff             signoff     (00d67b3; rtl-defects.rst,
                   rst); sign-off in part     slow; GR               fast,                antenna 0   section 7); placement
                                              +0.029)                shift)               nets        22.5 min beside the
                                                                                                      function group, tree 11.2
                                                                                                      min, global route 43.7
                                                                                                      min, first route 1 h 31
                                                                                                      min, two antenna rounds
                                                                                                      85 min (66, then 2 nets)
eco-reg            ECO stage on the flow-reg  -0.267      see        +0.026    n/a        0 router;   route of 125 nets at four
                   layout (try 2 of 2;        (stage's    record     (stage's             signoff     threads beside the flow,
                   eco-reg.rst)               extr.,                 extr.)               antenna 4   2 h 28 min in all; 10 cells
                                              slow)                                       nets        added (8 SRAM-side, 2
                                                                                                      clock), 25 resized; 3 clock
                                                                                                      pins at 199 ps, 1 SRAM
                                                                                                      input at its limit
flow-abort         filled GDS of 1880606 at   -0.068      not run     +0.091    0          0 router;  tx_abort hold (1880606;
                   twelve threads (flow-      (ECO                    (ECO                 checker    rtl-defects.rst, section
                   abort.rst)                 stage's                 stage's              antenna 0  8); 4 h 7 min: placement
                                              extr.; GR               extr.)               nets       16 min, tree 9.4 min,
                                              -0.023)                                                 global route 50 min,
                                                                                                      first route 1 h 19 min,
                                                                                                      two antenna rounds 74 min
                                                                                                      (51, then 1 net)
chip-1b38926       filled GDS of 1b38926 at   -0.068      -0.095     +0.075    0          0 router;   sixteen mends and tx_abort
                   twelve threads; whole      (signoff,   (signoff)  (signoff             signoff     hold (1b38926); flow 4 h
                   sign-off of variant base,  slow; GR               fast,                antenna 0   26 min: placement 14.8
                   SIGNOFF OPEN, 23 pass      -0.023)                shift)               nets; drc   min, tree 7.9 min, global
                   (chip-1b38926.rst)                                                     5 (density  route 47 min, first route
                                                                                          window)     1 h 28 min, two antenna
                                                                                                      rounds 90 min (51, then 1
                                                                                                      net); sign-off 1 h 41 min
                                                                                                      at -j 10
chip-51cc54b       filled GDS of 51cc54b at   -0.884      -0.894     +0.008    0          0 router;   diodes at macro inputs and
                   twelve threads; whole      (signoff,   (signoff)  (signoff             signoff     PHY output gates; flow 2 h
                   sign-off of variant base,  slow; GR               fast,                antenna 0   35 min; two antenna
                   SIGNOFF OPEN, 23 pass      +0.097)                shift)               nets; GDS   rounds (46, then 1 net);
                   (chip-51cc54b.rst)                                                     check: 2    sign-off 1 h 32 min at -j
                                                                                          clock mux   6
                                                                                          gates over
eco2-51cc54b       ECO stage with PHY gate    +0.131      0          +0.028    n/a        0 router;   41 cells added, 8 resized;
                   diodes on chip-51cc54b;    (signoff,   (signoff)  (signoff             signoff     68 nets routed again, one
                   whole sign-off, SIGNOFF    slow)                  fast,                antenna 0   antenna round (56 min);
                   OPEN, 24 pass (eco-                               shift)               nets; GDS   stage 2 h 6 min at four
                   51cc54b.rst)                                                           check       threads, sign-off 1 h 14
                                                                                          passes      min at -j 8
chip-d381553       make signoff of d381553    +0.152      0          +0.054    0          0 router;   flow 2 h 36 min at twelve
                   (task functions against    (signoff,   (signoff)  (signoff             signoff     threads, four antenna
                   completion): flow, ECO     slow;                  fast)                antenna 0   rounds (64 min); ECO 71
                   stage and whole sign-off   -0.165                                      nets; GDS   cells, no antenna round,
                   of variant eco, SIGNOFF    before                                      check       about 30 min; sign-off 1 h
                   OPEN, 26 pass              the ECO)                                    passes      14 min at -j 8
                   (chip-d381553.rst)
=================  =========================  ==========  =========  ========  =========  ==========  ===========================

Run records: ``chip-d381553.rst`` (the mend of the task functions against
completion, its bench sweeps, the chip of d381553 to the filled GDS through
the ECO stage, and its whole sign-off), ``eco-51cc54b.rst`` (the ECO stage on the chip of 51cc54b,
variants eco and eco2, and the whole sign-off of eco2),
``chip-51cc54b.rst`` (the chip of 51cc54b, with diodes at the macro pins,
to the filled GDS, its whole sign-off and the GDS antenna check), ``chip-1b38926.rst`` (the chip of 1b38926 to the filled GDS
and its whole sign-off), ``flow-abort.rst`` (the chip of 1880606 to the filled GDS),
``eco-reg.rst`` (the reworked ECO stage on the flow-reg layout),
``flow-reg.rst`` (the chip of 00d67b3 to the filled GDS, a partial
sign-off), ``model-protocol.rst`` (protocol models), ``sizing.rst``
(cell count and LIVE_CONTEXTS), ``flow-base.rst`` (first placement),
``eco-verdict.rst`` (the ECO stage on the verdict layout),
``flow-die3660.rst`` (placements on the 3660 um die, flow-die3660 and
flow-grt1), ``flow-full1.rst`` (first pass to GDS), ``bench-time.rst`` (bench
run time under the sign-off command), ``netlist-checks.rst`` (scan shift and
four-state check on netlists), ``mutants.rst`` (mutant check and its
survivors), ``flow-full2.rst`` (first pass to a routed GDS and its
sign-off), ``sram-clocks.rst`` (SRAM clocks after the tree),
``current-density.rst`` (supply current density check), ``rtl-freeze.rst``
(frozen RTL, measured area and die outline), ``layer-rc.rst`` (layer
parasitics fitted to the extraction of flow-full2), ``xcheck-netlist.rst``
(unknown ``scan_out[3]`` in the final netlist check), ``analog-nets.rst``
(the analog nets handed to the routers), ``analog-straps.rst`` (drawn
straps of the PHY analog nets), ``txq-commit.rst`` (commit of the transmit
FIS queue against its skid buffer), ``flow-full3.rst`` (second pass to the
GDS), ``clock-analysis.rst`` (clock slew, func hold and test clocking
misses of flow-full3 traced to the tree), ``signoff-full3.rst`` (every
sign-off check on flow-full3), ``eco-full3.rst`` (the ECO on flow-full3),
``flow-full4.rst`` (third pass to the GDS with the tree changes, and its
sign-off in groups), ``fill-density.rst`` (own metal fill),
``rtl-check.rst`` (the rtl check on the floorplan netlist, its cause in
synthesis and the change, and the two RTL changes after the whole sign-off
of 2050071), ``flow-full5.rst`` (fourth pass to the GDS with
the narrower straps and the read registers at the SRAMs, and its sign-off
in groups), ``make-signoff.rst`` (the sign-off target on a new checkout:
fifth pass to the GDS, the stopped whole sign-off run and the open checks
run apart), ``handoff.rst`` (hand-off views of that layout, their read-back
and the target's failure on bad inputs), ``route-time.rst`` (where the
flow's time goes), ``signoff-2050071.rst`` (the whole sign-off of the
make-signoff layout), ``eco-make-signoff.rst`` (the ECO on that layout, and the ECO as a flow
stage), ``flow-die3520.rst`` (the 3520 um outline to global route), ``ci-time.rst``
(run time of the test command), ``verdict.rst`` (the verdict run of 331d2f1).
