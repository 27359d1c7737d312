==============================================================================
Hinojosa-FBS Interface Specification
==============================================================================

.. sectnum::
   :suffix: .

Conventions
==============================================================================

``hfbs_chip`` meets the board through 72 pads and meets its two PHY macros
through their digital pins. The USB macro carries the four UAS pipes as 32-bit
streams on ``usb_clk``, and the SATA PHY carries 8b/10b-decoded dwords on
``sata_clk``.

A valid and ready pair transfers on a rising clock edge where both are high.
Valid, once high, stays high with stable data until taken. Byte n of an IU, a
FIS or a data-in payload sits in dword n/4, bits [8(n mod 4)+7 : 8(n mod 4)].
FIS dwords are written below as 32-bit hexadecimal values. A unit of time is
1024 core cycles (8.68 us at 118 MHz).

Chip ports
==============================================================================

The digital pads of ``hfbs_chip`` are listed below. Each slow pad is
registered in a flop beside the pad, and its path carries a ``set_max_delay``
of 8.0 ns.

===================  ===  =====  ==========  ==================================================  =====================
Port                 Dir  Width  Clock       Timing and function                                 In reset
===================  ===  =====  ==========  ==================================================  =====================
``core_clk``         in   1      (clock)     118 MHz in ``func`` and ``bist``, 25 MHz in         (clock)
                                             ``shift``
``rst_n``            in   1      async       chip reset, low active; asserts at once, releases
                                             synchronously to ``core_clk``
``test_mode``        in   1      static      1 selects test mode (clock muxes to ``core_clk``,
                                             reset synchronizers bypassed)
``scan_en``          in   1      core_clk    scan shift enable, one clock of pipeline beside
                                             the pad
``scan_in[3:0]``     in   4      core_clk    scan chain inputs; 2.0 to 16.0 ns input delay at
                                             40 ns
``scan_out[3:0]``    out  4      core_clk    scan chain outputs; 0 to 16.0 ns output delay,      last flop of the chain
                                             10 pF
``bist_start``       in   1      async       rising level starts memory BIST (hold until chip
                                             reset)
``bist_done``        out  1      async       high when BIST has finished, until chip reset       low
``bist_fail``        out  1      async       high with ``bist_done`` if a port failed            low
``strap[3:0]``       in   4      static      ``strap[2:0]`` bays fitted (0 none, 1 to 5, 6 and
                                             7 mean 5), ``strap[3]`` LED polarity
``led_drive[4:0]``   out  5      async       activity of drive n: every FIS to or from port n    low
                                             except host Data FISes
``led_host``         out  1      async       activity of the host: every IU on the command pipe  low
===================  ===  =====  ==========  ==================================================  =====================

The analog pads (``usb_ssrx_p``, ``usb_ssrx_n``, ``usb_sstx_p``,
``usb_sstx_n``, ``usb_dp``, ``usb_dm``, ``usb_vbus``, ``usb_rext``,
``usb_xi``, ``usb_xo``, ``usb_avdd[1:0]``, ``usb_avss[1:0]``, ``sata_rx_p``,
``sata_rx_n``, ``sata_tx_p``, ``sata_tx_n``, ``sata_rext``,
``sata_refclk_p``, ``sata_refclk_n``, ``sata_avdd[1:0]``,
``sata_avss[1:0]``) are wired from the macro pins straight to their pads and
have no timing. The straps are sampled at every bring-up. An LED stays lit
for 30 to 31 periods of 65,536 core cycles (16.7 to 17.2 ms) after the last
activity. A drive's LED stays off while the drive is not present.
With ``strap[3]`` set the LED pads are active low, so they light
while the chip is in reset, because the pad registers reset low.

USB macro interface
==============================================================================

Pins
------------------------------------------------------------------------------

The digital pins of ``u_usb_macro`` (module ``usb_phy_ctrl``) are listed below,
with the direction seen from the macro. The timed pins are timed against
``clk_in``: the macro's outputs are valid 3.6 ns after the edge, and its inputs
need 3.6 ns of setup and 0.15 ns of hold (slow corner). The chip side
therefore has 8.000 - 3.6 - 0.24 = 4.16 ns for each path, less the setup of
its capture flop on inputs.

======================  ===  =====  =========  ========================================================  ==============
Pin                     Dir  Width  Clock      Function                                                  Chip drives in
                                                                                                         USB reset
