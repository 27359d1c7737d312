==============================================================================
Hinojosa-FBS Design Review
==============================================================================

.. sectnum::
   :suffix: .

Findings
==============================================================================

The plan was reviewed against the requirements alone, and a second review
covered the plan as revised. The Murphi models of the protocol added findings
of their own. Each finding below gives the failing case, its severity, the fix
now in the design (or the reason for none) and the test or run that covers
it. Bench runs are named by their ``+test`` name, and their results are from
``signoff run --only lock,design,bench``, under which all twelve runs pass. Flow
runs are named as in the run records. A run marked *[run pending]* does not
exist yet, and its result will be entered here. The pending sign-off checks
belong to ``make signoff``, which runs the flow to the filled GDS and then the
sign-off command, and has not yet run to the end. Model results are from the
``make model`` run of the current models.

First review
------------------------------------------------------------------------------

The findings of the first review are given below.

=====  =========================================  ========  =============================================  ===========================================
Id     Failing case                               Severity  Fix                                            Covering test or run
=====  =========================================  ========  =============================================  ===========================================
DR-1   A 64 KiB write gets one 8 KiB Data FIS,    high      DMA Setup with auto-activate and DMA Activate  bench ``write``: 24 KiB to drive 4
       then the drive's DMA Activate goes                   are both grant requests; a host Data FIS is    (auto-activate set) and drive 3 (clear),
       unanswered and the command hangs.                    at most 8 KiB and each later one waits for     three host Data FISes each, GOOD
       Without auto-activate the bridge would               DMA Activate.                                  pass
       send data unasked.
DR-2   The 32-bit queues carried no FIS           high      Each SRAM queue has a flop record FIFO with    bench ``fis``: Data FISes of 1000 and 1048
       boundary, CRC result, stream or last, so             its own Gray pointers for boundaries,          dwords, one bad device CRC, data-in
       a long Data FIS followed by an SDB could             counts, CRC status, stream and last.           alternating between two streams; pass
       not be split.
DR-3   A reset of one domain cleared one side     high      Each queue is reset as a unit through a        bench ``reset_sata``, ``reset_usb``,
       of each queue, so the core parsed stale              synchronized handshake; neither side passes    ``reset_core``: reset in mid-traffic and a
       dwords and a stale SDB completed a new               data until both are up; a half-parsed FIS is   command in the first cycle after release;
       READ with no data.                                   dropped.                                       pass. ``make xcheck``: control outputs of
                                                                                                           the core known after reset; pass
DR-4   A USB reset during a write "aborted" NCQ   high      Aborted contexts stay allocated, their read    bench ``reset_usb``: write in flight,
       commands that the drive still ran, and a             data is dropped, each drive with tags is       ``rst_n_out`` pulsed, READ to the same
       reused tag put the drive in its error                reset by SRST and its signature awaited        drive at once ends GOOD; device model flags
       state.                                               before tags are freed; ``usb_cmd_ready``       duplicate tags and abandoned data phases;
                                                            stays low until then.                          pass
DR-5   After a medium error the drive accepts     high      Per-drive recovery by READ LOG EXT 10h; the    bench ``media``: medium error on drive 2
       only READ LOG EXT 10h or a reset, so one             failing command ends with the drive's error    with every drive streaming, then R_ERR on a
       bad sector lost the drive and left tags              and LBA, the rest with retry; drive reset if   host Data FIS; bench ``fis`` for a bad
       without status.                                      the log fails; other drives keep streaming.    device CRC; both pass
DR-6   An ordinary UAS host enumerates with       high      Hardware bring-up after each link-up; the      bench ``enum``: INQUIRY, REPORT LUNS, READ
       INQUIRY, REPORT LUNS and READ CAPACITY,              UAS engine answers the discovery commands,     CAPACITY(16), TEST UNIT READY, then reads;
       which the plan rejected, and nothing                 maps SYNCHRONIZE CACHE to FLUSH CACHE EXT and  pass
       brought up the port multiplier.                      answers task management.
