==============================================================================
Hinojosa-FBS Specification
==============================================================================

.. sectnum::
   :suffix: .

Design
==============================================================================

Hinojosa-FBS (``hfbs_chip``) is the host bridge of a USB-to-five-drive
enclosure chip on IHP SG13G2. It takes UAS commands from a USB 3.2 Gen 1
device controller and runs them as native command queuing (NCQ) commands on
up to five SATA drives behind one port multiplier, with FIS-based switching
(FBS) on a single 3 Gb/s link. LUN n is port multiplier port n. The USB
controller with its PHY (``usb_phy_ctrl``) and the SATA PHY (``sata_phy``)
are licensed hard macros, used as black boxes with abstract and timing views
written by the project. The die carries the pad ring, seal ring and fill.

The design is implemented flat as one level. The logic sits in ``hfbs_core``
under the chip top, which holds the 72 pads and the two PHY macros. The ports,
IUs, registers and FIS sequences are specified in the interface specification.

Units
------------------------------------------------------------------------------

The units of ``hfbs_core`` are listed below with their clock.

===================  ===========  ==========================================================
Unit                 Clock        Function
===================  ===========  ==========================================================
``sata_link``        sata         SATA Gen2 host link layer: primitives, scrambler, CRC-32,
                                  HOLD flow control, collision back-off
``fis_router``       core         receive queue reader, DMA Setup and DMA Activate dispatch,
                                  command issue, port bring-up, recovery, drive reset,
                                  task management, latency monitor
``ctx_scoreboard``   core         5 x ``LIVE_CONTEXTS`` live contexts in flops, turnaround
                                  grant, data-out request sizing, completions
``data_mover``       core         64-bit datapath, one staging-buffer access per core cycle
``tag_mapper``       core         NCQ tag allocation, tag table, per-drive issue order
``uas_engine``       core         IU parsing, SCSI command decode, discovery answers, SENSE
                                  and RESPONSE IUs, configuration registers
``usb_bridge``       core, usb    four UAS pipes, both data queues, crossings, status order
``mbist``            all three    march test of all 11 SRAM macros through their BIST ports
===================  ===========  ==========================================================

The sizing parameter is ``LIVE_CONTEXTS``, the live contexts per drive
(``hfbs_pkg``). It is 4, and the accepted range is 4 to 12. Fewer contexts
mean fewer commands in flight per drive. The other sizes are 5 drives, 32 NCQ
tags per drive and 20 contexts. A context index is drive x ``LIVE_CONTEXTS``
+ slot.

Memories
------------------------------------------------------------------------------

Each SRAM sits behind a wrapper that registers its inputs at the macro pins
and its read data at the macro output. The eleven macros are listed below.

==========================  =====  ===================================  ==================  ===========
Use                         Count  Macro                                Size (um)           Port clocks
==========================  =====  ===================================  ==================  ===========
staging buffer, per drive   5      RM_IHPSG13_1P_512x64_c2_bm_bist      784.48 x 191.34     core
tag table (lo and hi)       2      RM_IHPSG13_1P_256x64_c2_bm_bist      784.48 x 118.78     core
receive and transmit queue  2      RM_IHPSG13_2P_512x32_c2_bm_bist      685.49 x 219.77     sata, core
data-in and data-out queue  2      RM_IHPSG13_2P_256x32_c2_bm_bist      702.83 x 136.97     core, usb
==========================  =====  ===================================  ==================  ===========

The tag table holds 160 entries of 128 bits (address = drive x 32 + NCQ tag).
The low word holds LBA[47:0] and the block count in bits 63:48. The high word
holds the UAS tag in bits 15:0, the kind in bits 17:16 and an allocated bit
in bit 18. The free masks in flops are the only authority on whether a tag
is in use, so a free does not write the table.

Clocks and modes
==============================================================================

Clocks
------------------------------------------------------------------------------

The three clocks are asynchronous to each other. Their SDC names are fixed.

==============  ========================  =========  ==========  ====================
SDC clock       Source                    Frequency  Period      Setup uncertainty
==============  ========================  =========  ==========  ====================
``core_clk``    pad ``core_clk``          118 MHz    8.474 ns    0.255 ns (3%)
``usb_clk``     ``u_usb_macro/clk_out``   125 MHz    8.000 ns    0.240 ns (3%)
``sata_clk``    ``u_sata_phy/clk_out``    75 MHz     13.333 ns   0.400 ns (3%)
==============  ========================  =========  ==========  ====================

Hold uncertainty is 50 ps on all three clocks. Each PHY drives its clock out on
``clk_out`` and takes it back on ``clk_in`` from the chip's clock tree, and its
interface pins are timed in its Liberty view against ``clk_in``. In test mode
the USB and SATA domains are clocked from the ``core_clk`` pad through wrapped
clock multiplexers.

Modes
------------------------------------------------------------------------------

The sign-off modes are listed below. Each has its own SDC.

=========  ==================================================  =========================================
Mode       Clocks                                              Case analysis
=========  ==================================================  =========================================
``func``   all three                                           ``test_mode_q`` 0, ``scan_en_q`` 0
``shift``  ``core_clk`` at 25 MHz (40 ns) on every flop        ``test_mode_q`` 1, ``scan_en_q`` 1
``bist``   all three, each macro port on its own clock         ``test_mode_q`` 0, ``scan_en_q`` 0
=========  ==================================================  =========================================

``test_mode`` and ``scan_en`` are registered beside their pads in non-scan
flops without reset, and the case analysis is set on the outputs of those
flops (``test_mode_q``, ``scan_en_q``). The scan enable therefore reaches the
flops one clock after the pad, which the test protocol allows for. In test
mode the reset synchronizers are bypassed to the ``rst_n`` pad.

Slow pads (straps, LEDs, test and BIST pins, reset) are registered in a flop
placed beside the pad. Their paths are asynchronous to the board and carry a
``set_max_delay`` of 8.0 ns. The other pads are budgeted at 40% of the period
outside the chip with a 10 pF board load.

Data paths and pipeline
==============================================================================

Read and write paths
------------------------------------------------------------------------------

A read runs from the SATA PHY through the link layer and the receive FIS queue
(sata to core) to the mover, which packs dwords into 64-bit words in the
drive's staging buffer. The mover later reads them back into the data-in queue
(core to usb), and the USB bridge presents them on the data-in pipe. A write
runs the reverse way: the data-out queue (usb to core), the drive's write
slice in the staging buffer, and the transmit FIS queue (core to sata).

