===================================================
Run record: bench run time (signoff --only bench)
===================================================

The chip testbench was built by the sign-off command (``signoff run
signoff/hfbs_chip.toml --only bench``, Verilator 5.046 with ``--timing`` and
``-O1``) before and after the changes below. Gate-level simulation and the
mutants repeat every run many times, so all runs together must stay under
40 s.

1. Cause
========

The ten runs took 85.4 s in all and simulated 15.8 ms, at 176 to 197 us of
simulated time per second::

    note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_read_mbps=276 ... rtl_simulation_s=85.406

The workload run was profiled with ``perf`` on a build with
``--prof-cfuncs``, which names each function after its module and line. The
shares are given below.

=====  ==============================================================
Share  Where the time goes
=====  ==============================================================
28%    kit clock-gate cell ``sg13g2_slgcp_1`` (latch and AND, about 260
       instances, evaluated on every edge of their clock)
33%    Verilator scheduling and design logic inlined into it
       (``eval_act``, ``eval_nba``, trigger functions)
25%    RTL modules, largest first ``tag_mapper``, ``sync_cell``,
       ``context_entry``, ``ctx_scoreboard`` and ``async_queue``
2%     SRAM models
5%     testbench: device and host models, reference model, queue
       allocation and class reference counts
=====  ==============================================================

Note that the sign-off build has no ``line`` directive after the SRAM
model in its generated model file, so the profiler files the clock-gate
cells under the SRAM model's name (its lines 225 and 226). Because the
design and the kit cells take nearly all the time, the run time had to come
down mainly through simulated time.

2. Fix
======

Every run now moves the smallest transfer that still crosses the boundary it
tests: three host Data FISes for a multi-FIS write, two where a DMA Activate
is wanted, and one Data FIS for a CRC error. Writes are checked against the
device model's media and read back only where the read path after a write is
the point. Reads after a recovery go to all drives at once. The workload run
streams three 8 KiB reads per drive with two outstanding, and ``read_mbps``
stays at 275 MB/s over its steady window of 358 us (98,304 bytes). Windows of
240 to 950 us gave 274 to 276 MB/s.

The device model now sends its signature 16 cycles after the link is up and
answers IDENTIFY after 8 cycles. Its OOB went the other way, from 60 to 576
SATA cycles, the 7.68 us that SATA needs for COMRESET, COMINIT and COMWAKE,
so a bring-up takes 92 us instead of 63 us.

In the bench's own code, the scrambler and CRC use byte tables instead of 64
and 32 serial steps per dword, the host parses status IUs from a fixed buffer
instead of copying a queue for every byte, and the read streamer rebuilds
its command list only when a command ends. Pairs of workload runs side by
side gave 186 to 208 us/s against 182 to 188 us/s before, about 5% faster,
which matches the bench's share in the profile.

Two runs were added: ``contexts`` (live contexts and NCQ tags exhausted) and
``protocol`` (both protocol model counterexamples). The interleave case in
``fis`` now holds both drives for 4 us before they serve, because a drive
that streams at once keeps the link and the data-in pipe saw two stream
switches instead of four.

3. Results
==========

The runs before and after are given below, as the sign-off command reported
them. The machine ran other jobs during both, so wall times vary by about
10% from run to run.

============  ==========  ============  ==========  ============  ==========================
Run           Before (s)  Before (us)   After (s)   After (us)    Verdict after
============  ==========  ============  ==========  ============  ==========================
workload      6.80        1,258         2.54        545           pass, 275 MB/s
write         15.36       2,969         2.44        487           fail
enum          4.01        751           1.98        378           pass
fis           5.81        1,145         2.08        407           fail
contexts      (new)                     1.85        367           pass
reset_sata    5.23        1,014         2.72        469           pass
reset_usb     10.71       1,881         2.33        445           pass
reset_core    2.82        537           2.34        434           fail
media         17.31       3,105         2.88        593           fail
bist          4.90        894           3.42        798           fail
abort         12.47       2,204         2.23        460           pass
protocol      (new)                     1.76        380           pass
total         85.4        15,757        28.6        5,764
============  ==========  ============  ==========  ============  ==========================

4. Not covered and failed
=========================

Five runs fail on design faults, with every check as strict as before.

* ``write``: ``dma_setup_cycles`` 20 against 10 (16 to 20 over the six phase
  steps), and WRITE FPDMA QUEUED sent to drive 2 while its write grant is
  open.
* ``fis``: READ FPDMA QUEUED sent to drive 1 in its NCQ error state, after
  the bad device CRC.
* ``media``: WRITE FPDMA QUEUED sent to drive 2 while its write grant is
  open, after the R_ERR.
* ``reset_core`` and ``bist``: no COMRESET after the chip reset, so the link
  never returns and bring-up times out after 300 us.

``reset_core`` and ``bist`` spend 300 us polling STATUS after the failed
bring-up. With the link returning they will instead spend one bring-up of
about 92 us, so both runs will get shorter.
