// ============================================================================
// fis_dispatch.sv
// Receive FIS queue reader and dispatch
// ============================================================================

module fis_dispatch
  import hfbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // receive queue, core side
  input  logic                        rxq_up,
  input  logic                        rxq_valid,
  input  logic [31:0]                 rxq_data,
  output logic                        rxq_ready,
  input  logic                        rxr_valid,
  input  rx_rec_t                     rxr_data,
  output logic                        rxr_ready,

  // payload to the mover
  input  logic [DRIVES-1:0]           pio_expect,
  input  logic [CONTEXTS-1:0]         ctx_drop,
  output logic                        rxd_valid,
  output logic [31:0]                 rxd_data,
  output logic [DRIVE_BITS-1:0]       rxd_drive,
  output logic [CTX_BITS-1:0]         rxd_ctx,
  output logic                        rxd_internal,
  input  logic                        rxd_ready,
  output logic                        rxd_end_valid,
  output logic                        rxd_end_bad,
  input  logic                        rxd_end_ready,

  // scoreboard
  output logic                        sb_setup_valid,
  output logic [DRIVE_BITS-1:0]       sb_setup_drive,
  output logic [4:0]                  sb_setup_ncq,
  output logic                        sb_setup_write,
  output logic                        sb_setup_auto,
  input  logic                        sb_setup_done,
  input  logic                        sb_setup_hit,
  input  logic [CTX_BITS-1:0]         sb_setup_ctx,
  output logic                        sb_act_valid,
  output logic [DRIVE_BITS-1:0]       sb_act_drive,
  output logic                        sb_sdb_valid,
  output logic [DRIVE_BITS-1:0]       sb_sdb_drive,
  output logic [NCQ_TAGS-1:0]         sb_sdb_mask,

  // whole FIS events
  output logic                        ev_valid,
  output logic [7:0]                  ev_type,
  output logic [3:0]                  ev_port,
  output logic [7:0]                  ev_status,
  output logic [7:0]                  ev_end_status,

  // Data FIS ends and setup outcomes
  output logic                        dend_valid,
  output logic [DRIVE_BITS-1:0]       dend_drive,
  output logic                        dend_bad,
  output logic                        setup_fault_valid,
  output logic [DRIVE_BITS-1:0]       setup_fault_drive,
  output logic                        protocol_valid,
  output logic [CTX_BITS-1:0]         protocol_ctx,

  // latency monitor
  output logic                        monitor_visible,
  output logic                        monitor_take,
  output logic                        monitor_measured,
  output logic                        monitor_ctx_valid,
  output logic [CTX_BITS-1:0]         monitor_ctx,

  output logic [DRIVES-1:0]           rx_activity,
  output logic [15:0]                 stat_link_errors
);

  // ==========================================================================
  // Record decode
  // ==========================================================================

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_FIS,
    MODE_DATA,
    MODE_END,
    MODE_ABORT
  } mode_t;

  mode_t mode;

  logic rec_fis;
  logic rec_start;
  logic rec_end;
  logic port_valid;
  logic rec_setup;
  logic rec_activate;
  logic take_idle;
  logic data_expected;

  assign rec_fis      = rxr_data.kind == RX_REC_FIS;
  assign rec_start    = rxr_data.kind == RX_REC_DATA_START;
  assign rec_end      = rxr_data.kind == RX_REC_DATA_END;
  assign port_valid   = rxr_data.pm_port < 4'(DRIVES);
  assign rec_setup    = rec_fis && rxr_data.fis_type == FIS_DMA_SETUP && port_valid;
  assign rec_activate = rec_fis && rxr_data.fis_type == FIS_DMA_ACT && port_valid;
  assign take_idle    = (mode == MODE_IDLE) && rxr_valid && rxq_up;

  // a Data FIS is taken only from a drive that expects PIO data or has an
  // open read
  logic [DRIVES-1:0] read_open;

  assign data_expected = pio_expect[rxr_data.pm_port[DRIVE_BITS-1:0]] ||
                         read_open[rxr_data.pm_port[DRIVE_BITS-1:0]];

  // ==========================================================================
  // Dword pipeline
  // ==========================================================================

  // The queue's read data comes straight from the SRAM pins, so it lands in a
  // plain capture register before any decode or mux.
  logic        capture_valid;
  logic [31:0] capture_data;
  logic [2:0]  fifo_valid;
  logic [31:0] fifo_data [3];
  logic [1:0]  fifo_count;
  logic        pop;
  logic        take_word;
  logic        pipe_room;
  logic [11:0] take_left;
  logic [11:0] data_taken;
  logic        end_visible;
  logic        data_take_ok;

  assign fifo_count   = 2'(fifo_valid[0]) + 2'(fifo_valid[1]) + 2'(fifo_valid[2]);
  assign pipe_room    = (fifo_count + 2'(capture_valid)) <= 2'd2;
  assign end_visible  = rxr_valid && rec_end;
  assign data_take_ok = !end_visible || (data_taken != rxr_data.count);

  always_comb begin
    rxq_ready = 1'b0;
    if (rxq_up && pipe_room) begin
      if (mode == MODE_FIS) begin
        rxq_ready = take_left != 12'd0;
      end else if (mode == MODE_DATA) begin
        rxq_ready = data_take_ok;
      end
    end
  end

  assign take_word = rxq_valid && rxq_ready;

  always_ff @(posedge clk) begin
    capture_data <= rxq_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= take_word;
    end
  end

  // shift FIFO, head in entry 0
  logic [1:0] write_slot;

  assign write_slot = fifo_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      fifo_data[0] <= fifo_data[1];
      fifo_data[1] <= fifo_data[2];
    end
    if (capture_valid) begin
      fifo_data[write_slot] <= capture_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= '0;
    end else if (!rxq_up) begin
      fifo_valid <= '0;
    end else begin
      if (pop) begin
        fifo_valid <= {1'b0, fifo_valid[2:1]};
      end
      if (capture_valid) begin
        fifo_valid[write_slot] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Mode and counters
  // ==========================================================================

  logic [3:0]            rec_port;
  logic [7:0]            rec_type;
  logic [11:0]           rec_last;
  logic [11:0]           word_index;
  logic                  data_forward;
  logic [DRIVE_BITS-1:0] data_drive;
  logic                  data_bad;
  logic                  last_word;
  logic                  data_done;

  assign last_word = (mode == MODE_FIS) && fifo_valid[0] && (word_index == rec_last);
  assign data_done = (mode == MODE_DATA) && end_visible && (data_taken == rxr_data.count)
                     && (fifo_count == 2'd0) && !capture_valid;

  always_comb begin
    pop = 1'b0;
    if (fifo_valid[0] && rxq_up) begin
      if (mode == MODE_FIS) begin
        pop = 1'b1;
      end else if (mode == MODE_DATA) begin
        pop = !data_forward || rxd_ready;
      end
    end
  end

  always_comb begin
    rxr_ready = 1'b0;
    if (take_idle) begin
      rxr_ready = 1'b1;
    end else if (data_done) begin
      rxr_ready = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= MODE_IDLE;
      rec_port     <= '0;
      rec_type     <= '0;
      rec_last     <= '0;
      word_index   <= '0;
      take_left    <= '0;
      data_taken   <= '0;
      data_forward <= 1'b0;
      data_drive   <= '0;
      data_bad     <= 1'b0;
    end else if (mode == MODE_ABORT) begin
      data_bad <= 1'b1;
      mode     <= MODE_END;
    end else if (mode == MODE_END) begin
      if (rxd_end_ready) begin
        mode <= MODE_IDLE;
      end
    end else if (!rxq_up) begin
      take_left  <= '0;
      data_taken <= '0;
      mode       <= (mode == MODE_DATA && data_forward) ? MODE_ABORT : MODE_IDLE;
    end else begin
      if (take_word && mode == MODE_FIS) begin
        take_left <= take_left - 12'd1;
      end
      if (take_word && mode == MODE_DATA) begin
        data_taken <= data_taken + 12'd1;
      end
      if (pop && mode == MODE_FIS) begin
        word_index <= word_index + 12'd1;
      end

      case (mode)
        MODE_IDLE: begin
          if (take_idle) begin
            rec_port     <= rxr_data.pm_port;
            rec_type     <= rxr_data.fis_type;
            rec_last     <= rxr_data.count - 12'd1;
            word_index   <= '0;
            take_left    <= rxr_data.count;
            data_taken   <= '0;
            data_forward <= port_valid && data_expected;
            data_drive   <= rxr_data.pm_port[DRIVE_BITS-1:0];
            if (rec_start) begin
              mode <= MODE_DATA;
            end else if (rec_fis && rxr_data.count != 12'd0) begin
              mode <= MODE_FIS;
            end
          end
        end
        MODE_FIS: begin
          if (last_word) begin
            mode <= MODE_IDLE;
          end
        end
        MODE_DATA: begin
          if (data_done) begin
            data_bad <= rxr_data.crc_bad;
            mode     <= data_forward ? MODE_END : MODE_IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Payload hand-off
  // ==========================================================================

  logic [DRIVES-1:0][CTX_BITS-1:0] read_ctx;
  logic [DRIVES-1:0][CTX_BITS-1:0] write_ctx;

  assign rxd_valid     = (mode == MODE_DATA) && data_forward && fifo_valid[0] && rxq_up;
  assign rxd_data      = fifo_data[0];
  assign rxd_drive     = data_drive;
  assign rxd_end_valid = mode == MODE_END;
  assign rxd_end_bad   = data_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_ctx      <= '0;
      rxd_internal <= 1'b0;
    end else if (take_idle && rec_start) begin
      rxd_ctx      <= read_ctx[rxr_data.pm_port[DRIVE_BITS-1:0]];
      rxd_internal <= pio_expect[rxr_data.pm_port[DRIVE_BITS-1:0]];
    end
  end

  // ==========================================================================
  // DMA Setup, DMA Activate and SDB
  // ==========================================================================

  // Setup and activate leave from the record alone, one cycle after it is
  // readable. Their dwords are read and dropped afterwards.
  logic                  setup_pending;
  logic                  setup_write;
  logic                  setup_offset;
  logic                  setup_measured;
  logic [DRIVE_BITS-1:0] setup_drive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_setup_valid <= 1'b0;
      sb_setup_drive <= '0;
      sb_setup_ncq   <= '0;
      sb_setup_write <= 1'b0;
      sb_setup_auto  <= 1'b0;
      sb_act_valid   <= 1'b0;
      sb_act_drive   <= '0;
      setup_pending  <= 1'b0;
      setup_write    <= 1'b0;
      setup_offset   <= 1'b0;
      setup_measured <= 1'b0;
      setup_drive    <= '0;
    end else begin
      sb_setup_valid <= take_idle && rec_setup;
      sb_act_valid   <= take_idle && rec_activate;
      if (take_idle) begin
        sb_setup_drive <= rxr_data.pm_port[DRIVE_BITS-1:0];
        sb_setup_ncq   <= rxr_data.tag;
        sb_setup_write <= !rxr_data.dir_d2h;
        sb_setup_auto  <= rxr_data.auto_act;
        sb_act_drive   <= rxr_data.pm_port[DRIVE_BITS-1:0];
      end
      if (sb_setup_valid) begin
        setup_pending  <= 1'b1;
        setup_write    <= sb_setup_write;
        setup_measured <= sb_setup_write && sb_setup_auto;
        setup_drive    <= sb_setup_drive;
      end else if (sb_setup_done) begin
        setup_pending <= 1'b0;
      end
      if (take_idle && rec_setup) begin
        setup_offset <= rxr_data.offset_nz;
      end
    end
  end

  logic setup_taken;

  assign setup_taken = sb_setup_done && sb_setup_hit && setup_pending;

  // Each drive's registers start at its own first context, so a segment
  // never names another drive's context.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < DRIVES; d++) begin
        read_ctx[d]  <= CTX_BITS'(d * LIVE_CONTEXTS);
        write_ctx[d] <= CTX_BITS'(d * LIVE_CONTEXTS);
      end
    end else if (setup_taken) begin
      if (setup_write) begin
        write_ctx[setup_drive] <= sb_setup_ctx;
      end else begin
        read_ctx[setup_drive] <= sb_setup_ctx;
      end
    end
  end

  // a read stays open from its DMA Setup until its context drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open <= '0;
    end else begin
      for (int d = 0; d < DRIVES; d++) begin
        if (setup_taken && !setup_write && setup_drive == DRIVE_BITS'(d)) begin
          read_open[d] <= 1'b1;
        end else if (ctx_drop[read_ctx[d]]) begin
          read_open[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_fault_valid <= 1'b0;
      setup_fault_drive <= '0;
      protocol_valid    <= 1'b0;
      protocol_ctx      <= '0;
    end else begin
      setup_fault_valid <= sb_setup_done && setup_pending && (!sb_setup_hit || setup_offset);
      setup_fault_drive <= setup_drive;
      protocol_valid    <= sb_setup_done && setup_pending && sb_setup_hit && setup_offset;
      protocol_ctx      <= sb_setup_ctx;
    end
  end

  // ==========================================================================
  // Whole FIS fields
  // ==========================================================================

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word3;

  always_ff @(posedge clk) begin
    if (pop && mode == MODE_FIS) begin
      case (word_index)
        12'd0:   word0 <= fifo_data[0];
        12'd1:   word1 <= fifo_data[0];
        12'd3:   word3 <= fifo_data[0];
        default: ;
      endcase
    end
  end

  // The last dword is taken from the FIFO head directly so that a FIS of
  // fewer than four dwords still reports its own fields.
  logic [31:0] field0;
  logic [31:0] field1;
  logic [31:0] field3;

  assign field0 = (word_index == 12'd0) ? fifo_data[0] : word0;
  assign field1 = (word_index == 12'd1) ? fifo_data[0] : word1;
  assign field3 = (word_index == 12'd3) ? fifo_data[0] : word3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid      <= 1'b0;
      ev_type       <= '0;
      ev_port       <= '0;
      ev_status     <= '0;
      ev_end_status <= '0;
      sb_sdb_valid  <= 1'b0;
      sb_sdb_drive  <= '0;
      sb_sdb_mask   <= '0;
    end else begin
      ev_valid     <= last_word && rxq_up;
      sb_sdb_valid <= last_word && rxq_up && rec_type == FIS_SDB && rec_port < 4'(DRIVES);
      if (last_word) begin
        ev_type       <= rec_type;
        ev_port       <= rec_port;
        ev_status     <= field0[23:16];
        ev_end_status <= field3[31:24];
        sb_sdb_drive  <= rec_port[DRIVE_BITS-1:0];
        sb_sdb_mask   <= field1;
      end
    end
  end

  // ==========================================================================
  // Data ends, activity and link errors
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dend_valid       <= 1'b0;
      dend_drive       <= '0;
      dend_bad         <= 1'b0;
      rx_activity      <= '0;
      stat_link_errors <= '0;
    end else begin
      dend_valid <= (mode == MODE_END) && rxd_end_ready;
      dend_drive <= data_drive;
      dend_bad   <= data_bad;
      for (int d = 0; d < DRIVES; d++) begin
        rx_activity[d] <= take_idle && !rec_end && rxr_data.pm_port == 4'(d);
      end
      if (data_done && rxr_data.crc_bad && stat_link_errors != 16'hFFFF) begin
        stat_link_errors <= stat_link_errors + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Latency monitor taps
  // ==========================================================================

  assign monitor_visible  = (mode == MODE_IDLE) && rxq_up && (rxr_valid || rxq_valid);
  assign monitor_take     = take_idle;
  assign monitor_measured = (rec_setup && !rxr_data.dir_d2h && rxr_data.auto_act) || rec_activate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_ctx_valid <= 1'b0;
      monitor_ctx       <= '0;
    end else begin
      monitor_ctx_valid <= (take_idle && rec_activate)
                           || (sb_setup_done && setup_pending && sb_setup_hit && setup_measured);
      if (take_idle && rec_activate) begin
        monitor_ctx <= write_ctx[rxr_data.pm_port[DRIVE_BITS-1:0]];
      end else begin
        monitor_ctx <= sb_setup_ctx;
      end
    end
  end

endmodule