Two rules carry the timing plan:

- every SRAM output is captured in a register at the macro's pin edge with no
  logic before it, and
- every bus that crosses an arm of the L is registered at both ends. The
  mover drives each buffer from a port register at the mover, the wrapper
  registers the inputs at the macro pins, the wrapper's read register sits at
  the macro output, and the mover registers the read data again before its
  5:1 return mux.

Staging-buffer port
------------------------------------------------------------------------------

The mover makes at most one staging-buffer access per core cycle over all five
buffers. The fixed priority is: transmit read (slice to transmit queue), then
receive write (packed word to the read ring), then data-in read and data-out
write, which take turns when both wait. The read pipeline, counted from the
cycle D in which the schedule decides, is given below.

=======  ==========================================================
Cycle    Place
=======  ==========================================================
D        schedule decision
D+1      mover port register drives ``buf_ren`` and ``buf_addr``
D+2      wrapper input register at the macro pins (``first_read``)
D+3      macro read
D+4      wrapper read register at the macro output
D+5      mover return register, data to its engine
=======  ==========================================================

Throughput budget
------------------------------------------------------------------------------

The link carries 300 MB/s (3 Gb/s with 8b/10b coding), and the floor of the
sustained read figure is 85% of that, 255 MB/s. The budget of each stage on
the read path is derived below.

=====================================  =============================  ==============
Stage                                  Capacity                       Load at 300 MB/s
=====================================  =============================  ==============
receive queue, core side               118 MHz x 4 B = 472 MB/s       64%
staging-buffer port (all five)         118 MHz x 8 B = 944 MB/s       64% (two
                                                                      accesses per word)
data-in queue and pipe                 125 MHz x 4 B = 500 MB/s       60%
=====================================  =============================  ==============

DMA Setup latency
------------------------------------------------------------------------------

A DMA Setup (write, auto-activate set) or a DMA Activate must reach the first
read of its staging buffer within 10 core cycles when nothing contends. Cycle
0 is the first core cycle in which the receive queue's core side shows the
FIS's record or its first dword as readable. The count ends in the cycle in
which the buffer read is presented at the macro pins, which is when the
wrapper's input register carries it. The record carries the FIS type, port,
NCQ tag, direction and auto-activate bit, so the router does not wait for the
FIS's dwords. The path as built is counted below.

=====  ==================================================================
Cycle  Event
=====  ==================================================================
0      record readable at the receive queue, taken by the router
1      ``sb_setup_valid`` (or ``sb_act_valid``) registered from the record;
       the context's armed flop is set at the end of this cycle
2      grant: round-robin pick over the armed, filled, live write contexts
       of all drives, AND-OR mux of the winner's entry, grant register loads
3      ``gr_valid``; the transmit engine takes the grant and the schedule
       issues the first slice read (D)
4      mover port register at the buffer (D+1)
5      wrapper input register at the macro pins, ``first_read`` (D+2)
=====  ==================================================================

A record is published at its commit, so the router can take it without
waiting for the FIS's dwords to cross. With a drained queue the first dword
becomes readable one cycle before the record (section `Queues and
crossings`_), and the count is then 6 cycles. This leaves at least 4 cycles
of the ceiling for an extra register on the grant path, should it fail
timing. A write
context is ready for the grant only when its slice holds at least one word, so
write data must already sit in the slice. Prefetch into the slice therefore
starts at allocation.

The chip measures the figure itself (section `Verification figures`_). The
unit testbench of the scoreboard and mover measured 7 cycles, for DMA Setup
and DMA Activate, on drives 0 and 4, at ``LIVE_CONTEXTS`` 4, 8 and 12, with a
router stand-in that took 3 cycles.

Queues and crossings
==============================================================================

The crossings of the design are queues with a unit reset. They are listed
below.

=================  ===========  =====================  ====================================
Queue              Write side   Storage                Record or width
=================  ===========  =====================  ====================================
receive FIS        sata         2P 512x32, 8 records   kind, type, port, D, I, A, tag,
                                                       offset non-zero, count, CRC bad
transmit FIS       core         2P 512x32, 8 records   count, owner
transmit status    sata         flops, 8 deep          code, owner
command pipe       usb          flops, 16 deep         {last, data}
status data        core         flops, 16 deep         {last, data}
status header      core         flops, 4 deep          {stream, target count}
data-out request   core         flops, 4 deep          {stream, length}
data-in            core         2P 256x32, 8 records   {stream, count, last}
data-out           usb          2P 256x32, 8 records   {stream, count}
=================  ===========  =====================  ====================================

The SRAM queues carry Gray pointers, with each bit through a synchronizer of
its own and then Gray to binary into a register. A write side publishes
dwords with a commit, and can discard what it wrote since the last commit.
The published dword pointer follows a commit one step per write cycle, because
its Gray code may change only one bit at a time.

Records travel in a flop FIFO of 8 entries. A record holds the committed
pointer of the cycle in which it is written, and it is published in the next
write cycle. The read side takes the pointer of the newest record it sees as a
fetch bound, and fetches up to it ahead of the published dword pointer for as
long as the bound leads its fetch pointer. Once seen, the record pointer is
delayed by three read cycles, as long as a fetch through the bound register
and the two-cycle SRAM read, so a record written with the commit of its data
never turns valid before its first dword. With a drained queue the first
dword of a FIS or burst committed in one cycle is readable after the fifth
read clock edge that follows the write edge publishing its record, and the
record after the sixth. A data-out burst of 64 dwords therefore reaches the
core a few cycles after its commit, not after one write cycle per dword. The
transmit engine writes the record of a host Data FIS when it starts the FIS,
and the link takes the dwords as they arrive.

Unit reset
------------------------------------------------------------------------------

Each side of a crossing is reset only by the reset of its domain. The far
side's reset crosses as a request in a four-phase handshake of synchronized
levels, so no asynchronous reset from one domain reaches flops that the other
domain's running logic samples, and a reset pulse of any length is seen. Each
side holds a request flop and an acknowledge flop, both reset low, and drives
its ``up`` and its clear from flops of their own, so that neither fans out
from a synchronizer. For a reset of the read side alone, the sequence is:

#. The read side's request, acknowledge and pointers clear at once, and its
   ``up`` is low.
