// ============================================================================
// hfbs_chip.sv
// Chip top with pad ring and PHY macros
// ============================================================================

module hfbs_chip (
  // clock, reset and test
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire       bist_start,
  output wire       bist_done,
  output wire       bist_fail,

  // straps and LEDs
  input  wire [3:0] strap,
  output wire [4:0] led_drive,
  output wire       led_host,

  // USB PHY
  inout  wire       usb_ssrx_p,
  inout  wire       usb_ssrx_n,
  inout  wire       usb_sstx_p,
  inout  wire       usb_sstx_n,
  inout  wire       usb_dp,
  inout  wire       usb_dm,
  inout  wire       usb_vbus,
  inout  wire       usb_rext,
  inout  wire       usb_xi,
  inout  wire       usb_xo,
  inout  wire [1:0] usb_avdd,
  inout  wire [1:0] usb_avss,

  // SATA PHY
  inout  wire       sata_rx_p,
  inout  wire       sata_rx_n,
  inout  wire       sata_tx_p,
  inout  wire       sata_tx_n,
  inout  wire       sata_rext,
  inout  wire       sata_refclk_p,
  inout  wire       sata_refclk_n,
  inout  wire [1:0] sata_avdd,
  inout  wire [1:0] sata_avss
);

  // ==========================================================================
  // Digital input pads
  // ==========================================================================

  wire       in_core_clk;
  wire       in_rst_n;
  wire       in_test_mode;
  wire       in_scan_en;
  wire [3:0] in_scan_in;
  wire       in_bist_start;
  wire [3:0] in_strap;

  sg13g2_IOPadIn u_pad_core_clk   (.pad (core_clk),   .p2c (in_core_clk));
  sg13g2_IOPadIn u_pad_rst_n      (.pad (rst_n),      .p2c (in_rst_n));
  sg13g2_IOPadIn u_pad_test_mode  (.pad (test_mode),  .p2c (in_test_mode));
  sg13g2_IOPadIn u_pad_scan_en    (.pad (scan_en),    .p2c (in_scan_en));
  sg13g2_IOPadIn u_pad_bist_start (.pad (bist_start), .p2c (in_bist_start));
  sg13g2_IOPadIn u_pad_strap_0    (.pad (strap[0]),   .p2c (in_strap[0]));
  sg13g2_IOPadIn u_pad_strap_1    (.pad (strap[1]),   .p2c (in_strap[1]));
  sg13g2_IOPadIn u_pad_strap_2    (.pad (strap[2]),   .p2c (in_strap[2]));
  sg13g2_IOPadIn u_pad_strap_3    (.pad (strap[3]),   .p2c (in_strap[3]));

  // Scan inputs reach no flop until the flow stitches the chains, so keep their pads.
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad (scan_in[0]), .p2c (in_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad (scan_in[1]), .p2c (in_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad (scan_in[2]), .p2c (in_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad (scan_in[3]), .p2c (in_scan_in[3]));

  // ==========================================================================
  // Digital output pads
  // ==========================================================================

  wire [3:0] out_scan_out;
  wire       out_bist_done;
  wire       out_bist_fail;
  wire [4:0] out_led_drive;
  wire       out_led_host;

  sg13g2_IOPadOut16mA u_pad_scan_out_0  (.pad (scan_out[0]),  .c2p (out_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1  (.pad (scan_out[1]),  .c2p (out_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2  (.pad (scan_out[2]),  .c2p (out_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3  (.pad (scan_out[3]),  .c2p (out_scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_bist_done   (.pad (bist_done),    .c2p (out_bist_done));
  sg13g2_IOPadOut16mA u_pad_bist_fail   (.pad (bist_fail),    .c2p (out_bist_fail));
  sg13g2_IOPadOut16mA u_pad_led_drive_0 (.pad (led_drive[0]), .c2p (out_led_drive[0]));
  sg13g2_IOPadOut16mA u_pad_led_drive_1 (.pad (led_drive[1]), .c2p (out_led_drive[1]));
  sg13g2_IOPadOut16mA u_pad_led_drive_2 (.pad (led_drive[2]), .c2p (out_led_drive[2]));
  sg13g2_IOPadOut16mA u_pad_led_drive_3 (.pad (led_drive[3]), .c2p (out_led_drive[3]));
  sg13g2_IOPadOut16mA u_pad_led_drive_4 (.pad (led_drive[4]), .c2p (out_led_drive[4]));
  sg13g2_IOPadOut16mA u_pad_led_host    (.pad (led_host),     .c2p (out_led_host));

  // ==========================================================================
  // Analog pads
  // ==========================================================================

  // PHY pins join their pads on the wide pad pin and leave the series resistor
  // (padres) open. The macros carry their own ESD protection and termination, and
  // the resistor would degrade the serial lanes, the crystal, the bias resistor
  // and the analog supplies.
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_ssrx_p    (.pad (usb_ssrx_p),    .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_ssrx_n    (.pad (usb_ssrx_n),    .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_sstx_p    (.pad (usb_sstx_p),    .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_sstx_n    (.pad (usb_sstx_n),    .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_dp        (.pad (usb_dp),        .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_dm        (.pad (usb_dm),        .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_vbus      (.pad (usb_vbus),      .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_rext      (.pad (usb_rext),      .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_xi        (.pad (usb_xi),        .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_xo        (.pad (usb_xo),        .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_avdd_0    (.pad (usb_avdd[0]),   .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_avdd_1    (.pad (usb_avdd[1]),   .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_avss_0    (.pad (usb_avss[0]),   .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_usb_avss_1    (.pad (usb_avss[1]),   .padres ());

  (* keep *) sg13g2_IOPadAnalog u_pad_sata_rx_p     (.pad (sata_rx_p),     .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_rx_n     (.pad (sata_rx_n),     .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_tx_p     (.pad (sata_tx_p),     .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_tx_n     (.pad (sata_tx_n),     .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_rext     (.pad (sata_rext),     .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_refclk_p (.pad (sata_refclk_p), .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_refclk_n (.pad (sata_refclk_n), .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_avdd_0   (.pad (sata_avdd[0]),  .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_avdd_1   (.pad (sata_avdd[1]),  .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_avss_0   (.pad (sata_avss[0]),  .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_sata_avss_1   (.pad (sata_avss[1]),  .padres ());

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  // supply pins are joined by the flow's global connections
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_1   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_2   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_3   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_4   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_2   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_3   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_4   ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 ();

  // ==========================================================================
  // USB device controller and PHY
  // ==========================================================================

  wire        usb_clk_out;
  wire        usb_clk;
  wire        usb_rst_n_out;
  wire [31:0] usb_cmd_data;
  wire        usb_cmd_valid;
  wire        usb_cmd_last;
  wire        usb_cmd_ready;
  wire [31:0] usb_sts_data;
  wire [15:0] usb_sts_stream;
  wire        usb_sts_valid;
  wire        usb_sts_last;
  wire        usb_sts_ready;
  wire [31:0] usb_din_data;
  wire [15:0] usb_din_stream;
  wire        usb_din_valid;
  wire        usb_din_last;
  wire        usb_din_ready;
  wire [31:0] usb_dout_data;
  wire [15:0] usb_dout_stream;
  wire        usb_dout_valid;
  wire        usb_dout_last;
  wire        usb_dout_ready;
  wire [15:0] usb_dout_req_stream;
  wire [15:0] usb_dout_req_len;
  wire        usb_dout_req_valid;
  wire        usb_dout_req_ready;

  usb_phy_ctrl u_usb_macro (
    .clk_out         (usb_clk_out),
    .clk_in          (usb_clk),
    .rst_n_out       (usb_rst_n_out),
    .cmd_data        (usb_cmd_data),
    .cmd_valid       (usb_cmd_valid),
    .cmd_last        (usb_cmd_last),
    .cmd_ready       (usb_cmd_ready),
    .sts_data        (usb_sts_data),
    .sts_stream      (usb_sts_stream),
    .sts_valid       (usb_sts_valid),
    .sts_last        (usb_sts_last),
    .sts_ready       (usb_sts_ready),
    .din_data        (usb_din_data),
    .din_stream      (usb_din_stream),
    .din_valid       (usb_din_valid),
    .din_last        (usb_din_last),
    .din_ready       (usb_din_ready),
    .dout_data       (usb_dout_data),
    .dout_stream     (usb_dout_stream),
    .dout_valid      (usb_dout_valid),
    .dout_last       (usb_dout_last),
    .dout_ready      (usb_dout_ready),
    .dout_req_stream (usb_dout_req_stream),
    .dout_req_len    (usb_dout_req_len),
    .dout_req_valid  (usb_dout_req_valid),
    .dout_req_ready  (usb_dout_req_ready),
    .ssrx_p          (usb_ssrx_p),
    .ssrx_n          (usb_ssrx_n),
    .sstx_p          (usb_sstx_p),
    .sstx_n          (usb_sstx_n),
    .dp              (usb_dp),
    .dm              (usb_dm),
    .vbus            (usb_vbus),
    .rext            (usb_rext),
    .xi              (usb_xi),
    .xo              (usb_xo),
    .avdd            (usb_avdd),
    .avss            (usb_avss)
  );

  // ==========================================================================
  // SATA PHY
  // ==========================================================================

  wire        sata_clk_out;
  wire        sata_clk;
  wire [31:0] sata_rx_data;
  wire [3:0]  sata_rx_k;
  wire        sata_rx_err;
  wire [31:0] sata_tx_data;
  wire [3:0]  sata_tx_k;
  wire        sata_phy_ready;
  wire        sata_comreset;

  sata_phy u_sata_phy (
    .clk_out   (sata_clk_out),
    .clk_in    (sata_clk),
    .rx_data   (sata_rx_data),
    .rx_k      (sata_rx_k),
    .rx_err    (sata_rx_err),
    .tx_data   (sata_tx_data),
    .tx_k      (sata_tx_k),
    .phy_ready (sata_phy_ready),
    .comreset  (sata_comreset),
    .rx_p      (sata_rx_p),
    .rx_n      (sata_rx_n),
    .tx_p      (sata_tx_p),
    .tx_n      (sata_tx_n),
    .rext      (sata_rext),
    .refclk_p  (sata_refclk_p),
    .refclk_n  (sata_refclk_n),
    .avdd      (sata_avdd),
    .avss      (sata_avss)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  hfbs_core u_core (
    .core_clk            (in_core_clk),
    .rst_n               (in_rst_n),
    .test_mode           (in_test_mode),
    .scan_en             (in_scan_en),
    .scan_in             (in_scan_in),
    .scan_out            (out_scan_out),
    .bist_start          (in_bist_start),
    .bist_done           (out_bist_done),
    .bist_fail           (out_bist_fail),
    .strap               (in_strap),
    .led_drive           (out_led_drive),
    .led_host            (out_led_host),
    .usb_clk_out         (usb_clk_out),
    .usb_clk             (usb_clk),
    .usb_rst_n_out       (usb_rst_n_out),
    .usb_cmd_data        (usb_cmd_data),
    .usb_cmd_valid       (usb_cmd_valid),
    .usb_cmd_last        (usb_cmd_last),
    .usb_cmd_ready       (usb_cmd_ready),
    .usb_sts_data        (usb_sts_data),
    .usb_sts_stream      (usb_sts_stream),
    .usb_sts_valid       (usb_sts_valid),
    .usb_sts_last        (usb_sts_last),
    .usb_sts_ready       (usb_sts_ready),
    .usb_din_data        (usb_din_data),
    .usb_din_stream      (usb_din_stream),
    .usb_din_valid       (usb_din_valid),
    .usb_din_last        (usb_din_last),
    .usb_din_ready       (usb_din_ready),
    .usb_dout_data       (usb_dout_data),
    .usb_dout_stream     (usb_dout_stream),
    .usb_dout_valid      (usb_dout_valid),
    .usb_dout_last       (usb_dout_last),
    .usb_dout_ready      (usb_dout_ready),
    .usb_dout_req_stream (usb_dout_req_stream),
    .usb_dout_req_len    (usb_dout_req_len),
    .usb_dout_req_valid  (usb_dout_req_valid),
    .usb_dout_req_ready  (usb_dout_req_ready),
    .sata_clk_out        (sata_clk_out),
    .sata_clk            (sata_clk),
    .sata_rx_data        (sata_rx_data),
    .sata_rx_k           (sata_rx_k),
    .sata_rx_err         (sata_rx_err),
    .sata_tx_data        (sata_tx_data),
    .sata_tx_k           (sata_tx_k),
    .sata_phy_ready      (sata_phy_ready),
    .sata_comreset       (sata_comreset)
  );

endmodule
