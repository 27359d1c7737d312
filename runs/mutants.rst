======================
Run record: mutants
======================

The sign-off command's mutant check draws 30 mutants over all modules (26
must be caught) and 20 in control logic (14 must be caught). The draw
follows the text of each RTL expression, so the same mutants come back as
long as the RTL does not change. This record covers the bench of commit
ebbffb4 and the bench that followed it, on the same RTL.

1. Cause
========

On the bench of ebbffb4 the check caught 21 of 30 in the draw over all
modules. Of the nine survivors, mutants 3, 9 and 27 needed better tests,
mutants 2, 18 and 24 needed states or times that the bench did not reach,
and mutants 7, 10 and 17 looked equivalent at the pins.

2. Fix
======

Three steps were added to the bench. Each checks that its case was reached.

- Run ``write`` gives drives 0 and 1 an 8 KiB write each and opens both
  write grants before any data-out, so the second Data FIS waits through the
  whole first one. A read to drive 2 and a LOGICAL UNIT RESET of drive 3 are
  sent early in the first Data FIS, so their two router FISes wait as well.
  The device model logs the host frames, and at most one router FIS may lie
  between the two Data FISes (interface specification, section *Where
  requests meet*, DMA Activate against a pending router FIS).
- Run ``enum`` gives drive 2 eight reads more before its 26-deep queue, so
  that queue starts at another place in the drive's issue order than the
  other drives' queues.
- Run ``reset_sata`` ends with three rounds in which drive 0 alone is
  brought up again after a link loss, with one context, ten reads held in
  its issue order and the status pipe stalled. The drive answers SET
  FEATURES 120 SATA cycles late, and the stall ends 210, 215 or 220 USB
  cycles after the drive took it, so the held reads still drain with the
  retry code when the drive becomes ready. Each round must end with reads of
  both outcomes, and the drive must get no SRST, because nothing in the step
  calls for a drive reset (specification, section *Drive reset*).

The device model gained a log of host frames, a count of SRSTs per drive
and a knob for the delay of its SET FEATURES answer.

3. Result
=========

The draws before and after are given below.

=======================  ================  ================
Draw                     before (ebbffb4)  after (cfc6bae)
=======================  ================  ================
all modules (26 needed)  21 of 30          24 of 30
control logic (14)       16 of 20          16 of 20
=======================  ================  ================

The full run (``signoff run signoff/hfbs_chip.toml --only
lock,design,bench,mutants -j 3``) reported::

    OPEN  mutants      1 of 2 items passed, 1017 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
            pass control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

The draw over all modules still fails, and cannot pass on this RTL: of the
six survivors, three are equivalent at the pins and two more cannot be
reached by a legal test within the bench's time (section 4). In the control
draw, mutant 92 was set aside and redrawn as 110 (``fis_dispatch.sv:400``),
which survives with 93, 94 and 101.

The twelve runs simulate 6.65 ms, 0.28 ms more than before. The sign-off
command gave ``rtl_simulation_s`` of 31.1 s in the full run above and 37.5 s
in a run of ``lock,design,bench`` alone, both under the limit of 40 s.

4. Survivors
============

The mutants of the draw over all modules that survived at ebbffb4 are listed
below with their state after the new steps.

====  ========================================  ====================================================
No.   Mutant                                    State
====  ========================================  ====================================================
2     latency_monitor wait_count bit 5          survives, no legal test reaches it
3     scoreboard request_write allocation       survives, no test found
7     mover seg_first                           equivalent at the pins
9     tag mapper clock gate of one order entry  caught by run ``enum`` (duplicate NCQ tag 25 on
                                                drive 2, reads left without status)
10    usb_bridge dout_rx_last stuck at 1        equivalent at the pins
17    UAS parser iu_bad_field stuck at 1        equivalent at the pins
18    command_issue done_code TAKE_RETRY bit    caught by run ``reset_sata`` (held reads left
                                                without status, two SRSTs to drive 0)
24    LED stretch                               survives, beyond the bench time limit
27    link alternation of data and router FIS   caught by run ``write`` (two router FISes between
                                                the Data FISes of drives 0 and 1)
====  ========================================  ====================================================

Mutant 2 inverts the held bit 5 of ``wait_count`` once the counter stands at
FFh, so it acts only after a FIS has been readable for 255 core cycles
without its record being taken. The router takes a record in the cycle it
turns valid, so the counter runs only while a FIS's first dword is readable
and its record is not yet, which is a fixed delay of the queue's record path.
An instrumented build of the bench (not committed) saw at most 15 cycles in
runs ``write`` and ``reset_sata``. By reading, a HOLD from the drive inside
a FIS cannot lengthen it, because the dwords of a FIS other than a Data FIS
are committed at its end and those of a Data FIS follow its start record. Only a
SATA clock stopped for more than 2 us between a commit and its record would
reach FFh, and the PHY's 75 MHz clock never stops.

Mutant 3 lets the data-out request engine write its count in a cycle in
which an allocation takes the count port. The engine spends one cycle in
``REQUEST_WRITE`` per data-out request, and a request follows only a
returned data-out burst or a new write context, so it held that state in
0.6% of the cycles of run ``write``. The instrumented build counted 147 allocations
in run ``write``, an 80-command mix of reads and writes on all drives
included (tried and not kept): none met ``REQUEST_WRITE``, 38 met the engine
waiting in ``REQUEST_OFFER`` and the rest met it idle. Nothing at the pins
sets the phase between a command's allocation and a data-out request, so
only a stress of several hundred allocations could hit it by chance, at
several seconds of bench time and with no certainty.

Mutant 7 sets ``seg_first`` on every segment instead of only the first of a
FIS. The flag only clears the drive's snoop index for internal (PIO)
segments. A segment closes at 128 dwords, 64 buffer words, where the 6-bit
index wraps to 0 anyway, and the PIO Data FIS of IDENTIFY DEVICE or READ LOG
EXT is 512 bytes, one segment. A second segment in one PIO FIS would need
more data than the PIO Setup announced, and even then it starts at index 0
in both versions as long as every word before it has been snooped.

Mutant 10 commits every data-out dword as it is written instead of at the
burst's last dword. The burst's record is still written with the last dword
and carries the same target pointer, and the mover reads data-out only
inside a burst whose record it has taken, for exactly the record's count. A
USB reset clears the core side's pointers in both versions, so the dwords of
a cut burst are never delivered either way. Only the cycle in which the
dwords become readable to the core moves, and no rule of the specification
fixes it.

Mutant 17 forces one bit of the ASC in the READ, WRITE or READ CAPACITY (16)
arm to its value for a bad field. In those arms the sense flag follows the
bad-field flag, and the status builder sends the ASC (dword 7) only with
sense data. With a good field the IU ends at dword 3, so the forced bit never
reaches the status pipe.

Mutant 24 shortens the LED stretch from 31 to 15 ticks of 65,536 core cycles.
The difference shows only after 8.3 ms without activity on the LED, about a
million core cycles, which at about 200 us of simulated time per second is
some 45 s of bench time, above the 40 s limit for all runs together.