#. The write side sees the far request low after its second clock edge, and
   its ``up`` falls at the third, so it stops valid and ready. At the end of
   that cycle it clears its pointers and drops its acknowledge. It keeps
   clearing while the far request is low.
#. After release, the read side waits for the write side's acknowledge to
   read low, then raises its request.
#. The write side sees the request. One cycle later it stops clearing, and
   one cycle after that it raises its acknowledge.
#. Each side's ``up`` rises one cycle after it sees both far flops high.

A reset of the write side alone is the same with the roles swapped. Each
side's ``up`` returns within 6 cycles of its own clock plus 4 cycles of the
far clock after the later release, which is 10 cycles when both clocks are
equal. While ``up`` is low nothing is accepted or offered, and users drop any
half-handled FIS or burst when ``up`` falls. A running side still accepts
transfers on the first three clock edges after the far reset. Everything
accepted in that window is cleared and never delivered.

Status order
------------------------------------------------------------------------------

A status IU must not overtake the data-in of its command. The core side counts
every data-in dword written, and pushes the count with the first dword of each
status IU into the status header FIFO. The USB side counts dwords taken on the
data-in pins and opens a status IU only when its count has reached the IU's
target (16-bit wrapping compare).

Staging buffer layout
==============================================================================

Each drive owns one 512 x 64 buffer. Buffer word i holds dwords {2i+1, 2i}.
The layout is given below.

===========================  =================================================
Words                        Use
===========================  =================================================
0 to 255                     read ring, shared by the drive's read data and
                             PIO data in arrival order
256 + s x ``SLICE_WORDS``    write slice of live slot s, a ring of its own
===========================  =================================================

``SLICE_WORDS`` is 256 / ``LIVE_CONTEXTS`` rounded down to a power of two: 64
words at 4 contexts, 32 at 5 to 8 and 16 at 9 to 12. At 4 contexts a slice
holds 128 dwords (512 bytes), which is two data-out requests of the largest
size.

Read data is cut into segments, each closed at 128 dwords or at the end of its
Data FIS, so that each segment is one data-in burst. A drive keeps at most 4
segments and 256 words. When the ring is full the drive's receive ready falls,
the receive queue fills and the link answers with HOLD. A Data FIS with an odd
dword count gets its last word padded with a zero high dword, which is never
sent.

Data-out is requested per context only up to the free room of its slice.
A request asks for an even number of dwords, at most 64 and at most the free
room. A context asks again when at least half its slice is free, until the
whole transfer has been requested. At most 4 requests are outstanding over all
contexts. A shared slice per drive is not allowed, because the drive picks the
tag it serves next and can leave the slice full of another tag's data
(section `Protocol models`_).

Each context has a 2-bit generation, advanced at allocation. Ring segments and
data-out requests carry it, so data of a context that was freed early is
dropped instead of being given to the next command in that slot. A freed slot
is not allocated again while a data-out request that it made is outstanding.
The data mover holds a registered flag for each context from the cycle after
the request is taken; the flag falls one cycle after the request's burst ends
or the request is dropped, so the slot is free again one cycle later than the
request queue shows.

NCQ and FBS rules
==============================================================================

The bridge keeps these rules of first-party DMA and FIS-based switching:

- A host Data FIS carries at most 2048 dwords (8 KiB). Its payload is the
  smaller of 2048 dwords and what is left of the context. The DMA Setup
  transfer count is not used.
- The first Data FIS of a write starts only after a DMA Setup with
  auto-activate set, or after a DMA Activate. Each later Data FIS waits for a
  DMA Activate. Both FIS types are grant requests for the drive's current
  write context.
- The DMA buffer offset (dword 4 of the DMA Setup) must be zero. A non-zero
  offset fails the context with the protocol code and resets the drive.
- A DMA Setup is matched to a context by drive, NCQ tag and direction. A DMA
  Setup that matches no released command resets the drive.
- After a command FIS, no further command FIS goes to that drive until its
  D2H register FIS with BSY clear. Other drives continue.
- At most one command FIS of the issue engine is in the air over all drives,
  because the engine holds its FIS until the link reports it answered.
- After an error SDB, no further Data FIS is sent to that drive.
- Each FIS sent carries the drive's port in dword 0 bits 11:8. A Data FIS
  from a port of 5 or above is read and dropped.

Held FISes
------------------------------------------------------------------------------

The router learns of a write grant or an NCQ error only after the drive's FIS
has crossed the receive queue, so a router FIS queued before then could still
reach the drive. The link therefore keeps two flags per drive, set from the
frames it handles itself, and holds back router FISes to a drive whose flag
is set. The flags are given below.

=======  ==============================================  ==============================================  ========================
Flag     Set by                                          Cleared by                                      FISes held
=======  ==============================================  ==============================================  ========================
grant    a DMA Activate, or a DMA Setup with D clear     the status of the drive's next host Data FIS,   all router FISes
         and A set, received from the drive              whatever its code, or the setting of the
                                                         error flag
error    an SDB with ERR received from the drive, a      the first sequencer FIS to the drive that is    the issue engine's
         Data FIS from the drive that fails its checks   answered with R_OK (READ LOG EXT or SRST)       (NCQ commands and
         or is cut short, or a host Data FIS to the                                                      FLUSH CACHE EXT) and
         drive answered with R_ERR                                                                       host Data FISes
=======  ==============================================  ==============================================  ========================

Both flags of a drive are clear while the link is down. While the drive's
``tx_abort`` is high, its grant flag is clear and the issue engine's FISes to
it are held as under the error flag, so that only the sequencer's FISes (SRST)
reach the drive. FISes to the control port are never held. The link
checks a FIS when it takes the FIS's record and in every cycle after that
until R_RDY lets the frame start. A held FIS is drained from the transmit
queue unsent, and its status carries TX_HELD. A held host Data FIS is not
sent again, and its command ends in the recovery or drive reset. The status
codes are listed below.

==============  =====  ==========================================================
Code            Value  Meaning
==============  =====  ==========================================================
``TX_OK``       0      R_OK received
``TX_R_ERR``    1      R_ERR received, or SYNC from the device during the frame
                       or in place of R_OK
``TX_ABORTED``  2      host Data FIS of a drive under ``tx_abort``, ended with
                       SYNC or drained unsent
``TX_HELD``     3      router FIS or host Data FIS drained unsent while its
                       drive was flagged
==============  =====  ==========================================================

