==============================================================================
Hinojosa-FBS Integration Notes
==============================================================================

.. sectnum::
   :suffix: .

Integration
==============================================================================

``hfbs_chip`` is a whole die of 3520 x 3520 um with its pad ring, seal ring
and fill. It works with a licensed USB 3.2 Gen 1 device controller and PHY
macro (``usb_phy_ctrl``), a licensed 3 Gb/s SATA PHY macro (``sata_phy``),
one SATA port multiplier on the board and up to five drives behind it. The
core runs at 1.2 V (1.08 V at the slow corner and 1.32 V at the fast one)
and the pad ring at 3.3 V (3.0 to 3.6 V). This note states what the board,
the tester, the macros and the drives must do for the bridge to work. Pins,
IUs, registers and FIS sequences are in the interface specification.

Each figure names the run that gave it. The hand-off views table was built
in run handoff from the layout of make signoff at 2050071, which has the
earlier outline of 3660 x 3660 um; its pad order and pad cells are those of
the 3520 um die, but its pad positions, macro positions, strap lengths and
timing figures are of the 3660 um layout. The power, IR drop, current
density, pad current and BIST figures come from the verdict run of 331d2f1,
the first whole run of the 3520 um outline, on which ``make handoff`` also
passed (``runs/verdict.rst``, section 12). The pad and block positions of
that layout are in ``runs/verdict-tables.rst``, written from its final
database by ``scripts/integration_tables.tcl``.

Hand-off views
==============================================================================

``make handoff`` writes the views of the final database into
``build/handoff/`` and reads each of them back once. ``make signoff`` runs
it beside the sign-off command. The views and their read-back in run
handoff (the layout of make signoff at 2050071) are given below.

===========================  ========================================  ==============================================
View                         Content                                   Read-back in run handoff
===========================  ========================================  ==============================================
``hfbs_chip.gds``            the sealed and filled GDS that the        Equal to the file that sign-off judged. Top
                             sign-off configuration names for the      cell ``hfbs_chip`` of 3660 x 3660 um, with all
                             variant                                   72 bond pads drawn and opened (KLayout).
``hfbs_chip.lef``            abstract with the outline, 54 pins on     Outline and every pin shape equal to the bond
                             their 72 bond pads (TopMetal2) and        pads of the database, obstructions on every
                             obstructions on Metal1 to TopMetal2       routing layer (OpenROAD).
``hfbs_chip_<corner>.lib``   timing model in mode ``func`` at          Read by OpenSTA at each corner. Clock to
                             ``slow_1p08V_125C``, ``typ_1p20V_25C``    output at 10 pF falls from slow to typical to
                             and ``fast_1p32V_m40C``, one corner a     fast on all 12 outputs.
                             session
``hfbs_chip.v``              final netlist without supply pins         The flow's ``6_final.v`` with its 1,079
                                                                       antenna diodes, 102,766 instances and 50 ports
                                                                       linked.
``hfbs_chip_pg.v``           final netlist with supply pins            All 205,687 supply pins on ``VDD``, ``VSS``,
                                                                       ``IOVDD`` or ``IOVSS``.
``hfbs_chip_<corner>.spef``  the sign-off run's extraction at each     Read without a message. 99,910 of 99,961 nets
                             corner                                    with two or more pins annotated (section `What
                                                                       is not signed off`_).
``hfbs_chip_<mode>.sdc``     the constraints of ``func``, ``shift``    Read onto the netlist with no name unmatched,
                             and ``bist`` as they apply to the final   with the clocks of the specification in each
                             netlist, with propagated clocks           mode.
``hfbs_chip_pads.txt``       side, order, cell and port of every pad   Source of the pad list of section `Pad list`_.
===========================  ========================================  ==============================================

