===============================================
Run record: RTL mends against the specification
===============================================

1. Changes
==========

Sixteen causes in the RTL broke rules of the specification and the
interface specification. Each was mended at its cause, and each has a case
in the project's bench (or, for the flop FIFO, a unit test) that fails on
the RTL before the mend and passes after it. The mends went in together, so
that the chip is laid out once for all of them.

The table gives each rule, its cause, the mend and the case that shows it.

====  ==============================================  ==========  ====================================
No.   Rule broken and cause                           Mend        Case (run: task)
====  ==============================================  ==========  ====================================
1     Read data exact after a frame that follows a    e80c7d9     write: ``latency_after_data``;
      device Data FIS; DMA Setup within 10 cycles.                fis: ``frame_after_data_faults``,
      ``data_fis`` was not cleared at SOF, so the                 ``clock_stop_in_setup``
      next frame's first dword was committed as
      payload
2     Round robin over ready write contexts. The      c05ecd8     write: ``grant_round_robin``
      mask kept the requesters below the last
      winner
3     SYNC until the device answers a cut frame.      a92c2c3     fis: ``cut_against_align``
      SYNC was sent for two dwords only, which an
      ALIGN pair could hide
4     ABORT TASK answered when the command            c96ebdd     abort: ``abort_against_completion``
      completes during the scan. A doom was set on
      a tag freed since the table read
5     A flush is completed by its own answer. The     b430923     abort: ``abort_behind_flush``
      signature after SRST was taken as the answer
6     Data of a drive that expects neither read nor   9c987d1     fis: ``stray_data_fis``
      PIO data is dropped. It was taken with a
      context of another drive
7     A slot never takes a generation that an         d3757a1     contexts: ``generation_against_request``
      outstanding data-out request carries
8     No data-out request for a command that a USB    a09ea1e     reset_usb: ``usb_reset_with_requests``
      reset doomed. A sized offer outlived its
      context
9     Every command ends with retry in a SATA         10a6965     reset_sata: ``grant_waiting_at_link_loss``
      reset. A context waiting in the grant
      register was taken only while the link was up
10    No RESPONSE for a task function open at a USB   a919d81     reset_usb: ``usb_reset_in_task_function``
      reset
11    No host Data FIS after the drive's error SDB.   0b96426     protocol: ``data_after_error_sdb``
      The link's error flag held router FISes only
12    A held command FIS is withdrawn, not sent, at   499e17f     abort: ``command_held_at_lun_reset``
      a drive reset. ``tx_abort`` cleared the error
      flag
13    A DMA Setup for a command not yet released      5ffd3c5     protocol: ``setup_before_release``
      resets the drive
14    LEDs dark in a SATA reset (``led_drive``) and   8798049,    reset_sata and bist: pin watches
      in the BIST hold                                5a33368
15    No stale entry of a flop FIFO at a far reset.   8207bd1     ``make fifo-reset``
      One more register on each pointer view
16    No FIS but SRST to a drive with an open write   1880606     reset_usb: ``command_held_at_usb_reset``;
      grant when its reset begins. ``tx_abort``                   abort: ``grant_under_nexus_reset``
      cleared the grant flag, and nothing then held
      the issue engine's FIS (section 8)
====  ==============================================  ==========  ====================================

The mends for sections 6, 7, 8 and 13 add ports inside the core
(``sb_answer_*``, ``mv_dout_pending`` and ``ctx_drop`` into the router), and
those for 10 and 14 give ``task_manager`` a clear and ``io_regs`` the
presence and USB state. No top-level port, clock or unit changed.

2. Bench before and after
=========================

The bench of the mends was built once with the RTL of de42045 (before the
mends) and once with its own RTL, by ``scripts/run_bench.sh``. On the RTL
before the mends, eight runs fail (write, fis, contexts, reset_sata,
reset_usb, bist, abort and protocol), and workload, enum, reset_core and
media pass. ``make fifo-reset`` fails at both sizes.

The table gives the failure that each section's case printed.

====  ==========  ==================================================================
No.   Run         Failure on the RTL before the mends
====  ==========  ==================================================================
1     write       DMA Setup of drive 1 directly after a Data FIS of drive 0: 20 core
                  cycles, above the ceiling of 10 (21 at the second phase)
1     fis         READ(10) lun 3 ... 515 data-in dwords, more than the 512 of the
                  command; data-in byte 0 is 00; ended without status (bad CRC,
                  rx_err, unknown K pattern, and a frame cut by WTRM); DMA_LATENCY
                  255 after a clock stop inside a DMA Setup that follows a Data FIS
2     write       grant order: host Data FIS 3 went to drive 0 after drive 2, while
                  drive 3 waited with its grant open and ready
3     fis         link deadlock: the device's WTRM had no SYNC for 20 us, the host's
                  ALIGN pair came 5 dwords after it