The FIS builder sends a held FIS again and does not count it as a refusal. It
starts no FIS to a drive whose write grant the router has seen open, and no
issue-engine FIS to a drive that the sequencer holds, which it does while a
drive reset, an NCQ recovery or a bring-up job of that drive is requested or
running. A command FIS still unsent when the sequencer holds its drive is
withdrawn. The issue engine moves on and clears the drive's busy flag, because
no register FIS will answer it, and the command stays outstanding, so the
recovery or drive reset ends it with the retry code.

Port bring-up
==============================================================================

After every rise of ``link_up`` with both FIS queues up, the router brings up
the port multiplier and the drives without host help. A step's timeout is
``cfg_sig_timeout`` units of 1024 core cycles (a value of 0 counts as 1), and
the timer restarts at every step.

#. If the strap count (``strap[2:0]``: 0 none, 1 to 5 bays, 6 and 7 count as
   5) is 0, nothing is sent.
#. The control port 15 is reset by a Device Control FIS with SRST set, then
   one unit later without, and its signature is awaited. On a timeout, or a
   FIS refused four times, ``comreset_req`` is raised as described below and
   the event is handled as a link loss.
#. Each bay n below the strap count whose ``cfg_port_disable[n]`` is clear is
   enabled by WRITE PORT MULTIPLIER of SControl with value 1, then value 0,
   each answered from port 15. The drive's signature from port n is then
   awaited, and the drive is present.
#. IDENTIFY DEVICE (PIO data-in into the read ring) gives the queue depth
   (word 75 bits 4:0, plus one), NCQ support (word 76 bit 8), auto-activate
   support (word 78 bit 2) and the capacity in blocks (words 100 to 102).
#. If auto-activate is supported, SET FEATURES enables it.
#. The drive is ready if it supports NCQ. A drive without NCQ stays present
   and not ready.

A timeout or a refused FIS at step 3 leaves the bay not present, and at steps
4 and 5 present and not ready. Sequencer jobs are taken in the order drive
resets, NCQ recoveries, bays, lowest drive first, and each runs to its end
before the next is taken, so a bay job can hold the other jobs through its
five waits, each of up to one step's timeout. A ready drive runs NCQ commands
while later bays are still being probed. ``cfg_port_disable`` is read when port 15 answers its reset, and a
write before then applies to the running bring-up.

The sequencer also leaves every chip reset, and so the BIST hold, by raising
``comreset_req``, because a drive that the reset caught inside a frame never
returns to SYNC. The request ends when the sequencer sees ``phy_ready``
(``sata_phy_ready`` through a two-flop synchronizer into the core) fall, so
that a short OOB cannot start a second COMRESET, or else after one unit. The
sequencer then waits for ``link_up``. While ``phy_ready`` is low the SATA
domain is in reset and the request does not reach the ``comreset`` pin, so at
power-up the PHY runs OOB by itself and gets a COMRESET only if it comes into
sync within that unit.

Command execution
==============================================================================

The UAS engine executes one IU at a time and collects the next meanwhile. A
READ or WRITE goes to the tag mapper, which takes the lowest free NCQ tag of
the LUN that is not above the drive's reported depth and not still in the
issue order. When none is free the command ends with TASK SET FULL. Each drive
has an issue FIFO in arrival order, and the issue view moves round robin over
the drives, so a busy drive never blocks the others.

The router takes the head of a drive's issue order when the drive is ready,
not held and not waiting for a register FIS, holds fewer used context slots
than ``cfg_ctx_limit`` (live, or freed with a data-out request outstanding; 0
or above ``LIVE_CONTEXTS`` means ``LIVE_CONTEXTS``), and holds fewer commands
than its queue depth. It then allocates the context (bytes
= blocks x 512) and sends READ FPDMA QUEUED or WRITE FPDMA QUEUED. A command
whose drive is not ready ends with the retry code.

SYNCHRONIZE CACHE is queued like a command. When it reaches the head, issue
to that drive stops, the router waits until the commands issued to the drive
have completed, sends FLUSH CACHE EXT alone, waits for its D2H FIS, completes,
and resumes. Other drives continue. FLUSH CACHE EXT has no timeout.

A context completes when its SDB bit has arrived and, for a read, all its data
has been written to the data-in queue, or when the router fails it. The first
error recorded on a context wins. Completions leave one at a time, round
robin over drives, the lowest ready slot of a drive first. A completion that
is not silent gives one status to the UAS engine, and the tag is freed in the
next cycle.

Resets of one domain
==============================================================================

The three functional resets and the BIST hold are given below. The resets
assert asynchronously and release synchronously. Each side of a crossing
follows section `Unit reset`_.

============  ==================================  ==========================================================
Reset         Cause                               Effect
============  ==================================  ==========================================================
SATA          ``sata_phy_ready`` low (link loss,  Link and SATA sides of the FIS queues reset. Every drive
              COMRESET), or any core reset        goes not present and not ready at once. Every outstanding
                                                  command ends with the retry code, contexts and tags are
                                                  freed, and bring-up runs again once the link is up.
USB           ``usb_rst_n_out`` low (bus reset,   USB sides of the pipes and data queues reset, and
              warm reset, VBUS loss), or any      ``usb_up`` falls. The UAS engine clears its parser,
              core reset                          executor and status builder and drops completions. Every
                                                  drive with used tags is reset, and its tags are freed
                                                  without status. ``usb_cmd_ready`` stays low until every
                                                  drive is clean. The registers keep their values.
Core (chip)   ``rst_n`` pad low                   The flops of all three domains reset, BIST engines
                                                  included, and the registers return to their reset values.
                                                  The router asks for COMRESET after release (section
                                                  `Port bring-up`_), and the next bring-up resets the
                                                  drives (SControl DET 1 then 0). Outstanding UAS commands
                                                  get no status.
BIST hold     ``bist_start`` high                 The functional logic of all three domains is held in
                                                  reset until the next chip reset, while the BIST engines
                                                  run (section `Memory BIST`_).
============  ==================================  ==========================================================

A core reset alone cannot occur, because the chip reset is part of every
domain's reset. No port accepts a transfer while the logic behind it, on
either side of a crossing, is in reset. The chip outputs to the USB macro are
flops that reset low, ``usb_cmd_ready`` also needs the command FIFO up and
``cmd_accept`` high, and the SATA link sends ALIGN in reset. Inside the chip a
crossing stops accepting on the third clock edge after the far reset, and
what it accepted until then is dropped.

