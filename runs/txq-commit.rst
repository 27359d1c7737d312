============================================
Run record: commit of the transmit FIS queue
============================================

1. Design
=========

The transmit engine (``u_core.u_mover.u_tx``, ``transmit_engine.sv``) writes
every FIS into the transmit FIS queue ``u_core.u_txq`` through the two-entry
skid buffer ``u_out``. Each 33-bit entry holds a dword and, in bit 32, a
commit bit, which reaches the queue as ``txq_w_commit``. In every cycle in
which ``w_commit`` is high, ``async_queue`` moves its committed pointer to
the write pointer after that cycle's write (``commit_next = write_next``),
whether or not a dword is written. The published pointer then follows the
committed pointer one step per write cycle.

The commit bit that the engine writes with each dword is given below.

==============================================================  ==========
Dword                                                           Commit bit
==============================================================  ==========
Data FIS header, payload, zero fill of a dropped context        1
router FIS dwords 0 to 3                                        0
router FIS dword 4 (``rtx_last``)                               1
==============================================================  ==========

A host Data FIS is therefore published dword by dword, as the specification
intends (section "Queues and crossings"), and its record is written when the
FIS starts. A router FIS is meant to be published whole once its last dword
is written. Its record is written in the cycle after that dword leaves the
engine. On the SATA side, ``sata_transmit`` takes a record only when idle
and then reads exactly ``count`` dwords from the queue, sending HOLD while
the next dword is not yet readable.

2. Conditions
=============

2.1 Commit bit with no dword offered
------------------------------------

When the double skid buffer is empty, its read and write pointers are equal,
so ``out_data`` shows the entry that the next push will overwrite, which is
the dword pushed two pushes earlier. ``txq_w_commit`` is then high while
``txq_w_valid`` is low exactly when that dword was a Data FIS dword or the
last dword of a router FIS. The cases are listed below.

=====================================  ==============================  ==========  ===============================
Engine                                 Stale dword shown               w_commit    Effect on the committed pointer
=====================================  ==============================  ==========  ===============================
idle after a Data FIS                  second-last Data FIS dword      1           none, all written dwords are
                                                                                   already committed
idle after a router FIS                router dword 3                  0           none
Data FIS paused after its header or    Data FIS dword, or dword 4 of   1           none, for the same reason
payload dwords                         the router FIS before it
router FIS paused after dword 0        last dword of the previous FIS  1           dword 0 published early
router FIS paused after dword k,       router dword k-1                0           none
k from 1 to 3
=====================================  ==============================  ==========  ===============================

The suspected fault therefore needs the engine to stop after the first dword
of a router FIS for long enough to drain the skid buffer.

The engine pauses inside a Data FIS when the context's slice holds no word
(``words_available`` low, because data-out from the host is behind), when
four slice reads are in flight (``held`` at 4), and while returned words wait
out the staging-buffer read pipeline. It never pauses inside a router FIS.
``fis_builder`` loads the next dword in the cycle in which the current one is
taken (``load`` when ``!rtx_valid || rtx_ready``), so ``rtx_valid`` stays
high from dword 0 to dword 4. The engine offers it in every cycle
(``emit_valid = rtx_valid && txq_up``), and the skid buffer accepts a dword
in every cycle in which it has room, so it cannot run empty within the FIS.
``rtx_valid`` falls early only when ``sata_up`` falls. Because ``link_up``
falls only with ``phy_ready``, which also resets the SATA domain, the write
side of ``u_txq`` then goes down and clears within a few core cycles, while
its read side is held in reset and sends nothing.

2.2 Commit bit with a dword that is not taken
---------------------------------------------

The same rule also acts when a dword is offered to a full queue
(``txq_w_valid`` high, ``txq_w_ready`` low). ``w_commit`` is then the bit of
the waiting dword. For dword 4 of a router FIS, dwords 0 to 3 are committed
before dword 4 is written, and the published pointer steps into the FIS
while dword 4 waits. The FIS's record can be written in the same window and
then holds the short committed pointer as its fetch bound. The case needs a
full queue (512 dwords) when the last dword of a command FIS arrives. This
happens when a long host Data FIS fills the queue ahead of the command FIS
and the link stops reading, for example under a drive's HOLD.