DR-7   In ``bist`` BIST reads launched on         high      Each port is tested on its own functional      bench ``bist``: BIST started in traffic;
       ``core_clk`` were captured on the PHY                clock with its BIST clock pin on the same      pass. ``bist`` mode constraints in
       clocks, and ``bist_start`` in traffic                net; engines per domain report through         ``signoff run --early`` (run ``flow-ci``,
       corrupted queues and the tag table.                  synchronizers; ``bist_start`` holds the        pass). ``bist`` mode timing report and
                                                            functional logic in reset.                     netlist BIST simulation at speed
                                                                                                           *[run pending]*
DR-8   Case analysis on the test pads stopped     high      ``test_mode`` and ``scan_en`` registered in    ``signoff run --early`` in CI on the placed
       at the pad register, so clock muxes                  non-scan flops without reset, case analysis    database, constraints of ``func`` and
       stayed live in ``func`` and a scanned                on their outputs.                              ``shift`` (run ``flow-ci``: sdc,
       ``scan_en`` flop toggled in ``shift``.                                                              constrained and exceptions pass); scan
                                                                                                           shift simulation through all four chains
                                                                                                           *[run pending]*
DR-9   The PHY macros as first sized needed       high      PHY abstracts of 1000 x 480 um and 520 x 560   CI floorplan check: no standard cell in the
       1240 um in a 1185 um quarter.                        um.                                            PHY quarter and PHY pins facing the elbow
                                                                                                           (run ``flow-base``); PHYs placed on the
                                                                                                           3660 um die (run ``flow-die3660``);
                                                                                                           sign-off macro checks *[run pending]*
DR-10  Three 784 um SRAMs need 2433 um on a       high      At most two per edge, the rest in a second     grid check after the power grid, clean in
       2370 um edge, and turned SRAMs left                  row facing a register channel; turned macros   every run on the 3660 um die; global route
       their Metal4 supply pins unconnected.                get a Metal4 to TopMetal1 grid.                with zero overflow after the macro pin-edge
                                                                                                           fix, in the ``make flow-gds`` run (five
                                                                                                           overflows before it, run ``flow-grt1``);
                                                                                                           sign-off macro and grid checks
                                                                                                           *[run pending]*
DR-11  The 10-cycle DMA Setup ceiling failed      medium    Count from core-side readability to the        bench ``write``: ``dma_setup_cycles`` over
       when counted from the SATA-side commit,              buffer read at the macro pins; header fields   six SATA clock phase steps, drive 4; 6 core
       and the start of the count was not                   through the record FIFO; non-zero offsets      cycles at every step
       defined.                                             disabled.
DR-12  SRAM data inputs need 1.05 ns of hold at   medium    Useful skew of 0.6 to 0.8 ns on macro clocks;  hold buffers inserted with the clock tree:
       the slow corner, which meant up to                   remaining hold buffers counted in the cell     614 (run ``flow-grt1``); post-CTS hold
       about 2,300 delay cells.                             budget.                                        report at both corners *[run pending]*
DR-13  The 53% utilization matched no tool's      low       None to the target: standard cells and SRAMs   CI floorplan check, 53% with 3 points of
       figure.                                              over the L, measured by the project's own      tolerance: 53.0% (run ``flow-die3660``)
                                                            script.
=====  =========================================  ========  =============================================  ===========================================

Second review
------------------------------------------------------------------------------

The findings of the second review, worked through the revised plan, are given
below.

=====  =========================================  ========  =============================================  ===========================================
Id     Failing case                               Severity  Fix                                            Covering test or run
=====  =========================================  ========  =============================================  ===========================================
R2-1   An aborted command stays live in its       high      ABORT TASK resets the drive, the drive's       bench ``abort``: ABORT TASK of a long read
       drive, and its late data can reach a new             other commands end with retry, and the         on drive 0, then its tag reused on drive 2;
       command that reuses the UAS tag on                   RESPONSE follows only after its tags are free  pass. Model ``fbs_messages``, no error
       another drive.                                       and its data discarded. ``tx_abort`` is
                                                            raised for this reset as for every drive
                                                            reset, so an open host Data FIS to the drive
                                                            is ended with SYNC before the SRST.