SATA reset
------------------------------------------------------------------------------

The router registers the loss of ``link_up``, ``rxq_up`` or ``txq_up`` once.
For each drive in turn its contexts are failed, and its outstanding and busy
state are cleared. A command already doomed by a USB reset or a task function
(marked to end without status) ends silently, and the rest end with the retry
code. Commands still in the issue order drain with the retry code, because
their drives are not ready. Drive resets requested during the outage stay
pending and run after bring-up. While the link is down all LUNs read as not
present.

Stopped SATA clock
------------------------------------------------------------------------------

The chip does not watch the SATA clock. A PHY that stops ``clk_out`` with
``phy_ready`` still high, for example when it loses its recovered clock or
enters a power state, causes no reset of any domain. Only a fall of
``phy_ready`` starts a SATA reset.

While the clock is stopped, the link layer and the SATA sides of the FIS
queues hold their state, and every crossing stays up. The core and USB
domains keep running. Commands are still accepted, the issue engine holds its
command FIS in the transmit queue, and data-out is requested up to the room
of the write slices. NCQ commands and FLUSH CACHE EXT have no timeout, so none
of them ends, and STATUS keeps showing the link up and the drives ready. The
timers of bring-up, log and reset steps count core cycles, so a stop longer
than the timeout of such a step ends that step as a timeout. When the clock
returns, the link goes on from the dword at which it stopped. A PHY that also
loses line dwords gives a frame with a bad CRC, which the link answers as any
other.

A stop inside a FIS leaves the DMA_LATENCY count unchanged. The receive side
commits a FIS other than a Data FIS only at its close, so its first dword and
its record are published together after the stop.

USB reset
------------------------------------------------------------------------------

A USB reset cannot abort an NCQ command inside a drive, so the bridge resets
the drives instead. When ``usb_up`` falls, ``bridge_clean`` falls and every
drive whose tags are in use becomes a target. A target's ``tx_abort`` rises,
all its current tags are doomed, and it gets a drive reset (section `Drive
reset`_). When no target has a reset pending or a doomed tag left,
``bridge_clean`` rises and the targets' ``tx_abort`` falls. The next USB reset
is recognized only after ``usb_up`` has been high again.

Error recovery
==============================================================================

An SDB with ERR from drive d, or a D2H register FIS with ERR while d has
outstanding NCQ commands, starts the recovery of that drive alone. The other
drives keep streaming.

#. Issue to d stops. The router waits until d has returned the register FIS
   of its last command (timeout: drive reset), because that release may follow
   the error SDB.
#. READ LOG EXT of log page 10h is sent. Its PIO data goes to the read ring
   and is snooped by the router: byte 0 (bits 4:0 NCQ tag, bit 7 NQ), byte 3
   (error) and bytes 4 to 6 and 8 to 10 (LBA).
#. The failing tag ends with the medium code (error bit 6, UNC), the CRC code
   (error bit 7, ICRC) or the retry code, with the LBA as information. Every
   other outstanding command of d ends with the retry code. With NQ set there
   is no failing tag and every outstanding command is retried. Reads whose SDB
   bit already arrived still complete good. A flush waiting for earlier
   commands also ends with the retry code.
#. Issue to d resumes.

A log that cannot be read (error, CRC error or timeout) leads to a drive
reset. A host Data FIS answered with R_ERR fails its context with the CRC
code. A read Data FIS with a bad CRC is delivered and counted in LINK_ERRORS.
It records the CRC code on its context, which the command ends with unless an
earlier error was recorded.

A context that fails while it holds the turnaround grant finishes its Data FIS
with zero dwords and no buffer read, and is freed only after the grant ends. A
failed context is freed only after every read word of it in the staging buffer
or the mover's pipeline has been dropped.

Drive reset
==============================================================================

A drive reset is used for a USB reset, a task function, a log failure, a DMA
Setup fault and a command FIS refused four times. ``sb_discard[d]`` rises with
the request: read data of d is dropped, no new grant is given on d, and a Data
FIS in progress is finished with zero dwords. Issue to d is held.

If the drive is present, the router sends Device Control with SRST set, waits
one unit (1024 core cycles, 8.7 us, above the 5 us that ATA requires),
sends it with SRST clear, and waits for the signature. On a timeout or a
refused FIS the port is disabled (not present, not ready). Then the drive's
doomed commands end silently, its other issued commands end with the retry
code, and its outstanding and busy state are cleared. A flush already taken
from the head of the issue order, waiting for earlier commands or for its
answer, ends at the reset, silently when doomed and else with the retry code.
The job ends when no command is issued to the drive and no flush is pending,
and ``sb_discard[d]`` then falls. Commands still in the issue order are not
ended. They are issued after the reset, except doomed ones, which are freed
silently at the head.

``tx_abort[d]`` follows ``sb_discard[d]``, at most one core cycle behind it,
for every drive reset whatever its cause. The link ends an
open host Data FIS to d with SYNC and drains the rest of it, the mover's zero
fill included, so the fill never reaches the drive. Further host Data FISes to
d are drained unsent. Router FISes, the SRST among them, are not affected.

Task management
==============================================================================

Task functions are handled one at a time. ABORT TASK and QUERY TASK scan all
160 tag table entries for the managed UAS tag, one cycle per unused entry and
6 per used one, more while the issue engine reads the table. The scan also
sees commands taken after the function, so a host must not reuse a managed
tag before the function's RESPONSE. The actions are:

- ABORT TASK: if the tag is found, it is doomed and its drive is reset. The
  aborted command ends silently and the drive's other issued commands end with
  the retry code. The RESPONSE follows only after the reset job has ended and
  the tag is free, so late data of the aborted command cannot reach a new
  command that reuses the UAS tag.
- ABORT TASK SET, CLEAR TASK SET and LOGICAL UNIT RESET: every tag of the LUN
  is doomed and the drive is reset. The RESPONSE follows once they are free.
- I_T NEXUS RESET: the same for each drive that is present or holds tags. It
  dooms the tags of every target drive when it is decided, and the drive
  resets then run one at a time.
- QUERY TASK: the answer tells whether the tag is outstanding.

The response codes are given in the interface specification.

Protocol models
==============================================================================

The FIS-based switching protocol and the pipeline that reads and writes its
state were model-checked in Murphi before the RTL (``make model``, which runs
``rumur`` and compiles the checker with ``-O2 -mcx16``, outside CI). The
findings below are rules of the design.