======================  ===  =====  =========  ========================================================  ==============
``clk_out``             out  1      (clock)    125 MHz, free running
``clk_in``              in   1      (clock)    ``clk_out`` returned from the chip's tree
``rst_n_out``           out  1      async      low on bus reset, warm reset or VBUS loss
``cmd_data``            out  32     clk_in     command pipe dword
``cmd_valid``           out  1      clk_in     command dword valid
``cmd_last``            out  1      clk_in     final dword of an IU
``cmd_ready``           in   1      clk_in     bridge takes a command dword                               low
``sts_data``            in   32     clk_in     status pipe dword                                         low
``sts_stream``          in   16     clk_in     UAS tag of the status IU                                  low
``sts_valid``           in   1      clk_in     status dword valid                                        low
``sts_last``            in   1      clk_in     final dword of a status IU                                low
``sts_ready``           out  1      clk_in     macro takes a status dword
``din_data``            in   32     clk_in     data-in dword                                             low
``din_stream``          in   16     clk_in     UAS tag of the data-in burst                              low
``din_valid``           in   1      clk_in     data-in dword valid                                       low
``din_last``            in   1      clk_in     final data-in dword of a command                          low
``din_ready``           out  1      clk_in     macro takes a data-in dword
``dout_data``           out  32     clk_in     data-out dword
``dout_stream``         out  16     clk_in     UAS tag of the data-out burst
``dout_valid``          out  1      clk_in     data-out dword valid
``dout_last``           out  1      clk_in     final dword of a data-out burst
``dout_ready``          in   1      clk_in     bridge takes a data-out dword                             low
``dout_req_stream``     in   16     clk_in     UAS tag of a data-out request                             low
``dout_req_len``        in   16     clk_in     dwords requested (even, 2 to 64)                          low
``dout_req_valid``      in   1      clk_in     data-out request valid                                    low
``dout_req_ready``      out  1      clk_in     macro takes a data-out request
======================  ===  =====  =========  ========================================================  ==============

The analog pins (``ssrx_p``, ``ssrx_n``, ``sstx_p``, ``sstx_n``, ``dp``,
``dm``, ``vbus``, ``rext``, ``xi``, ``xo``, ``avdd[1:0]``, ``avss[1:0]``) go to
the pads of the same name with the ``usb_`` prefix.

The chip outputs to the macro come from flops that reset low, and the chip
inputs are captured in flops at the pin. ``sts_ready``, ``din_ready`` and
``dout_req_ready`` also drive the load enable of the pin register, which is
the only logic behind an input pin, except that ``din_ready`` also reaches one
flop through two gates. That flop registers each data-in take for the count
that holds a status IU behind its data-in, and the status gate adds the
registered take back, so the gate counts each dword from the cycle after it
is taken.

Pipe rules
------------------------------------------------------------------------------

The four pipes follow these rules:

- Command: the macro presents each command or task management IU as
  consecutive dwords with ``cmd_last`` on the final one. ``cmd_ready`` is high
  only when the command FIFO has room, the USB domain is out of reset, the
  crossing is up, and ``cmd_accept`` (``bridge_clean`` and ``usb_up``) is
  high. ``cmd_valid`` may drop between the dwords of an IU.
- Status: each SENSE or RESPONSE IU is presented as consecutive dwords with
  its tag on ``sts_stream`` and ``sts_last`` on the final one.
- Data-in: data comes in bursts of 1 to 128 dwords of one stream.
  ``din_stream`` is the UAS tag and stays constant within a burst. Bursts of
  different commands interleave at burst boundaries. ``din_last`` marks the
  final dword of a command's data. A status IU of a command never precedes
  any of that command's data-in.
- Data-out: the bridge asks for data with a request of ``dout_req_len``
  dwords on ``dout_req_stream``. At most 4 requests are outstanding. The macro
  must answer each request with one burst of exactly that length, in
  request order, with the stream on every dword and ``dout_last`` on the final
  dword. A burst whose stream is not that of the oldest outstanding request is
  read and dropped, and that request stays outstanding. ``dout_valid`` may
  drop inside a burst.

The bridge never produces READ READY or WRITE READY IUs. The macro must
produce them itself from the data-in traffic and the data-out requests of
each stream.

SATA PHY interface
==============================================================================

Pins
------------------------------------------------------------------------------

The digital pins of ``u_sata_phy`` (module ``sata_phy``) are listed below, with
the direction seen from the PHY. The timed pins are timed against ``clk_in``
with 5.3 ns of clock-to-output and setup and 0.15 ns of hold (slow corner),
which leaves the chip 13.333 - 5.3 - 0.4 = 7.633 ns for each path.

=============  ===  =====  =========  ===========================================================  ==================
Pin            Dir  Width  Clock      Function                                                     Chip drives in
                                                                                                   SATA reset
=============  ===  =====  =========  ===========================================================  ==================
``clk_out``    out  1      (clock)    75 MHz, one dword per cycle
``clk_in``     in   1      (clock)    ``clk_out`` returned from the chip's tree
``phy_ready``  out  1      async      high while the PHY is in sync after OOB; low resets the
                                      SATA domain; also synchronized into the core domain
