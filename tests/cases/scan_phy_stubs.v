// ============================================================================
// scan_phy_stubs.v
// Quiet PHY macros for the scan shift test
// ============================================================================

`timescale 1ns/1ps

module usb_phy_ctrl (
  output        clk_out,
  input         clk_in,
  output        rst_n_out,
  output [31:0] cmd_data,
  output        cmd_valid,
  output        cmd_last,
  input         cmd_ready,
  input  [31:0] sts_data,
  input  [15:0] sts_stream,
  input         sts_valid,
  input         sts_last,
  output        sts_ready,
  input  [31:0] din_data,
  input  [15:0] din_stream,
  input         din_valid,
  input         din_last,
  output        din_ready,
  output [31:0] dout_data,
  output [15:0] dout_stream,
  output        dout_valid,
  output        dout_last,
  input         dout_ready,
  input  [15:0] dout_req_stream,
  input  [15:0] dout_req_len,
  input         dout_req_valid,
  output        dout_req_ready,
  inout         ssrx_p,
  inout         ssrx_n,
  inout         sstx_p,
  inout         sstx_n,
  inout         dp,
  inout         dm,
  inout         vbus,
  inout         rext,
  inout         xi,
  inout         xo,
  inout  [1:0]  avdd,
  inout  [1:0]  avss
);

  assign clk_out        = 1'b0;
  assign rst_n_out      = 1'b0;
  assign cmd_data       = 32'd0;
  assign cmd_valid      = 1'b0;
  assign cmd_last       = 1'b0;
  assign sts_ready      = 1'b0;
  assign din_ready      = 1'b0;
  assign dout_data      = 32'd0;
  assign dout_stream    = 16'd0;
  assign dout_valid     = 1'b0;
  assign dout_last      = 1'b0;
  assign dout_req_ready = 1'b0;

endmodule

module sata_phy (
  output        clk_out,
  input         clk_in,
  output        phy_ready,
  input         comreset,
  output [31:0] rx_data,
  output [3:0]  rx_k,
  output        rx_err,
  input  [31:0] tx_data,
  input  [3:0]  tx_k,
  inout         rx_p,
  inout         rx_n,
  inout         tx_p,
  inout         tx_n,
  inout         rext,
  inout         refclk_p,
  inout         refclk_n,
  inout  [1:0]  avdd,
  inout  [1:0]  avss
);

  assign clk_out   = 1'b0;
  assign phy_ready = 1'b0;
  assign rx_data   = 32'd0;
  assign rx_k      = 4'd0;
  assign rx_err    = 1'b0;

endmodule