4     abort       round 12: ABORT TASK not answered, with the read's SDB let go 2.40
                  core cycles after the IU
5     abort       not reached in this run, because the hung command pipe of section
                  4 comes first; alone (``+abort_rounds=3``): SYNCHRONIZE CACHE
                  ended GOOD after the drive reset, with its only FLUSH CACHE EXT
                  unanswered
6     fis         stray Data FIS: READ(10) lun 2 ... took its dwords as read data
7     contexts    WRITE(10) lun 1 ... block 46200 dword 0 holds e60594ea, expected
                  c9b2344b
8     reset_usb   data-out request on stream 109 with no command outstanding; 1
                  data-out requests after the USB reset for writes that it ended
9     reset_sata  WRITE(10) lun 1 ... no status within 30 us of a link loss, with
                  its grant waiting
10    reset_usb   round 0: 2 status words on tag 99 of the ABORT TASK SET that was
                  open at the USB reset 50 core cycles after its IU
11    protocol    1 host Data FIS to drive 3 after its error SDB
12    abort       not reached in this run (section 4 first); with only the cases of
                  sections 1, 3, 9, 11 and 12 in the bench: step 0: 1 command FIS
                  to drive 4 after its error SDB and before SRST or READ LOG EXT
13    protocol    READ(10) lun 1 ... got status 00, allowed: CHECK b/00/00; no SRST
                  to drive 1 within 30 us of a DMA Setup ahead of the release
14    reset_sata  led_drive 11111 lit in a SATA reset, from 1 us after phy_ready
                  fell until it rose; bist: LEDs 111111 lit in the BIST hold
15    fifo        far reset, pointer bit 0 one edge early: entry 4d read after the
                  reset, although every entry written was consumed before it (bits 0
                  to 2, at 8 and 16 entries)
====  ==========  ==================================================================

With the mends every run passes, and ``make fifo-reset`` passes at 8 and 16
entries. The DMA Setup latency is 6 core cycles in every measured case,
directly after a device Data FIS of the same drive and of another drive as
well, so the figure of 6 now covers that case. Under the sign-off command
the twelve runs took 71 s in all, against 57 s before the cases were added
(verdict run of 331d2f1), because the new cases add about 1.2 ms of
simulated time.

3. Sign-off function group
==========================

The sign-off command's function group (``make ci-function``) was run on
fbad829, the mends with their cases::

  PASS  coverage     3 of 3 items passed  (lines 96.789%, branches 94.475%)
  PASS  bench        15 of 15 items passed (the runs took 71 s in all)
  FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
        control: 80 % (at least 70), 16 of 20 caught
  figures: bench_read_mbps=283 bench_dma_setup_cycles=6

The mends moved the draw over all modules, which caught 26 of 30 at the
verdict run of 331d2f1. Each of the seven survivors was read in the RTL
and run in the mutated design's bench:

==========  ============================================  ==============================
Mutant      Change                                        Outcome
==========  ============================================  ==============================
3           an allocation wins the count port over a      caught by the contexts case
            data-out request's write in the same cycle    ``allocation_against_request``,
                                                          now aligned to ``core_clk``
18          a command taken while its drive is not        caught by the reset_sata case
            ready is not ended with retry when the drive  ``readiness_inside_take``
            becomes ready during the table read
2           the wait count of the latency monitor at FFh  nothing at the pins: the count
                                                          never passes 1 in any run
7           every segment of a Data FIS marked first      nothing at the pins: the snoop
                                                          count has wrapped already
11          data-out queue commit after every dword       nothing at the pins: frame
                                                          traces identical
17          sense code 04h on a READ or WRITE with valid  nothing at the pins: such a
            fields                                        command carries no sense data
24          LED hold count falls from 31 to 14 at the     the LED goes dark after about
            first tick                                    15 periods of 65,536 cycles
                                                          instead of 30, which needs about
                                                          a million core cycles to show
==========  ============================================  ==============================

With the two new cases the bar over all modules stays missed (one short,
by count of the mutants that the new cases were seen to catch), and the row
``hfbs_chip:mutants:all`` of the pending list states it. The function
group of the landed commit gives the figure with the new cases (section 5).

4. Weak points and what was not run
===================================

The weak points below were found while the cases were written and run.

* Section 4: the case sweeps the release of the read's SDB in steps of 0.2
  core cycles after the ABORT TASK IU, and the meeting point with the scan
  moves by a cycle or two with the link's history, so the window was hit
  at round 12 of 20. A change of the run before the case can move it. The
  defect's second input, a link loss about 87 cycles after the IU, has no
  case.
* Section 4: no case checked that an ABORT TASK whose command finished
  first resets no drive (``abort_completion_sweep`` checks it since
  d381553, ``runs/chip-d381553.rst``, section 2), and the race in which a freed tag is taken again during
  the table read (``entry_kept``) has no case.