``comreset``   in   1      clk_in     level; a rise asks the PHY to run COMRESET                   low
``rx_data``    out  32     clk_in     received dword, byte 0 first on the line
``rx_k``       out  4      clk_in     bit i marks byte i as a K character
``rx_err``     out  1      clk_in     code or disparity error in this dword
``tx_data``    in   32     clk_in     transmitted dword                                            ALIGN (7B4A4ABCh)
``tx_k``       in   4      clk_in     K flags of the transmitted dword                             0001b
=============  ===  =====  =========  ===========================================================  ==================

The analog pins (``rx_p``, ``rx_n``, ``tx_p``, ``tx_n``, ``rext``,
``refclk_p``, ``refclk_n``, ``avdd[1:0]``, ``avss[1:0]``) go to the pads of the
same name with the ``sata_`` prefix. The PHY pins are registered at the link's
boundary.

Link layer
------------------------------------------------------------------------------

The link is a SATA Gen2 host link layer. A dword is a primitive only with
``rx_k`` = 0001b and one of the values below. Any other K pattern is ignored
and counts as an error inside a frame.

=========  ==========  =========  ==========  =========  ==========
Primitive  Dword       Primitive  Dword       Primitive  Dword
=========  ==========  =========  ==========  =========  ==========
ALIGN      7B4A4ABCh   HOLDA      9595AA7Ch   R_IP       5555B57Ch
CONT       9999AA7Ch   PMACK      9595957Ch   R_OK       3535B57Ch
DMAT       3636B57Ch   PMNAK      F5F5957Ch   R_RDY      4A4A957Ch
EOF        D5D5B57Ch   PMREQ_P    1717B57Ch   SOF        3737B57Ch
HOLD       D5D5AA7Ch   PMREQ_S    7575757Ch   SYNC       B5B5957Ch
R_ERR      5656B57Ch   WTRM       5858B57Ch   X_RDY      5757B57Ch
=========  ==========  =========  ==========  =========  ==========

The scrambler is the 16-bit LFSR of G(x) = x^16 + x^15 + x^13 + x^4 + 1, reset
to FFFFh at SOF and stepped only on FIS dwords and the CRC. Its first two
dwords are C2D2768Dh and 1F26B368h. The CRC is polynomial 04C11DB7h with seed
52325032h over the unscrambled FIS dwords, bit 31 first, without reflection or
final inversion. The link rules that a device model needs are:

- ``link_up`` rises when ``phy_ready`` is high, at least one ALIGN has been
  received since it rose, and the current received primitive is SYNC. Until
  then the link sends ALIGN in every dword. After link-up it sends ALIGN in
  dwords 254 and 255 of every 256, and drops received ALIGNs anywhere.
- After CONT, data dwords are ignored until the next primitive other than
  ALIGN. A device that resumes data after CONT must first send one primitive.
  The link never sends CONT, it repeats primitives.
- Receive: X_RDY is answered with R_RDY only when the receive queue has at
  least 48 free dwords and a free record slot, otherwise with SYNC. During the
  frame the link sends R_IP, HOLD while fewer than 40 dwords are free (R_IP
  again at 48), and HOLDA to the device's HOLD. After EOF it sends R_IP for 2
  to 3 cycles, then R_OK (CRC good, no ``rx_err``, no unknown K, within the
  length limits) or R_ERR until the device sends SYNC.
- Length limits: a non-Data FIS above 32 dwords, or a Data FIS above 2048
  payload dwords, is bad. A frame that the device ends with SYNC or WTRM
  before EOF is dropped and the link sends SYNC until the device sends SYNC.
- Transmit: X_RDY until R_RDY, SOF, dwords, CRC, EOF, then WTRM until R_OK,
  R_ERR or SYNC. The link sends HOLD when its queue runs dry. It answers the
  device's HOLD with HOLDA in place of data from the third dword after the
  HOLD at the PHY pins (the fifth when an ALIGN pair falls in between), so at
  most 2 data dwords follow the HOLD. If X_RDY
  arrives while it sends X_RDY, or while it waits to send, the link backs off
  and receives the device's frame. It sends X_RDY again in the first dword
  after its R_OK or R_ERR, once the device has answered with SYNC, with no
  SYNC of its own in between.
- A router FIS to a drive that has opened a write grant, or a command FIS or
  host Data FIS to a drive in its NCQ error state, is not sent (see the
  specification, section *Held FISes*). FISes to port 15 are never held back.
- PMREQ_P and PMREQ_S are answered with PMNAK. DMAT is ignored. The link has
  no timeouts.
- ``comreset`` is ``comreset_req`` of the router, synchronized into the SATA
  domain and registered. It is low while the SATA domain is in reset, so it
  falls as soon as ``phy_ready`` falls. The router raises it after every chip
  reset and after a failed control port, for the time given in section
  `Timeouts and retries`_.