#. A drive releases each command with its D2H register FIS before any DMA
   Setup for it. A DMA Setup for a command not yet released is a protocol
   error.
#. The release of the last command may arrive after an error SDB, so the log
   read waits for the drive's outstanding register FIS.
#. After an error SDB the bridge sends no further Data FIS to that drive.
#. Write data sits in a slice per live context. With one slice shared by a
   drive's contexts the model deadlocks, because the drive picks another tag
   than the one whose data fills the slice.
#. A context failed while it holds the turnaround grant finishes that Data
   FIS with zero fill and no buffer read, and is freed only after the grant
   ends.
#. A failed context is freed only after every read word of it in the staging
   buffer or the mover's pipeline has been dropped. Otherwise the word leaves
   on data-in under the next command that reuses the context.

Each model runs at the smallest size at which requests collide, with idle
fields undefined to keep the state space small, and a model that runs past
five minutes is cut down. The two models and the two variants that prove the
rules necessary, their sizes and what each checks are given below, with the
results of the ``make model`` run of the current models.

=========================  =====================================  ===========================================  ==========================================
Model                      Size                                   Checks                                       Result of ``make model``
=========================  =====================================  ===========================================  ==========================================
``fbs_messages``           2 drives, 2 tags, 2 Data FISes per     unexpected message in any state (error),     no error in 105,633,529 states (133 s,
                           command, 1 error, 1 drive reset,       a free host tag idle in the drive, good      148-bit state)
                           one FIS on the link at a time          completion only with all data, one data
                                                                  phase per drive, deadlock
``fbs_shared_slice``       the same with one slice per drive      the same                                     deadlock found as expected
``router_pipeline``        2 drives, 1 live context per drive,    per cycle: grant, buffer port, ring,         no error in 19,996 states (1 s, 83-bit
                           2 words per transfer, ring of 2,       completion; data out never above granted,    state)
                           2 generations                          ring data owned by a live command, data
                                                                  never delivered to another command, every
                                                                  drive can return to idle (liveness)
``router_fail_no_drain``   the same, failed context freed         the same                                     "read data in the ring belongs to a live
                           without draining                                                                    command" fails as expected
=========================  =====================================  ===========================================  ==========================================

The models leave out the following, which the testbench covers instead:

- ``fbs_messages``: the link layer (R_ERR, CRC errors, collisions, HOLD), the
  port multiplier and bring-up, IDENTIFY, flush, the UAS side and tag reuse
  across drives, timeouts and missing signatures, data values (only counts
  are kept) and Data FIS lengths.
- ``router_pipeline``: more than one context per drive, SDBs with several
  tags, the issue side and the tag mapper, the data-out side (a slice is
  always ready), back-pressure from the data-in queue, PIO data, discard under
  a drive reset, and the latency figure. Its buffer port gives receive writes
  priority over transmit reads, the reverse of the RTL.

Each counterexample is a bench case in run ``protocol``: the shared-slice
deadlock by two writes and a read on one drive served highest tag first, and
the undrained failure by a read in the context of a read that ABORT TASK or a
bad device CRC has failed, with one context per drive and a stalled data-in
pipe.

Floorplan and clocking
==============================================================================

The die was first planned from the area budget of 31,000 cells and then
derived again from the placed area of the full design. The first derivation
(run ``flow-die3660``, 3660 um) counted the 72 bond pads as standard cells.
Derived without them, the die is 3520 um. The cell figures come from ``make
signoff`` at commit 2050071 (see the run records).

Cell count
------------------------------------------------------------------------------

The chip is planned at about 101,600 placed cells with ``LIVE_CONTEXTS`` at 4.
The figure is that of the routed chip of ``make signoff`` at commit 2050071,
which places 101,602 cells. Placed cells are counted as the project's final
check counts them: logic, flops, tie cells, buffers, the clock tree and the
spares, but no fill, decap, antenna diode, pad or macro. The final check
accepts a count within 20% of the plan.

The flow's synthesis gives 69,161 standard cells, 15,830 of them flops, besides
the buffers that ABC inserts and the floorplan removes again. The floorplan
also drops 578 cells that drive nothing, 121 of them flops, so 68,583
synthesized cells are placed. Every flop but the two test pad registers then
becomes a scan flop, which raises the area of the synthesized cells from 1.254
to 1.473 mm2 without adding cells. The flow adds 33,019 cells after
synthesis, 48% of the synthesized logic and a third of the placed count,
nearly all of them tie cells and buffers. Each tied pin gets a tie cell of its
own, and 9,499 of the 11,113 tie cells hold the reset of a flop without reset
high.

The count by unit and by stage of the flow is given below. The unit rows come
from a synthesis of the same RTL with the flow's settings and each unit kept as
a module, optimized across the kept boundaries, and they leave out ABC's
buffers and the synthesis tie cells. The flat synthesis of the flow is 1,553
cells (2.2%) smaller than their sum, because it also optimizes across the
units. The stage rows are counted on the routed database and sum to the placed
count. Areas are cell footprints. The table is generated by
``scripts/size_table.py``.

====================================  ========  =======  ============  =====
Unit or stage                            Cells    Flops    Area (um2)   SRAM
====================================  ========  =======  ============  =====
``sata_link``                            3,113      420        47,236
``fis_router``                          11,981    2,095       187,429
``ctx_scoreboard``                      10,497    2,247       185,869
``data_mover``                          10,156    1,973       167,689
``tag_mapper``                           6,500    1,692       128,394
``uas_engine``                           4,335      772        67,762
``usb_bridge``                          14,441    3,738       280,717      2
``mbist``                                1,783      152        21,493
staging buffer wrappers                    770      770        37,721      5
tag table wrappers                         258      258        12,639      2
FIS queues, transmit status              6,573    1,646       123,279      2
pad registers, clocks, top                 307       97         6,574
sum of units                            70,714   15,860     1,266,803     11
flat synthesis of the flow              69,161   15,830     1,253,663     11
synthesized cells as placed             68,583   15,709     1,472,783     11
tie cells, one per tied pin             11,113        0        80,654
spare groups                               816      136        13,325
placement buffers                       11,844        0        95,372
clock tree buffers and dummy loads       6,416        0       232,258
hold buffers                             2,074        0        33,868
other repair buffers                       756        0        14,775
placed cells, routed chip              101,602   15,845     1,943,034     11
====================================  ========  =======  ============  =====

