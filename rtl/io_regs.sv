// ============================================================================
// io_regs.sv
// Registers beside the slow pads
// ============================================================================

module io_regs (
  input  logic       clk,
  input  logic       rst_n_pad,
  input  logic       test_mode_pad,
  input  logic       scan_en_pad,
  input  logic [3:0] strap_pad,
  input  logic       bist_start_pad,
  output logic       chip_rst_n,
  output logic       test_mode_q,
  output logic       scan_en_q,
  output logic [3:0] strap_q,
  output logic       bist_start_q,
  input  logic       bist_done_in,
  input  logic       bist_fail_in,
  input  logic [4:0] drive_activity,
  input  logic       host_activity,
  input  logic [4:0] drive_present,
  input  logic       usb_up,
  output logic       bist_done_pad,
  output logic       bist_fail_pad,
  output logic [4:0] led_drive_pad,
  output logic       led_host_pad
);

  // ---------------------------------------------------------------- test controls
  // No reset on these two: the modes' case analysis sits on their outputs, and scan
  // must never shift them. The scan enable is one clock late, which the test protocol allows.
  always_ff @(posedge clk) begin
    test_mode_q <= test_mode_pad;
    scan_en_q   <= scan_en_pad;
  end

  // ---------------------------------------------------------------- chip reset
  reset_sync u_rst_sync (
    .clk        (clk),
    .arst_n     (rst_n_pad),
    .test_mode  (test_mode_q),
    .test_rst_n (rst_n_pad),
    .rst_n      (chip_rst_n)
  );

  // ---------------------------------------------------------------- straps and BIST start
  logic bist_start_meta;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      strap_q         <= 4'd0;
      bist_start_meta <= 1'b0;
      bist_start_q    <= 1'b0;
    end else begin
      strap_q         <= strap_pad;
      bist_start_meta <= bist_start_pad;
      bist_start_q    <= bist_start_meta;
    end
  end

  // ---------------------------------------------------------------- BIST result pads
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      bist_done_pad <= 1'b0;
      bist_fail_pad <= 1'b0;
    end else begin
      bist_done_pad <= bist_done_in;
      bist_fail_pad <= bist_fail_in;
    end
  end

  // ---------------------------------------------------------------- activity LEDs
  // A tick every 65,536 core cycles (0.55 ms); an LED stays lit 32 ticks (17.8 ms)
  // after the last activity, long enough to see.
  logic [15:0] prescale;
  logic        tick;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      prescale <= 16'd0;
      tick     <= 1'b0;
    end else begin
      prescale <= prescale + 16'd1;
      tick     <= &prescale;
    end
  end

  logic [5:0]      activity;
  logic [5:0]      shown;
  logic [5:0][4:0] hold_ticks;
  logic [5:0]      lit;

  // A drive's LED is dark while the drive is not present, from a SATA reset
  // until bring-up, and the host LED while the USB crossing is down. The BIST
  // hold resets the core, so every LED is dark through it.
  assign activity = {host_activity, drive_activity};
  assign shown    = {usb_up, drive_present};

  for (genvar led = 0; led < 6; led++) begin : g_led
    always_ff @(posedge clk or negedge chip_rst_n) begin
      if (!chip_rst_n) begin
        hold_ticks[led] <= 5'd0;
        lit[led]        <= 1'b0;
      end else if (!shown[led]) begin
        hold_ticks[led] <= 5'd0;
        lit[led]        <= 1'b0;
      end else begin
        if (activity[led]) begin
          hold_ticks[led] <= 5'd31;
        end else if (tick && hold_ticks[led] != 5'd0) begin
          hold_ticks[led] <= hold_ticks[led] - 5'd1;
        end
        lit[led] <= activity[led] || hold_ticks[led] != 5'd0;
      end
    end
  end

  // strap[3] set means the LEDs are active low
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      led_drive_pad <= 5'd0;
      led_host_pad  <= 1'b0;
    end else begin
      led_drive_pad <= lit[4:0] ^ {5{strap_q[3]}};
      led_host_pad  <= lit[5] ^ strap_q[3];
    end
  end

endmodule