UAS information units
==============================================================================

IUs accepted
------------------------------------------------------------------------------

The command pipe accepts the IUs below. Only the bytes listed are used. An IU
ends at ``cmd_last``. Dwords past the eighth are taken and dropped.

===============  =============================  ===================================================
IU               Condition                      Bytes used
===============  =============================  ===================================================
Command          byte 0 = 01h, at least 32      tag bytes 2 (high) and 3 (low); LUN bytes 8 and 9;
                 bytes                          CDB bytes 16 to 29 (CDB bytes 0 to 13)
Task management  byte 0 = 05h, at least 16      tag bytes 2 and 3; function byte 4; managed tag
                 bytes                          bytes 6 (high) and 7 (low); LUN bytes 8 and 9
other            any other IU ID, or too short  tag bytes 2 and 3 (0 if absent): RESPONSE 02h
===============  =============================  ===================================================

A LUN is valid only when byte 8 is 00h and byte 9 is below 5. Bytes 10 to 15
are not checked.

IUs produced
------------------------------------------------------------------------------

The status pipe carries SENSE IUs and RESPONSE IUs, with ``sts_stream`` equal
to the IU's tag on every dword. The SENSE IU is 16 bytes without sense data
and 36 bytes with it. Its bytes are given below.

==========  ======================================================================
Byte        Value
==========  ======================================================================
0           03h
1           00h
2, 3        tag (high, low)
4, 5        00h
6           status: 00h GOOD, 02h CHECK CONDITION, 28h TASK SET FULL
7 to 13     00h
14, 15      sense length: 00h 12h for CHECK CONDITION, else 00h 00h
16          F0h when the information field is valid, else 70h
17          00h
18          sense key
19 to 22    information, big endian (LBA[31:0]), 00h when not valid
23          0Ah
24 to 27    00h
28          ASC
29          ASCQ (00h)
30 to 35    00h
==========  ======================================================================

The RESPONSE IU is 8 bytes: 04h, 00h, tag high, tag low, 00h, 00h, 00h and the
response code.

SCSI commands
==============================================================================

Command decode
------------------------------------------------------------------------------

A Command IU is decided in the order below. The first rule that applies gives
the outcome.

#. CONFIG WRITE (C0h) and CONFIG READ (C1h) are executed for any LUN, even one
   that is not valid (section `Configuration registers`_).
#. A LUN that is not valid or not present gives 05h/25h/00h, for every other
   opcode.
#. INQUIRY (12h) gives its data, or 05h/24h/00h with EVPD (CDB byte 1 bit 0)
   set. REPORT LUNS (A0h) gives its data. Both are answered when the LUN is
   present and not ready.
#. A LUN that is present and not ready gives 02h/04h/00h, for every remaining
   opcode.
#. READ(10) 28h and WRITE(10) 2Ah take the LBA from CDB bytes 2 to 5 and the
   length from CDB bytes 7 and 8. READ(16) 88h and WRITE(16) 8Ah take the LBA
   from CDB bytes 2 to 9 and the length from CDB bytes 10 to 13, and give
   05h/24h/00h when the LBA is 2^48 or above or the length above 65535. A
   length of 0 with valid fields gives GOOD at once. Otherwise the command is
   queued, TASK SET FULL is returned when the drive has no free NCQ tag, and
   the status comes when the command completes. The LBA range is not checked
   against the capacity.
#. SYNCHRONIZE CACHE(10) 35h and (16) 91h are queued as a flush of the whole
   drive (the range fields are ignored). Each takes an NCQ tag and gives TASK
   SET FULL when none is free.
#. TEST UNIT READY (00h) gives GOOD. READ CAPACITY(10) 25h, READ CAPACITY(16)
   9Eh with service action (CDB byte 1 bits 4:0) 10h (else 05h/24h/00h),
   REQUEST SENSE 03h, MODE SENSE(6) 1Ah and MODE SENSE(10) 5Ah give their
   data.
#. Any other opcode gives 05h/20h/00h.

The data of an answered command is sent on data-in with the command's tag,
then GOOD. The number of bytes sent is the smaller of the allocation length
and the payload length, in whole dwords, with the bytes past the end of the
last dword set to 00h. An allocation length of 0 sends no data and gives GOOD.
The allocation length fields are given below.

=====================  =======================  ==============
Command                Allocation length        Payload bytes
=====================  =======================  ==============
INQUIRY                CDB bytes 3, 4           36
REPORT LUNS            CDB bytes 6 to 9         8 + 8N
READ CAPACITY(10)      none                     8
READ CAPACITY(16)      CDB bytes 10 to 13       32
REQUEST SENSE          CDB byte 4               18
MODE SENSE(6)          CDB byte 4               4
MODE SENSE(10)         CDB bytes 7, 8           8
CONFIG READ            none                     4
=====================  =======================  ==============