2.3 Effect at the pins
----------------------

Dwords published early cannot be sent as a FIS of their own, and a FIS
cannot be cut short, because the link takes the router FIS's record only
after the previous FIS and then counts its dwords. The worst case is that the
link starts the FIS before its last dword is written and sends HOLD until
that dword arrives. In the held case below the link is still reading the
Data FIS ahead of the command FIS while dword 4 waits.

3. Test
=======

3.1 Bench step
--------------

The ``write`` run now ends with the step "router FISes behind a held Data
FIS" (``router_behind_held_data`` in ``tb/hfbs_tb.sv``). An 8 KiB write to
drive 0 gives one host Data FIS of 2,049 dwords. Reads to drives 1 and 2 are
issued once the drive has received 1,024 dwords, so their command FISes wait
in the builder until the whole Data FIS is in the queue. The drive then holds
the Data FIS for 1,000 SATA cycles (13.3 us) once it has taken 1,537 dwords.
The rest of the Data FIS and dwords 0 to 3 of the first command FIS then fill
the queue, and dword 4 waits for room until the hold ends.

The step checks at the pins that the Data FIS arrived with 2,049 dwords, that
every Register FIS arrived with 5, that both command FISes followed the Data
FIS and that the reads were sent before it ended, that the drive took the
hold, and that drive 0's media holds the written data. The device model also
counts a Register FIS of any other length as a violation. The pins cannot
show how full the queue is, so the watch in section 3.2 confirms that the
case was reached.

The items added to the testbench are listed below.

==========================  ======================  ==========================================
Item                        File                    Use
==========================  ======================  ==========================================
``rx_hold_long``            ``tb/sata_dev_pkg.sv``  length of one HOLD, taken once a host frame
                                                    has ``rx_hold_long_after`` dwords, after
                                                    which the knob clears
``rx_hold_long_after``      ``tb/sata_dev_pkg.sv``  frame length at which that HOLD starts
``rx_holds_long``           ``tb/sata_dev_pkg.sv``  long holds taken
``host_log_length``         ``tb/sata_device.sv``   dwords of each logged host FIS, CRC
                                                    excluded
``+held_tail``              ``tb/hfbs_tb.sv``       hold offset of the step, 1537 by default
==========================  ======================  ==========================================

3.2 Queue watch
---------------

The sign-off bench may not reach inside the dut, so the internal check is a
separate build. ``tests/cases/txq_commit_monitor.sv`` is bound into
``hfbs_core`` and reads the queue's write side, its write, committed and
published pointers, and the engine's state. ``scripts/txq_commit.sh``
(``make txq-commit``) builds the bench with it and runs the ``write`` run, or
the runs given in ``RUNS``. It builds and starts the bench as the sign-off
command does (``--timescale 1ns/1ps``, ``--x-initial unique``,
``+verilator+seed+1``), because ``scripts/run_bench.sh`` builds with a time
unit of 10 ps and its ``write`` run ends 3 us later than the sign-off one.
The watch follows the router FIS that is open in the queue, from its first
dword written with the commit bit clear to the next commit. Its lines and
checks are given below.

=========================================  ==================================================  ==========================
Line                                       Counts                                              Check
=========================================  ==================================================  ==========================
router FISes written                       router FISes whose last dword was written
data stalls, stale commit set (clear)      pauses inside a Data FIS with the skid buffer       write run: at least one
                                           empty, by the stale commit bit
router stalls, skid empty                  pauses inside a router FIS after at least one
                                           dword, with the skid buffer empty
commit without valid, router open          cycles of the suspected condition                   fails if any
last router dword on a full queue          waits of a router FIS's last dword (events,         write run: longest at
                                           cycles, longest)                                    least 100 cycles
