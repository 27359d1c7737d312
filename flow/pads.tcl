# ============================================================================
# pads.tcl
# Pad ring: IO sites, pad order, corners, fillers
# ============================================================================

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ---------------------------------------------------------------- sites
make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# ============================================================================
# Pad order
# ============================================================================

# Pad centres in um along each side, west to east on north and south, south
# to north on east and west. The east half of the south side and the south
# half of the east side hold only PHY pads, in the order of the PHY pins.
# Digital pads stand where no SRAM lies between the pad and its register:
# the core corners, the south-west stretch east of the south SRAM and the
# channel between the two west SRAMs, which takes the clock pad. Supply pads
# keep at least 5 um from every other pad, because some of them break the
# kit's rules where they abut.
set pad_order {
  IO_NORTH {
    425  u_pad_iovss_0
    531  u_pad_test_mode
    626  u_pad_scan_en
    897  u_pad_vdd_0
    1004 u_pad_vss_0
    1299 u_pad_iovdd_0
    1771 u_pad_vdd_1
    1877 u_pad_vss_1
    2243 u_pad_iovss_1
    2621 u_pad_scan_in_0
    2715 u_pad_scan_out_0
    2810 u_pad_led_drive_0
    2904 u_pad_led_drive_1
    3011 u_pad_iovdd_1
    3117 u_pad_led_drive_2
    3211 u_pad_led_drive_3
  }
  IO_EAST {
    666.72 u_pad_usb_xo
    752.72 u_pad_usb_xi
    838.72 u_pad_usb_rext
    924.72 u_pad_usb_vbus
    1010.72 u_pad_usb_avdd_1
    1096.72 u_pad_usb_dm
    1182.72 u_pad_usb_dp
    1268.72 u_pad_usb_avss_1
    1354.72 u_pad_usb_sstx_n
    1440.72 u_pad_usb_sstx_p
    1526.72 u_pad_usb_avdd_0
    1612.72 u_pad_usb_ssrx_n
    1698.72 u_pad_usb_ssrx_p
    1784.72 u_pad_usb_avss_0
    2125 u_pad_vdd_2
    2231 u_pad_vss_2
    2479 u_pad_iovss_2
    2810 u_pad_led_drive_4
    2904 u_pad_led_host
    3011 u_pad_iovdd_2
    3117 u_pad_scan_in_1
    3211 u_pad_scan_out_1
  }
  IO_SOUTH {
    425  u_pad_scan_in_3
    519  u_pad_scan_out_3
    614  u_pad_bist_fail
    945  u_pad_vdd_4
    1051 u_pad_vss_4
    1299 u_pad_iovss_5
    1677 u_pad_bist_done
    1889.84 u_pad_sata_avss_0
    1975.84 u_pad_sata_rx_p
    2061.84 u_pad_sata_rx_n
    2147.84 u_pad_sata_avdd_0
    2233.84 u_pad_sata_tx_p
    2319.84 u_pad_sata_tx_n
    2405.84 u_pad_sata_avss_1
    2491.84 u_pad_sata_refclk_p
    2577.84 u_pad_sata_refclk_n
    2663.84 u_pad_sata_avdd_1
    2749.84 u_pad_sata_rext
  }
  IO_WEST {
    425  u_pad_iovdd_3
    531  u_pad_scan_in_2
    626  u_pad_scan_out_2
    945  u_pad_vdd_3
    1051 u_pad_vss_3
    1299 u_pad_iovss_3
    1457.20 u_pad_core_clk
    2007 u_pad_iovdd_4
    2243 u_pad_iovss_4
    2633 u_pad_rst_n
    2727 u_pad_strap_0
    2822 u_pad_strap_1
    2916 u_pad_strap_2
    3011 u_pad_strap_3
    3105 u_pad_bist_start
    3211 u_pad_iovdd_5
  }
}

# ---------------------------------------------------------------- place
set block [ord::get_db_block]
set placed 0
dict for {row pads} $pad_order {
  foreach {centre name} $pads {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 900 "pads.tcl: pad $name is not in the netlist"
    }
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_pad -row $row -location [expr {$centre - $width / 2.0}] $name
    incr placed
  }
}

set pad_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_names [$inst getName]
  }
}
if {$placed != [llength $pad_names]} {
  utl::error FLW 901 "pads.tcl: placed $placed pads, the netlist has [llength $pad_names]"
}

# ---------------------------------------------------------------- corners, fillers, bond pads
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