Data-in payloads
------------------------------------------------------------------------------

The payloads of the answered commands are given below, byte by byte. ``lun``
is CDB LUN byte 9, capacity is the drive's capacity in blocks from IDENTIFY
(words 100 to 102), and last = capacity - 1.

==================  =============================================================================
Command             Bytes
==================  =============================================================================
INQUIRY             00h, 00h, 06h, 02h, 1Fh, 00h, 00h, 00h; "HINOJOSA" (48 49 4E 4F 4A 4F 53
                    41); "FBS BAY n" and 7 spaces (46 42 53 20 42 41 59 20, 30h + lun, 20h x 7);
                    "0100" (30 31 30 30)
REPORT LUNS         8N big endian in bytes 0 to 3 (N = present LUNs at the decision); 00h x 4;
                    then per present LUN in ascending order: 00h, LUN, 00h x 6
READ CAPACITY(10)   last[31:0] big endian, or FFh x 4 when last is 2^32 or above; 00h 00h 02h
                    00h
READ CAPACITY(16)   00h, 00h, last[47:40] ... last[7:0] (6 bytes); 00h 00h 02h 00h; 00h x 20
REQUEST SENSE       70h, 00h x 6, 0Ah, 00h x 10
MODE SENSE(6)       03h, 00h, 00h, 00h
MODE SENSE(10)      00h, 06h, 00h x 6
CONFIG READ         register value, big endian (bits 31:24 first)
==================  =============================================================================

READ data of a drive is sent as it arrives from the drive, in bursts of up to
128 dwords, with ``din_last`` on the command's final dword. WRITE data is
requested on data-out in requests of at most 64 dwords, as described in
section `Pipe rules`_.

Completion outcomes
------------------------------------------------------------------------------

The status of each outcome is given below. Sense is written as
key/ASC/ASCQ, and the information field is valid only where stated.

=====================  ======  ===========  =====================================================
Outcome                Status  Sense        Cases
=====================  ======  ===========  =====================================================
good                   00h     none         command completed, answered data, CONFIG, length 0,
                                            TEST UNIT READY
medium error           02h     03h/11h/00h  log error bit 6 (UNC), information LBA[31:0], valid
                                            when the LBA is below 2^32
flush error            02h     03h/11h/00h  FLUSH CACHE EXT answered with ERR, information 0,
                                            valid
retry                  02h     0Bh/00h/00h  drive reset, link loss, drive not ready at issue,
                                            other commands of a recovered drive
CRC                    02h     0Bh/47h/00h  R_ERR on a host Data FIS, read Data FIS with a bad
                                            CRC, log error bit 7 (ICRC)
protocol               02h     0Bh/4Bh/00h  non-zero DMA buffer offset
not ready              02h     02h/04h/00h  LUN present and not ready
LUN not present        02h     05h/25h/00h  LUN not valid or not present
invalid field          02h     05h/24h/00h  invalid CDB field
unsupported            02h     05h/20h/00h  unsupported opcode
task set full          28h     none         no free NCQ tag on the drive
silent                 none    none         aborted by a task function, or outstanding at a USB
                                            reset
=====================  ======  ===========  =====================================================

Task management
==============================================================================

Task management IUs are answered with a RESPONSE IU carrying the tag of the
TMF IU. The functions and their codes are given below.

=========================  =======================================================  ========================
Function                   Action                                                   Response code
=========================  =======================================================  ========================
unknown function           none                                                     04h at once, whatever
                                                                                    the LUN
wrong LUN                  none; any function but I_T NEXUS RESET with a LUN of 5   09h at once
                           or above or not present
QUERY TASK (80h)           scan for the managed tag                                 08h if outstanding, else
                                                                                    00h
ABORT TASK (01h)           scan; if found, the tag is doomed and its drive reset,   00h at once if not found,
                           and the drive's other issued commands end with retry     else after the reset, with
                                                                                    the tag free
ABORT TASK SET (02h)       every tag of the LUN is doomed and the drive reset       00h after all are free
CLEAR TASK SET (04h)       the same as ABORT TASK SET                               00h after all are free
LOGICAL UNIT RESET (08h)   the same as ABORT TASK SET                               00h after all are free
I_T NEXUS RESET (10h)      the same for every drive present or holding tags         00h after all are free
invalid IU                 none                                                     02h at once
=========================  =======================================================  ========================

One task function is handled at a time, and at most 4 may be open. The scan
looks at all 160 tag table entries and is not limited to the LUN. A doomed
command gives no status. Commands of the drive that were not yet issued stay
queued and run after the reset. A function still open at a USB reset is
dropped and gets no RESPONSE.