The first plan held 31,000 placed cells in 0.80 mm2 on a 3100 um die. It was
low for two reasons. It assumed about 9,000 scan flops, whereas the routed
chip has 15,707, most of them in the USB bridge's queues and FIFOs, the
scoreboard, the router, the mover and the tag mapper. It also left out the
cells that the flow adds after synthesis.

Die and core
------------------------------------------------------------------------------

The core is an L, with the die's southeast quarter kept for the PHY macros.
Utilization is the standard cell area (pad ring, fill, decap and tap cells
aside) plus the SRAM area, over the L. The die is derived below from the
placed area of ``make signoff`` at commit 2050071, and the last row gives
the utilization measured by the project's floorplan check on the placed
database of run ``flow-die3520``.

=============================================  ======================================  ===================
Item                                           Derivation                              Value
=============================================  ======================================  ===================
placed standard cells, LIVE_CONTEXTS 4         placed database, pad ring aside         1.666 mm2
11 SRAM macros                                 sum of section `Memories`_              1.431 mm2
L-shaped core                                  (1.666 + 1.431) / 0.53                  5.84 mm2
core box                                       L is three quarters of the box          2790.24 x 2789.64 um
PHY quarter                                    half of each side, on the site grid     1395.36 x 1394.82 um
die                                            core box and 365 um on each side        3520 x 3520 um
utilization over the L, ``flow-die3520``       (1.664 + 1.431) / 5.837                 53.0%
=============================================  ======================================  ===================

The core box is 5813 sites wide and 738 rows tall. The 363 to 367 um on each
side of it hold 320 um of seal ring, bond pad and IO cell and a strip of
about 45 um for the core ring. The floorplan check holds utilization to 53%
with a tolerance of 3 points. The first derivation of run ``flow-die3660``
counted the 72 bond pads of the pad ring (0.353 mm2) as standard cells,
which gave a die of 3660 um and 48.1% over its L. The sign-off tool's figure
counts the whole rectangle and the PHY macros and is not the target.

Macro placement
------------------------------------------------------------------------------

Three 784 um macros with two 40 um channels need 2433 um. The 2790 um edge
would take them, but the third would then stand across the elbow, so an edge
takes at most two of them and the rest stand in a second row whose pin edge
faces a register channel. The positions (lower-left corner from the core
origin) are given below. SRAM pins lie on the macro's bottom edge, so R0
faces them south, MX north, R90 east and R270 west. The global router works
on 7.2 um cells counted from the die origin, and a pin edge that falls on a
cell boundary puts its pins in a cell of no capacity. Every pin edge
therefore lies at least 1.2 um inside a cell. From the 3660 um die, the
macros moved by whole multiples of the cell, so every pin edge kept its
place in its cell. The tag tables moved 144 um towards the origin, the data
queues and the SATA PHY 72 um. The USB macro moved 140.16 um west, which
keeps its east edge 0.32 um from the core edge, because an analog strap may
enter the core box only within a PHY pin that reaches the edge. Its pin
edge faces north, so the move in x leaves that edge in its cell. ``g_buf[3]`` moved
158.4 um, which widens its channel to the tag table from 100 to 114.4 um,
because the denser outline left three global route overflows at the mouths
of that channel, where the pin edges of both macros face each other.
``g_buf[4]`` moved 72 um south and 136.8 um west, which keeps it within
1 um of the east edge. Rows are cut 5 um short of a macro, and the 8 um gap
of a 144 um move left a row of six sites that the detailed placer could not
legalize. The pads moved with the features they serve, by
140 um on the north and east parts of the ring and by 72 um beside the PHY
macros.

================  ======  ===================  ==================================================
Instance          Orient  Corner (um)          Place
================  ======  ===================  ==================================================
``u_tt_lo``       R0      286.08, 2666.72      north edge
``u_tt_hi``       R0      1110.24, 2666.72     north edge, 40 um channel from u_tt_lo
``g_buf[0]``      R90     0.00, 286.00         west edge
``g_buf[1]``      MX      286.08, 0.00         south edge
``g_buf[2]``      R90     0.00, 1110.50        west edge, 40 um channel from g_buf[0]
``g_buf[3]``      MX      286.08, 2360.84      second row below the tag table, 114 um channel
``g_buf[4]``      R270    2598.00, 1440.00     east edge of the north arm
``u_txq``         MX      567.84, 360.40       south-west arm, 122 um channel shared with u_rxq
``u_rxq``         R0      567.84, 702.54       south-west arm
``u_dinq``        R0      1627.68, 1494.54     north arm above the USB pins, 116 um channel
``u_doutq``       R0      1627.68, 1747.83     north arm
``u_usb_macro``   R0      1789.92, 870.48      top of the PHY quarter
``u_sata_phy``    R0      1432.80, 0.00        west part of the PHY quarter
================  ======  ===================  ==================================================

The PHY abstracts are 1000 x 480 um (USB) and 520 x 560 um (SATA). Their
digital pin edges face the elbow: the USB pins on the north edge near the west
end, 40 um below the L, and the SATA pins on the west edge near the north end,
40 um from the L. The SATA PHY's analog pins face the south pads and the USB
macro's the east pads. The elbow holds the mover, the router, the scoreboard
and the tag mapper and no macro. The link layer and the FIS queues sit in the
south-west arm beside the SATA pins, the UAS engine and the data queues in the
north arm beside the USB pins.

Channels between macros are at least 40 um and carry routes, not logic: soft
blockages keep global placement out of them, while repair buffers may still
land there. A hard blockage keeps standard cells out of the PHY quarter.
Signals route on Metal2 to Metal5.

Pads
------------------------------------------------------------------------------

The 72 pads are placed by side as below. The analog corner's edges hold only
PHY pads, in the order of the PHY pins.

=====  ===============================================================================
Side   Pads
=====  ===============================================================================
north  test_mode, scan_en, scan_in[0], scan_out[0], led_drive[3:0], 2 VDD, 2 VSS,
       2 IOVDD, 2 IOVSS
east   14 USB PHY pads on the south half; led_drive[4], led_host, scan_in[1],
       scan_out[1], 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS on the north half
south  scan_in[3], scan_out[3], bist_fail, bist_done, 1 VDD, 1 VSS, 1 IOVSS on the
       west half; 11 SATA PHY pads on the east half
