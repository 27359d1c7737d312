======================
Run record: mutants
======================

The sign-off command's mutant check draws 30 mutants over all modules (26
must be caught) and 20 in control logic (14 must be caught). On the
twelve-run bench of commit 84b28f4 it caught 16 of 30 and passed the control
draw. The bench then gained a write step in which every drive serves its
newest tag first with data-out held back, 26 queued reads per drive (NCQ tags
above 23), QUERY TASK on a UAS tag with bit 9 set, drive 1 streaming alone
against the 255 MB/s floor, and a check that auto-activate is enabled at
bring-up exactly for the drives that support it. Each new step checks that
it was reached.

=======================  ===============  ================
Draw                     before (84b28f4) after (ebbffb4)
=======================  ===============  ================
all modules (26 needed)  16 of 30         21 of 30
control logic (14)       passed           16 of 20
=======================  ===============  ================

The survivors of the draw over all modules, and why no test of the bench
catches them, are given below. The draw follows the RTL text, so the same
mutants come back until that text changes.

====  ========================================  =====================================================
No.   Mutant                                    Reason
====  ========================================  =====================================================
2     latency_monitor wait_count bit 5          acts only after the counter saturates at FFh, which
                                                needs a record 255 cycles behind its first dword
3     scoreboard request_write allocation       needs an allocation in the one cycle the request
                                                engine spends in REQUEST_WRITE; a 60-write stress
                                                step under four seeds never hit it
7     mover seg_first                           resets only the snoop index of PIO segments, which
                                                wraps to 0 at word 64 anyway; no effect at the pins
9     tag mapper clock gate of one order entry  caught by an earlier bench, not by this one
10    usb_bridge dout_rx_last stuck at 1        the mover reads data-out only after the burst's
                                                record, whose end pointer is unchanged
17    UAS parser iu_bad_field stuck at 1        every branch that sets the ASC also sets sense data
18    tag mapper readiness race                 readiness returns only after a bring-up, long after
                                                the queue drained
24    LED stretch                               shows after about 8.3 ms idle, 40 s of simulation
27    link alternation of data and router FIS   no check of the order in which both were waiting
====  ========================================  =====================================================

Mutants 7, 10 and 17 look equivalent at the pins by reading; the sign-off
tool's proof did not settle them within its time, so they count as
survivors. Mutants 3, 9 and 27 need better tests.
