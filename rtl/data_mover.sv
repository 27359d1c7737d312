// ============================================================================
// data_mover.sv
// 64-bit staging-buffer datapath for five drives
// ============================================================================

module data_mover
  import hfbs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // ---------------------------------------------------------------- receive data from the router
  input  logic                               rxd_valid,
  input  logic [31:0]                        rxd_data,
  input  logic [DRIVE_BITS-1:0]              rxd_drive,
  input  logic [CTX_BITS-1:0]                rxd_ctx,
  input  logic                               rxd_internal,
  output logic                               rxd_ready,
  input  logic                               rxd_end_valid,
  input  logic                               rxd_end_bad,
  output logic                               rxd_end_ready,

  output logic                               snp_valid,
  output logic [DRIVE_BITS-1:0]              snp_drive,
  output logic [5:0]                         snp_index,
  output logic [63:0]                        snp_data,

  input  logic                               rtx_valid,
  input  logic [31:0]                        rtx_data,
  input  logic                               rtx_last,
  input  logic [7:0]                         rtx_owner,
  output logic                               rtx_ready,

  // ---------------------------------------------------------------- scoreboard
  input  logic                               gr_valid,
  input  logic [CTX_BITS-1:0]                gr_ctx,
  input  logic [DRIVE_BITS-1:0]              gr_drive,
  input  logic [8:0]                         gr_addr,
  input  logic [11:0]                        gr_dwords,
  output logic                               gr_take,

  output logic                               mv_din_valid,
  input  logic                               mv_din_ready,
  output logic [CTX_BITS-1:0]                mv_din_ctx,
  output logic [1:0]                         mv_din_gen,
  output logic [7:0]                         mv_din_dwords,
  output logic                               mv_drain_valid,
  output logic [CTX_BITS-1:0]                mv_drain_ctx,
  output logic                               mv_look_valid,
  output logic [CTX_BITS-1:0]                mv_look_ctx,
  output logic                               mv_dout_word_valid,
  output logic [CTX_BITS-1:0]                mv_dout_word_ctx,
  output logic [1:0]                         mv_dout_word_gen,
  output logic                               mv_tx_word_valid,
  output logic                               mv_tx_fis_end,
  output logic [CONTEXTS-1:0]                mv_dout_pending,

  input  logic                               dq_valid,
  input  logic [CTX_BITS-1:0]                dq_ctx,
  input  logic [1:0]                         dq_gen,
  input  logic [15:0]                        dq_stream,
  input  logic [15:0]                        dq_len,
  input  logic [7:0]                         dq_addr,
  output logic                               dq_ready,

  input  logic [CONTEXTS-1:0][1:0]           ctx_gen,
  input  logic [CONTEXTS-1:0]                ctx_drop,
  input  logic [6:0]                         ctx_tx_fill,
  input  logic                               ctx_tx_drop,
  input  logic [1:0]                         ctx_look_gen,
  input  logic [7:0]                         ctx_look_tail,
  input  logic [15:0]                        ctx_look_uas_tag,

  // ---------------------------------------------------------------- transmit queue
  input  logic                               txq_up,
  output logic                               txq_valid,
  output logic [31:0]                        txq_data,
  input  logic                               txq_ready,
  output logic                               txq_commit,
  input  logic [9:0]                         txq_room,
  output logic                               txr_valid,
  output tx_rec_t                            txr_data,
  input  logic                               txr_ready,

  // ---------------------------------------------------------------- data-in queue
  input  logic                               din_up,
  output logic                               din_valid,
  output logic [31:0]                        din_data,
  input  logic                               din_ready,
  output logic                               din_end,
  output logic [15:0]                        din_stream,
  output logic                               din_last,
  input  logic [8:0]                         din_room,

  // ---------------------------------------------------------------- data-out queue and requests
  input  logic                               dout_up,
  input  logic                               dout_valid,
  input  logic [31:0]                        dout_data,
  output logic                               dout_ready,
  input  logic                               dout_rec_valid,
  input  logic [15:0]                        dout_rec_stream,
  input  logic [8:0]                         dout_rec_count,
  output logic                               dout_rec_ready,
  output logic                               dreq_valid,
  output logic [15:0]                        dreq_stream,
  output logic [15:0]                        dreq_len,
  input  logic                               dreq_ready,

  // ---------------------------------------------------------------- UAS engine data-in
  input  logic                               ue_valid,
  input  logic [31:0]                        ue_data,
  input  logic [15:0]                        ue_stream,
  input  logic                               ue_last,
  output logic                               ue_ready,

  // ---------------------------------------------------------------- latency monitor
  output logic                               first_read,
  output logic [CTX_BITS-1:0]                first_read_ctx,

  // ---------------------------------------------------------------- staging buffers
  output logic [DRIVES-1:0]                  buf_men,
  output logic [DRIVES-1:0]                  buf_wen,
  output logic [DRIVES-1:0]                  buf_ren,
  output logic [DRIVES-1:0][8:0]             buf_addr,
  output logic [DRIVES-1:0][63:0]            buf_din,
  input  logic [DRIVES-1:0][63:0]            buf_dout
);

  localparam int SLICE_BITS = $clog2(SLICE_WORDS);
  localparam int REQ_DEPTH  = 4;

  // ==========================================================================
  // Receive packing into the read rings
  // ==========================================================================

  logic [DRIVES-1:0]                 word_push;
  logic [DRIVES-1:0][7:0]            write_addr;
  logic [DRIVES-1:0]                 segment_open;
  logic [DRIVES-1:0]                 segment_close;
  logic [DRIVES-1:0]                 room_ok;
  logic [DRIVES-1:0]                 head_valid;
  logic [DRIVES-1:0][CTX_BITS-1:0]   head_ctx;
  logic [DRIVES-1:0][1:0]            head_gen;
  logic [DRIVES-1:0]                 head_internal;
  logic [DRIVES-1:0]                 head_first;
  logic [DRIVES-1:0][7:0]            head_dwords;
  logic [DRIVES-1:0]                 head_pop;
  logic [DRIVES-1:0][7:0]            read_addr;
  logic [DRIVES-1:0]                 release_valid;
  logic [7:0]                        release_words;

  // open segment and half-filled word
  logic                  seg_open;
  logic                  fis_active;
  logic [DRIVE_BITS-1:0] seg_drive;
  logic [CTX_BITS-1:0]   seg_ctx;
  logic [1:0]            seg_gen;
  logic                  seg_internal;
  logic                  seg_first;
  logic [7:0]            seg_dwords;
  logic                  half_valid;
  logic [31:0]           half_data;
  logic                  rxf_valid;

  logic                  rx_room;
  logic                  end_room;
  logic                  rx_accept;
  logic                  end_accept;
  logic [DRIVE_BITS-1:0] word_drive;
  logic [1:0]            open_gen;
  logic [7:0]            dwords_next;
  logic                  close_now;
  logic [7:0]            close_dwords;
  logic                  push_word;
  logic [63:0]           push_data;

  always_comb begin
    rx_room  = 1'b0;
    end_room = 1'b0;
    for (int d = 0; d < DRIVES; d++) begin
      if (rxd_drive == DRIVE_BITS'(d)) begin
        rx_room = room_ok[d];
      end
      if (seg_drive == DRIVE_BITS'(d)) begin
        end_room = room_ok[d];
      end
    end
  end

  always_comb begin
    open_gen = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rxd_ctx == CTX_BITS'(c)) begin
        open_gen = ctx_gen[c];
      end
    end
  end

  // A dword and the end of a Data FIS are never taken in the same cycle. A
  // dword that completes a word needs the receive word register free.
  assign rxd_ready     = rx_room && (!half_valid || !rxf_valid);
  assign rxd_end_ready = !rxd_valid && (!half_valid || !rxf_valid) && (end_room || !seg_open);
  assign rx_accept     = rxd_valid && rxd_ready;
  assign end_accept    = rxd_end_valid && rxd_end_ready;

  assign word_drive   = seg_open ? seg_drive : rxd_drive;
  assign dwords_next  = seg_open ? seg_dwords + 8'd1 : 8'd1;
  assign close_now    = (rx_accept && dwords_next == 8'd128) || (end_accept && seg_open);
  assign close_dwords = end_accept ? seg_dwords : dwords_next;
  assign push_word    = (rx_accept || end_accept) && half_valid;
  assign push_data    = end_accept ? {32'd0, half_data} : {rxd_data, half_data};

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      word_push[d]     = push_word && (word_drive == DRIVE_BITS'(d));
      segment_open[d]  = rx_accept && !seg_open && (rxd_drive == DRIVE_BITS'(d));
      segment_close[d] = close_now && (word_drive == DRIVE_BITS'(d));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_open     <= 1'b0;
      fis_active   <= 1'b0;
      seg_drive    <= '0;
      seg_ctx      <= '0;
      seg_gen      <= '0;
      seg_internal <= 1'b0;
      seg_first    <= 1'b0;
      seg_dwords   <= '0;
      half_valid   <= 1'b0;
    end else if (rx_accept) begin
      fis_active <= 1'b1;
      half_valid <= !half_valid;
      seg_dwords <= dwords_next;
      seg_open   <= (dwords_next != 8'd128);
      if (!seg_open) begin
        seg_drive    <= rxd_drive;
        seg_ctx      <= rxd_ctx;
        seg_gen      <= open_gen;
        seg_internal <= rxd_internal;
        seg_first    <= !fis_active;
      end
    end else if (end_accept) begin
      fis_active <= 1'b0;
      half_valid <= 1'b0;
      seg_open   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_accept && !half_valid) begin
      half_data <= rxd_data;
    end
  end

  for (genvar d = 0; d < DRIVES; d++) begin : g_ring
    read_ring #(
      .DRIVE (d)
    ) u_ring (
      .clk            (clk),
      .rst_n          (rst_n),
      .word_push      (word_push[d]),
      .write_addr     (write_addr[d]),
      .segment_open   (segment_open[d]),
      .segment_close  (segment_close[d]),
      .close_ctx      (seg_ctx),
      .close_gen      (seg_gen),
      .close_internal (seg_internal),
      .close_first    (seg_first),
      .close_dwords   (close_dwords),
      .room_ok        (room_ok[d]),
      .head_valid     (head_valid[d]),
      .head_ctx       (head_ctx[d]),
      .head_gen       (head_gen[d]),
      .head_internal  (head_internal[d]),
      .head_first     (head_first[d]),
      .head_dwords    (head_dwords[d]),
      .head_pop       (head_pop[d]),
      .read_addr      (read_addr[d]),
      .release_valid  (release_valid[d]),
      .release_words  (release_words)
    );
  end

  // ---------------------------------------------------------------- receive word register
  // A segment is drained only when no word of its drive waits here, so
  // every read of it follows the writes in the buffer port order.
  logic [DRIVE_BITS-1:0] rxf_drive;
  logic [7:0]            rxf_addr;
  logic [63:0]           rxf_data;
  logic                  rxf_pop;
  logic [DRIVES-1:0]     rx_pending;
  logic [7:0]            rxf_word_addr;

  always_comb begin
    rxf_word_addr = '0;
    for (int d = 0; d < DRIVES; d++) begin
      if (word_drive == DRIVE_BITS'(d)) begin
        rxf_word_addr = write_addr[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxf_valid <= 1'b0;
    end else if (push_word) begin
      rxf_valid <= 1'b1;
    end else if (rxf_pop) begin
      rxf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_word) begin
      rxf_drive <= word_drive;
      rxf_addr  <= rxf_word_addr;
      rxf_data  <= push_data;
    end
  end

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      rx_pending[d] = rxf_valid && (rxf_drive == DRIVE_BITS'(d));
    end
  end

  // ==========================================================================
  // Data-out requests and data-out words into the slices
  // ==========================================================================

  // requests in flight, answered by the host in the same order
  logic [REQ_DEPTH-1:0][CTX_BITS-1:0]   req_ctx;
  logic [REQ_DEPTH-1:0][1:0]            req_gen;
  logic [REQ_DEPTH-1:0][7:0]            req_addr;
  logic [REQ_DEPTH-1:0][6:0]            req_words;
  logic [REQ_DEPTH-1:0][15:0]           req_stream;
  logic [1:0]                           req_write_ptr;
  logic [1:0]                           req_read_ptr;
  logic [2:0]                           req_count;
  logic                                 req_push;
  logic                                 req_pop;
  logic                                 dreq_in_ready;

  assign dq_ready = dout_up && dreq_in_ready && (req_count != 3'(REQ_DEPTH));
  assign req_push = dq_valid && dq_ready;

  skid_buffer #(
    .WIDTH   (32),
    .ENTRIES (1)
  ) u_dreq (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (!dout_up),
    .in_valid  (req_push),
    .in_data   ({dq_stream, dq_len}),
    .in_ready  (dreq_in_ready),
    .out_valid (dreq_valid),
    .out_data  ({dreq_stream, dreq_len}),
    .out_ready (dreq_ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write_ptr <= '0;
      req_read_ptr  <= '0;
      req_count     <= '0;
    end else if (!dout_up) begin
      req_write_ptr <= '0;
      req_read_ptr  <= '0;
      req_count     <= '0;
    end else begin
      if (req_push) begin
        req_write_ptr <= req_write_ptr + 2'd1;
      end
      if (req_pop) begin
        req_read_ptr <= req_read_ptr + 2'd1;
      end
      req_count <= req_count + 3'(req_push) - 3'(req_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (req_push) begin
      req_ctx[req_write_ptr]    <= dq_ctx;
      req_gen[req_write_ptr]    <= dq_gen;
      req_addr[req_write_ptr]   <= dq_addr;
      req_words[req_write_ptr]  <= dq_len[7:1];
      req_stream[req_write_ptr] <= dq_stream;
    end
  end

  // ---------------------------------------------------------------- data-out bursts
  // A burst whose stream is not the oldest request's is read and dropped.
  typedef enum logic [1:0] {
    DO_IDLE,
    DO_LOOK,
    DO_BURST
  } do_state_t;

  do_state_t             do_state;
  logic [8:0]            do_count;
  logic                  do_match;
  logic                  do_keep;
  logic [CTX_BITS-1:0]   do_ctx;
  logic [DRIVE_BITS-1:0] do_drive;
  logic [1:0]            do_gen;
  logic [8:0]            do_addr;
  logic [6:0]            do_words;
  logic                  do_half;
  logic                  dowf_ok;
  logic                  dowf_any;
  logic                  dowf_pop;
  logic                  do_accept;
  logic                  do_push;
  logic [1:0]            do_gen_now;

  assign dout_rec_ready = (do_state == DO_IDLE) && dout_up && !dowf_any;
  assign req_pop        = dout_rec_valid && dout_rec_ready && (req_count != '0) &&
                          (req_stream[req_read_ptr] == dout_rec_stream);
  assign dout_ready     = (do_state == DO_BURST) && dout_up && dowf_ok && (do_count != '0);
  assign do_accept      = dout_valid && dout_ready;
  assign do_push        = do_accept && (do_half || do_count == 9'd1) && do_keep && (do_words != '0);

  always_comb begin
    do_gen_now = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (do_ctx == CTX_BITS'(c)) begin
        do_gen_now = ctx_gen[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      do_state <= DO_IDLE;
      do_count <= '0;
      do_match <= 1'b0;
      do_keep  <= 1'b0;
      do_ctx   <= '0;
      do_drive <= '0;
      do_gen   <= '0;
      do_addr  <= '0;
      do_words <= '0;
      do_half  <= 1'b0;
    end else begin
      case (do_state)
        DO_IDLE: begin
          if (dout_rec_valid && dout_rec_ready) begin
            do_state <= DO_LOOK;
            do_count <= dout_rec_count;
            do_match <= req_pop;
            do_ctx   <= req_ctx[req_read_ptr];
            do_drive <= DRIVE_BITS'(32'(req_ctx[req_read_ptr]) / LIVE_CONTEXTS);
            do_gen   <= req_gen[req_read_ptr];
            // Only the offset within the slices is queued, and bit 8 is set
            // here. A constant bit in the queue lost its flops in synthesis
            // but kept the power-up X of an unwritten entry in the RTL.
            do_addr  <= 9'(READ_AREA_WORDS) | 9'(req_addr[req_read_ptr]);
            do_words <= req_pop ? req_words[req_read_ptr] : 7'd0;
            do_half  <= 1'b0;
          end
        end

        DO_LOOK: begin
          do_keep  <= do_match && (do_gen_now == do_gen);
          do_state <= (do_count == '0) ? DO_IDLE : DO_BURST;
        end

        default: begin
          if (!dout_up) begin
            do_state <= DO_IDLE;
          end else if (do_accept) begin
            do_count <= do_count - 9'd1;
            do_half  <= !do_half;
            if (do_count == 9'd1) begin
              do_state <= DO_IDLE;
            end
            if (do_push) begin
              do_words <= do_words - 7'd1;
            end
          end
        end
      endcase

      if (dowf_pop) begin
        do_addr <= {do_addr[8:SLICE_BITS], do_addr[SLICE_BITS-1:0] + 1'b1};
      end
    end
  end


  // ---------------------------------------------------------------- data-out word queue
  // The queue holds words of the current burst only, so their context,
  // drive and address are those of the burst registers.
  logic [1:0][63:0]           dowf_data;
  logic                       dowf_write_ptr;
  logic                       dowf_read_ptr;
  logic [1:0]                 dowf_count;

  assign dowf_any = (dowf_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dowf_write_ptr <= 1'b0;
      dowf_read_ptr  <= 1'b0;
      dowf_count     <= '0;
      dowf_ok        <= 1'b0;
    end else begin
      if (do_push) begin
        dowf_write_ptr <= !dowf_write_ptr;
      end
      if (dowf_pop) begin
        dowf_read_ptr <= !dowf_read_ptr;
      end
      dowf_count <= dowf_count + 2'(do_push) - 2'(dowf_pop);
      dowf_ok    <= (dowf_count + 2'(do_push) - 2'(dowf_pop)) < 2'd2;
    end
  end

  // Each dword goes straight into the entry at the write pointer, which is
  // free whenever a dword is taken. A lone last dword gets a zero high half.
  always_ff @(posedge clk) begin
    if (do_accept && !do_half) begin
      dowf_data[dowf_write_ptr][31:0] <= dout_data;
    end
    if (do_accept && (do_half || do_count == 9'd1)) begin
      dowf_data[dowf_write_ptr][63:32] <= do_half ? dout_data : 32'd0;
    end
  end

  assign mv_dout_word_valid = dowf_pop;
  assign mv_dout_word_ctx   = do_ctx;
  assign mv_dout_word_gen   = do_gen;

  // ---------------------------------------------------------------- contexts with data-out outstanding
  // A request counts from its push until the last word of its answer has
  // left the word queue, because the host may pause inside a burst.
  logic [REQ_DEPTH-1:0] req_queued;
  logic                 do_active;

  always_comb begin
    for (int r = 0; r < REQ_DEPTH; r++) begin
      logic [1:0] offset;
      offset        = 2'(r) - req_read_ptr;
      req_queued[r] = 3'(offset) < req_count;
    end
  end

  assign do_active = do_match && (do_state != DO_IDLE || dowf_any);

  // The flags are registered, so that the scoreboard's occupancy, its
  // allocation and the issue engine's context check start at a flop. A
  // request taken this cycle is ORed in, so a context is marked from the
  // cycle after its request is taken, as the queue itself shows it; a flag
  // falls one cycle after the request is answered or dropped, which keeps a
  // freed context in use one cycle longer and never shorter.
  logic [CONTEXTS-1:0] dout_pending_next;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      dout_pending_next[c] = (do_active && (do_ctx == CTX_BITS'(c))) ||
                             (req_push && (dq_ctx == CTX_BITS'(c)));
      for (int r = 0; r < REQ_DEPTH; r++) begin
        dout_pending_next[c] = dout_pending_next[c] || (req_queued[r] && req_ctx[r] == CTX_BITS'(c));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_dout_pending <= '0;
    end else begin
      mv_dout_pending <= dout_pending_next;
    end
  end

  // ==========================================================================
  // Transmit and data-in engines
  // ==========================================================================

  logic                  tx_req;
  logic [DRIVE_BITS-1:0] tx_drive;
  logic [8:0]            tx_addr;
  logic                  tx_first;
  logic [CTX_BITS-1:0]   tx_ctx;
  logic                  tx_epoch;
  logic                  di_req;
  logic [DRIVE_BITS-1:0] di_drive;
  logic [8:0]            di_addr;
  logic                  di_epoch;
  logic                  di_go;
  logic                  ret_valid;
  logic                  ret_din;
  logic                  ret_epoch;
  logic [63:0]           ret_data;

  transmit_engine u_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .gr_valid   (gr_valid),
    .gr_ctx     (gr_ctx),
    .gr_drive   (gr_drive),
    .gr_addr    (gr_addr),
    .gr_dwords  (gr_dwords),
    .gr_take    (gr_take),
    .ctx_tx_fill (ctx_tx_fill),
    .ctx_tx_drop (ctx_tx_drop),
    .rtx_valid  (rtx_valid),
    .rtx_data   (rtx_data),
    .rtx_last   (rtx_last),
    .rtx_owner  (rtx_owner),
    .rtx_ready  (rtx_ready),
    .txq_up     (txq_up),
    .txq_valid  (txq_valid),
    .txq_data   (txq_data),
    .txq_ready  (txq_ready),
    .txq_commit (txq_commit),
    .txr_valid  (txr_valid),
    .txr_data   (txr_data),
    .txr_ready  (txr_ready),
    .rd_req     (tx_req),
    .rd_drive   (tx_drive),
    .rd_addr    (tx_addr),
    .rd_first   (tx_first),
    .rd_ctx     (tx_ctx),
    .rd_epoch   (tx_epoch),
    .ret_valid  (ret_valid && !ret_din),
    .ret_data   (ret_data),
    .ret_epoch  (ret_epoch),
    .fis_end    (mv_tx_fis_end)
  );

  assign mv_tx_word_valid = tx_req;

  data_in_engine u_din (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_ctx       (head_ctx),
    .head_gen       (head_gen),
    .head_internal  (head_internal),
    .head_first     (head_first),
    .head_dwords    (head_dwords),
    .head_pop       (head_pop),
    .rx_pending     (rx_pending),
    .read_addr      (read_addr),
    .release_valid  (release_valid),
    .release_words  (release_words),
    .look_valid     (mv_look_valid),
    .look_ctx       (mv_look_ctx),
    .ctx_drop       (ctx_drop),
    .look_gen       (ctx_look_gen),
    .look_tail      (ctx_look_tail),
    .look_uas_tag   (ctx_look_uas_tag),
    .rd_req         (di_req),
    .rd_drive       (di_drive),
    .rd_addr        (di_addr),
    .rd_epoch       (di_epoch),
    .rd_go          (di_go),
    .ret_valid      (ret_valid && ret_din),
    .ret_data       (ret_data),
    .ret_epoch      (ret_epoch),
    .din_up         (din_up),
    .din_valid      (din_valid),
    .din_data       (din_data),
    .din_ready      (din_ready),
    .din_end        (din_end),
    .din_stream     (din_stream),
    .din_last       (din_last),
    .din_room       (din_room),
    .ue_valid       (ue_valid),
    .ue_data        (ue_data),
    .ue_stream      (ue_stream),
    .ue_last        (ue_last),
    .ue_ready       (ue_ready),
    .snp_valid      (snp_valid),
    .snp_drive      (snp_drive),
    .snp_index      (snp_index),
    .snp_data       (snp_data),
    .mv_din_valid   (mv_din_valid),
    .mv_din_ready   (mv_din_ready),
    .mv_din_ctx     (mv_din_ctx),
    .mv_din_gen     (mv_din_gen),
    .mv_din_dwords  (mv_din_dwords),
    .mv_drain_valid (mv_drain_valid),
    .mv_drain_ctx   (mv_drain_ctx)
  );

  // ==========================================================================
  // Buffer port schedule
  // ==========================================================================

  // Transmit reads first (the DMA Setup latency path, at most one every
  // other cycle once a FIS runs), then receive writes, then data-in reads
  // and data-out writes taking turns.
  logic rx_go;
  logic dw_go;
  logic contest;
  logic prefer_din;

  assign rx_go    = !tx_req && rxf_valid;
  assign contest  = !tx_req && !rxf_valid;
  assign di_go    = contest && di_req && (!dowf_any || prefer_din);
  assign dw_go    = contest && dowf_any && (!di_req || !prefer_din);
  assign rxf_pop  = rx_go;
  assign dowf_pop = dw_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_din <= 1'b0;
    end else if (di_go && dowf_any) begin
      prefer_din <= 1'b0;
    end else if (dw_go && di_req) begin
      prefer_din <= 1'b1;
    end
  end

  logic                  access;
  logic                  access_write;
  logic [DRIVE_BITS-1:0] access_drive;
  logic [8:0]            access_addr;
  logic [63:0]           access_data;

  always_comb begin
    access       = tx_req || rx_go || di_go || dw_go;
    access_write = rx_go || dw_go;
    access_drive = tx_drive;
    access_addr  = tx_addr;
    access_data  = rxf_data;
    if (rx_go) begin
      access_drive = rxf_drive;
      access_addr  = {1'b0, rxf_addr};
    end else if (di_go) begin
      access_drive = di_drive;
      access_addr  = di_addr;
    end else if (dw_go) begin
      access_drive = do_drive;
      access_addr  = do_addr;
      access_data  = dowf_data[dowf_read_ptr];
    end
  end

  // ---------------------------------------------------------------- port register
  // One address and data register feeds all five buffers, with only the
  // enables per buffer, and each wrapper registers its inputs again at the
  // macro. Both load every cycle, because a buffer ignores them unless enabled.
  logic [8:0]  port_addr;
  logic [63:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_men <= '0;
      buf_wen <= '0;
      buf_ren <= '0;
    end else begin
      for (int d = 0; d < DRIVES; d++) begin
        buf_men[d] <= access && (access_drive == DRIVE_BITS'(d));
        buf_wen[d] <= access && access_write && (access_drive == DRIVE_BITS'(d));
        buf_ren[d] <= access && !access_write && (access_drive == DRIVE_BITS'(d));
      end
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= access_addr;
    port_data <= access_data;
  end

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      buf_addr[d] = port_addr;
      buf_din[d]  = port_data;
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Stage 1 is the port register, 2 the macro's input register (first_read),
  // 3 the macro read, 4 the macro's output register, 5 the return register
  // beside the mover.
  logic [5:1]                 stage_read;
  logic [5:1]                 stage_din;
  logic [5:1]                 stage_epoch;
  logic [2:1]                 stage_first;
  logic [4:1][DRIVE_BITS-1:0] stage_drive;
  logic [2:1][CTX_BITS-1:0]   stage_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read  <= '0;
      stage_din   <= '0;
      stage_epoch <= '0;
      stage_first <= '0;
      stage_drive <= '0;
      stage_ctx   <= '0;
    end else begin
      stage_read[1]  <= tx_req || di_go;
      stage_din[1]   <= !tx_req;
      stage_epoch[1] <= tx_req ? tx_epoch : di_epoch;
      stage_first[1] <= tx_req && tx_first;
      stage_drive[1] <= tx_req ? tx_drive : di_drive;
      stage_ctx[1]   <= tx_ctx;
      stage_ctx[2]   <= stage_ctx[1];
      stage_first[2] <= stage_first[1];
      for (int s = 2; s <= 5; s++) begin
        stage_read[s]  <= stage_read[s-1];
        stage_din[s]   <= stage_din[s-1];
        stage_epoch[s] <= stage_epoch[s-1];
      end
      for (int s = 2; s <= 4; s++) begin
        stage_drive[s] <= stage_drive[s-1];
      end
    end
  end

  assign first_read     = stage_read[2] && stage_first[2];
  assign first_read_ctx = stage_ctx[2];

  // ---------------------------------------------------------------- return register beside the mover
  logic [63:0] return_q;

  logic [63:0] return_mux;

  always_comb begin
    return_mux = buf_dout[0];
    for (int d = 1; d < DRIVES; d++) begin
      if (stage_drive[4] == DRIVE_BITS'(d)) begin
        return_mux = buf_dout[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_q <= return_mux;
  end

  assign ret_data  = return_q;
  assign ret_valid = stage_read[5];
  assign ret_din   = stage_din[5];
  assign ret_epoch = stage_epoch[5];

endmodule