west   scan_in[2], scan_out[2], core_clk, rst_n, strap[3:0], bist_start, 1 VDD, 1 VSS,
       3 IOVDD, 2 IOVSS
=====  ===============================================================================

Digital pads stand where no SRAM lies between the pad and its register. The
clock pad takes the channel between the two west SRAMs.

Clock tree
------------------------------------------------------------------------------

At the slow corner the 512-word macros give read data 6.4 to 6.6 ns after the
clock, which leaves about 1.1 ns of the core period after derate and
uncertainty. Their address inputs need 0.85 ns of hold at the slow corner
(0.34 ns fast), and their data and bit-mask inputs 1.05 ns (0.41 ns fast). The
tree therefore clocks the macros 0.6 to 0.8 ns earlier than the flops around
it, which helps both the read path and input hold. The lead is taken against
each macro's own registers, those that drive its inputs and those that its
outputs reach, not against the mean of the clock. The macro clock pins are
taken off the clock nets before the tree is built, and each then gets a
buffer of its own at a tap of the register tree about 0.75 ns ahead of its
earliest own register at the slow corner. The hold buffers that remain on the
roughly 3,200 macro input pins are counted in the cell budget.

Register clock pins are held to 150 ps of slew at the typical corner. The
flow loads the slow and fast corners only and works to 0.135 ns at slow,
the typical limit scaled by the smaller of the clock buffers' slow to
typical slew ratio and the wires' capacitance ratio (1.12), less its 20%
margin. No register hangs on an upper net of the tree.
Each port's BIST clock pin is on the same net as its functional clock pin.
``A_DLY`` and ``B_DLY`` are tied to 1.

Power
==============================================================================

The grid uses Metal1 followpins, Metal5 straps over the rows and over upright
SRAMs (crossing their Metal4 supply pins), and TopMetal1 and TopMetal2 across
the die, with a TopMetal2 and TopMetal1 core ring. It is fed from the five VDD
and five VSS pads. A macro turned by 90 degrees has its Metal4 supply pins
parallel to the Metal5 straps, so it gets a macro grid that joins Metal4 to
TopMetal1 directly. The PHY macros join TopMetal1 to TopMetal2.

The static IR-drop limit is 2% per rail at 1.25 times the power of the peak
workload (five drives streaming sequential reads). Drop scales with current,
so the limit is 2% / 1.25 = 1.6% per rail at the workload's power, or
17.3 mV on each of VDD and VSS at 1.08 V. The design is flat, so the whole
budget belongs to one level. Supply current density stays under 70% of the DC
electromigration limit of the technology LEF. The workload's power and the IR
drop are not yet measured.

Test
==============================================================================

Scan
------------------------------------------------------------------------------

Test is full scan in four balanced chains of muxed-D scan flops, shifted at
25 MHz on the ``core_clk`` pad. Every flop of the logic except ``test_mode_q``
and ``scan_en_q`` becomes a scan flop, and the 136 spare flops are not
chained. The routed chip of ``make signoff`` at commit 2050071 has 15,707 scan
flops in chains of 3,926 and 3,927, so one load takes 3,927 x 40 ns = 157 us.
Clock gates are ``sg13g2_slgcp_1`` through the ``clock_gate`` wrapper, with
``scan_en_q`` as test enable. There are 259: four in each of the 20 context
entries and 18 more in the scoreboard, and 161 in the tag mapper (one per
issue-order entry and one for the registers that hold an allocation). The
scan shift is simulated through all four chains on the final netlist.

Memory BIST
------------------------------------------------------------------------------

``bist_start`` (registered beside its pad) sets ``bist_hold``, which holds the
functional logic of all three domains in reset until the next chip reset, so
BIST never meets traffic. The controller in the core domain starts one engine
per clock domain, all three together, and each engine tests its macro ports
one after another through their BIST ports on its own functional clock, with
a March C- sequence (w0; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0) at
full width on the registered read data. The start level and each engine's
done and fail levels cross through synchronizers. The engines and
their handshakes reset only from the chip reset, so a PHY without a link or a
host never stops BIST. ``bist_done`` rises at the end and ``bist_fail`` with
it if any port failed. Both stay until chip reset.

The ports by engine, and the test time at one operation per cycle (10
operations per word), are given below. The engines run together, so the core
engine sets the total.

======  =========================================================  ===========  ============
Engine  Ports                                                      Words        Time
======  =========================================================  ===========  ============
core    5 buffers, 2 tag table macros, rxq B, txq A, dinq A,       4,608        390 us
        doutq B
sata    rxq A, txq B                                               1,024        137 us
usb     dinq B, doutq A                                            512          41 us
total                                                                           about 390 us
======  =========================================================  ===========  ============

The BIST run is simulated at speed with all three clocks on the final netlist.

Verification figures
==============================================================================

The chip measures the latency figure itself and the testbench reads it
in-band, so the testbench never reaches inside the design. The router counts core
cycles from the first cycle in which a DMA Setup (write, auto-activate set) or
a DMA Activate is readable at the receive queue to the ``first_read`` of the
context granted for it. It keeps the largest count in register 14h
(DMA_LATENCY, 8 bits, saturating). A count that reaches FFh ends its
measurement, so a write to the register after that leaves 0. Only one
measurement is open at a time, a FIS that arrives while one is open is not
measured, and a measurement is dropped on a setup miss, an offset fault or a
link loss. The timer starts only when the router's receive reader is idle, so
a contended latency reads short.

The targets and the figures measured under ``signoff run --only
lock,design,bench`` are given below.

=====================  ===========  ============  =============================================  ==================
Figure                 Bench run    Target        Method                                         Measured
=====================  ===========  ============  =============================================  ==================
``read_mbps``          workload     at least 255  payload on the data-in pipe per microsecond    284 MB/s
                                    MB/s          over the steady window (10% to 90% of the
                                                  bytes), five drives streaming three 8 KiB
                                                  reads each, two outstanding
``dma_setup_cycles``   write        at most 10    largest DMA_LATENCY over six phase steps of    6 core cycles
                                    core cycles   the SATA clock against core_clk, drive 4,
                                                  register cleared by a write before each step
=====================  ===========  ============  =============================================  ==================

Sign-off covers DRC, LVS and extraction on the final filled GDS, in the
sequence of *Physical Verification Flow on Multiple Foundries*, section III,
with repairs made in the database rather than on geometry, as in *Project 5,
Part 3: Fixes and Lessons Learned* (Fix One).
