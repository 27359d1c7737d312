// ============================================================================
// usb_bridge.sv
// USB pipes, data queues and their crossings
// ============================================================================

module usb_bridge
  import hfbs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  output logic        usb_up,
  input  logic        cmd_accept,

  // ---------------------------------------------------------------- core side
  output logic        cmd_valid,
  output logic [31:0] cmd_data,
  output logic        cmd_last,
  input  logic        cmd_ready,
  input  logic        sts_valid,
  input  logic [31:0] sts_data,
  input  logic [15:0] sts_stream,
  input  logic        sts_last,
  output logic        sts_ready,
  input  logic        dreq_valid,
  input  logic [15:0] dreq_stream,
  input  logic [15:0] dreq_len,
  output logic        dreq_ready,
  output logic        din_up,
  input  logic        din_valid,
  input  logic [31:0] din_data,
  output logic        din_ready,
  input  logic        din_end,
  input  logic [15:0] din_stream,
  input  logic        din_last,
  output logic [8:0]  din_room,
  output logic        dout_up,
  output logic        dout_valid,
  output logic [31:0] dout_data,
  input  logic        dout_ready,
  output logic        dout_rec_valid,
  output logic [15:0] dout_rec_stream,
  output logic [8:0]  dout_rec_count,
  input  logic        dout_rec_ready,

  // ---------------------------------------------------------------- macro pins
  input  logic [31:0] usb_cmd_data,
  input  logic        usb_cmd_valid,
  input  logic        usb_cmd_last,
  output logic        usb_cmd_ready,
  output logic [31:0] usb_sts_data,
  output logic [15:0] usb_sts_stream,
  output logic        usb_sts_valid,
  output logic        usb_sts_last,
  input  logic        usb_sts_ready,
  output logic [31:0] usb_din_data,
  output logic [15:0] usb_din_stream,
  output logic        usb_din_valid,
  output logic        usb_din_last,
  input  logic        usb_din_ready,
  input  logic [31:0] usb_dout_data,
  input  logic [15:0] usb_dout_stream,
  input  logic        usb_dout_valid,
  input  logic        usb_dout_last,
  output logic        usb_dout_ready,
  output logic [15:0] usb_dreq_stream,
  output logic [15:0] usb_dreq_len,
  output logic        usb_dreq_valid,
  input  logic        usb_dreq_ready,

  // ---------------------------------------------------------------- memory BIST
  input  bist_req_t   bist_dinq_a,
  output logic [31:0] bist_dinq_a_dout,
  input  bist_req_t   bist_dinq_b,
  output logic [31:0] bist_dinq_b_dout,
  input  bist_req_t   bist_doutq_a,
  output logic [31:0] bist_doutq_a_dout,
  input  bist_req_t   bist_doutq_b,
  output logic [31:0] bist_doutq_b_dout
);

  // ==========================================================================
  // Command pipe, usb to core
  // ==========================================================================

  logic        accept_usb;
  logic        cmd_w_up;
  logic        cmd_r_up;
  logic        cmd_rx_valid;
  logic [32:0] cmd_rx_data;
  logic        cmd_rx_ready;

  sync_cell u_sync_accept (
    .clk   (usb_clk),
    .rst_n (usb_rst_n),
    .d     (cmd_accept),
    .q     (accept_usb)
  );

  pipe_receiver #(
    .WIDTH (33)
  ) u_cmd_rx (
    .clk       (usb_clk),
    .rst_n     (usb_rst_n),
    .enable    (cmd_w_up && accept_usb),
    .flush     (!cmd_w_up),
    .pin_valid (usb_cmd_valid),
    .pin_data  ({usb_cmd_last, usb_cmd_data}),
    .pin_ready (usb_cmd_ready),
    .out_valid (cmd_rx_valid),
    .out_data  (cmd_rx_data),
    .out_ready (cmd_rx_ready)
  );

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_BITS (4)
  ) u_cmd_fifo (
    .w_clk   (usb_clk),
    .w_rst_n (usb_rst_n),
    .w_up    (cmd_w_up),
    .w_valid (cmd_rx_valid),
    .w_data  (cmd_rx_data),
    .w_ready (cmd_rx_ready),
    .r_clk   (core_clk),
    .r_rst_n (core_rst_n),
    .r_up    (cmd_r_up),
    .r_valid (cmd_valid),
    .r_data  ({cmd_last, cmd_data}),
    .r_ready (cmd_ready)
  );

  // ==========================================================================
  // Data-in queue, core to usb
  // ==========================================================================

  // record: {stream, count, last}
  logic        dinq_w_ready;
  logic        dinq_wr_ready;
  logic [8:0]  din_count;
  logic        din_write;
  logic [15:0] din_written;
  logic        dinq_r_up;
  logic        dinq_r_valid;
  logic [31:0] dinq_r_data;
  logic        dinq_r_ready;
  logic        dinq_rr_valid;
  logic [25:0] dinq_rr_data;
  logic        dinq_rr_ready;

  // A burst is closed by exactly one record and only this side pushes
  // records, so a record slot free at the first dword stays free to the end.
  assign din_ready = dinq_w_ready && dinq_wr_ready;
  assign din_write = din_valid && din_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      din_count   <= '0;
      din_written <= '0;
    end else if (!din_up) begin
      din_count   <= '0;
      din_written <= '0;
    end else begin
      if (din_end) begin
        din_count <= '0;
      end else if (din_write) begin
        din_count <= din_count + 9'd1;
      end
      if (din_write) begin
        din_written <= din_written + 16'd1;
      end
    end
  end

  async_queue #(
    .ADDR_BITS (8),
    .REC_BITS  (26)
  ) u_dinq (
    .w_clk       (core_clk),
    .w_rst_n     (core_rst_n),
    .w_up        (din_up),
    .w_valid     (din_valid && dinq_wr_ready),
    .w_data      (din_data),
    .w_ready     (dinq_w_ready),
    .w_commit    (din_end),
    .w_discard   (1'b0),
    .w_room      (din_room),
    .w_total     (),
    .wr_valid    (din_end),
    .wr_data     ({din_stream, din_count + 9'(din_write), din_last}),
    .wr_ready    (dinq_wr_ready),
    .r_clk       (usb_clk),
    .r_rst_n     (usb_rst_n),
    .r_up        (dinq_r_up),
    .r_valid     (dinq_r_valid),
    .r_data      (dinq_r_data),
    .r_ready     (dinq_r_ready),
    .r_total     (),
    .rr_valid    (dinq_rr_valid),
    .rr_data     (dinq_rr_data),
    .rr_ready    (dinq_rr_ready),
    .bist_a      (bist_dinq_a),
    .bist_a_dout (bist_dinq_a_dout),
    .bist_b      (bist_dinq_b),
    .bist_b_dout (bist_dinq_b_dout)
  );

  // ---------------------------------------------------------------- burst reader
  logic [8:0]  din_left;
  logic [15:0] din_burst_stream;
  logic        din_burst_last;
  logic        din_tx_valid;
  logic        din_tx_ready;
  logic        din_taken;
  logic [15:0] din_delivered;

  assign dinq_rr_ready = dinq_r_up && (din_left == 9'd0);
  assign din_tx_valid  = dinq_r_valid && (din_left != 9'd0);
  assign dinq_r_ready  = din_tx_ready && (din_left != 9'd0);

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      din_left         <= '0;
      din_burst_stream <= '0;
      din_burst_last   <= 1'b0;
    end else if (!dinq_r_up) begin
      din_left <= '0;
    end else if (dinq_rr_valid && dinq_rr_ready) begin
      din_left         <= dinq_rr_data[9:1];
      din_burst_stream <= dinq_rr_data[25:10];
      din_burst_last   <= dinq_rr_data[0];
    end else if (din_tx_valid && din_tx_ready) begin
      din_left <= din_left - 9'd1;
    end
  end

  pipe_transmitter #(
    .WIDTH (49)
  ) u_din_tx (
    .clk       (usb_clk),
    .rst_n     (usb_rst_n),
    .flush     (!dinq_r_up),
    .in_valid  (din_tx_valid),
    .in_data   ({din_burst_last && (din_left == 9'd1), din_burst_stream, dinq_r_data}),
    .in_ready  (din_tx_ready),
    .pin_valid (usb_din_valid),
    .pin_data  ({usb_din_last, usb_din_stream, usb_din_data}),
    .pin_ready (usb_din_ready)
  );

  // The macro's ready pin is registered before the count. The count then
  // lags by the registered take, which the status gate adds back, so the gate
  // sees the same number in every cycle.
  logic        din_taken_q;
  logic [15:0] din_counted;

  assign din_taken = usb_din_valid && usb_din_ready;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      din_taken_q <= 1'b0;
    end else begin
      din_taken_q <= dinq_r_up && din_taken;
    end
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      din_delivered <= '0;
    end else if (!dinq_r_up) begin
      din_delivered <= '0;
    end else if (din_taken_q) begin
      din_delivered <= din_delivered + 16'd1;
    end
  end

  assign din_counted = din_delivered + 16'(din_taken_q);

  // ==========================================================================
  // Status pipe, core to usb
  // ==========================================================================

  // Each IU carries the count of data-in dwords written before its first
  // dword in a header FIFO of its own. The usb side holds the IU until that
  // many dwords have left on the data-in pins.
  logic        sts_w_up;
  logic        sts_w_ready;
  logic        head_w_up;
  logic        head_w_ready;
  logic        sts_inside;
  logic        sts_first;

  assign sts_first = sts_valid && !sts_inside;
  assign sts_ready = sts_w_ready && (sts_inside || head_w_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_inside <= 1'b0;
    end else if (!sts_w_up || !head_w_up) begin
      sts_inside <= 1'b0;
    end else if (sts_valid && sts_ready) begin
      sts_inside <= !sts_last;
    end
  end

  logic        sts_r_up;
  logic        sts_r_valid;
  logic [32:0] sts_r_data;
  logic        sts_r_ready;
  logic        head_r_up;
  logic        head_r_valid;
  logic [31:0] head_r_data;
  logic        head_r_ready;

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_BITS (4)
  ) u_sts_fifo (
    .w_clk   (core_clk),
    .w_rst_n (core_rst_n),
    .w_up    (sts_w_up),
    .w_valid (sts_valid && (sts_inside || head_w_ready)),
    .w_data  ({sts_last, sts_data}),
    .w_ready (sts_w_ready),
    .r_clk   (usb_clk),
    .r_rst_n (usb_rst_n),
    .r_up    (sts_r_up),
    .r_valid (sts_r_valid),
    .r_data  (sts_r_data),
    .r_ready (sts_r_ready)
  );

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_BITS (2)
  ) u_sts_head (
    .w_clk   (core_clk),
    .w_rst_n (core_rst_n),
    .w_up    (head_w_up),
    .w_valid (sts_first && sts_w_ready),
    .w_data  ({sts_stream, din_written + 16'(din_write)}),
    .w_ready (head_w_ready),
    .r_clk   (usb_clk),
    .r_rst_n (usb_rst_n),
    .r_up    (head_r_up),
    .r_valid (head_r_valid),
    .r_data  (head_r_data),
    .r_ready (head_r_ready)
  );

  // ---------------------------------------------------------------- ordering gate
  logic        sts_open;
  logic [15:0] sts_open_stream;
  logic        din_short;
  logic        sts_tx_valid;
  logic        sts_tx_ready;
  logic        sts_links_up;

  assign sts_links_up = sts_r_up && head_r_up;
  assign din_short    = (din_counted - head_r_data[15:0]) >= 16'h8000;
  assign head_r_ready = sts_links_up && !sts_open && !din_short;
  assign sts_tx_valid = sts_open && sts_r_valid;
  assign sts_r_ready  = sts_open && sts_tx_ready;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      sts_open        <= 1'b0;
      sts_open_stream <= '0;
    end else if (!sts_links_up) begin
      sts_open <= 1'b0;
    end else if (head_r_valid && head_r_ready) begin
      sts_open        <= 1'b1;
      sts_open_stream <= head_r_data[31:16];
    end else if (sts_r_valid && sts_r_ready && sts_r_data[32]) begin
      sts_open <= 1'b0;
    end
  end

  pipe_transmitter #(
    .WIDTH (49)
  ) u_sts_tx (
    .clk       (usb_clk),
    .rst_n     (usb_rst_n),
    .flush     (!sts_links_up),
    .in_valid  (sts_tx_valid),
    .in_data   ({sts_r_data[32], sts_open_stream, sts_r_data[31:0]}),
    .in_ready  (sts_tx_ready),
    .pin_valid (usb_sts_valid),
    .pin_data  ({usb_sts_last, usb_sts_stream, usb_sts_data}),
    .pin_ready (usb_sts_ready)
  );

  // ==========================================================================
  // Data-out requests, core to usb
  // ==========================================================================

  logic        dreq_w_up;
  logic        dreq_r_up;
  logic        dreq_r_valid;
  logic [31:0] dreq_r_data;
  logic        dreq_r_ready;

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_BITS (2)
  ) u_dreq_fifo (
    .w_clk   (core_clk),
    .w_rst_n (core_rst_n),
    .w_up    (dreq_w_up),
    .w_valid (dreq_valid),
    .w_data  ({dreq_stream, dreq_len}),
    .w_ready (dreq_ready),
    .r_clk   (usb_clk),
    .r_rst_n (usb_rst_n),
    .r_up    (dreq_r_up),
    .r_valid (dreq_r_valid),
    .r_data  (dreq_r_data),
    .r_ready (dreq_r_ready)
  );

  pipe_transmitter #(
    .WIDTH (32)
  ) u_dreq_tx (
    .clk       (usb_clk),
    .rst_n     (usb_rst_n),
    .flush     (!dreq_r_up),
    .in_valid  (dreq_r_valid),
    .in_data   (dreq_r_data),
    .in_ready  (dreq_r_ready),
    .pin_valid (usb_dreq_valid),
    .pin_data  ({usb_dreq_stream, usb_dreq_len}),
    .pin_ready (usb_dreq_ready)
  );

  // ==========================================================================
  // Data-out queue, usb to core
  // ==========================================================================

  // record: {stream, count}
  logic        doutq_w_up;
  logic        dout_rx_valid;
  logic [48:0] dout_rx_data;
  logic        dout_rx_ready;
  logic        doutq_w_ready;
  logic        doutq_wr_ready;
  logic        dout_rx_last;
  logic        dout_write;
  logic [8:0]  dout_count;

  pipe_receiver #(
    .WIDTH (49)
  ) u_dout_rx (
    .clk       (usb_clk),
    .rst_n     (usb_rst_n),
    .enable    (doutq_w_up),
    .flush     (!doutq_w_up),
    .pin_valid (usb_dout_valid),
    .pin_data  ({usb_dout_last, usb_dout_stream, usb_dout_data}),
    .pin_ready (usb_dout_ready),
    .out_valid (dout_rx_valid),
    .out_data  (dout_rx_data),
    .out_ready (dout_rx_ready)
  );

  // the final dword of a burst waits for a record slot
  assign dout_rx_last  = dout_rx_data[48];
  assign dout_rx_ready = doutq_w_ready && (!dout_rx_last || doutq_wr_ready);
  assign dout_write    = dout_rx_valid && dout_rx_ready;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      dout_count <= '0;
    end else if (!doutq_w_up) begin
      dout_count <= '0;
    end else if (dout_write) begin
      dout_count <= dout_rx_last ? 9'd0 : dout_count + 9'd1;
    end
  end

  logic        doutq_r_up;

  async_queue #(
    .ADDR_BITS (8),
    .REC_BITS  (25)
  ) u_doutq (
    .w_clk       (usb_clk),
    .w_rst_n     (usb_rst_n),
    .w_up        (doutq_w_up),
    .w_valid     (dout_rx_valid && (!dout_rx_last || doutq_wr_ready)),
    .w_data      (dout_rx_data[31:0]),
    .w_ready     (doutq_w_ready),
    .w_commit    (dout_write && dout_rx_last),
    .w_discard   (1'b0),
    .w_room      (),
    .w_total     (),
    .wr_valid    (dout_rx_valid && dout_rx_last && doutq_w_ready),
    .wr_data     ({dout_rx_data[47:32], dout_count + 9'd1}),
    .wr_ready    (doutq_wr_ready),
    .r_clk       (core_clk),
    .r_rst_n     (core_rst_n),
    .r_up        (doutq_r_up),
    .r_valid     (dout_valid),
    .r_data      (dout_data),
    .r_ready     (dout_ready),
    .r_total     (),
    .rr_valid    (dout_rec_valid),
    .rr_data     ({dout_rec_stream, dout_rec_count}),
    .rr_ready    (dout_rec_ready),
    .bist_a      (bist_doutq_a),
    .bist_a_dout (bist_doutq_a_dout),
    .bist_b      (bist_doutq_b),
    .bist_b_dout (bist_doutq_b_dout)
  );

  assign dout_up = doutq_r_up;

  // ==========================================================================
  // Core-side readiness
  // ==========================================================================

  // every crossing is up only with both of its domains out of reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      usb_up <= 1'b0;
    end else begin
      usb_up <= cmd_r_up && sts_w_up && head_w_up && dreq_w_up && din_up && doutq_r_up;
    end
  end

endmodule