Configuration registers
==============================================================================

CONFIG WRITE (C0h) writes CDB bytes 4 to 7 (big endian) to the register at CDB
byte 2 and gives GOOD. CONFIG READ (C1h) returns the register as 4 bytes of
data-in, then GOOD. Only bits 15:0 of a written value are used. The map is
given below.

=======  ===============  ======  ==========  ==================================================================
Address  Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==================================================================
00h      ID               RO      48464253h   ``HFBS``
04h      CONTROL          RW      00000000h   3:0 context limit per drive (0 or above ``LIVE_CONTEXTS`` (4)
                                              means ``LIVE_CONTEXTS``), where a lower limit stops issue to a
                                              drive until it holds fewer used context slots; 12:8 port disable,
                                              bit 8 + n for bay n, read when port 15 answers its reset
08h      SIG_TIMEOUT      RW      000003E8h   15:0 timeout of each bring-up and reset step, in units of
                                              1024 core cycles (0 counts as 1). A step's wait keeps the
                                              value it started with.
0Ch      STATUS           RO      00000000h   0 link up; 12:8 drive present; 20:16 drive ready
10h      LINK_ERRORS      RO      00000000h   15:0 device Data FISes with a bad CRC, saturating
14h      DMA_LATENCY      RO, W   00000000h   7:0 largest DMA Setup or DMA Activate latency in core cycles,
                                  clears      saturating; a write of any value clears it
=======  ===============  ======  ==========  ==================================================================

Unused bits read 0. A write to 00h, 0Ch or 10h gives GOOD and changes nothing.
Any other address gives 05h/24h/00h on read and on write. The registers are
reset by the chip reset and the BIST hold, and a USB or SATA reset keeps them. A write takes effect
one core cycle after its IU is decided, before its GOOD status.

SATA FIS sequences
==============================================================================

FISes sent
------------------------------------------------------------------------------

The FISes the router sends are H2D register FISes of 5 dwords, with dword 4
equal to 0. The dwords are given below with n the drive's port, t the NCQ tag,
b the block count and lba the 48-bit LBA.

===============================  ===================  =================  ================  ================
FIS                              Dword 0              Dword 1            Dword 2           Dword 3
===============================  ===================  =================  ================  ================
Device Control, SRST set         00000n27h            00000000h          00000000h         04000000h
Device Control, SRST clear       00000n27h            00000000h          00000000h         00000000h
WRITE PM SControl, value 1       02E88F27h            0n000000h          00000000h         00000001h
WRITE PM SControl, value 0       02E88F27h            0n000000h          00000000h         00000000h
IDENTIFY DEVICE                  00EC8n27h            00000000h          00000000h         00000000h
SET FEATURES, auto-activate      10EF8n27h            00000000h          00000000h         00000002h
READ LOG EXT, page 10h           002F8n27h            40000010h          00000000h         00000001h
READ FPDMA QUEUED                {b[7:0]}608n27h      {40h, lba[23:0]}   {b[15:8],         000000{t<<3}h
                                                                         lba[47:24]}
WRITE FPDMA QUEUED               {b[7:0]}618n27h      {40h, lba[23:0]}   {b[15:8],         000000{t<<3}h
                                                                         lba[47:24]}
FLUSH CACHE EXT                  00EA8n27h            40000000h          00000000h         00000000h
===============================  ===================  =================  ================  ================

For the control port n is Fh. A host Data FIS is 00000n46h followed by its
payload, which is a multiple of 128 dwords from 128 to 2048.

FISes expected
------------------------------------------------------------------------------

The fields the bridge reads from each device FIS are given below. Dword 0 bits
11:8 are the port in each FIS. Any other FIS type is read and ignored. A
Data FIS from port 5 or above is dropped, and other FISes from those ports are
ignored except the answers of port 15. A Data FIS is also dropped when its
drive expects no PIO data and has no read open. A read is open from its DMA
Setup until the command completes or fails.

====================  =======  ====================================================================
FIS                   Dwords   Fields used
====================  =======  ====================================================================
D2H register (34h)    5        status in byte 2 (bit 7 BSY, bit 0 ERR)
DMA Setup (41h)       7        bit 13 D (device to host), bit 15 A (auto-activate); dword 1 bits
                               4:0 NCQ tag; dword 4 buffer offset, which must be 0
DMA Activate (39h)    1        port
SDB (A1h)             2        status byte 2 bit 0 ERR; dword 1 SActive bits of completed tags
PIO Setup (5Fh)       5        status byte 2 bit 0 ERR; E_Status dword 3 bits 31:24, bit 0 ERR
Data (46h)            2 to     payload of at most 2048 dwords
                      2049