* Section 6: the defect was seen with ``LIVE_CONTEXTS`` at 12, which the
  bench cannot set. At the default size, a failed log's data lands in a slot
  of the failing drive itself, which its reset drops, so the case uses a
  Data FIS that no command asked for. The arithmetic of the ring's slot was
  checked by reading for every size from 4 to 12, not run.
* Section 7: the terms of ``mv_dout_pending`` that cover a host pausing
  inside a burst are not reached by any case. A macro that never answers a
  request would hold the freed slot until a USB reset.
* Section 13: a drive's answer is taken drive-wide, which holds because the
  issue engine sends a drive no command FIS before the previous one is
  answered.
* Section 11: after the mend, a context armed by a DMA Activate with an
  empty slice cannot get a grant once the drive's error SDB has been
  received, because the router holds READ LOG EXT behind the grant flag
  until that context's host Data FIS (drained unsent) has been answered. A
  change that also disarmed the contexts at the error SDB made READ LOG EXT
  wait for the log step's timeout instead, and was reverted (7db51df).
* Sections 3 and 12: each defect shows at one timing only (one cut position,
  0 to 4 USB cycles after the error SDB); the cases sweep around it.
* Sections 9 and 13: the bounds of 30 us are the bench's, since the
  specification gives none.
* Section 14: ``led_host`` is not checked in a SATA or USB reset, and
  ``led_drive`` only while ``phy_ready`` is low, 1 us after it falls.
* Section 15: the unit test forces one synchronizer input by its name inside
  ``async_fifo``, so a rename fails its build.
* Timing: the mend of section 7 missed setup at global route (section 6);
  its flags are now registered (section 7).

Not run on this RTL: the gate-level runs, the layout to the GDS and the
whole sign-off.

5. Function group with the new cases
====================================

The function group of 5ceb0dd, with the cases for mutants 3 and 18, in
``.ci/run`` on a new clone with an empty home folder::

  PASS  bench        15 of 15 items passed  (the runs took 86 s in all)
  PASS  coverage     3 of 3 items passed  (lines 96.789%, branches 94.536%)
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
        control: 80 % (at least 70), 16 of 20 caught
  figures: bench_read_mbps=283 bench_dma_setup_cycles=6

The survivors over all modules are 2, 7, 11, 17 and 24, as section 3
gives. The bar stays missed by one mutant and open on its pending row.

6. Timing at global route
=========================

``make signoff`` of 7db51df (the RTL of the mends) ran to global route at
twelve threads and was stopped as detailed routing began (run flow-mends in
``runs/runs.rst``). Global route has no overflow, but setup after the last
repair reads -0.661 ns at slow (TNS -24.0 ns), where the verdict run had
+0.034 ns. Hold is +0.127 ns. The worst paths, read by
``scripts/report_paths.tcl`` on the global route database, all end in the
tag mapper's ``count`` and ``queued`` registers and start at the data
mover's request queue pointer::

  u_core.u_mover.req_read_ptr[1]/Q        4.458
  ... 41 cells ...
  u_core.u_tag.count[5]/D                12.391   required 11.729   slack -0.661

The path runs through ``mv_dout_pending``, which the mend of section 7
forms from the request queue's pointers and count without a register, and
then through the scoreboard's allocation and context limit into the issue
engine. Registering ``mv_dout_pending`` in the mover, with the request
being pushed in the same cycle counted in, would cut it. That change was
made in 00d67b3 (section 7); no detailed route of 7db51df was started.

7. Registered outstanding-request flags
=======================================

Commit 00d67b3 registers ``mv_dout_pending`` in the data mover. The next
value is the old term (the request in its burst, and every queued request)
ORed with the request taken in the same cycle, so a context is marked from
the cycle after its request is taken, as the queue itself shows it. A flag
falls one cycle after its request's burst ends or the request is dropped,
so a freed slot is held one cycle longer than before and never shorter.
The specification's section on the data-out slices says so.

The function group of 00d67b3, run by the sign-off command at ``-j 3``
beside the flow (37 min)::

  PASS  bench        15 of 15 items passed  (the runs took 98 s in all)
  PASS  coverage     3 of 3 items passed  (lines 96.793%, branches 94.542%)
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
        control: 80 %, 16 of 20 caught
  figures: bench_read_mbps=283 bench_dma_setup_cycles=6

The draw and its survivors (2, 7, 11, 17 and 24 over all modules) are
those of 5ceb0dd, so the pending row stands as it was. The cases
``generation_against_request`` and ``allocation_against_request`` of the
contexts run, which meet a slot's release with a request in flight, pass
with the registered flags. No case checks the extra cycle of hold itself.

