// ============================================================================
// xcheck_netlist_tb.sv
// Four-state check of chip control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_netlist_tb;

  logic       core_clk   = 1'b0;
  logic       rst_n;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;
  logic       bist_start = 1'b0;
  logic [3:0] strap      = 4'd5;

  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;
  wire  [4:0] led_drive;
  wire        led_host;

  always #4.237 core_clk = !core_clk;

  hfbs_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .strap      (strap),
    .led_drive  (led_drive),
    .led_host   (led_host)
  );

  // ---------------------------------------------------------------- judged outputs
  // Chip pads, then the core's control pins into the two PHY macros
  wire [11:0] pads = {scan_out, bist_done, bist_fail, led_drive, led_host};
  wire [13:0] phy_controls = {
    dut.u_usb_macro.clk_in, dut.u_usb_macro.cmd_ready,
    dut.u_usb_macro.sts_valid, dut.u_usb_macro.sts_last,
    dut.u_usb_macro.din_valid, dut.u_usb_macro.din_last,
    dut.u_usb_macro.dout_ready, dut.u_usb_macro.dout_req_valid,
    dut.u_sata_phy.clk_in, dut.u_sata_phy.tx_k, dut.u_sata_phy.comreset
  };

  integer checks = 0;
  integer unknown = 0;
  reg [11:0] pads_bad = 12'd0;
  reg [13:0] phy_bad = 14'd0;

  initial begin
    rst_n = 1'b0;
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'bx;
    end
    repeat (20) @(posedge core_clk);
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b1;
    end
    repeat (40) @(posedge core_clk);

    // the SATA link comes up later than the other domains
    dut.u_sata_phy.phy_ready = 1'b1;
    repeat (400) begin
      @(negedge core_clk);
      checks = checks + 1;
      if (^{pads, phy_controls} === 1'bx) begin
        unknown = unknown + 1;
        for (integer i = 0; i < 12; i = i + 1) begin
          if (pads[i] !== 1'b0 && pads[i] !== 1'b1) pads_bad[i] = 1'b1;
        end
        for (integer i = 0; i < 14; i = i + 1) begin
          if (phy_controls[i] !== 1'b0 && phy_controls[i] !== 1'b1) phy_bad[i] = 1'b1;
        end
        if (unknown <= 3) begin
          $display("unknown control output at %0t: pads %b, PHY pins %b", $time, pads, phy_controls);
        end
      end
    end

    // ---------------------------------------------------------------- verdict
    if (pads_bad[11:8] != 0)  $display("unknown pad: scan_out mask %b", pads_bad[11:8]);
    if (pads_bad[7])          $display("unknown pad: bist_done");
    if (pads_bad[6])          $display("unknown pad: bist_fail");
    if (pads_bad[5:1] != 0)   $display("unknown pad: led_drive mask %b", pads_bad[5:1]);
    if (pads_bad[0])          $display("unknown pad: led_host");
    if (phy_bad[13])          $display("unknown PHY pin: usb clk_in");
    if (phy_bad[12:6] != 0)   $display("unknown PHY pin: usb cmd_ready..dout_req_valid mask %b", phy_bad[12:6]);
    if (phy_bad[5])           $display("unknown PHY pin: sata clk_in");
    if (phy_bad[4:1] != 0)    $display("unknown PHY pin: sata tx_k mask %b", phy_bad[4:1]);
    if (phy_bad[0])           $display("unknown PHY pin: sata comreset");
    if (unknown == 0) begin
      $display("XCHECK PASS %0d cycles", checks);
    end else begin
      $display("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown, checks);
    end
    $finish;
  end

endmodule