records ahead of their last dword          router records written before the last dword
partial router commits                     committed pointer inside an open router FIS
partial router publishes                   published pointer inside an open router FIS         fails if any
=========================================  ==================================================  ==========================

The hold offset was found by a sweep of ``+held_tail`` from 1526 to 1545 in
the ``write`` run with the watch bound in, once with the ``run_bench.sh``
build and once with the sign-off build. In both, only 1537 held dword 4 of a
command FIS for the whole hold (longest wait 1,587 cycles). At the other 19
offsets the longest wait of a last dword was 1 cycle. The offset depends on
the link and data-out timing, so a later change can move it, and the watch
will then report the case as not reached.

4. Results
==========

The watch reported the lines below for the ``write`` run
(``make txq-commit``, Verilator 5.046, times in ps). The step starts at
916.0 us, and the published pointer entered the command FIS at 940.2 us::

  BENCH PASS
  TXQ [898352044] last router dword waits on a full queue
  TXQ [940154286] last router dword waits on a full queue
  TXQ router FISes written             97
  TXQ data stalls, stale commit set    896
  TXQ data stalls, stale commit clear  0
  TXQ router stalls, skid empty        0
  TXQ commit without valid, router open 0 cycles
  TXQ last router dword on a full queue 2 (1588 cycles, longest 1587)
  TXQ records ahead of their last dword 3
  TXQ partial router commits            2
  TXQ partial router publishes          1 (1586 cycles, first at 940171234)
  TXQ FAIL published pointer inside an unfinished router FIS

The other wait (898.4 us, in the step where Data FISes and router FISes
alternate) lasted 1 cycle, so the committed pointer moved into the FIS but
the published pointer did not follow before dword 4 was written.

The watch was run on all twelve runs. The counts are given below. Every run
passed its own bench checks, and only ``write`` failed the watch.

==========  ============  ==========  ==========  ==========  ===========  ========  =========
Run         Router FISes  Data        Router      Commit      Last-dword   Partial   Partial
                          stalls,     stalls      without     waits        commits   publishes
                          stale set               valid
==========  ============  ==========  ==========  ==========  ===========  ========  =========
workload    41            0           0           0           0            0         0
write       97            896         0           0           2            2         1
enum        190           0           0           0           0            0         0
fis         34            0           0           0           0            0         0
contexts    55            52          0           0           0            0         0
reset_sata  122           151         0           0           1            1         0
reset_usb   58            60          0           0           1            1         0
reset_core  56            98          0           0           0            0         0
media       72            202         0           0           1            1         0
bist        54            0           0           0           0            0         0
abort       57            0           0           0           0            0         0
protocol    39            84          0           0           0            0         0
total       875           1,543       0           0           5            5         1
==========  ============  ==========  ==========  ==========  ===========  ========  =========

No pause inside a Data FIS showed a clear stale bit, which matches section
2.1.

5. Verdict
==========

The suspected path cannot be reached. The engine never pauses inside a
router FIS (section 2.1), and the watch counted no such pause over 875
router FISes in all twelve runs, while it counted 1,543 pauses inside Data
FISes with a stale commit bit of 1. Those pauses commit nothing new, because
every Data FIS dword is committed as it is written.

The same missing qualification does show through a full queue. In the held
case the transmit queue committed dwords 0 to 3 of a command FIS, and its
published pointer stayed inside the FIS for 1,586 core cycles before dword 4
was written. This breaks the queue's intended rule that a router FIS is
published whole. No drive received a short FIS, because the link frames
every FIS by its record's count, and the bench step passes at the pins. The
watch stays in as a failing check and is listed in ``signoff/pending`` as
``txq_commit``.

The proposed fix qualifies the commit at the instance in ``hfbs_core.sv``::

  .w_commit    (txq_w_commit && txq_w_valid && txq_w_ready),