The chip was taken through the flow again at twelve threads from a new
clone of 00d67b3 (run flow-reg in ``runs/runs.rst``): placement 22 min,
clock tree 11 min, global route 43 min 41 s. The global route has no
overflow (10.43 m of wire, Metal2 at 32.17% of its resources). After the
hook's last repair, setup reads +0.029 ns at slow with TNS 0 and hold
+0.126 ns, against -0.661 ns and -24.0 ns for 7db51df. Read by
``scripts/report_paths.tcl`` on the global route database, no endpoint
misses and none of the 60 worst lies in the tag mapper; the worst path now
runs from the data-in engine's state register to the scoreboard's report
count::

  u_core.u_mover.u_din.state[2]/Q          4.591
  u_core.u_sb.report_left[5]/D            11.094   slack +0.029

The CI run of a66da0f on a new clone with an empty home folder passed in
29 min 7 s.


8. Issue engine FISes under ``tx_abort``
========================================

The mend of section 12 kept the error flag through ``tx_abort``, but the
grant flag is still cleared while ``tx_abort`` is high, so that the
sequencer's SRST can pass. A command FIS that the grant had held, and
that the transmit queue still carried when the drive's reset began, then
went to the drive, which was still waiting for the Data FIS of its DMA
Setup. A grant that a drive opened while its ``tx_abort`` was already
high (under I_T NEXUS RESET, whose drive resets run one at a time) was
never set, and the next command FIS went out behind it. Commit 1880606
holds every issue engine FIS (owner bit 4) to a drive while its
``tx_abort`` is high, as the error flag does. The FIS comes back with
TX_HELD and the issue engine withdraws it, and the sequencer's SRST still
goes out. The specification's section on held FISes says so.

Two cases test it (b478b40). In ``reset_usb``,
``command_held_at_usb_reset`` opens drive 3's grant on an empty slice while
the receive queue is backed up behind an 8-block read of drive 0, so that
the core does not learn of the grant, and a read or write for LUN 3 is
then held and resent about every 36 core cycles. A USB reset comes at eight
offsets, 0 to 35 core cycles in steps of 5. In ``abort``,
``grant_under_nexus_reset`` lets drive 2, whose reset turn has not come,
open a grant under I_T NEXUS RESET at four delays (1 to 10 us after the
second write's IU). Each round checks that its case was reached, that the
drive gets no FIS between its grant (or the function) and its SRST, and
that a later read ends GOOD.

The bench built with the ``sata_transmit.sv`` of d3e7179 and the cases of
b478b40 fails both runs::

  BENCH FAIL reset_usb: offset 0: READ FPDMA QUEUED reached drive 3 at 608.738 us,
    230 ns after the USB reset, while it waited for the Data FIS of its DMA Setup
    and before its SRST
  step 0: WRITE FPDMA QUEUED reached drive 2 at 749.288 us, 22860 ns after the
    I_T NEXUS RESET IU, with its grant opened under the function and before its SRST

The USB reset case fails at offsets 0, 20, 25 and 30 and passes at 5, 10,
15 and 35, where the FIS was not on its way to the link. The nexus case
fails at all four delays. With the mend both runs pass, every round with
0 FIS before the SRST, and all 12 runs of ``make sim`` pass (reset_usb
11.7 s and abort 12.5 s of wall time, against 6.8 and 7.2 s before the
cases).

The function group of b478b40, run by the sign-off command at ``-j 4``
beside the flow and an ECO run (39 min)::

  PASS  bench        15 of 15 items passed  (the runs took 76 s in all)
  PASS  coverage     3 of 3 items passed  (lines 96.793%, branches 94.542%)
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
        control: 80 %, 16 of 20 caught
  figures: bench_read_mbps=283 bench_dma_setup_cycles=6

The draw and its survivors are those of 5ceb0dd and 00d67b3, so the
pending row stands as it was.

Weak points of the cases:

* The USB reset case reaches its situation only while the 8-block read
  backs up the receive queue: 7 to 9 blocks did, 6 did not (the core saw
  the grant and never resent the command) and 10 stalled the line before
  the DMA Setup got through. Its "case not reached" check sees the open
  grant and the backed-up data-in, not whether the core missed the grant,
  so a change of ring or queue sizes could leave it testing nothing.
* Only offsets that find the FIS on its way to the link test the hold (4
  of 8 on the old RTL). The sweep rests on the resend period of about 36
  core cycles (``+held_usb_step``, ``+held_usb_rounds`` and
  ``+held_usb_fill`` set it).
* Data-in runs again 2 USB cycles before the reset, because the host
  model counts a data-in word that the reset withdraws as a fault.
* The nexus case needs the device to win every X_RDY collision and drive
  4's 8 KiB Data FIS to keep the line busy; both are checked as "case not
  reached".
* By reading of the RTL, a FIS that no flag holds and that the link
  starts while ``tx_abort`` crosses its synchronizer into the SATA clock
  (two cycles) still goes out. No case sweeps that window.