R2-2   Prefetched write data fills the drive's    high      A slice per live context; data-out is          model ``fbs_shared_slice``, deadlock found
       staging buffer, and the link deadlocks               requested only up to the slice's free room.    as expected; ``fbs_messages``, no error;
       when the drive picks another tag.                                                                   bench ``protocol``: two writes and a read
                                                                                                           on one drive, served highest tag first
                                                                                                           pass
R2-3   SYNCHRONIZE CACHE sends a non-queued       high      Issue to that drive stops, the drive drains,   bench ``write``: SYNCHRONIZE CACHE behind
       FLUSH CACHE EXT while NCQ commands are               FLUSH CACHE EXT goes alone, then issue         three NCQ writes on drive 2, with writes
       outstanding, which the drive aborts.                 resumes; other drives continue.                queued after it; device model flags a
                                                                                                           non-queued command with NCQ outstanding;
                                                                                                           pass
R2-4   USB reset recovery waits forever on a      high      ``tx_abort`` ends the open frame with SYNC     bench ``reset_usb``: reset during a host
       host Data FIS that will get no more data,            and drains it; a signature timeout disables    Data FIS of a 16 KiB write, then a drive
       or on a drive that never returns its                 the port and frees its tags.                   without signature after SRST
       signature.                                                                                          pass
R2-5   A far-side reset clears FIFO flops         high      The far reset crosses as a four-phase          bench ``reset_sata``, ``reset_usb``,
       asynchronously while the running side                handshake of synchronized levels; the running  ``reset_core``; pass. Sign-off clock-domain
       samples them.                                        side drops ``up`` and then clears its          crossing check *[run pending]*
                                                            pointers synchronously.
R2-6   Memory BIST cannot finish on a tester,     high      BIST engines and their handshakes reset only   bench ``bist``; pass. Netlist BIST
       because the PHY resets hold its engines              from the chip reset.                           simulation *[run pending]*. No run yet
       when there is no link or host.                                                                      holds a PHY in reset during BIST.
=====  =========================================  ========  =============================================  ===========================================

Protocol model findings
------------------------------------------------------------------------------

The model findings that changed the plan are given below. Each counterexample
of a model is also a bench case.

=====  =========================================  ========  =============================================  ===========================================
Id     Failing case                               Severity  Fix                                            Covering test or run
=====  =========================================  ========  =============================================  ===========================================
M-1    A DMA Setup can reach the router for a     medium    A drive releases each command with its D2H     model ``fbs_messages``, no error; every NCQ
       command that the drive has not released.             register FIS first; a DMA Setup that matches   bench run through the device model; all
                                                            no released command resets the drive.          pass
M-2    The release of the last command arrives    high      The log read waits for the drive's             model ``fbs_messages``, no error; bench
       after the error SDB, so a log read sent              outstanding register FIS (timeout: drive       ``media``; pass
       at once meets an unexpected register FIS.            reset).
M-3    After an error SDB a host Data FIS is      high      No further Data FIS to that drive after an     model ``fbs_messages``, no error; bench
       sent to a drive in its error state.                  error SDB.                                     ``media``, R_ERR phase; pass
M-4    With one slice shared by a drive's         high      A slice per live context.                      model ``fbs_shared_slice``, deadlock found
       contexts, the drive picks another tag                                                               as expected; bench ``protocol``
       than the one whose data fills the slice,                                                            pass
       and the link deadlocks.
M-5    A context fails while it holds the         medium    It finishes that Data FIS with zero fill and   model ``router_pipeline``, no error; bench
       turnaround grant, and its Data FIS is                no buffer read, and is freed only after the    ``media``, R_ERR phase; pass
       left short or reads a freed slice.                   grant ends.
M-6    A failed context is freed while its read   high      A failed context is freed only after every     model ``router_fail_no_drain``, invariant
       words sit in the buffer or the pipeline,             read word of it in the staging buffer or the   fails as expected; ``router_pipeline``, no
       and they leave on data-in under the next             mover's pipeline has been dropped.             error; bench ``protocol``: a read in the
       command in that context.                                                                            context of a read failed by ABORT TASK or
                                                                                                           a bad device CRC, one context per drive
                                                                                                           pass
=====  =========================================  ========  =============================================  ===========================================