``async_queue`` itself must keep its rule, because the receive queue commits
a non-data FIS at its close (``close_commit`` in ``sata_receive.sv``) in a
cycle with no write. With the fix, a router FIS's record can still be written
while its last dword waits, which leaves a short fetch bound. That only
delays the fetch. The fix was not applied to ``rtl/``, because the RTL is
frozen. It was simulated in a copy of the tree outside the repository with
only this line changed, and the ``write`` run under the watch then reached
the same wait and passed::

  BENCH PASS
  TXQ last router dword on a full queue 2 (1588 cycles, longest 1587)
  TXQ partial router commits            0
  TXQ partial router publishes          0 (0 cycles, first at 0)
  TXQ PASS

The same watch therefore passes on a corrected queue input and fails on the
frozen one.

6. Bench time
=============

The runs before and after the new step are given below, as the sign-off
command reported them (``signoff run signoff/hfbs_chip.toml --only bench
-j 3``, wall time per run from each run's Verilator report) and as
``scripts/run_bench.sh`` printed them with ``THREADS=3``. The machine ran
other jobs, so the wall time of an unchanged run varied by up to 25%.

==========  ==============  ==============  ================  ================
Run         Sign-off        Sign-off        run_bench.sh      run_bench.sh
            before (s)      after (s)       before (s)        after (s)
==========  ==============  ==============  ================  ================
workload    3.44            3.23            5.2               5.3
write       4.74            4.92            7.0               8.3
enum        4.41            4.28            6.5               6.5
fis         1.89            1.83            3.2               2.9
contexts    1.71            2.15            2.8               2.8
reset_sata  3.39            3.41            5.4               5.4
reset_usb   2.14            2.69            3.3               3.4
reset_core  1.76            1.98            2.8               3.3
media       2.71            2.90            3.7               4.1
bist        2.64            2.60            4.2               4.4
abort       2.09            2.02            3.2               3.1
protocol    1.71            1.68            2.6               3.0
total       32.6            33.7            49.9              52.5
==========  ==============  ==============  ================  ================

The sign-off command gave ``rtl_simulation_s`` 32.627 before and 33.688
after, under the limit of 40 s. The step adds 53 us of simulated time to the
``write`` run (916 us before, 969 us after, in the sign-off build).

7. Not covered
==============

* The pins cannot show the queue's fill, so the bench step alone does not
  prove that its case was reached. Only the watch does, and it is outside
  the sign-off bench and outside CI.
* The held case reaches dword 4 of one command FIS only. No offset in the
  sweep held the last dword of the second command FIS.
* The proposed fix was simulated on the ``write`` run only, with the watch.
  The other runs, the sign-off bench and the mutants were not run on it.
* ``scripts/run_bench.sh`` builds without the timescale, initial values and
  seed that the sign-off command uses, so its runs do not repeat the
  sign-off runs cycle for cycle.

8. Fix after the freeze
=======================

Commit 0f10b4d applies the fix of section 5 at the ``u_txq`` instance in
``hfbs_core.sv``. It is a change after the RTL freeze, and its reason is the
failing check ``make txq-commit`` of section 4::

  -    .w_commit    (txq_w_commit),
  +    .w_commit    (txq_w_commit && txq_w_valid && txq_w_ready),

A commit now takes effect only in a cycle in which the queue takes a dword.
The watch still reads ``txq_w_commit`` ahead of this qualification, so its
counts of stale commit bits and of waiting last dwords do not depend on the
fix, and its reach check still holds.

8.1 Queue watch
---------------

``make txq-commit THREADS=2`` printed the lines below for the ``write`` run on
the frozen RTL (35909ea)::

  BENCH PASS
  TXQ [898352044] last router dword waits on a full queue
  TXQ [940154286] last router dword waits on a full queue
  TXQ router FISes written             97
  TXQ data stalls, stale commit set    896
  TXQ data stalls, stale commit clear  0
  TXQ router stalls, skid empty        0
  TXQ commit without valid, router open 0 cycles
  TXQ last router dword on a full queue 2 (1588 cycles, longest 1587)
  TXQ records ahead of their last dword 3
  TXQ partial router commits            2
  TXQ partial router publishes          1 (1586 cycles, first at 940171234)
  TXQ FAIL published pointer inside an unfinished router FIS

On 0f10b4d it printed the lines below. The case was reached as before, and
neither the committed nor the published pointer entered an unfinished
router FIS::

  BENCH PASS
  TXQ [898352044] last router dword waits on a full queue
  TXQ [940154286] last router dword waits on a full queue
  TXQ router FISes written             97
  TXQ data stalls, stale commit set    896
  TXQ data stalls, stale commit clear  0
  TXQ router stalls, skid empty        0
  TXQ commit without valid, router open 0 cycles
  TXQ last router dword on a full queue 2 (1588 cycles, longest 1587)
  TXQ records ahead of their last dword 3
  TXQ partial router commits            0
  TXQ partial router publishes          0 (0 cycles, first at 0)
  TXQ PASS

The watch was then run on all twelve runs at 0f10b4d. Every run passed its
bench checks and the watch. The number of router FISes, stale commit bits
and last-dword waits in each run equal those of section 4, and only the
partial commits and publishes changed, as listed below.

==========  ===========  ==================  ====================
Run         Last-dword   Partial commits     Partial publishes
            waits        (before, after)     (before, after)
==========  ===========  ==================  ====================
write       2            2, 0                1, 0
reset_sata  1            1, 0                0, 0
reset_usb   1            1, 0                0, 0
media       1            1, 0                0, 0
others      0            0, 0                0, 0
==========  ===========  ==================  ====================

8.2 Sign-off and reset checks
-----------------------------

The sign-off command was run on 0f10b4d with two threads, first as
``signoff run signoff/hfbs_chip.toml --only lock,design,bench -j 2`` and then
with ``--only mutants -j 2``. It printed the lines below, of which the
line of the draw over all modules is cut after its count::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        15 of 15 items passed, 74 s
  OPEN  mutants      1 of 2 items passed, 1492 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The figures are given below.

===========================  ==========================================
Figure                       0f10b4d
===========================  ==========================================
``bench_read_mbps``          284
``bench_dma_setup_cycles``   6
``rtl_simulation_s``         33.308 (limit 40)
mutants, all modules         24 of 30 (26 needed), survivors 2, 3, 7,
                             10, 17 and 24
mutants, control logic       16 of 20 (14 needed), survivors 93, 94,
                             101 and 110, mutant 92 set aside
``make xcheck``              XCHECK PASS 400 cycles, start without
                             reset caught
===========================  ==========================================

The survivors are those of the mutants record (``mutants.rst``, sections 3
and 4).
The draw over all modules now holds one mutant on the changed line (31,
``txq_w_ready`` stuck at 0 in the commit expression), which run
``reset_core`` catches. Two mutants of that draw were proved equivalent,
against three in the mutants record.

8.3 Not covered
---------------

* The pins show neither the fault nor the fix. The sign-off bench passed on
  the frozen RTL as well, and only the watch, which is outside CI, tells the
  two apart.
* A router FIS's record can still be written while its last dword waits
  (3 such records in ``write``, 2 in ``reset_sata``, 1 each in
  ``reset_usb`` and ``media``). Its fetch bound then lies at the start of
  the FIS, and ``sata_transmit`` can take the record and open the frame
  before the FIS is published, sending HOLD until the last dword is written.
* No flow has taken 0f10b4d. Timing, equivalence and the netlist four-state
  check are therefore not measured on the fix. The unknown ``scan_out[3]``
  of the netlist check starts at the select of the commit mux
  (``xcheck-netlist.rst``, section 5), which this qualification holds low
  while the skid buffer is empty, but that is not yet shown on a netlist.
* The held case still reaches dword 4 of the first command FIS only.
