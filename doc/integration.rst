==============================================================================
Hinojosa-FBS Integration Notes
==============================================================================

.. sectnum::
   :suffix: .

Integration
==============================================================================

``hfbs_chip`` is a whole die with its pad ring, seal ring and fill. It works
with a licensed USB 3.2 Gen 1 device controller and PHY macro
(``usb_phy_ctrl``), a licensed 3 Gb/s SATA PHY macro (``sata_phy``), one SATA
port multiplier on the board and up to five drives behind it. The core runs
at 1.2 V (1.08 V at the slow corner) and the pad ring at 3.3 V. This note
states what the macros, the board and the drives must do for the bridge to
work. Pins, IUs, registers and FIS sequences are in the interface
specification.

Hand-off views
==============================================================================

The views that the Makefile builds, and their state, are given below.

=====================  ========================================  =========================================
View                   Made by                                   State
=====================  ========================================  =========================================
PHY LEF                ``make views`` (``views/*.lef``)          built from the specification's pin plan
                                                                 and sizes
PHY Liberty            ``make views`` (``views/*.lib``)          built at slow, typical and fast; typical
                                                                 and fast scaled from the slow budgets
SDC                    ``constraints/func.sdc``, ``shift.sdc``,  written, one per mode
                       ``bist.sdc``
synthesized netlist    ``make flow-synth``                       run ``flow-die3660``, earlier RTL
placed database        ``make flow-place``                       run ``flow-die3660``, earlier RTL
routed netlist         ``make flow-route``                       not yet built
SPEF                   ``make flow-final`` (OpenRCX)             not yet built
final GDS              ``make flow-gds`` (seal ring and fill)    not yet built
chip LEF and Liberty   none yet                                  not yet built
=====================  ========================================  =========================================

``make signoff`` runs the flow to the filled GDS, then the sign-off command
and the project's own checks. It has not yet run to the end. No target yet
collects the hand-off views.

The PHY Liberty views state the specification's interface budgets at the
macro pins: 3.6 ns clock-to-output and setup for the USB macro, 5.3 ns for the
SATA PHY, against ``clk_in``, with 0.15 ns of hold at the slow corner. The
typical and fast views scale them by 0.58 and 0.36, the ratio of the kit's own
SRAM read delay at those corners. The views delivered with the licensed macros
must be checked against these budgets before sign-off, because the timing of
the whole interface rests on them.

USB controller macro
==============================================================================

The macro carries the whole USB and UAS transport, and the bridge sees only
IUs and data. The macro must:

- produce READ READY and WRITE READY IUs itself. READ READY is due when
  data-in traffic of a stream appears on ``din_*``, and WRITE READY when a
  data-out request of a stream appears on ``dout_req_*``. The bridge never
  produces them.
- pass each command and task management IU to ``cmd_*`` as consecutive
  dwords with ``cmd_last`` on the final one, and send each status IU from
  ``sts_*`` on the status pipe with the stream of ``sts_stream``.
- answer each data-out request with one burst of exactly
  ``dout_req_len`` dwords of that stream, in request order, with the stream on
  every dword and ``dout_last`` on the final one. Requests are in dwords, even
  and at most 64, and up to 4 can be outstanding over several streams. A burst
  of another stream than the oldest request is dropped and the request stays
  open, so the command hangs.
- hold ``rst_n_out`` low on bus reset, warm reset and VBUS loss. After it
  rises, ``cmd_ready`` stays low until each drive with outstanding commands
  has been reset. Each drive reset takes one unit plus the signature wait,
  which is at most SIG_TIMEOUT (8.68 ms at its reset value).
- keep ``clk_out`` running without VBUS or a host, because the data queues'
  USB ports are tested by memory BIST on that clock.

Commands outstanding at a USB reset, a chip reset or a BIST start get no
status. The host's command timeout recovers them.

SATA PHY
==============================================================================

The PHY must:

- run OOB and Gen2 speed negotiation by itself, and raise ``phy_ready`` only
  when it is in sync. A fall of ``phy_ready`` resets the SATA side of the
  bridge.
- deliver received dwords retimed to ``clk_out``, byte 0 first, with
  ``rx_k`` per byte and ``rx_err`` on code or disparity errors. The bridge
  drops received ALIGNs anywhere, so the PHY may drop or insert ALIGN pairs
  for clock compensation.
- start COMRESET on a rise of ``comreset`` and finish it by itself. The pin
  stays high for at most one unit (8.68 us), and it falls as soon as
  ``phy_ready`` falls, because the link is then held in reset. The bridge
  raises it after every chip reset, also while the PHY is in sync, so the PHY
  must take the request at any time. At power-up the request reaches the pin
  only if the PHY comes into sync within one unit of the reset's release.
- keep ``clk_out`` running without a link, because the FIS queues' SATA ports
  are tested by memory BIST on that clock.

Port multiplier and drives
==============================================================================

The port multiplier must support FIS-based switching: frames of its ports
interleave at FIS granularity, host FISes are routed by the port field, and
device FISes carry their port. The bridge uses only Device Control with SRST
on the control port and WRITE PORT MULTIPLIER of SControl (DET 1, then 0) for
each fitted port. It never reads or writes the general registers, so the port
multiplier must route FIS-based traffic without further setup, and it must
accept the two SControl writes without a delay between them.

A drive is used only if it supports NCQ (IDENTIFY word 76 bit 8). A drive
without NCQ is shown present and not ready. Auto-activate is turned on when
word 78 bit 2 is set. The queue depth of word 75 is kept, and the capacity is
taken from words 100 to 102.

The timeout of each bring-up and reset step is SIG_TIMEOUT, 1000 units
(8.68 ms) after a chip reset and at most 65535 units (569 ms). Bring-up after
power-up normally runs with the reset value, because it starts at link-up. A drive that returns its signature
later than that after its port is started is taken as not fitted until the
next link-up, so rotating drives need SIG_TIMEOUT raised and a link reset, or
a port multiplier that holds their ports until they are ready.

Straps and LEDs
==============================================================================

The straps are read at every bring-up and must be tied on the board. The
encoding is given below.

============  ===================================================================
Strap         Meaning
============  ===================================================================
strap[2:0]    number of bays fitted on ports 0 to n-1 (0 none, 1 to 5, 6 and 7
              mean 5)
strap[3]      polarity of ``led_drive[4:0]`` and ``led_host``
============  ===================================================================

The LED pads are 16 mA outputs. ``led_drive[n]`` shows every FIS to or from
port n except host Data FISes, and ``led_host`` every IU on the command pipe.
Each LED stays lit for about 17 ms after the last activity. With
``strap[3]`` set the LEDs are active low and light during a chip reset.

Test pins
==============================================================================

In function mode ``test_mode``, ``scan_en`` and ``bist_start`` must be tied
low. ``rst_n`` must be held low until ``core_clk`` runs. A rise of
``bist_start`` runs memory BIST of all 11 macros and holds the bridge in reset
until the next chip reset. ``bist_done`` then rises, and ``bist_fail`` with it
if any port failed. BIST takes about 390 us, set by the core engine. The scan
chains shift at 25 MHz on ``core_clk`` with ``test_mode`` and ``scan_en``
high.