====================  =======  ====================================================================

An "answer" below is a D2H register FIS with BSY clear from the named port.
Answers are gathered from the moment a step's FIS is first queued, so an answer
that arrives before the FIS's R_OK is not lost. The signature is the answer
that follows SRST or a port start. Its contents are not checked.

Bring-up
------------------------------------------------------------------------------

The bring-up sequence after each link-up is given below, with T the timeout
of ``SIG_TIMEOUT``.

====  ==============================  ==============================  ==============================
Step  Bridge sends                    Bridge expects                  On timeout or refusal
====  ==============================  ==============================  ==============================
1     SRST set to port 15, then       answer from port 15 within T    ``comreset``, then as a link
      after 1 unit SRST clear                                         loss
2     per bay n: SControl value 1     answer from port 15 within T    bay not present
3     SControl value 0                answer from port 15 within T    bay not present
4     none                            signature from port n within T  bay not present
5     IDENTIFY DEVICE                 PIO Setup from n with ERR       present, not ready
                                      clear, Data FIS of 128 dwords,
                                      good CRC, within T
6     SET FEATURES, if word 78 bit    answer from n within T (ERR     present, not ready
      2 is set                        ignored)
====  ==============================  ==============================  ==============================

No D2H register FIS is expected after IDENTIFY DEVICE. The drive is ready when
word 76 bit 8 is set. No delay is added between the two SControl writes.

NCQ read and write
------------------------------------------------------------------------------

A read runs as READ FPDMA QUEUED, the drive's answer (release, BSY clear), then
later a DMA Setup with D set and the tag, one or more Data FISes of at most
2048 dwords, and an SDB with the tag's SActive bit. A write runs as WRITE FPDMA
QUEUED, the answer, a DMA Setup with D clear, and then:

- with A set, the first host Data FIS at once, otherwise after a DMA Activate,
- each further host Data FIS after a DMA Activate,
- an SDB with the tag's bit at the end.

Each host Data FIS carries the smaller of 2048 dwords and the rest of the
transfer. A drive may serve its queued commands in any order and may report
several tags in one SDB. A DMA Setup for a tag that was not released, with the
wrong direction, or with a non-zero offset resets the drive.

Flush
------------------------------------------------------------------------------

For SYNCHRONIZE CACHE, issue to the drive stops until the commands issued to
it has completed. FLUSH CACHE EXT is then sent alone, and the answer completes
it (with ERR set it ends as a medium error with information 0). There is no
timeout. Issue resumes after the answer. Once a drive reset is requested, a
D2H FIS is no longer taken as the answer, and the reset ends the flush with
retry.

Error recovery
------------------------------------------------------------------------------

The recovery of drive d is given below.

====  ==============================================  ==========================================
Step  Bridge                                          Drive
====  ==============================================  ==========================================
1     sees an SDB with ERR, or an answer with ERR     all queued commands aborted
      while NCQ commands are outstanding
2     waits for the release of any command FIS        sends the pending answer
      still unanswered (timeout T: drive reset)
3     sends READ LOG EXT page 10h                     PIO Setup, Data FIS of 128 dwords
4     fails the tag of log byte 0 with the error of   none
      byte 3 and the LBA of bytes 4 to 6 and 8 to
      10, retries every other outstanding command
5     resumes issue to d                              accepts new commands
====  ==============================================  ==========================================

A log with ERR, a bad CRC or a timeout T leads to a drive reset.

Drive reset
------------------------------------------------------------------------------

A drive reset of port n sends SRST set, waits 1 unit, sends SRST clear
and expects the signature from n within T. On a timeout or a refused FIS the
port is disabled (STATUS shows it not present and not ready). No FIS is sent
to a drive that is not present.

Timeouts and retries
------------------------------------------------------------------------------

The times and retries of the FIS layer are given below.

===========================================  ===========================================
Item                                         Value
===========================================  ===========================================
each bring-up, log and reset step            ``SIG_TIMEOUT`` units, 1000 after reset
                                             (8.68 ms)
SRST set to SRST clear                       1 unit (8.68 us) from the R_OK of SRST set to
                                             the queueing of SRST clear
``comreset`` (chip reset, failed port 15)    until ``phy_ready`` falls, at most 1 unit
router FIS answered R_ERR or aborted         sent again, up to 3 times
router FIS held back by the link             sent again, not counted as a refusal
command FIS refused 4 times                  drive reset
NCQ command, FLUSH CACHE EXT                 no timeout
host Data FIS answered R_ERR                 no resend, the command ends with CRC
===========================================  ===========================================

Where requests meet
==============================================================================

The outcome where two requests meet on one address or resource is given
below. Where the order is free, a testbench must accept any order.

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
two commands for one drive                          issued in arrival order, one command FIS in the air at a time;
                                                    the drive picks the service order, so data and status order is
                                                    free
