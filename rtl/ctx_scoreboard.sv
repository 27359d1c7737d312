// ============================================================================
// ctx_scoreboard.sv
// Live contexts, turnaround grant and completions
// ============================================================================

module ctx_scoreboard
  import hfbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [3:0]                  cfg_ctx_limit,

  // ---------------------------------------------------------------- router
  input  logic                        sb_alloc_valid,
  input  logic [DRIVE_BITS-1:0]       sb_alloc_drive,
  input  logic [4:0]                  sb_alloc_ncq,
  input  logic [15:0]                 sb_alloc_uas_tag,
  input  logic                        sb_alloc_write,
  input  logic [24:0]                 sb_alloc_bytes,
  output logic [DRIVES-1:0]           sb_ctx_avail,
  output logic [DRIVES-1:0]           sb_drive_idle,

  input  logic                        sb_setup_valid,
  input  logic [DRIVE_BITS-1:0]       sb_setup_drive,
  input  logic [4:0]                  sb_setup_ncq,
  input  logic                        sb_setup_write,
  input  logic                        sb_setup_auto,
  output logic                        sb_setup_done,
  output logic                        sb_setup_hit,
  output logic [CTX_BITS-1:0]         sb_setup_ctx,

  input  logic                        sb_act_valid,
  input  logic [DRIVE_BITS-1:0]       sb_act_drive,

  input  logic                        sb_answer_valid,
  input  logic [DRIVE_BITS-1:0]       sb_answer_drive,

  input  logic                        sb_sdb_valid,
  input  logic [DRIVE_BITS-1:0]       sb_sdb_drive,
  input  logic [NCQ_TAGS-1:0]         sb_sdb_mask,

  input  logic                        sb_fail_valid,
  input  logic [DRIVE_BITS-1:0]       sb_fail_drive,
  input  logic [NCQ_TAGS-1:0]         sb_fail_mask,
  input  logic [2:0]                  sb_fail_code,
  input  logic [47:0]                 sb_fail_info,

  input  logic                        sb_ctx_fail_valid,
  input  logic [CTX_BITS-1:0]         sb_ctx_fail_ctx,
  input  logic [2:0]                  sb_ctx_fail_code,

  input  logic [DRIVES-1:0]           sb_discard,

  output logic                        sb_cpl_valid,
  output logic [DRIVE_BITS-1:0]       sb_cpl_drive,
  output logic [4:0]                  sb_cpl_ncq,
  output logic [15:0]                 sb_cpl_uas_tag,
  output logic [2:0]                  sb_cpl_code,
  output logic [47:0]                 sb_cpl_info,
  input  logic                        sb_cpl_ready,

  // ---------------------------------------------------------------- turnaround grant
  output logic                        gr_valid,
  output logic [CTX_BITS-1:0]         gr_ctx,
  output logic [DRIVE_BITS-1:0]       gr_drive,
  output logic [8:0]                  gr_addr,
  output logic [11:0]                 gr_dwords,
  input  logic                        gr_take,

  // ---------------------------------------------------------------- mover bookkeeping
  input  logic                        mv_din_valid,
  input  logic [CTX_BITS-1:0]         mv_din_ctx,
  input  logic [1:0]                  mv_din_gen,
  input  logic [7:0]                  mv_din_dwords,
  output logic                        mv_din_ready,
  input  logic                        mv_drain_valid,
  input  logic [CTX_BITS-1:0]         mv_drain_ctx,
  input  logic                        mv_look_valid,
  input  logic [CTX_BITS-1:0]         mv_look_ctx,
  input  logic                        mv_dout_word_valid,
  input  logic [CTX_BITS-1:0]         mv_dout_word_ctx,
  input  logic [1:0]                  mv_dout_word_gen,
  input  logic                        mv_tx_word_valid,
  input  logic                        mv_tx_fis_end,
  input  logic [CONTEXTS-1:0]         mv_dout_pending,

  // ---------------------------------------------------------------- data-out requests
  output logic                        dq_valid,
  output logic [CTX_BITS-1:0]         dq_ctx,
  output logic [1:0]                  dq_gen,
  output logic [15:0]                 dq_stream,
  output logic [15:0]                 dq_len,
  output logic [7:0]                  dq_addr,
  input  logic                        dq_ready,

  // ---------------------------------------------------------------- context lookups
  output logic [CONTEXTS-1:0][1:0]    ctx_gen,
  output logic [CONTEXTS-1:0]         ctx_drop,
  output logic [6:0]                  ctx_tx_fill,
  output logic                        ctx_tx_drop,
  output logic [1:0]                  ctx_look_gen,
  output logic [7:0]                  ctx_look_tail,
  output logic [15:0]                 ctx_look_uas_tag
);

  localparam int SLICE_BITS   = $clog2(SLICE_WORDS);
  localparam int POINTER_BITS = SLICE_BITS + 1;
  localparam int COUNT_BITS   = $clog2(LIVE_CONTEXTS + 1);
  localparam int SLOT_BITS    = $clog2(LIVE_CONTEXTS);

  function automatic logic [LIVE_CONTEXTS-1:0] any_below(input logic [LIVE_CONTEXTS-1:0] x);
    logic [LIVE_CONTEXTS-1:0] prefix;
    prefix = x << 1;
    for (int step = 1; step < LIVE_CONTEXTS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

  function automatic logic [CTX_BITS-1:0] encode(input logic [CONTEXTS-1:0] onehot);
    logic [CTX_BITS-1:0] index;
    index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      index = index | ({CTX_BITS{onehot[c]}} & CTX_BITS'(c));
    end
    return index;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode_slot(input logic [LIVE_CONTEXTS-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int s = 0; s < LIVE_CONTEXTS; s++) begin
      index = index | ({SLOT_BITS{onehot[s]}} & SLOT_BITS'(s));
    end
    return index;
  endfunction

  function automatic logic [CONTEXTS-1:0] decode(input logic [CTX_BITS-1:0] index);
    logic [CONTEXTS-1:0] onehot;
    for (int c = 0; c < CONTEXTS; c++) begin
      onehot[c] = (index == CTX_BITS'(c));
    end
    return onehot;
  endfunction

  // ---------------------------------------------------------------- entry fields
  logic [CONTEXTS-1:0]                    live;
  logic [CONTEXTS-1:0]                    write;
  logic [CONTEXTS-1:0]                    ended;
  logic [CONTEXTS-1:0]                    sdb_seen;
  logic [CONTEXTS-1:0]                    armed;
  logic [CONTEXTS-1:0][1:0]               gen;
  logic [CONTEXTS-1:0][4:0]               ncq;
  logic [CONTEXTS-1:0][15:0]              uas_tag;
  logic [CONTEXTS-1:0][23:0]              left;
  logic [CONTEXTS-1:0]                    left_zero;
  logic [CONTEXTS-1:0]                    left_big;
  logic [CONTEXTS-1:0][2:0]               code;
  logic [CONTEXTS-1:0]                    info_ref;
  logic [CONTEXTS-1:0][POINTER_BITS-1:0]  read_ptr;
  logic [CONTEXTS-1:0][POINTER_BITS-1:0]  data_ptr;
  logic [CONTEXTS-1:0][POINTER_BITS-1:0]  request_ptr;
  logic [CONTEXTS-1:0][POINTER_BITS-1:0]  reserved;
  logic [CONTEXTS-1:0]                    fill_nonzero;
  logic [CONTEXTS-1:0]                    setup_match;

  // per-entry events
  logic [CONTEXTS-1:0]                    alloc_hit;
  logic [CONTEXTS-1:0]                    release_hit;
  logic [CONTEXTS-1:0]                    act_hit;
  logic [CONTEXTS-1:0]                    answer_hit;
  logic [CONTEXTS-1:0]                    sdb_hit;
  logic [CONTEXTS-1:0]                    fail_hit;
  logic [CONTEXTS-1:0]                    ctx_fail_hit;
  logic [CONTEXTS-1:0]                    pick_hit;
  logic [CONTEXTS-1:0]                    dout_hit;
  logic [CONTEXTS-1:0]                    tx_hit;
  logic [POINTER_BITS-1:0]                read_ptr_next;
  logic                                   tx_empty;
  logic [POINTER_BITS-1:0]                data_ptr_next;
  logic [CONTEXTS-1:0]                    count_write;
  logic [23:0]                            count_left;
  logic                                   count_zero;
  logic                                   count_big;
  logic [POINTER_BITS-1:0]                count_request_ptr;
  logic                                   fail_info_take;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_entry
    context_entry #(
      .DRIVE        (c / LIVE_CONTEXTS),
      .POINTER_BITS (POINTER_BITS)
    ) u_entry (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .alloc_hit         (alloc_hit[c]),
      .alloc_ncq         (sb_alloc_ncq),
      .alloc_uas_tag     (sb_alloc_uas_tag),
      .alloc_write       (sb_alloc_write),
      .release_hit       (release_hit[c]),
      .count_write       (count_write[c]),
      .count_left        (count_left),
      .count_zero        (count_zero),
      .count_big         (count_big),
      .count_request_ptr (count_request_ptr),
      .setup_valid       (sb_setup_valid),
      .setup_drive       (sb_setup_drive),
      .setup_ncq         (sb_setup_ncq),
      .setup_write       (sb_setup_write),
      .setup_auto        (sb_setup_auto),
      .setup_match       (setup_match[c]),
      .act_hit           (act_hit[c]),
      .answer_hit        (answer_hit[c]),
      .sdb_hit           (sdb_hit[c]),
      .fail_hit          (fail_hit[c]),
      .fail_code         (sb_fail_code),
      .fail_info_take    (fail_info_take),
      .ctx_fail_hit      (ctx_fail_hit[c]),
      .ctx_fail_code     (sb_ctx_fail_code),
      .pick_hit          (pick_hit[c]),
      .tx_hit            (tx_hit[c]),
      .read_ptr_next     (read_ptr_next),
      .tx_empty          (tx_empty),
      .dout_hit          (dout_hit[c]),
      .dout_gen          (mv_dout_word_gen),
      .data_ptr_next     (data_ptr_next),
      .live              (live[c]),
      .write             (write[c]),
      .ended             (ended[c]),
      .sdb_seen          (sdb_seen[c]),
      .armed             (armed[c]),
      .gen               (gen[c]),
      .ncq               (ncq[c]),
      .uas_tag           (uas_tag[c]),
      .left              (left[c]),
      .left_zero         (left_zero[c]),
      .left_big          (left_big[c]),
      .code              (code[c]),
      .info_ref          (info_ref[c]),
      .read_ptr          (read_ptr[c]),
      .data_ptr          (data_ptr[c]),
      .request_ptr       (request_ptr[c]),
      .reserved          (reserved[c]),
      .fill_nonzero      (fill_nonzero[c])
    );
  end

  // ---------------------------------------------------------------- discard level
  logic [DRIVES-1:0]   discard_q;
  logic [CONTEXTS-1:0] discard;
  logic [CONTEXTS-1:0] drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_q <= '0;
    end else begin
      discard_q <= sb_discard;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      discard[c] = discard_q[c / LIVE_CONTEXTS];
      drop[c]    = !live[c] || ended[c] || discard[c];
    end
  end

  // ---------------------------------------------------------------- per-drive occupancy
  // A freed slot stays in use until the data-out requests that it made are
  // answered, so it never takes a generation that one of them carries.
  logic [DRIVES-1:0][LIVE_CONTEXTS-1:0] drive_live;
  logic [DRIVES-1:0][LIVE_CONTEXTS-1:0] drive_used;
  logic [COUNT_BITS-1:0]                limit;

  assign limit = ((cfg_ctx_limit == 4'd0) || (32'(cfg_ctx_limit) > LIVE_CONTEXTS)) ?
                 COUNT_BITS'(LIVE_CONTEXTS) : COUNT_BITS'(cfg_ctx_limit);

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      drive_live[d] = live[d*LIVE_CONTEXTS +: LIVE_CONTEXTS];
      drive_used[d] = drive_live[d] | mv_dout_pending[d*LIVE_CONTEXTS +: LIVE_CONTEXTS];
    end
  end

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      logic [COUNT_BITS-1:0] count;
      count = '0;
      for (int s = 0; s < LIVE_CONTEXTS; s++) begin
        count = count + COUNT_BITS'(drive_used[d][s]);
      end
      sb_drive_idle[d] = (drive_live[d] == '0);
      sb_ctx_avail[d]  = (count < limit);
    end
  end

  // ---------------------------------------------------------------- allocation
  // 0 bytes stands for 65536 blocks
  logic [LIVE_CONTEXTS-1:0] alloc_free;
  logic [LIVE_CONTEXTS-1:0] alloc_slot;
  logic [23:0]              alloc_dwords;

  assign alloc_dwords = (sb_alloc_bytes == '0) ? 24'h80_0000 : {1'b0, sb_alloc_bytes[24:2]};

  always_comb begin
    alloc_free = '0;
    for (int d = 0; d < DRIVES; d++) begin
      if (sb_alloc_drive == DRIVE_BITS'(d)) begin
        alloc_free = ~drive_used[d];
      end
    end
  end

  assign alloc_slot = alloc_free & ~any_below(alloc_free);

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      alloc_hit[c] = sb_alloc_valid && (sb_alloc_drive == DRIVE_BITS'(c / LIVE_CONTEXTS)) &&
                     alloc_slot[c % LIVE_CONTEXTS];
    end
  end

  // ---------------------------------------------------------------- DMA Setup lookup
  logic [CONTEXTS-1:0] current_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_setup_done <= 1'b0;
      sb_setup_hit  <= 1'b0;
      sb_setup_ctx  <= '0;
    end else begin
      sb_setup_done <= sb_setup_valid;
      sb_setup_hit  <= sb_setup_valid && (setup_match != '0);
      sb_setup_ctx  <= encode(setup_match);
    end
  end

  // the drive's current write context, which a DMA Activate arms
  for (genvar d = 0; d < DRIVES; d++) begin : g_current
    logic                     current_clk;
    logic [LIVE_CONTEXTS-1:0] current;

    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (sb_setup_valid && sb_setup_write && (sb_setup_drive == DRIVE_BITS'(d))),
      .test_enable (test_enable),
      .gclk        (current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
      if (!rst_n) begin
        current <= '0;
      end else begin
        current <= setup_match[d*LIVE_CONTEXTS +: LIVE_CONTEXTS];
      end
    end

    assign current_write[d*LIVE_CONTEXTS +: LIVE_CONTEXTS] = current;
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      act_hit[c]      = sb_act_valid && (sb_act_drive == DRIVE_BITS'(c / LIVE_CONTEXTS)) && current_write[c];
      answer_hit[c]   = sb_answer_valid && (sb_answer_drive == DRIVE_BITS'(c / LIVE_CONTEXTS));
      ctx_fail_hit[c] = sb_ctx_fail_valid && (sb_ctx_fail_ctx == CTX_BITS'(c));
      dout_hit[c]     = mv_dout_word_valid && (mv_dout_word_ctx == CTX_BITS'(c));
    end
  end

  // ---------------------------------------------------------------- SDB and failure masks
  // Each mask is looked up once per slot, with the NCQ tags of the event's
  // drive, instead of once per context.
  logic [LIVE_CONTEXTS-1:0] sdb_slot_hit;
  logic [LIVE_CONTEXTS-1:0] fail_slot_hit;

  always_comb begin
    for (int s = 0; s < LIVE_CONTEXTS; s++) begin
      logic [4:0] sdb_ncq;
      logic [4:0] fail_ncq;
      sdb_ncq  = '0;
      fail_ncq = '0;
      for (int d = 0; d < DRIVES; d++) begin
        if (sb_sdb_drive == DRIVE_BITS'(d)) begin
          sdb_ncq = ncq[d*LIVE_CONTEXTS + s];
        end
        if (sb_fail_drive == DRIVE_BITS'(d)) begin
          fail_ncq = ncq[d*LIVE_CONTEXTS + s];
        end
      end
      sdb_slot_hit[s]  = sb_sdb_mask[sdb_ncq];
      fail_slot_hit[s] = sb_fail_mask[fail_ncq];
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      sdb_hit[c]  = sb_sdb_valid && (sb_sdb_drive == DRIVE_BITS'(c / LIVE_CONTEXTS)) &&
                    sdb_slot_hit[c % LIVE_CONTEXTS];
      fail_hit[c] = sb_fail_valid && (sb_fail_drive == DRIVE_BITS'(c / LIVE_CONTEXTS)) &&
                    fail_slot_hit[c % LIVE_CONTEXTS];
    end
  end

  // ---------------------------------------------------------------- failure information
  // One LBA register per drive. A failure takes it only while no pending
  // context of the drive still refers to it, so the failing command keeps
  // its LBA when the retry mask of the same drive follows at once.
  logic [DRIVES-1:0][47:0] fail_info_q;
  logic [DRIVES-1:0]       info_busy;

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      info_busy[d] = |(info_ref[d*LIVE_CONTEXTS +: LIVE_CONTEXTS] & drive_live[d]);
    end
  end

  always_comb begin
    fail_info_take = 1'b0;
    for (int d = 0; d < DRIVES; d++) begin
      if (sb_fail_drive == DRIVE_BITS'(d)) begin
        fail_info_take = !info_busy[d];
      end
    end
  end

  for (genvar d = 0; d < DRIVES; d++) begin : g_info
    logic        info_clk;
    logic [47:0] info;

    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (sb_fail_valid && fail_info_take && (sb_fail_drive == DRIVE_BITS'(d))),
      .test_enable (test_enable),
      .gclk        (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info <= sb_fail_info;
    end

    assign fail_info_q[d] = info;
  end

  // ==========================================================================
  // Turnaround grant
  // ==========================================================================

  logic [CONTEXTS-1:0]       grant_ready;
  logic [CONTEXTS-1:0]       grant_hold;
  logic [CONTEXTS-1:0]       tx_hold;
  logic [CONTEXTS-1:0][10:0] left_low;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_ready[c] = armed[c] && fill_nonzero[c] && !drop[c] && !tx_hold[c];
      left_low[c]    = left[c][10:0];
    end
  end

  turnaround_grant #(
    .POINTER_BITS (POINTER_BITS)
  ) u_grant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .ready       (grant_ready),
    .read_ptr    (read_ptr),
    .reserved    (reserved),
    .left_low    (left_low),
    .left_big    (left_big),
    .pick_hit    (pick_hit),
    .grant_hold  (grant_hold),
    .gr_valid    (gr_valid),
    .gr_ctx      (gr_ctx),
    .gr_drive    (gr_drive),
    .gr_addr     (gr_addr),
    .gr_dwords   (gr_dwords),
    .gr_take     (gr_take)
  );

  // context whose Data FIS the mover is sending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_hold <= '0;
    end else if (gr_valid && gr_take) begin
      tx_hold <= grant_hold;
    end else if (mv_tx_fis_end) begin
      tx_hold <= '0;
    end
  end

  // The first read is issued in the cycle the grant is taken. The take
  // arrives late from the mover, so the slice of the granted context and that
  // of the sending one are both looked up from registers, and the take only
  // picks between the finished results.
  logic                    tx_take;
  logic [CONTEXTS-1:0]     tx_select;
  logic [POINTER_BITS-1:0] grant_data_ptr;
  logic [POINTER_BITS-1:0] grant_read_ptr;
  logic                    grant_drop;
  logic [POINTER_BITS-1:0] hold_data_ptr;
  logic [POINTER_BITS-1:0] hold_read_ptr;
  logic                    hold_drop;

  assign tx_take   = gr_valid && gr_take;
  assign tx_select = tx_take ? grant_hold : tx_hold;
  assign tx_hit    = mv_tx_word_valid ? tx_select : '0;

  always_comb begin
    grant_data_ptr = '0;
    grant_read_ptr = '0;
    grant_drop     = 1'b0;
    hold_data_ptr  = '0;
    hold_read_ptr  = '0;
    hold_drop      = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_data_ptr = grant_data_ptr | ({POINTER_BITS{grant_hold[c]}} & data_ptr[c]);
      grant_read_ptr = grant_read_ptr | ({POINTER_BITS{grant_hold[c]}} & read_ptr[c]);
      grant_drop     = grant_drop | (grant_hold[c] && drop[c]);
      hold_data_ptr  = hold_data_ptr | ({POINTER_BITS{tx_hold[c]}} & data_ptr[c]);
      hold_read_ptr  = hold_read_ptr | ({POINTER_BITS{tx_hold[c]}} & read_ptr[c]);
      hold_drop      = hold_drop | (tx_hold[c] && drop[c]);
    end
  end

  logic [POINTER_BITS-1:0] grant_read_next;
  logic [POINTER_BITS-1:0] hold_read_next;

  assign grant_read_next = grant_read_ptr + 1'b1;
  assign hold_read_next  = hold_read_ptr + 1'b1;

  assign ctx_tx_fill   = tx_take ? 7'(POINTER_BITS'(grant_data_ptr - grant_read_ptr))
                                 : 7'(POINTER_BITS'(hold_data_ptr - hold_read_ptr));
  assign ctx_tx_drop   = tx_take ? grant_drop : hold_drop;
  assign read_ptr_next = tx_take ? grant_read_next : hold_read_next;
  assign tx_empty      = tx_take ? (grant_read_next == grant_data_ptr) : (hold_read_next == hold_data_ptr);

  // data pointer of the context whose data-out word is written
  logic [POINTER_BITS-1:0] dout_data_ptr;

  always_comb begin
    dout_data_ptr = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (mv_dout_word_ctx == CTX_BITS'(c)) begin
        dout_data_ptr = data_ptr[c];
      end
    end
  end

  assign data_ptr_next = dout_data_ptr + 1'b1;

  // ==========================================================================
  // Shared read port and count port
  // ==========================================================================

  // The read port serves the mover's segment lookup first, then data-in
  // reports, completions and data-out request sizing. The count port writes
  // left and request_ptr of one context per cycle, with allocation first,
  // then data-in reports, then data-out requests. No two of them can touch
  // the same live context, so the order costs only waiting.
  logic                    request_read;
  logic [CTX_BITS-1:0]     request_ctx;
  logic                    request_write;
  logic [23:0]             request_left_next;
  logic                    request_zero_next;
  logic [POINTER_BITS-1:0] request_ptr_next;

  logic                    report_pending;
  logic                    report_loaded;
  logic [CTX_BITS-1:0]     report_ctx;
  logic [1:0]              report_gen;
  logic [7:0]              report_dwords;
  logic                    report_ok;
  logic [23:0]             report_left;
  logic                    report_read;
  logic                    report_write;
  logic [23:0]             report_left_next;

  logic                    cpl_read;
  logic [CTX_BITS-1:0]     cpl_ctx;

  logic [CTX_BITS-1:0]     port_ctx;
  logic [23:0]             port_left;
  logic [1:0]              port_gen;
  logic                    port_live;
  logic                    port_write;
  logic                    port_drop;
  logic [15:0]             port_uas_tag;
  logic [POINTER_BITS-1:0] port_request_ptr;
  logic [POINTER_BITS-1:0] port_reserved;
  logic [4:0]              port_ncq;
  logic [2:0]              port_code;
  logic                    port_info_ref;

  assign report_read = report_pending && !report_loaded && !mv_look_valid;

  always_comb begin
    port_ctx = request_ctx;
    if (mv_look_valid) begin
      port_ctx = mv_look_ctx;
    end else if (report_read) begin
      port_ctx = report_ctx;
    end else if (cpl_read) begin
      port_ctx = cpl_ctx;
    end
  end

  always_comb begin
    port_left        = '0;
    port_gen         = '0;
    port_live        = 1'b0;
    port_write       = 1'b0;
    port_drop        = 1'b1;
    port_uas_tag     = '0;
    port_request_ptr = '0;
    port_reserved    = '0;
    port_ncq         = '0;
    port_code        = '0;
    port_info_ref    = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (port_ctx == CTX_BITS'(c)) begin
        port_left        = left[c];
        port_gen         = gen[c];
        port_live        = live[c];
        port_write       = write[c];
        port_drop        = drop[c];
        port_uas_tag     = uas_tag[c];
        port_request_ptr = request_ptr[c];
        port_reserved    = reserved[c];
        port_ncq         = ncq[c];
        port_code        = code[c];
        port_info_ref    = info_ref[c];
      end
    end
  end

  // ---------------------------------------------------------------- segment lookup for the mover
  logic look_clk;

  clock_gate u_look_gate (
    .clk         (clk),
    .enable      (mv_look_valid),
    .test_enable (test_enable),
    .gclk        (look_clk)
  );

  always_ff @(posedge look_clk) begin
    ctx_look_gen     <= port_gen;
    ctx_look_tail    <= (port_left[23:8] == '0) ? port_left[7:0] : 8'hFF;
    ctx_look_uas_tag <= port_uas_tag;
  end

  // ---------------------------------------------------------------- data-in reports
  // One report is handled at a time. The mover starts no segment while one
  // waits, so a second report cannot arrive before the first is written.
  assign report_write     = report_loaded && !sb_alloc_valid;
  assign report_left_next = report_left - 24'(report_dwords);
  assign mv_din_ready     = !report_pending && !mv_din_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
      report_loaded  <= 1'b0;
    end else if (mv_din_valid) begin
      report_pending <= 1'b1;
      report_loaded  <= 1'b0;
    end else if (report_read) begin
      report_loaded <= 1'b1;
    end else if (report_write) begin
      report_pending <= 1'b0;
      report_loaded  <= 1'b0;
    end
  end

  logic report_clk;
  logic report_read_clk;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (mv_din_valid),
    .test_enable (test_enable),
    .gclk        (report_clk)
  );

  clock_gate u_report_read_gate (
    .clk         (clk),
    .enable      (report_read),
    .test_enable (test_enable),
    .gclk        (report_read_clk)
  );

  always_ff @(posedge report_clk) begin
    report_ctx    <= mv_din_ctx;
    report_gen    <= mv_din_gen;
    report_dwords <= mv_din_dwords;
  end

  always_ff @(posedge report_read_clk) begin
    report_left <= port_left;
    report_ok   <= port_live && !port_write && (port_gen == report_gen);
  end

  // ---------------------------------------------------------------- count port
  assign count_big = |count_left[23:11];

  always_comb begin
    count_write       = '0;
    count_left        = request_left_next;
    count_zero        = request_zero_next;
    count_request_ptr = request_ptr_next;
    if (sb_alloc_valid) begin
      count_write       = alloc_hit;
      count_left        = alloc_dwords;
      count_zero        = 1'b0;
      count_request_ptr = '0;
    end else if (report_write) begin
      count_write       = report_ok ? decode(report_ctx) : '0;
      count_left        = report_left_next;
      count_zero        = (report_left_next == '0);
      count_request_ptr = '0;
    end else if (request_write) begin
      count_write = decode(request_ctx);
    end
  end

  // ==========================================================================
  // Data-out requests
  // ==========================================================================

  // A drive with an eligible context is picked round robin, and the lowest
  // eligible slot of that drive is taken.
  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_READ,
    REQUEST_SIZE,
    REQUEST_WRITE,
    REQUEST_OFFER
  } request_state_t;

  request_state_t           request_state;
  logic [DRIVES-1:0]        request_drives;
  logic [DRIVES-1:0]        request_group;
  logic [CONTEXTS-1:0]      request_eligible;
  logic [LIVE_CONTEXTS-1:0] request_slots;
  logic [LIVE_CONTEXTS-1:0] request_first;
  logic [CONTEXTS-1:0]      request_hold;
  logic                     request_drop;
  logic [23:0]              request_left;
  logic [POINTER_BITS-1:0]  request_reserved;
  logic [POINTER_BITS-1:0]  request_ptr_q;
  logic [7:0]               request_size;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      request_eligible[c] = write[c] && !drop[c] && !left_zero[c] &&
                            (reserved[c] <= POINTER_BITS'(SLICE_WORDS / 2));
    end
  end

  always_comb begin
    request_slots = '0;
    for (int d = 0; d < DRIVES; d++) begin
      request_drives[d] = |request_eligible[d*LIVE_CONTEXTS +: LIVE_CONTEXTS];
      request_slots     = request_slots | ({LIVE_CONTEXTS{request_group[d]}} &
                                           request_eligible[d*LIVE_CONTEXTS +: LIVE_CONTEXTS]);
    end
  end

  round_robin_pick #(
    .N (DRIVES)
  ) u_request_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_drives),
    .advance (request_state == REQUEST_IDLE),
    .pick    (request_group)
  );

  logic [DRIVE_BITS-1:0] request_drive;

  always_comb begin
    request_drive = '0;
    for (int d = 0; d < DRIVES; d++) begin
      request_drive = request_drive | ({DRIVE_BITS{request_group[d]}} & DRIVE_BITS'(d));
    end
  end

  assign request_first = request_slots & ~any_below(request_slots);
  assign request_hold  = (request_state == REQUEST_IDLE || request_state == REQUEST_OFFER) ?
                         '0 : decode(request_ctx);
  assign request_read  = (request_state == REQUEST_READ) && !mv_look_valid && !report_read && !cpl_read;
  assign request_write = (request_state == REQUEST_WRITE) && !sb_alloc_valid && !report_write;

  // an offer is withdrawn in the cycle its context drops
  assign request_drop = |(decode(request_ctx) & drop);
  assign dq_valid     = (request_state == REQUEST_OFFER) && !request_drop;

  // sizing: min(64 dwords, free room, dwords not yet requested)
  logic [POINTER_BITS:0] free_words;
  logic [7:0]            room_dwords;
  logic [7:0]            size_dwords;

  assign free_words  = (POINTER_BITS + 1)'(SLICE_WORDS) - (POINTER_BITS + 1)'(request_reserved);
  assign room_dwords = (free_words >= (POINTER_BITS + 1)'(32)) ? 8'd64 : 8'({free_words, 1'b0});
  assign size_dwords = (request_left < 24'(room_dwords)) ? request_left[7:0] : room_dwords;

  assign request_left_next = request_left - 24'(request_size);
  assign request_zero_next = (request_left_next == '0);
  assign request_ptr_next  = request_ptr_q + POINTER_BITS'(request_size[7:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
      request_ctx   <= '0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (request_slots != '0) begin
            request_ctx   <= CTX_BITS'(32'(request_drive) * LIVE_CONTEXTS + 32'(encode_slot(request_first)));
            request_state <= REQUEST_READ;
          end
        end
        REQUEST_READ: begin
          if (request_read) begin
            request_state <= port_drop ? REQUEST_IDLE : REQUEST_SIZE;
          end
        end
        REQUEST_SIZE: begin
          request_state <= (size_dwords == '0) ? REQUEST_IDLE : REQUEST_WRITE;
        end
        REQUEST_WRITE: begin
          if (request_write) begin
            request_state <= REQUEST_OFFER;
          end
        end
        default: begin
          if (dq_ready || request_drop) begin
            request_state <= REQUEST_IDLE;
          end
        end
      endcase
    end
  end

  logic request_read_clk;
  logic request_size_clk;

  clock_gate u_request_read_gate (
    .clk         (clk),
    .enable      (request_read),
    .test_enable (test_enable),
    .gclk        (request_read_clk)
  );

  clock_gate u_request_size_gate (
    .clk         (clk),
    .enable      (request_state == REQUEST_SIZE),
    .test_enable (test_enable),
    .gclk        (request_size_clk)
  );

  always_ff @(posedge request_read_clk) begin
    request_left     <= port_left;
    request_reserved <= port_reserved;
    request_ptr_q    <= port_request_ptr;
    dq_gen           <= port_gen;
    dq_stream        <= port_uas_tag;
    dq_ctx           <= request_ctx;
    dq_addr          <= 8'((32'(request_ctx) % LIVE_CONTEXTS) * SLICE_WORDS) |
                        8'(port_request_ptr[SLICE_BITS-1:0]);
  end

  always_ff @(posedge request_size_clk) begin
    request_size <= size_dwords;
  end

  assign dq_len = 16'(request_size);

  // ==========================================================================
  // Completions
  // ==========================================================================

  // The end condition is registered to keep the pick shallow, and the holds
  // are applied as they stand. Drives are visited in turn and the lowest
  // ready slot is taken. Its entry is read through the shared port, where
  // the context is checked again.
  logic [CONTEXTS-1:0]      cpl_ready_q;
  logic [CONTEXTS-1:0]      cpl_hold;
  logic [CONTEXTS-1:0]      cpl_ready;
  logic [DRIVE_BITS-1:0]    cpl_group;
  logic [LIVE_CONTEXTS-1:0] cpl_slots;
  logic [LIVE_CONTEXTS-1:0] cpl_first;
  logic [CONTEXTS-1:0]      cpl_onehot;
  logic [CONTEXTS-1:0]      drain_hold;
  logic                     cpl_pending;
  logic                     cpl_scan;
  logic                     cpl_still;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_ready_q <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        cpl_ready_q[c] <= live[c] && !release_hit[c] &&
                          (ended[c] || (sdb_seen[c] && (write[c] || left_zero[c]) && !discard[c]));
      end
    end
  end

  assign drain_hold = mv_drain_valid ? decode(mv_drain_ctx) : '0;
  assign cpl_hold   = tx_hold | grant_hold | drain_hold | request_hold;
  assign cpl_ready  = cpl_ready_q & ~cpl_hold;

  always_comb begin
    cpl_slots = '0;
    for (int d = 0; d < DRIVES; d++) begin
      if (cpl_group == DRIVE_BITS'(d)) begin
        cpl_slots = cpl_ready[d*LIVE_CONTEXTS +: LIVE_CONTEXTS];
      end
    end
  end

  assign cpl_first = cpl_slots & ~any_below(cpl_slots);
  assign cpl_scan  = !cpl_pending && !sb_cpl_valid;
  assign cpl_read  = cpl_pending && !mv_look_valid && !report_read;
  assign cpl_still = |(cpl_onehot & cpl_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_group    <= '0;
      cpl_pending  <= 1'b0;
      sb_cpl_valid <= 1'b0;
    end else if (cpl_scan) begin
      if (cpl_group == DRIVE_BITS'(DRIVES - 1)) begin
        cpl_group <= '0;
      end else begin
        cpl_group <= cpl_group + 1'b1;
      end
      cpl_pending <= (cpl_slots != '0);
    end else if (cpl_read) begin
      cpl_pending  <= 1'b0;
      sb_cpl_valid <= cpl_still;
    end else if (sb_cpl_ready) begin
      sb_cpl_valid <= 1'b0;
    end
  end

  logic cpl_pick_clk;
  logic cpl_clk;

  clock_gate u_cpl_pick_gate (
    .clk         (clk),
    .enable      (cpl_scan && (cpl_slots != '0)),
    .test_enable (test_enable),
    .gclk        (cpl_pick_clk)
  );

  clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (cpl_read),
    .test_enable (test_enable),
    .gclk        (cpl_clk)
  );

  always_ff @(posedge cpl_pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_ctx      <= '0;
      sb_cpl_drive <= '0;
      cpl_onehot   <= '0;
    end else begin
      cpl_ctx      <= CTX_BITS'(32'(cpl_group) * LIVE_CONTEXTS + 32'(encode_slot(cpl_first)));
      sb_cpl_drive <= cpl_group;
      for (int c = 0; c < CONTEXTS; c++) begin
        cpl_onehot[c] <= (cpl_group == DRIVE_BITS'(c / LIVE_CONTEXTS)) && cpl_first[c % LIVE_CONTEXTS];
      end
    end
  end

  always_ff @(posedge cpl_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_cpl_ncq     <= '0;
      sb_cpl_uas_tag <= '0;
      sb_cpl_code    <= '0;
      sb_cpl_info    <= '0;
    end else begin
      sb_cpl_ncq     <= port_ncq;
      sb_cpl_uas_tag <= port_uas_tag;
      sb_cpl_code    <= port_code;
      sb_cpl_info    <= port_info_ref ? fail_info_q[sb_cpl_drive] : '0;
    end
  end

  assign release_hit = (sb_cpl_valid && sb_cpl_ready) ? cpl_onehot : '0;

  // ---------------------------------------------------------------- per-context lookups for the mover
  assign ctx_gen  = gen;
  assign ctx_drop = drop;

endmodule
