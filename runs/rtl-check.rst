==================================================
Run record: the rtl check on the floorplan netlist
==================================================

1. Run
======

The sign-off check ``rtl`` failed on the routed chip of flow-full3 with
6,794 of 14,680 register next states and 1,177 macro inputs differing from
the RTL. To tell whether the layout or the synthesis brings the difference,
the check was run on the netlist of the flow-full4 floorplan stage, which
holds the synthesised logic with the scan flops swapped in and nothing
else. A copy of ``signoff/hfbs_chip.toml`` outside the repository named
``2_1_floorplan.odb`` as the layout and left ``sg13g2_sdfrbpq_2`` out of
the held scan enables, since no flop of that size exists before
placement::

    signoff run rtl_floorplan.toml --only rtl -j 2 --out ...

It took 2,188 s and reported::

    FAIL  rtl          4 of 6 items passed, 2188 s
            fail registers: 6187 of 16084 registers' next states differ from the RTL
            fail macros: 1131 of 3448 macro inputs differ from the RTL
            note: 1473 registers of the RTL have no partner
            note: 266 registers of the final netlist have no partner

2. Points
=========

The points list holds the kinds below.

=====================================  =======  ===========================================
Kind                                   count    largest groups
=====================================  =======  ===========================================
unmatched registers                    3,950    ``u_mover.u_tx.fifo`` 256,
                                                ``u_sequencer.drv_capacity`` 240,
                                                ``u_mover.u_din.fifo`` 192, ``u_tag.tag_used``,
                                                ``u_issue.outstanding``, ``u_issue.issued``,
                                                ``u_ring.seg_dwords`` 160 each
differing registers                    2,237    ``u_usb.u_sts_fifo`` and ``u_usb.u_cmd_fifo``
                                                534 each, ``u_router.u_issue`` 277
only in the netlist                    1,739    SRAM wrapper ``bist_q`` and ``din_q`` bits,
                                                ``u_rxq.skid_data``
unmatched macro inputs                 1,131    SRAM ``A_BIST_DIN``, ``B_BIST_ADDR`` and
                                                ``B_BIST_DIN`` pins
undecided registers                    5        CRC bits of the link's transmit and receive
=====================================  =======  ===========================================

The largest groups of unmatched registers are unpacked arrays that
synthesis turns into flip-flops, and the netlist keeps their names (for
example ``u_core.u_mover.u_tx.fifo[0]$_DFFE_PP_``). The registers only in
the netlist are the SRAM wrappers' BIST and data input registers, which
synthesis shares between wrappers that receive the same BIST request.

3. Reading
==========

The floorplan netlist already fails as the routed chip did, with the same
groups, so the miss arises in synthesis and not in placement, scan
stitching, the tree or routing. The names of the registers are kept, so
the help's advice to keep flip-flop names does not reach these groups. How
the check pairs array registers and shared registers was not read further,
and no change to synthesis or RTL was tried in this run.