The netlists differ from the flow's ``6_final.v`` by the antenna diodes
and the 72 bond pads (``bondpad_70x70``, class ``COVER``) only. The flow's
writer leaves both out as physical cells, but the sign-off extraction names
the diodes' pins, and the bond pads' pins on the 25 PHY analog nets, whose
straps are routed wiring that ends on the bond pad, so a netlist without
them cannot take the SPEF. The bond pads were added to the netlists after
the run whose figures the table gives; ``make handoff`` with them passed on
the layout of the verdict run of 331d2f1 (every routed net annotated at each
corner). The LEF, both netlists and the Liberty models have the same ports,
and the supply ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` stand in the
LEF, the netlist with supply pins and the Liberty models.

The Liberty models are written from the ``func`` constraints without their
board driver and with the clock tree inside the arcs, so a top that reads
them must propagate ``core_clk``. They carry no on-chip variation derate,
and the PHY macros and SRAMs enter them through their own views. The
models, the SDC and the SPEF are for timing the chip on a board or a
tester, not a sign-off of their own.

PHY views
------------------------------------------------------------------------------

The PHY LEF and Liberty views in ``views/`` are written by the project from
the specification's pin plan, sizes and interface budgets
(``make views``). They state 3.6 ns of clock-to-output and setup for the USB
macro and 5.3 ns for the SATA PHY against ``clk_in``, with 0.15 ns of hold
at the slow corner. The typical and fast views scale them by 0.58 and 0.36,
the ratio of the kit's own SRAM read delay at those corners. The views
delivered with the licensed macros must be checked against these budgets,
because the timing of the whole interface rests on them.

Pads
==============================================================================

Pad list
------------------------------------------------------------------------------

The 72 pads are the kit's IO cells, each with a 70 x 70 um bond pad on
TopMetal2 whose centre lies 105 um from the die edge. The list below comes
from run handoff. Each side is counted from its west end (north and south)
or its south end (east and west).

=====  =====  =================  ===================  ==============  ==========================
Side   Order  Port               Cell                 Type            Function
=====  =====  =================  ===================  ==============  ==========================
north  1      ``IOVSS``          sg13g2_IOPadIOVss    pad ground      pad ring ground
north  2      ``test_mode``      sg13g2_IOPadIn       input           test mode select
north  3      ``scan_en``        sg13g2_IOPadIn       input           scan shift enable
north  4      ``VDD``            sg13g2_IOPadVdd      core supply     core supply
north  5      ``VSS``            sg13g2_IOPadVss      core ground     core ground
north  6      ``IOVDD``          sg13g2_IOPadIOVdd    pad supply      pad ring supply
north  7      ``VDD``            sg13g2_IOPadVdd      core supply     core supply
north  8      ``VSS``            sg13g2_IOPadVss      core ground     core ground
north  9      ``IOVSS``          sg13g2_IOPadIOVss    pad ground      pad ring ground
north  10     ``scan_in[0]``     sg13g2_IOPadIn       input           scan chain 0 input
north  11     ``scan_out[0]``    sg13g2_IOPadOut16mA  output, 16 mA   scan chain 0 output
north  12     ``led_drive[0]``   sg13g2_IOPadOut16mA  output, 16 mA   activity LED of drive 0
north  13     ``led_drive[1]``   sg13g2_IOPadOut16mA  output, 16 mA   activity LED of drive 1
north  14     ``IOVDD``          sg13g2_IOPadIOVdd    pad supply      pad ring supply
north  15     ``led_drive[2]``   sg13g2_IOPadOut16mA  output, 16 mA   activity LED of drive 2
north  16     ``led_drive[3]``   sg13g2_IOPadOut16mA  output, 16 mA   activity LED of drive 3
east   1      ``usb_xo``         sg13g2_IOPadAnalog   analog          USB crystal out
east   2      ``usb_xi``         sg13g2_IOPadAnalog   analog          USB crystal in
east   3      ``usb_rext``       sg13g2_IOPadAnalog   analog          USB PHY bias resistor
east   4      ``usb_vbus``       sg13g2_IOPadAnalog   analog          USB VBUS
east   5      ``usb_avdd[1]``    sg13g2_IOPadAnalog   analog          USB PHY analog supply
east   6      ``usb_dm``         sg13g2_IOPadAnalog   analog          USB 2.0 data -
east   7      ``usb_dp``         sg13g2_IOPadAnalog   analog          USB 2.0 data +
east   8      ``usb_avss[1]``    sg13g2_IOPadAnalog   analog          USB PHY analog ground
east   9      ``usb_sstx_n``     sg13g2_IOPadAnalog   analog          USB SuperSpeed transmit -
east   10     ``usb_sstx_p``     sg13g2_IOPadAnalog   analog          USB SuperSpeed transmit +
east   11     ``usb_avdd[0]``    sg13g2_IOPadAnalog   analog          USB PHY analog supply
east   12     ``usb_ssrx_n``     sg13g2_IOPadAnalog   analog          USB SuperSpeed receive -
east   13     ``usb_ssrx_p``     sg13g2_IOPadAnalog   analog          USB SuperSpeed receive +
east   14     ``usb_avss[0]``    sg13g2_IOPadAnalog   analog          USB PHY analog ground
east   15     ``VDD``            sg13g2_IOPadVdd      core supply     core supply
east   16     ``VSS``            sg13g2_IOPadVss      core ground     core ground
east   17     ``IOVSS``          sg13g2_IOPadIOVss    pad ground      pad ring ground
east   18     ``led_drive[4]``   sg13g2_IOPadOut16mA  output, 16 mA   activity LED of drive 4
east   19     ``led_host``       sg13g2_IOPadOut16mA  output, 16 mA   host activity LED
east   20     ``IOVDD``          sg13g2_IOPadIOVdd    pad supply      pad ring supply
east   21     ``scan_in[1]``     sg13g2_IOPadIn       input           scan chain 1 input
east   22     ``scan_out[1]``    sg13g2_IOPadOut16mA  output, 16 mA   scan chain 1 output
south  1      ``scan_in[3]``     sg13g2_IOPadIn       input           scan chain 3 input
south  2      ``scan_out[3]``    sg13g2_IOPadOut16mA  output, 16 mA   scan chain 3 output
south  3      ``bist_fail``      sg13g2_IOPadOut16mA  output, 16 mA   memory BIST failure
south  4      ``VDD``            sg13g2_IOPadVdd      core supply     core supply
south  5      ``VSS``            sg13g2_IOPadVss      core ground     core ground
south  6      ``IOVSS``          sg13g2_IOPadIOVss    pad ground      pad ring ground
south  7      ``bist_done``      sg13g2_IOPadOut16mA  output, 16 mA   memory BIST finished
south  8      ``sata_avss[0]``   sg13g2_IOPadAnalog   analog          SATA PHY analog ground
south  9      ``sata_rx_p``      sg13g2_IOPadAnalog   analog          SATA receive +
south  10     ``sata_rx_n``      sg13g2_IOPadAnalog   analog          SATA receive -
south  11     ``sata_avdd[0]``   sg13g2_IOPadAnalog   analog          SATA PHY analog supply
south  12     ``sata_tx_p``      sg13g2_IOPadAnalog   analog          SATA transmit +
south  13     ``sata_tx_n``      sg13g2_IOPadAnalog   analog          SATA transmit -
south  14     ``sata_avss[1]``   sg13g2_IOPadAnalog   analog          SATA PHY analog ground
south  15     ``sata_refclk_p``  sg13g2_IOPadAnalog   analog          SATA reference clock +
south  16     ``sata_refclk_n``  sg13g2_IOPadAnalog   analog          SATA reference clock -
south  17     ``sata_avdd[1]``   sg13g2_IOPadAnalog   analog          SATA PHY analog supply
south  18     ``sata_rext``      sg13g2_IOPadAnalog   analog          SATA PHY bias resistor
west   1      ``IOVDD``          sg13g2_IOPadIOVdd    pad supply      pad ring supply
west   2      ``scan_in[2]``     sg13g2_IOPadIn       input           scan chain 2 input
west   3      ``scan_out[2]``    sg13g2_IOPadOut16mA  output, 16 mA   scan chain 2 output
west   4      ``VDD``            sg13g2_IOPadVdd      core supply     core supply
west   5      ``VSS``            sg13g2_IOPadVss      core ground     core ground
west   6      ``IOVSS``          sg13g2_IOPadIOVss    pad ground      pad ring ground
west   7      ``core_clk``       sg13g2_IOPadIn       input           core clock
west   8      ``IOVDD``          sg13g2_IOPadIOVdd    pad supply      pad ring supply
west   9      ``IOVSS``          sg13g2_IOPadIOVss    pad ground      pad ring ground
west   10     ``rst_n``          sg13g2_IOPadIn       input           chip reset, low active
west   11     ``strap[0]``       sg13g2_IOPadIn       input           bays fitted, bit 0
west   12     ``strap[1]``       sg13g2_IOPadIn       input           bays fitted, bit 1
west   13     ``strap[2]``       sg13g2_IOPadIn       input           bays fitted, bit 2
west   14     ``strap[3]``       sg13g2_IOPadIn       input           LED polarity
west   15     ``bist_start``     sg13g2_IOPadIn       input           memory BIST start
west   16     ``IOVDD``          sg13g2_IOPadIOVdd    pad supply      pad ring supply
=====  =====  =================  ===================  ==============  ==========================

Input pads carry the board's level into a flop beside the pad. Output pads
drive 16 mA and are timed into a 10 pF board load. The analog pads are
wired from the PHY macro pins straight to the pad (section `Analog
straps`_) and carry no timing.

Timing at the pads
------------------------------------------------------------------------------

The constraints at the pads are given below. The slow pads (reset, straps,
test controls, BIST and LED pins) are asynchronous to the board and each
is registered beside its pad.

=========================  ==============================================================
Pads                       Constraint
=========================  ==============================================================
``core_clk``               118 MHz (8.474 ns) in ``func`` and ``bist``, 25 MHz (40 ns) in
                           ``shift``
slow inputs and outputs    ``set_max_delay`` 8.0 ns between pad and register, no hold
                           relation
``scan_in[3:0]``           2.0 to 16.0 ns input delay from ``core_clk`` at 40 ns
``scan_out[3:0]``          0 to 16.0 ns output delay at 40 ns
every output               10 pF board load
every input                driven as by ``sg13g2_buf_4``
=========================  ==============================================================

The Liberty models of run handoff give the time from a rising edge at the
``core_clk`` pad to each output pad, with the chip's clock tree, into
10 pF. The shortest and longest over the 12 digital outputs are given below.

=========  ===========================  ===========================
Corner     Shortest                     Longest
=========  ===========================  ===========================
slow       8.490 ns (``led_drive[4]``)  9.876 ns (``scan_out[3]``)
typical    5.302 ns (``led_drive[4]``)  6.159 ns (``scan_out[3]``)
fast       3.691 ns (``led_drive[4]``)  4.215 ns (``scan_out[3]``)
=========  ===========================  ===========================

These come from the models, which leave out the 5% on-chip variation
derate of sign-off.

Supplies and power
------------------------------------------------------------------------------

The supplies are given below. The PHY macros take ``VDD`` and ``VSS`` from
the core grid, and their analog supplies through analog pads and straps of
their own.

=====================  =====  ================  =====================================
Supply                 Pads   Voltage           Feeds
=====================  =====  ================  =====================================
``VDD``, ``VSS``       5, 5   1.2 V (1.08 to    core grid, SRAMs, PHY macros, core
                              1.32 V)           side of the IO cells
``IOVDD``, ``IOVSS``   6, 6   3.3 V (3.0 to     pad ring
                              3.6 V)
``usb_avdd[1:0]``,     2, 2   as the USB        USB PHY macro
``usb_avss[1:0]``             macro needs
``sata_avdd[1:0]``,    2, 2   as the SATA PHY   SATA PHY macro
``sata_avss[1:0]``            needs
=====================  =====  ================  =====================================

The power and grid figures that runs have given are listed below, from the
verdict run of 331d2f1 on the 3520 um layout. No project document states
the PHY macros' supply currents.

=====================================  ===================================  ==============================
Figure                                 Value                                Run
=====================================  ===================================  ==============================
power of the workload (five drives     367.5 mW at typical, 204.3 mW of it  sign-off, verdict run of
streaming reads) at 118 MHz            in the pads; an estimate, since the  331d2f1
                                       PHY views state no power
static IR drop at the workload's       0.557% on ``VDD`` (6.68 mV),         sign-off, verdict run of
power, limit 1.6% per rail             0.529% on ``VSS``                    331d2f1
supply current density, limit 70%      59.69% on a ``VDD`` Metal1 rail at   ``make current-density``,
of the technology LEF's DC limits      (2283.983, 2260.441) um              verdict run of 331d2f1
=====================================  ===================================  ==============================

The current of each core supply pad, as the sign-off IR run fed the grid
from one point on each pad's strap, is given below
(``scripts/pad_currents.py`` on that run's ``ir`` folder; the solution is
linear in the load, so the second column is the first times 1.25). The
feed points' currents sum to 135.86 mA on ``VDD`` and 135.87 mA on
``VSS``, against 135.83 mA from the run's power of 0.163 W over 1.20 V. The
power of the IO cells themselves is not in these figures.

=====  ==========================  ===============  ======================
Net    feed point (um)             workload (mA)    1.25 times (mA)
=====  ==========================  ===============  ======================
VDD    TopMetal2 (897.0, 3200.0)   26.07            32.58
VDD    TopMetal2 (1631.0, 3200.0)  27.17            33.96
VDD    TopMetal1 (3181.0, 1985.0)  36.49            45.61
VDD    TopMetal1 (338.8, 945.0)    16.89            21.11
VDD    TopMetal2 (945.0, 320.0)    29.24            36.55
VSS    TopMetal1 (1005.7, 3200.0)  21.84            27.30
VSS    TopMetal1 (1725.7, 3200.0)  20.23            25.29
VSS    TopMetal2 (3200.0, 2097.7)  42.31            52.89
VSS    TopMetal2 (320.0, 1057.7)   33.63            42.03
VSS    TopMetal1 (1065.7, 320.0)   17.87            22.33
=====  ==========================  ===============  ======================

Analog straps
------------------------------------------------------------------------------

The 25 analog nets run from the PHY pins to their pads as straps on Metal2
to Metal5, drawn by ``flow/analog_straps.tcl``. The supply straps are as
wide as the gap between core and pad ring allows. The current that each can
carry within the technology LEF's DC limits is given below (run
analog-straps, on the ``fix`` variant).

==================  ================  ==============  ==============
Strap               Narrowest piece   Limit           At 70%
==================  ================  ==============  ==============
USB supply (east)   Metal4, 12.0 um   24.0 mA         16.8 mA
SATA supply         Metal3, 17.4 um   34.8 mA         24.4 mA
(south)
signal              2.0 um            4.0 mA          2.8 mA
==================  ================  ==============  ==============

The signal straps are 2 um wide, so their series resistance is not small.
The largest upper estimates of the same run are 40.2 ohm on ``usb_xo``,
37.5 ohm on ``usb_xi``, 34.9 ohm on ``usb_rext`` and 26.3 ohm on
``sata_rext``. The differential pairs are not length matched (``usb_dm``
lane 404.7 um, ``usb_dp`` lane 352.7 um) and no pair is shielded. The board's
crystal, bias resistors and supply decoupling must allow for these, and the
PHY vendor's limits must be compared with them.

Clocks and resets
==============================================================================

Clocks
------------------------------------------------------------------------------

The three clocks are asynchronous to each other. They are given below.

==============  ======================================  =========  ==================================
Clock           Source                                  Frequency  Board
==============  ======================================  =========  ==================================
``core_clk``    pad ``core_clk`` (west side, order 7)   118 MHz    clock source on the board, or
                                                                   25 MHz from the tester in shift
``usb_clk``     ``u_usb_macro/clk_out``                 125 MHz    crystal on ``usb_xi`` and ``usb_xo``
``sata_clk``    ``u_sata_phy/clk_out``, recovered       75 MHz     reference clock on
                from the link                                      ``sata_refclk_p`` and ``sata_refclk_n``
==============  ======================================  =========  ==================================

Each PHY drives its clock out on ``clk_out`` and takes it back on ``clk_in``
from the chip's clock tree. In test mode (``test_mode`` high) the USB and
SATA domains are clocked from the ``core_clk`` pad through the test clock
muxes, so scan needs no PHY clock. Memory BIST runs in function mode
on all three clocks, so both PHYs must keep ``clk_out`` running without a
link or a host.

Resets
------------------------------------------------------------------------------

``rst_n`` is the chip reset, low active. It asserts at once and releases
synchronously to ``core_clk``, and it must be held low until ``core_clk``
runs. The chip reset is part of the reset of every domain. Each PHY can
also reset its own domain alone, and ``bist_start`` holds the functional
logic in reset. What each does is given below.

=============  ===================================  ===========================================================
Reset          Cause                                Effect
=============  ===================================  ===========================================================
chip           ``rst_n`` low                        Every flop of all three domains is reset, BIST engines
                                                    included, and the configuration registers return to their
                                                    reset values. After release the bridge asks for COMRESET
                                                    and brings the drives up again. Outstanding UAS commands
                                                    get no status.
SATA domain    ``phy_ready`` low (link loss,        The link and the SATA sides of the FIS queues are reset.
               COMRESET)                            Every drive goes not present, every outstanding command
                                                    ends with the retry code, and bring-up runs again once the
                                                    link is up.
USB domain     ``rst_n_out`` of the USB macro low   The USB sides of the pipes and data queues and the UAS
               (bus reset, warm reset, VBUS loss)   engine are reset. Every drive with tags in use is reset and
                                                    its tags are freed without status. ``cmd_ready`` stays low
                                                    until every drive is clean. The registers keep their
                                                    values.
BIST hold      ``bist_start`` high                  The functional logic of all three domains is held in reset
                                                    until the next chip reset, while the BIST engines run.
=============  ===================================  ===========================================================

In test mode the reset synchronizers are bypassed to the ``rst_n`` pad, so
the tester's ``rst_n`` resets every flop directly.

Straps and LEDs
------------------------------------------------------------------------------

The straps are read at every bring-up and must be tied on the board. The
encoding is given below.

============  ===================================================================
Strap         Meaning
============  ===================================================================
strap[2:0]    number of bays fitted on ports 0 to n-1 (0 none, 1 to 5, 6 and 7
              mean 5)
strap[3]      polarity of ``led_drive[4:0]`` and ``led_host``
============  ===================================================================

``led_drive[n]`` shows every FIS to or from port n except host Data FISes,
and ``led_host`` every IU on the command pipe. Each LED stays lit for 16.7
to 17.2 ms after the last activity. With ``strap[3]`` set the LEDs are
active low and light during a chip reset.

In function mode ``test_mode``, ``scan_en`` and ``bist_start`` must be tied
low.

Test
==============================================================================

Scan
------------------------------------------------------------------------------

Every flop of the logic but ``test_mode_q`` and ``scan_en_q`` is a muxed-D
scan flop on one of four chains, shifted on the ``core_clk`` pad. The chains of the
layout of make signoff at 2050071 are given below, from the floorplan check
of that run.

=======  ===========  ================  ==================
Chain    Flops        Input, pad side   Output, pad side
=======  ===========  ================  ==================
0        3,926        north, order 10   north, order 11
1        3,927        east, order 21    east, order 22
2        3,927        west, order 2     west, order 3
3        3,927        south, order 1    south, order 2
=======  ===========  ================  ==================

The protocol is as follows:

#. Hold ``test_mode`` high for the whole test, and ``rst_n`` high while the
   chains shift.
#. Raise ``scan_en`` one ``core_clk`` edge before the first shift edge.
   Both test controls are registered beside their pads and reach the logic
   one edge after the pad, and the same holds when ``scan_en`` falls for
   capture.
#. Shift at 25 MHz (40 ns). Drive ``scan_in`` between 2.0 and 16.0 ns after
   the rising edge of ``core_clk``, and strobe ``scan_out`` from 24 ns after
   it up to the next rising edge (10 pF). A load of 3,927 shifts takes
   157 us.

The shift was simulated on the final netlist of make signoff at 2050071
(``make scan-shift``, Verilator with cell models from Liberty, no delays).
The chains were flushed with 8,192 zeros, a single marker gave each chain's
length, and a pseudo-random pattern of 4,127 bits (the longest chain plus
200) then came out of every chain with no mismatch, over 15,707 of 15,707
scan flops. The shift-mode timing of the same layout at 40 ns met setup
with 7.388 ns to spare and missed hold by 0.028 ns at the fast corner on
the 9 SRAM data inputs that also miss in ``func`` (sign-off of make signoff
at 2050071).

Capture has not been simulated and no test patterns have been generated, so
the fault coverage of the chains is not known.

Memory BIST
------------------------------------------------------------------------------

A rise of ``bist_start`` runs a March C- test of all 11 SRAM macros through
their BIST ports and holds the functional logic in reset until the next chip
reset. The level passes two flops beside its pad before the BIST
controller sees it. One engine per clock domain tests its
ports one after another on its own functional clock, and the three engines
run together. The test times of the specification, at one operation per
cycle, are given below.

======  =========================================================  ======  ======
Engine  Ports                                                      Words   Time
======  =========================================================  ======  ======
core    5 buffers, 2 tag table macros, rxq B, txq A, dinq A,       4,608   390 us
        doutq B
sata    rxq A, txq B                                               1,024   137 us
usb     dinq B, doutq A                                            512     41 us
======  =========================================================  ======  ======

``bist_done`` rises when the core engine has finished, about 390 us after
the start, and ``bist_fail`` rises with it if any port failed. Both stay
until the chip reset. The tester must therefore run all three clocks
(``core_clk`` from the tester, both PHY clocks from their crystal and
reference clock) with ``test_mode`` low, wait for ``bist_done`` and then
read ``bist_fail``.

The bench's ``bist`` run passed on the final netlist of the verdict run of
331d2f1 among the sign-off's gate-level runs (24 of 24; four ``bist`` runs,
named ``ones``, ``seed1``, ``seed2`` and ``seed3``, all ``BENCH PASS``). In each, the bench saw
``bist_done`` 391.7 us after it raised ``bist_start`` (at 112.132 us and
503.862 us of simulated time), 46,227 periods of ``core_clk`` at 8.474 ns,
with no failure reported; the time includes the two flops beside the pad.
The gate-level runs simulate the netlist without delays, so the figure is
a count of cycles, not a timed result (``runs/verdict.rst``, section 12).

PHY macros
==============================================================================

Layout
------------------------------------------------------------------------------

The licensed layouts of the two PHY macros are not in the project's
database. The flow places each macro as a black box from its project-written
abstract, and the final GDS holds an empty cell of the macro's name in its
place, as given below (die coordinates, lower-left and upper-right corner).

================  =================  ======  ===============================
Instance          Cell (empty)       Orient  Outline (um)
================  =================  ======  ===============================
``u_usb_macro``   ``usb_phy_ctrl``   R0      (2294.88, 1309.14) to
                                             (3294.88, 1789.14)
``u_sata_phy``    ``sata_phy``       R0      (1869.60, 366.66) to
                                             (2389.60, 926.66)
================  =================  ======  ===============================

The metal and Activ fill keeps clear of both outlines on every layer (run
fill-density, section 8), and the 25 analog straps end on the macros'
Metal5 pins.

Merge
------------------------------------------------------------------------------

The GDS that goes to the foundry is ``hfbs_chip.gds`` of ``make handoff``
with the vendor's layout in each empty cell. Each vendor top cell must bear
the cell name above, have its origin at the lower-left corner of the outline
and match the outline and pins of ``views/usb_phy_ctrl.lef`` and
``views/sata_phy.lef``. The vendor's GDS is then read into the chip's layout
so that its top cell fills the empty cell of the same name (in KLayout, the
cell conflict mode that adds to the existing cell). No other cell name of the
vendor's GDS may already stand in the chip's GDS, and the merged file must
be written under a name of its own so that the signed-off file is kept.

Checks after the merge
------------------------------------------------------------------------------

The sign-off judged the chip with empty macro cells, so the checks below
must be run again on the merged GDS.

=====================  ==================================================================
Check                  Reason
=====================  ==================================================================
DRC, density included  The density windows over the macros were judged with the cells
                       empty. The window from (2400, 1200) to (3200, 2000) um lies 60%
                       over ``usb_phy_ctrl`` and read 18.6 to 21.3% on Activ and Metal1
                       to Metal5 against 25% (sign-off DRC group of flow-full5). Two
                       Activ windows over ``sata_phy`` passed only on the empty outline
                       (run fill-density). Spacing between the macro's edge shapes and
                       the chip's routing, straps and fill must be judged as well.
LVS of the macro pins  The sign-off LVS (28 of 28 items on flow-full5) ran with the macro
                       cells empty, so no net has yet been shown to reach the vendor's
                       pin shapes. Every digital pin and each of the 25 analog pins must
                       land on the vendor's pin of the same name and layer.
Antenna across the     The abstracts give every pin estimated antenna figures (0.200 um2
macro edge             of gate, 0.600 um2 of diffusion, those of a medium buffer). The
                       nets that cross each macro edge must be checked again with the
                       vendor's gate and diffusion areas, because the flow repaired
                       them against the estimates.
=====================  ==================================================================

The delivered Liberty views must also be compared with the budgets of
section `PHY views`_.

USB controller macro
------------------------------------------------------------------------------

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
------------------------------------------------------------------------------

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

Board and drives
==============================================================================

Port multiplier and drives
------------------------------------------------------------------------------

The port multiplier must support FIS-based switching: frames of its ports
interleave at FIS granularity, host FISes are routed by the port field, and
device FISes carry their port. The bridge uses only Device Control with SRST
on the control port and WRITE PORT MULTIPLIER of SControl (DET 1, then 0) for
each fitted port. It never reads or writes the general registers, so the port
multiplier must route FIS-based traffic without further setup, and it must
accept the two SControl writes without a delay between them.

A drive is used only if it supports NCQ (IDENTIFY word 76 bit 8). A drive
without NCQ is shown present and not ready. Auto-activate is turned on when
word 78 bit 2 is set. The queue depth (word 75 bits 4:0, plus one) is kept,
and the capacity is taken from words 100 to 102.

The timeout of each bring-up and reset step is SIG_TIMEOUT, 1000 units
(8.68 ms) after a chip reset and at most 65535 units (569 ms). Bring-up after
power-up normally runs with the reset value, because it starts at link-up. A
drive that returns its signature later than that after its port is started
is taken as not fitted until the next link-up, so rotating drives need
SIG_TIMEOUT raised and a link reset, or a port multiplier that holds their
ports until they are ready.

What is not signed off
==============================================================================

The chip is not signed off. The whole sign-off run of the layout of make
signoff at 2050071 was stopped with DRC and eleven more checks open, so
``clocks``, ``ir``, ``rtl``, ``sdc``, ``constrained``, ``exceptions``,
``lvs``, ``routing``, ``macros``, ``drc``, ``mutants`` and ``gatesim`` have
no figure on it. The misses that stand in ``signoff/pending`` are summarized
below. The rows themselves give the full figures.

============================  ==========================================================  =========================
Item                          State                                                       Run
============================  ==========================================================  =========================
hold (``slack``)              -0.028 ns at fast on 9 of 33,198 endpoints in ``func`` and  make signoff at 2050071
                              ``bist`` (9 in ``shift``), at SRAM data inputs of
                              ``g_buf[4]``. No timing ECO has been run.
slew (``electrical``)         46 misses at slow: 25 PHY analog pins, 13 on                make signoff at 2050071
                              ``u_core.test_mode_q`` (6.03 ns against 2.51 ns) and 8
                              SRAM pins up to 0.687 ns against 0.595 ns
parasitics                    26 nets without extracted parasitics, the 25 analog straps  make signoff at 2050071
                              and ``spare_106_low``. The SPEF views lack the same nets.
clock pin slew (``clocks``)   339.58 ps at typical on 7 of 15,250 pins, against 150 ps    flow-full5
DRC                           Every rule but density is clean. 12 density window markers  flow-full5
                              stand, 6 over the empty ``usb_phy_ctrl`` and 6 on Metal2
                              and Metal3 in the core (23.8 to 24.8% against 25%).
``rtl``                       The final netlist against the RTL leaves 1 of 16,605        flow-full3, floorplan
                              registers on the floorplan netlist of the current           netlist of be106a9
                              synthesis, which has not yet been checked on a layout.
mutants                       24 of 30 caught, 26 needed                                  sign-off at cfc6bae and
                                                                                          c18c466
SRAM clock lead               least lead 0.430 ns (slow) and 0.201 ns (fast), against     make signoff at 2050071
                              0.6 to 0.8 ns of useful skew (design review DR-12)
placed cells                  101,602, 3.28 times the planned 31,000                      make signoff at 2050071
============================  ==========================================================  =========================

The PHY macros' own layouts, their merge and the checks of section `Checks
after the merge`_ stand outside all of these. The shift-mode capture, test
patterns and the at-speed BIST simulation on the final netlist of the
current layout have not been run.
