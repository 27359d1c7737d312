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
=================  =========================  ==========  =========  ========  =========  ==========  ===========================

Run records: ``model-protocol.rst`` (protocol models), ``sizing.rst``
(cell count and LIVE_CONTEXTS), ``flow-base.rst`` (first placement),
``bench-time.rst`` (bench run time under the sign-off command).
