=====================================================
Run record: scan shift and reset check on the netlist
=====================================================

The scan shift simulation (``make scan-shift``) and the four-state reset check
(``make xcheck-netlist``) were run on netlists written from the flow's
databases after placement (``3_place``, chains already stitched), after the
clock tree (``4_cts``) and after global routing (``5_1_grt``). Detailed
routing of that flow run stopped on DPL-0002 before ``6_final.v`` was
written, so the final netlist is not checked here.

1. Scan shift
=============

The shift runs in Verilator with Liberty-derived cell models at 40 ns. After
a flush of 8192 zeros, a single marker gives each chain's length, and a
pseudo-random pattern of the longest length plus 200 bits must then come out
of every chain bit for bit. The lengths must add up to the scan flops of the
netlist and differ by at most two. The results on the three netlists are
listed below.

==========  ======  ======  ======  ======  ==========  =========  ======  =======
Netlist     Chain   Chain   Chain   Chain   Scan flops  Mismatch   Result  Build,
            0       1       2       3       in chains                      shift
==========  ======  ======  ======  ======  ==========  =========  ======  =======
3_place     3783    3782    3783    3782    15130       0          PASS    156 s,
                                                                           1 s
4_cts       3783    3782    3783    3782    15130       0          PASS    156 s,
                                                                           1 s
5_1_grt     3783    3782    3783    3782    15130       0          PASS    158 s,
                                                                           1 s
==========  ======  ======  ======  ======  ==========  =========  ======  =======

The lengths agree with the stitching log (FLW-0964). A run shifts 19,742
times (790 us of simulated time). Chains 1 to 3 are clocked from the
``core_clk`` pad alone. Chain 0 holds 1332 SATA-domain flops, then 2111
USB-domain flops, then 340 core flops, so it crosses the two test clock muxes
once each. Every synchronizer first stage in the chains is followed by its own
second stage, and no chain ends on one.

Two copies of the placed and of the routed netlist, with chain 2 broken at its
middle flop, were run with ``make scan-shift-faults`` to show that the test
fails. All four were caught with the same report, shown in the table.

=====================================  ===============================================  ======
Fault                                  Reported                                         Result
=====================================  ===============================================  ======
SCD of flop 1892 tied low              chain 2 marker not seen within 8192 shifts,      FAIL
                                       first mismatch at shift 3782 (pattern bit 0),
                                       11347 of 15130 flops in chains
SCD of flops 1892 and 1902 swapped     chain 2 of 3773 flops, chains differ by 10,      FAIL
                                       15120 of 15130 flops in chains
=====================================  ===============================================  ======

The swap leaves a working but shorter chain and a loop of ten flops, so only
the flop count and the balance find it.

2. Four-state reset check
=========================

The check runs in Icarus with the kit's cell models (``-DFUNCTIONAL``) in
``func`` mode, with the reset and timing of ``tests/cases/xcheck_tb.sv``. The
judged outputs are the same 26 as in the core check, listed below.

=============  =======================================================================
Group          Outputs
=============  =======================================================================
Chip pads      ``scan_out[3:0]``, ``bist_done``, ``bist_fail``, ``led_drive[4:0]``,
               ``led_host``
USB macro      ``clk_in``, ``cmd_ready``, ``sts_valid``, ``sts_last``, ``din_valid``,
               ``din_last``, ``dout_ready``, ``dout_req_valid``
SATA PHY       ``clk_in``, ``tx_k[3:0]``, ``comreset``
=============  =======================================================================

The check fails on all three netlists::

  unknown control output at 508000: pads xxxx00000000, PHY pins 11000010000010
  unknown pad: scan_out mask 1111
  XCHECK FAIL 400 of 400 cycles with an unknown control output

Every output but the four scan outputs is known. Each scan output is driven by
the last flop of its chain, and all four of these flops have no reset, as
listed below. The RTL check passes because the RTL ties ``scan_out`` low until
the flow stitches the chains.

=====  ==================================================================
Chain  Last flop (``RESET_B`` tied high)
=====  ==================================================================
0      ``u_core.u_txq.record_target[7][8]``
1      ``u_core.u_uas.u_responder.resp_data[7]``
2      ``u_core.u_usb.u_sts_fifo.storage[13][29]``
3      ``u_core.u_tag.g_order[3].g_entry[31].entry[6]``
=====  ==================================================================

The interface specification gives the reset value of ``scan_out`` as the last
flop of the chain, which allows an unknown level, while the reset check judges
it. The miss stays open until one of the two changes. Ending every chain on a
flop with a reset in the stitching is the smaller fix.

Copies of the placed and the routed netlist with the reset of
``u_core.u_io.hold_ticks[25]`` (the host LED's stretch counter) cut were run
with ``make xcheck-netlist-fault`` to show that the check sees a single flop.
The cut added ``unknown pad: led_host`` to the four scan outputs. Cutting the
reset of the pad flop itself would not show, because its D input is known
during reset.

3. Not checked
==============

The shift simulation has no delays, so it proves the chain order and not the
shift timing. A shift-mode hold check at the fast corner with placement
parasitics found 7 SCD endpoints below zero after the clock tree (worst
-0.103 ns, all in ``u_usb.u_doutq`` and ``u_sb.u_grant``) and one after global
routing (-0.001 ns, ``u_sb.u_grant.grant_left[1]``). The two domain crossings
of chain 0 had 0.095 ns and 1.761 ns of hold slack after the clock tree. The
same check reports 140 D endpoints below zero, on crossings between domains
that share ``core_clk`` in test mode. They do not affect the shift, but they
matter for capture. The final netlist, routed parasitics and capture were not
simulated.
