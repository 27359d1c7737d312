======================
Run record: RTL freeze
======================

1. Frozen RTL
=============

The RTL is frozen at commit 6fdd8a3, the last change to ``rtl/`` (git tree
``4a4ea7e3`` of ``rtl/``). Run flow-full2 took exactly this RTL from
synthesis to the routed and filled GDS. Any later change to ``rtl/`` needs
a reason from a report, a design review row or a failing test, named in
its commit message.

2. Measured area
================

The areas below were measured on the placed database of flow-full2 by the
project's floorplan check (``scripts/check_floorplan.tcl``). Standard cells
include the scan flops, spares, taps and placement buffers, but not the
fill and decap that routing adds.

==============================  ===============================
Figure                          flow-full2, placed
==============================  ===============================
standard cells                  1.987 mm2 in 91,473 instances
SRAM macros (11)                1.431 mm2
cells and SRAMs                 3.418 mm2
the L (core box less the PHY    6.441 mm2
quarter)
utilization over the L          53.1%
==============================  ===============================

3. Die outline
==============

The requirements set the utilization of standard cells and SRAMs over the
L, the core box less its south-east PHY quarter, at 53%. The L must
therefore hold 3.418 / 0.53 = 6.45 mm2. The L is three quarters of a
square core box of side s, so s = (4 x 6.45 / 3)^0.5 = 2.93 mm, and the
core box is 2930 um on the 0.48 um site and 0.42 um row grid (364.80 to
3295.20 um by 366.66 to 3296.16 um). Each side then needs 365 um for the
seal ring, bond pads, I/O cells and core ring, which gives the die of
3660 x 3660 um. The PHY quarter is 1464.96 x 1462.86 um in core
coordinates.

The plan's budget was about 31,000 cells on a 3.1 mm die. The specified
queues, contexts and scan need three times that (99,244 cells in the
routed chip), and the die was derived from the measured area instead.
This miss stands in the pending list as ``final_cells``.

4. Changes after the freeze
===========================

The changes to ``rtl/`` after the freeze are listed below, each with the
report that gave its reason.

=========  ==============================================  ==========================
Commit     Change                                          Reason
=========  ==============================================  ==========================
bff7a25    ``phy_ready`` passes a ``sync_cell`` in the     sign-off crossings check
           link before any logic reads it                  of flow-full2
0f10b4d    ``u_txq`` takes ``w_commit`` only in a cycle    failing test
           in which it takes a dword (``txq_w_valid``      ``make txq-commit``
           and ``txq_w_ready``)                            (``txq-commit.rst``)
be3721e    ``dq_addr`` and ``req_addr`` carry only the     sign-off rtl check of
           8-bit offset within the write slices, and       make signoff at 2050071
           ``do_addr`` sets bit 8 when it loads            (``do_addr[8]``)
e6294b2    ``bist_req_t`` carries one data bit, which      sign-off rtl check of
           each SRAM wrapper registers and repeats over    make signoff at 2050071
           its macro's ``BIST_DIN`` pins                   (689 BIST data inputs)
=========  ==============================================  ==========================

The bench passes all twelve runs after the change (read 283 to 284 MB/s,
DMA Setup 6 cycles), and the mutant draw over all modules is unchanged at
24 of 30. Run flow-full3 took the RTL of this commit to the GDS. The
measured areas of section 2 were met again on its placed database (1.987
mm2 of cells in 91,169 instances, 53.1% of the L), so the die outline
stands.

After the change of 0f10b4d the bench passes all twelve runs again (read 284
MB/s, DMA Setup 6 cycles), ``make txq-commit`` and ``make xcheck`` pass, and
the mutant draw over all modules stays at 24 of 30. No flow has taken this
RTL yet, so the layout of flow-full3 still holds the queue input of bff7a25.

After the changes of be3721e and e6294b2 the bench passes all twelve runs
(read 284 MB/s, DMA Setup 6 cycles), ``make lint`` gives the same 584
warnings as before, and ``make xcheck`` passes. The sign-off rtl check passes
on the floorplan and tree databases of the changed RTL, which keep the same
15,709 flops (the run record of the rtl check, section 5). The mutant draw
over all modules catches 26 of 30 and that in control logic 16 of 20, as
with the bench before the changes. No routed layout holds them yet.

5. Mends against the specification
==================================

Fifteen further changes mend rules of the specification and the interface
specification that the RTL broke. Each has a failing bench case as its
reason, and ``runs/rtl-defects.rst`` gives them with their commits.
