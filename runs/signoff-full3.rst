=========================================
Run record: sign-off of flow-full3
=========================================

1. Run
======

The sign-off command judged the layout of flow-full3 (variant ``base``,
built from commit 65bdbc2) with every check, from commit 35909ea::

    signoff run signoff/hfbs_chip.toml -D variant=base -j 4 --record --out build/signoff/hfbs_chip

It ran 3 h 15 min (11,688 s) and ended::

    SIGNOFF FAIL hfbs_chip (not signed off): 22 passed; failed: drc; open: mutants, equiv, rtl, parasitics, slack, clocks, electrical; not applicable: frozen, levels, faults, record

The run wrote ``runs/signoff.csv``. Its DRC decks held up to about 42 GB
together with the command itself, so no flow step can run beside it on
this machine. The project's own checks ran on the same layout afterwards
(section 4).

2. Results by check
===================

The table lists the command's lines, with the figures of each miss.

===========  ======  ===================================================================
Check        Result  Figures
===========  ======  ===================================================================
lock,        pass    bench 15 of 15 (read 284 MB/s, DMA Setup 6 cycles); lines 96.4%,
rebuilt,             branches 93.9%; IR drop under its limit; LVS 28 of 28; routing 6
design,              of 6 (0 router violations); gate-level runs 24 of 24; macros 27
size,                of 27; constrained 26 of 26; sdc 32 of 32; exceptions 3 of 3;
structure,           corners 15 of 15
bench,
antenna,
crossings,
grid,
coverage,
placement,
corners,
power, lvs,
routing,
macros,
gatesim,
ir,
exceptions,
constrained
sdc, goals
drc          fail    3 of 12 items; AFil.g2 3, M2Fil.h 23, M3Fil.h 20, M4Fil.h 19,
                     M5Fil.h 21 (fill coverage under 25% in 800 um windows), M2.j 1
                     (Metal2 under 35%), M5Fil.c 3, TM1Fil.c 230 (fill spacing),
                     Slt.c.TM2 3 (TopMetal2 wider than 30 um without slits); 1,087
                     Pad.fR markers inside pad cells not counted
slack        open    40 of 51; func setup -0.753 ns at slow, 131 endpoints, TNS
                     -34.63 ns; func hold -1.094 ns (slow), -0.993 ns (fast, 51
                     endpoints) at ``u_core.u_sb.g_info[0].info[29]`` SCD; shift hold
                     -2.980 ns (slow, 304 endpoints) at
                     ``u_core.u_usb.u_sts_tx.spare_data[6]`` D
clocks       open    5 of 9; clock pin slew 992.87 ps at typical on 30 of 15,250 pins
                     (``u_core.u_usb.u_dinq.sram_a_write``); shift port register
                     ``u_core.u_txq.g_sync_publish[8].u_sync.stage1`` 1.5705 ns from
                     the mean (limit 1.2 ns)
electrical   open    10 of 28; 97 slew misses at slow from the PHY analog pins (150 ns),
                     39 capacitance misses (341.5 fF at
                     ``u_core.u_clk.u_usb_bist_rst.stage2``; SRAM ``B_DOUT`` up to
                     77.84 fF at typical)
parasitics   open    0 of 3; 26 of 100,017 nets without parasitics (25 strapped
                     analog nets, ``spare_104_low``)
equiv        open    5 of 6; supply ports only in the synthesised netlist
rtl          open    4 of 6; 6,794 of 14,680 register next states and 1,177 of 3,448
                     macro inputs differ from the RTL
mutants      open    1 of 2; 24 of 30 caught (85% needed), control 16 of 20
===========  ======  ===================================================================

The figures recorded in ``runs/signoff.csv`` include 102,233 placed cells,
1.936 mm2 of cell area, 48.2% utilization of the core, 9.0 m of wire and
364.5 mW at the power corner.

3. Reading
==========

Crossings passes since ``phy_ready`` passes a synchronizer and the shift
entry for ``rst_n`` is gone. The equiv miss is a flow fault: the floorplan
stage wrote its netlist in a session in which the pad ring's supply nets
still read as inputs. The floorplan stage rerun on the same synthesis, with
the netlist written from a fresh read of the database, gives a netlist that
differs only in those four ports, and ``signoff run --only equiv`` passes
every item on it (6 of 7, the seventh being the pending row). The rtl
misses have not been read. Their points list starts in the BIST engines,
whose state registers have no partner in the netlist.

The func hold, shift hold, clock slew and port skew misses are traced in
``clock-analysis.rst``: the macro tree clusters sinks across up to
2,000 um, one of its nets was routed 6,900 um round the west core edge, and
both test clock muxes hang at leaves of that tree. The DRC misses are all
fill and slit rules, none of them in the routed wiring.

4. Own checks on the same layout
================================

============================  ======  ============================================
Check                         Result  Figures
============================  ======  ============================================
floorplan                     pass    53.1% of the L; chains 3811, 3812, 3812, 3813
final, cells                  fail    101,446 cells (pending ``final_cells``)
final, decap and spares       pass    139 groups, farthest flop 172.2 um
SRAM clocks                   pass    no pin late; least lead 0.481 ns (slow) and
                                      0.168 ns (fast), pending ``sram_late_clock``
scan shift                    pass    ``SCAN PASS`` on the final netlist
four-state, netlist           fail    ``XCHECK FAIL 384 of 400 cycles with an
                                      unknown control output``
analog straps                 pass    every target met
current density               fail    79.65% on a VSS Metal1 rail at
                                      (3035.773, 1840.830) um, against 70%
============================  ======  ============================================

Each failing own check stands in ``signoff/pending``.