commands to overlapping LBAs                        not ordered by the bridge; the drive's order holds
two commands with one UAS tag                       not checked; the host must not reuse an outstanding tag
status of one command against its data              status only after all its data-in dwords have been taken; for
                                                    an answered command (INQUIRY and the like) the status is asked
                                                    for 8 core cycles after its last data dword leaves the UAS
                                                    engine, which holds only while the data-in queue has room
data-in of two commands                             interleaved at burst boundaries (1 to 128 dwords); order free
statuses of different commands                      completion order; free
SYNCHRONIZE CACHE against writes to its drive       commands queued before it complete first; commands queued
                                                    after it are issued after its FLUSH CACHE EXT is answered
SYNCHRONIZE CACHE against other drives              no effect; order free
DMA Activate against a pending router FIS           Data FISes and router FISes alternate in the transmit queue
                                                    when both wait; a router FIS to the same drive that is already
                                                    queued is held back and sent after the drive's host Data FIS,
                                                    so nothing reaches the drive between its DMA Activate (or DMA
                                                    Setup with A set) and that Data FIS; router FISes to other
                                                    drives are sent in queue order
NCQ error against a queued command                  a command FIS to the drive is held back, and withdrawn once
                                                    the recovery or drive reset starts; it ends with retry, and
                                                    the drive gets no command FIS before READ LOG EXT or SRST
DMA Setup and DMA Activate of several drives        one grant at a time, round robin over ready write contexts
error SDB against a Data FIS of the same drive      no further host Data FIS to that drive; a Data FIS in progress
                                                    is finished with zero dwords if its context fails
CONFIG WRITE then CONFIG READ of one register       IUs execute one at a time in pipe order; the read returns the
                                                    written value
CONFIG WRITE of CONTROL against bring-up            the port disables are read when port 15 answers its reset, and a
                                                    write before then applies to the running bring-up
write to DMA_LATENCY against a measurement          cleared; a measurement open at the write sets it when it ends,
                                                    with its whole count. A count that reaches FFh ends its
                                                    measurement, so a write after that leaves 0
QUERY TASK or ABORT TASK against completion         if the command completes before the scan acts on it, QUERY TASK
                                                    gives 00h and ABORT TASK gives 00h at once; the command keeps
                                                    its own status
ABORT TASK against data of the aborted tag          no data-in or status of the tag after the RESPONSE; data before
                                                    it may be seen
USB reset against traffic                           see section `Behaviour in reset`_; no status for any command
                                                    outstanding at the reset
SATA reset against traffic                          every outstanding command ends with retry
command in the first cycle after a USB reset        not taken until ``bridge_clean``; then executed normally
command in the first cycle after a SATA reset       LUN not present (05h/25h/00h) until bring-up makes it present
command in the first cycle after a chip reset       not taken until the crossings are up; CONFIG works at once,
                                                    LUNs are not present until bring-up
``bist_start`` against traffic                      all pipes stop at once; nothing more until chip reset
device X_RDY against host X_RDY                     the device wins; the host frame follows
==================================================  ==================================================================

Behaviour in reset
==============================================================================

The state of each port group in each reset is given below. A USB reset and a
SATA reset keep the configuration registers. A chip reset resets everything,
and the BIST hold resets all but the BIST controller and engines.

==============================  ==================================  ==================================  =================================
Port group                      USB reset                           SATA reset                          Chip reset or BIST hold
==============================  ==================================  ==================================  =================================
``usb_cmd_ready``               low; low until every drive is       unaffected                          low
                                clean after release
``usb_sts_*``                   low; statuses of outstanding        unaffected; outstanding commands    low; no status for outstanding
                                commands are dropped                end with retry                      commands
``usb_din_*``                   low; data of outstanding commands   unaffected                          low
                                is dropped
``usb_dout_req_*``              low; outstanding requests are       unaffected                          low
                                forgotten
``usb_dout_ready``              low                                 unaffected                          low
``sata_tx_*``                   link running; open host Data FIS    ALIGN                               ALIGN
                                ended with SYNC
``sata_comreset``               unaffected                          low                                 low; COMRESET after release
``led_drive``                   activity continues (drive resets)   off until bring-up                  low (chip reset), off (BIST)
``led_host``                    off until IUs resume                activity continues                  low (chip reset), off (BIST)
``bist_done``, ``bist_fail``    unaffected                          unaffected                          low (chip reset), running (BIST)
==============================  ==================================  ==================================  =================================

No port takes a transfer while the logic behind it, on either side of its
crossing, is in reset. Inside the chip a crossing stops on the third clock
edge after the far side's reset, and what it accepted until then is dropped
and never delivered.
