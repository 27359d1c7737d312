// ============================================================================
// fis_router.sv
// FIS routing, drive issue and recovery
// ============================================================================

module fis_router
  import hfbs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      strap_bays,

  // link
  input  logic                            link_up,
  output logic                            comreset_req,
  input  logic                            phy_ready,
  output logic [DRIVES-1:0]               tx_abort,
  input  logic                            rxq_up,
  input  logic                            rxq_valid,
  input  logic [31:0]                     rxq_data,
  output logic                            rxq_ready,
  input  logic                            rxr_valid,
  input  rx_rec_t                         rxr_data,
  output logic                            rxr_ready,
  input  logic                            txs_valid,
  input  tx_status_t                      txs_data,
  output logic                            txs_ready,
  input  logic                            txq_up,
  input  logic                            usb_up,

  // mover
  output logic                            rxd_valid,
  output logic [31:0]                     rxd_data,
  output logic [DRIVE_BITS-1:0]           rxd_drive,
  output logic [CTX_BITS-1:0]             rxd_ctx,
  output logic                            rxd_internal,
  input  logic                            rxd_ready,
  output logic                            rxd_end_valid,
  output logic                            rxd_end_bad,
  input  logic                            rxd_end_ready,
  input  logic                            snp_valid,
  input  logic [DRIVE_BITS-1:0]           snp_drive,
  input  logic [5:0]                      snp_index,
  input  logic [63:0]                     snp_data,
  output logic                            rtx_valid,
  output logic [31:0]                     rtx_data,
  output logic                            rtx_last,
  output logic [7:0]                      rtx_owner,
  input  logic                            rtx_ready,

  // scoreboard
  output logic                            sb_alloc_valid,
  output logic [DRIVE_BITS-1:0]           sb_alloc_drive,
  output logic [4:0]                      sb_alloc_ncq,
  output logic [15:0]                     sb_alloc_uas_tag,
  output logic                            sb_alloc_write,
  output logic [24:0]                     sb_alloc_bytes,
  input  logic [DRIVES-1:0]               sb_ctx_avail,
  input  logic [DRIVES-1:0]               sb_drive_idle,
  output logic                            sb_setup_valid,
  output logic [DRIVE_BITS-1:0]           sb_setup_drive,
  output logic [4:0]                      sb_setup_ncq,
  output logic                            sb_setup_write,
  output logic                            sb_setup_auto,
  input  logic                            sb_setup_done,
  input  logic                            sb_setup_hit,
  input  logic [CTX_BITS-1:0]             sb_setup_ctx,
  output logic                            sb_act_valid,
  output logic [DRIVE_BITS-1:0]           sb_act_drive,
  output logic                            sb_answer_valid,
  output logic [DRIVE_BITS-1:0]           sb_answer_drive,
  output logic                            sb_sdb_valid,
  output logic [DRIVE_BITS-1:0]           sb_sdb_drive,
  output logic [NCQ_TAGS-1:0]             sb_sdb_mask,
  output logic                            sb_fail_valid,
  output logic [DRIVE_BITS-1:0]           sb_fail_drive,
  output logic [NCQ_TAGS-1:0]             sb_fail_mask,
  output logic [2:0]                      sb_fail_code,
  output logic [47:0]                     sb_fail_info,
  output logic                            sb_ctx_fail_valid,
  output logic [CTX_BITS-1:0]             sb_ctx_fail_ctx,
  output logic [2:0]                      sb_ctx_fail_code,
  output logic [DRIVES-1:0]               sb_discard,
  input  logic [CONTEXTS-1:0]             ctx_drop,
  input  logic                            sb_cpl_valid,
  input  logic [DRIVE_BITS-1:0]           sb_cpl_drive,
  input  logic [4:0]                      sb_cpl_ncq,
  input  logic [15:0]                     sb_cpl_uas_tag,
  input  logic [2:0]                      sb_cpl_code,
  input  logic [47:0]                     sb_cpl_info,
  output logic                            sb_cpl_ready,

  // tag mapper
  input  logic                            iss_valid,
  input  logic [DRIVE_BITS-1:0]           iss_drive,
  input  logic [4:0]                      iss_ncq,
  input  logic [1:0]                      iss_kind,
  output logic                            iss_ready,
  output logic                            tt_rd_valid,
  output logic [DRIVE_BITS-1:0]           tt_rd_drive,
  output logic [4:0]                      tt_rd_ncq,
  input  logic                            tt_rsp_valid,
  input  logic [15:0]                     tt_rsp_uas_tag,
  input  logic [47:0]                     tt_rsp_lba,
  input  logic [15:0]                     tt_rsp_blocks,
  input  logic [1:0]                      tt_rsp_kind,
  output logic                            tf_valid,
  output logic [DRIVE_BITS-1:0]           tf_drive,
  output logic [4:0]                      tf_ncq,
  input  logic [DRIVES-1:0][NCQ_TAGS-1:0] tag_used,

  // UAS engine
  output logic                            cpl_valid,
  output logic [15:0]                     cpl_uas_tag,
  output logic [2:0]                      cpl_code,
  output logic [47:0]                     cpl_info,
  input  logic                            cpl_ready,
  input  logic                            tmf_valid,
  input  logic [15:0]                     tmf_uas_tag,
  input  logic [7:0]                      tmf_function,
  input  logic [DRIVE_BITS-1:0]           tmf_lun,
  input  logic [15:0]                     tmf_task_tag,
  output logic                            tmf_ready,
  output logic                            tmf_done_valid,
  output logic [15:0]                     tmf_done_uas_tag,
  output logic [7:0]                      tmf_done_code,
  output logic [DRIVES-1:0]               drv_present,
  output logic [DRIVES-1:0]               drv_ready,
  output logic [DRIVES-1:0][47:0]         drv_capacity,
  output logic [DRIVES-1:0][4:0]          drv_queue_depth,
  output logic                            bridge_clean,
  input  logic [15:0]                     cfg_sig_timeout,
  input  logic [DRIVES-1:0]               cfg_port_disable,
  output logic [15:0]                     stat_link_errors,
  output logic [7:0]                      stat_dma_latency,
  input  logic                            stat_clear,

  // latency monitor and LEDs
  input  logic                            mv_first_read,
  input  logic [CTX_BITS-1:0]             mv_first_read_ctx,
  output logic [DRIVES-1:0]               drive_activity
);

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic sata_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sata_up <= 1'b0;
    end else begin
      sata_up <= link_up && rxq_up && txq_up;
    end
  end

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic [DRIVES-1:0]     pio_expect;
  logic                  ev_valid;
  logic [7:0]            ev_type;
  logic [3:0]            ev_port;
  logic [7:0]            ev_status;
  logic [7:0]            ev_end_status;
  logic                  dend_valid;
  logic [DRIVE_BITS-1:0] dend_drive;
  logic                  dend_bad;
  logic                  setup_fault_valid;
  logic [DRIVE_BITS-1:0] setup_fault_drive;
  logic                  protocol_valid;
  logic [CTX_BITS-1:0]   protocol_ctx;
  logic                  monitor_visible;
  logic                  monitor_take;
  logic                  monitor_measured;
  logic                  monitor_ctx_valid;
  logic [CTX_BITS-1:0]   monitor_ctx;
  logic [DRIVES-1:0]     rx_activity;

  fis_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .rxq_up            (rxq_up),
    .rxq_valid         (rxq_valid),
    .rxq_data          (rxq_data),
    .rxq_ready         (rxq_ready),
    .rxr_valid         (rxr_valid),
    .rxr_data          (rxr_data),
    .rxr_ready         (rxr_ready),
    .pio_expect        (pio_expect),
    .ctx_drop          (ctx_drop),
    .rxd_valid         (rxd_valid),
    .rxd_data          (rxd_data),
    .rxd_drive         (rxd_drive),
    .rxd_ctx           (rxd_ctx),
    .rxd_internal      (rxd_internal),
    .rxd_ready         (rxd_ready),
    .rxd_end_valid     (rxd_end_valid),
    .rxd_end_bad       (rxd_end_bad),
    .rxd_end_ready     (rxd_end_ready),
    .sb_setup_valid    (sb_setup_valid),
    .sb_setup_drive    (sb_setup_drive),
    .sb_setup_ncq      (sb_setup_ncq),
    .sb_setup_write    (sb_setup_write),
    .sb_setup_auto     (sb_setup_auto),
    .sb_setup_done     (sb_setup_done),
    .sb_setup_hit      (sb_setup_hit),
    .sb_setup_ctx      (sb_setup_ctx),
    .sb_act_valid      (sb_act_valid),
    .sb_act_drive      (sb_act_drive),
    .sb_sdb_valid      (sb_sdb_valid),
    .sb_sdb_drive      (sb_sdb_drive),
    .sb_sdb_mask       (sb_sdb_mask),
    .ev_valid          (ev_valid),
    .ev_type           (ev_type),
    .ev_port           (ev_port),
    .ev_status         (ev_status),
    .ev_end_status     (ev_end_status),
    .dend_valid        (dend_valid),
    .dend_drive        (dend_drive),
    .dend_bad          (dend_bad),
    .setup_fault_valid (setup_fault_valid),
    .setup_fault_drive (setup_fault_drive),
    .protocol_valid    (protocol_valid),
    .protocol_ctx      (protocol_ctx),
    .monitor_visible   (monitor_visible),
    .monitor_take      (monitor_take),
    .monitor_measured  (monitor_measured),
    .monitor_ctx_valid (monitor_ctx_valid),
    .monitor_ctx       (monitor_ctx),
    .rx_activity       (rx_activity),
    .stat_link_errors  (stat_link_errors)
  );

  // a D2H register FIS with BSY clear releases the drive's command
  assign sb_answer_valid = ev_valid && ev_type == FIS_REG_D2H && !ev_status[7] && ev_port < 4'(DRIVES);
  assign sb_answer_drive = ev_port[DRIVE_BITS-1:0];

  latency_monitor u_monitor (
    .clk              (clk),
    .rst_n            (rst_n),
    .visible          (monitor_visible),
    .take             (monitor_take),
    .measured         (monitor_measured),
    .ctx_valid        (monitor_ctx_valid),
    .ctx              (monitor_ctx),
    .cancel           (setup_fault_valid || !sata_up),
    .first_read       (mv_first_read),
    .first_read_ctx   (mv_first_read_ctx),
    .stat_clear       (stat_clear),
    .stat_dma_latency (stat_dma_latency)
  );

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  logic [1:0]       req_valid;
  logic [1:0]       req_done;
  logic [1:0]       req_failed;
  logic [1:0]       req_in_flight;
  logic [1:0][3:0]  req_port;
  logic [1:0]       req_command_bit;
  logic [1:0][7:0]  req_command;
  logic [1:0][15:0] req_features;
  logic [1:0][47:0] req_lba;
  logic [1:0][7:0]  req_device;
  logic [1:0][15:0] req_count;
  logic [1:0][7:0]  req_control;
  logic             builder_fail_valid;
  logic [CTX_BITS-1:0] builder_fail_ctx;
  logic [DRIVES-1:0] tx_activity;
  logic [DRIVES-1:0] grant_open;
  logic [DRIVES-1:0] hold;
  logic              crc_event;
  logic              crc_pending;
  logic [CTX_BITS-1:0] crc_ctx;

  // ---------------------------------------------------------------- write grants
  // A drive that sent DMA Setup with auto-activate or DMA Activate takes
  // only its Data FIS next, so register FISes to it wait for that status.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_open <= '0;
    end else begin
      for (int d = 0; d < DRIVES; d++) begin
        if (!sata_up || sb_discard[d]) begin
          grant_open[d] <= 1'b0;
        end else if (txs_valid && txs_ready && txs_data.owner[7]
                     && DRIVE_BITS'(txs_data.owner[CTX_BITS-1:0] / LIVE_CONTEXTS) == DRIVE_BITS'(d)) begin
          grant_open[d] <= 1'b0;
        end else if (sb_setup_valid && sb_setup_write && sb_setup_auto
                     && sb_setup_drive == DRIVE_BITS'(d)) begin
          grant_open[d] <= 1'b1;
        end else if (sb_act_valid && sb_act_drive == DRIVE_BITS'(d)) begin
          grant_open[d] <= 1'b1;
        end
      end
    end
  end

  fis_builder u_builder (
    .clk             (clk),
    .rst_n           (rst_n),
    .sata_up         (sata_up),
    .req_valid       (req_valid),
    .req_port        (req_port),
    .req_command_bit (req_command_bit),
    .req_command     (req_command),
    .req_features    (req_features),
    .req_lba         (req_lba),
    .req_device      (req_device),
    .req_count       (req_count),
    .req_control     (req_control),
    .grant_open      (grant_open),
    .stop            (hold),
    .done            (req_done),
    .failed          (req_failed),
    .in_flight       (req_in_flight),
    .rtx_valid       (rtx_valid),
    .rtx_data        (rtx_data),
    .rtx_last        (rtx_last),
    .rtx_owner       (rtx_owner),
    .rtx_ready       (rtx_ready),
    .txs_valid       (txs_valid),
    .txs_data        (txs_data),
    .txs_ready       (txs_ready),
    .ctx_fail_valid  (builder_fail_valid),
    .ctx_fail_ctx    (builder_fail_ctx),
    .ctx_fail_ready  (!protocol_valid && !crc_pending),
    .tx_activity     (tx_activity)
  );

  // ---------------------------------------------------------------- context failures
  // A protocol error goes first, then a read Data FIS with a bad CRC, then an
  // R_ERR status, which its builder holds. The CRC event waits at most one
  // cycle, because two Data FIS ends are always many cycles apart.
  assign crc_event = rxd_end_valid && rxd_end_ready && rxd_end_bad && !rxd_internal && rxq_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_pending <= 1'b0;
      crc_ctx     <= '0;
    end else begin
      if (crc_event) begin
        crc_pending <= 1'b1;
        crc_ctx     <= rxd_ctx;
      end else if (!protocol_valid) begin
        crc_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_ctx_fail_valid <= 1'b0;
      sb_ctx_fail_ctx   <= '0;
      sb_ctx_fail_code  <= '0;
    end else begin
      sb_ctx_fail_valid <= protocol_valid || crc_pending || builder_fail_valid;
      if (protocol_valid) begin
        sb_ctx_fail_ctx  <= protocol_ctx;
        sb_ctx_fail_code <= CPL_PROTOCOL;
      end else if (crc_pending) begin
        sb_ctx_fail_ctx  <= crc_ctx;
        sb_ctx_fail_code <= CPL_CRC;
      end else begin
        sb_ctx_fail_ctx  <= builder_fail_ctx;
        sb_ctx_fail_code <= CPL_CRC;
      end
    end
  end

  // ==========================================================================
  // Issue and completion
  // ==========================================================================

  logic [DRIVES-1:0][NCQ_TAGS-1:0] issued;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] outstanding;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] doomed;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] doom_set;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] closing;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] tag_open;
  logic [DRIVES-1:0]               busy;
  logic [DRIVES-1:0]               flush_active;
  logic                            clear_valid;
  logic [DRIVE_BITS-1:0]           clear_drive;
  logic                            scan_valid;
  logic [DRIVE_BITS-1:0]           scan_drive;
  logic [4:0]                      scan_ncq;
  logic                            scan_ready;
  logic                            scan_rsp_valid;
  logic [15:0]                     scan_rsp_uas_tag;

  assign req_command_bit[1] = 1'b1;
  assign req_device[1]      = 8'h40;
  assign req_control[1]     = 8'h00;

  command_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .iss_valid        (iss_valid),
    .iss_drive        (iss_drive),
    .iss_ncq          (iss_ncq),
    .iss_kind         (iss_kind),
    .iss_ready        (iss_ready),
    .tt_rd_valid      (tt_rd_valid),
    .tt_rd_drive      (tt_rd_drive),
    .tt_rd_ncq        (tt_rd_ncq),
    .tt_rsp_valid     (tt_rsp_valid),
    .tt_rsp_uas_tag   (tt_rsp_uas_tag),
    .tt_rsp_lba       (tt_rsp_lba),
    .tt_rsp_blocks    (tt_rsp_blocks),
    .tf_valid         (tf_valid),
    .tf_drive         (tf_drive),
    .tf_ncq           (tf_ncq),
    .closing          (closing),
    .scan_valid       (scan_valid),
    .scan_drive       (scan_drive),
    .scan_ncq         (scan_ncq),
    .scan_ready       (scan_ready),
    .scan_rsp_valid   (scan_rsp_valid),
    .scan_rsp_uas_tag (scan_rsp_uas_tag),
    .drive_ready      (drv_ready),
    .hold             (hold | grant_open),
    .stop             (hold),
    .queue_depth      (drv_queue_depth),
    .sb_ctx_avail     (sb_ctx_avail),
    .sb_drive_idle    (sb_drive_idle),
    .ev_valid         (ev_valid),
    .ev_type          (ev_type),
    .ev_port          (ev_port),
    .ev_status        (ev_status),
    .sdb_valid        (sb_sdb_valid),
    .sdb_drive        (sb_sdb_drive),
    .sdb_mask         (sb_sdb_mask),
    .clear_valid      (clear_valid),
    .clear_drive      (clear_drive),
    .doom_set         (doom_set),
    .req_valid        (req_valid[1]),
    .req_done         (req_done[1]),
    .req_failed       (req_failed[1]),
    .req_in_flight    (req_in_flight[1]),
    .req_port         (req_port[1]),
    .req_command      (req_command[1]),
    .req_features     (req_features[1]),
    .req_lba          (req_lba[1]),
    .req_count        (req_count[1]),
    .sb_alloc_valid   (sb_alloc_valid),
    .sb_alloc_drive   (sb_alloc_drive),
    .sb_alloc_ncq     (sb_alloc_ncq),
    .sb_alloc_uas_tag (sb_alloc_uas_tag),
    .sb_alloc_write   (sb_alloc_write),
    .sb_alloc_bytes   (sb_alloc_bytes),
    .sb_cpl_valid     (sb_cpl_valid),
    .sb_cpl_drive     (sb_cpl_drive),
    .sb_cpl_ncq       (sb_cpl_ncq),
    .sb_cpl_uas_tag   (sb_cpl_uas_tag),
    .sb_cpl_code      (sb_cpl_code),
    .sb_cpl_info      (sb_cpl_info),
    .sb_cpl_ready     (sb_cpl_ready),
    .cpl_valid        (cpl_valid),
    .cpl_uas_tag      (cpl_uas_tag),
    .cpl_code         (cpl_code),
    .cpl_info         (cpl_info),
    .cpl_ready        (cpl_ready),
    .issued           (issued),
    .outstanding      (outstanding),
    .doomed           (doomed),
    .busy             (busy),
    .flush_active     (flush_active)
  );

  // ==========================================================================
  // Bring-up and recovery
  // ==========================================================================

  logic [DRIVES-1:0] reset_set;
  logic [DRIVES-1:0] error_set;
  logic [DRIVES-1:0] reset_pending;
  logic [DRIVES-1:0] job_active;
  logic [DRIVES-1:0] tmf_reset_set;
  logic [DRIVES-1:0] usb_reset_set;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] tmf_doom_set;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] usb_doom_set;

  port_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .sata_up          (sata_up),
    .strap_bays       (strap_bays),
    .cfg_sig_timeout  (cfg_sig_timeout),
    .cfg_port_disable (cfg_port_disable),
    .comreset_req     (comreset_req),
    .phy_ready        (phy_ready),
    .reset_set        (reset_set),
    .error_set        (error_set),
    .reset_pending    (reset_pending),
    .hold             (hold),
    .job_active       (job_active),
    .discard          (sb_discard),
    .ev_valid         (ev_valid),
    .ev_type          (ev_type),
    .ev_port          (ev_port),
    .ev_status        (ev_status),
    .ev_end_status    (ev_end_status),
    .dend_valid       (dend_valid),
    .dend_drive       (dend_drive),
    .dend_bad         (dend_bad),
    .pio_expect       (pio_expect),
    .snp_valid        (snp_valid),
    .snp_drive        (snp_drive),
    .snp_index        (snp_index),
    .snp_data         (snp_data),
    .req_valid        (req_valid[0]),
    .req_port         (req_port[0]),
    .req_command_bit  (req_command_bit[0]),
    .req_command      (req_command[0]),
    .req_features     (req_features[0]),
    .req_lba          (req_lba[0]),
    .req_device       (req_device[0]),
    .req_count        (req_count[0]),
    .req_control      (req_control[0]),
    .req_done         (req_done[0]),
    .req_failed       (req_failed[0]),
    .issued           (issued),
    .outstanding      (outstanding),
    .doomed           (doomed),
    .busy             (busy),
    .flush_active     (flush_active),
    .clear_valid      (clear_valid),
    .clear_drive      (clear_drive),
    .sb_fail_valid    (sb_fail_valid),
    .sb_fail_drive    (sb_fail_drive),
    .sb_fail_mask     (sb_fail_mask),
    .sb_fail_code     (sb_fail_code),
    .sb_fail_info     (sb_fail_info),
    .drv_present      (drv_present),
    .drv_ready        (drv_ready),
    .drv_capacity     (drv_capacity),
    .drv_queue_depth  (drv_queue_depth)
  );

  // ---------------------------------------------------------------- NCQ errors and faults
  // An error seen while the sequencer works on the drive belongs to that job.
  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      error_set[d] = ev_valid && ev_port == 4'(d) && ev_status[0] && !job_active[d]
                     && (ev_type == FIS_SDB || (ev_type == FIS_REG_D2H && outstanding[d] != '0));
      reset_set[d] = tmf_reset_set[d] || usb_reset_set[d]
                     || (setup_fault_valid && setup_fault_drive == DRIVE_BITS'(d))
                     || (req_failed[1] && req_port[1] == 4'(d));
    end
  end

  assign doom_set = tmf_doom_set | usb_doom_set;

  // The commands still open: a tag whose completion the issue stage has
  // taken counts as free from that cycle on. The task functions and the USB
  // reset recovery read this view, not tag_used.
  assign tag_open = tag_used & ~closing;

  // ==========================================================================
  // Task management
  // ==========================================================================

  task_manager u_tasks (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (!usb_up),
    .tmf_valid        (tmf_valid),
    .tmf_uas_tag      (tmf_uas_tag),
    .tmf_function     (tmf_function),
    .tmf_lun          (tmf_lun),
    .tmf_task_tag     (tmf_task_tag),
    .tmf_ready        (tmf_ready),
    .tmf_done_valid   (tmf_done_valid),
    .tmf_done_uas_tag (tmf_done_uas_tag),
    .tmf_done_code    (tmf_done_code),
    .drv_present      (drv_present),
    .tag_open         (tag_open),
    .doomed           (doomed),
    .reset_pending    (reset_pending),
    .scan_valid       (scan_valid),
    .scan_drive       (scan_drive),
    .scan_ncq         (scan_ncq),
    .scan_ready       (scan_ready),
    .scan_rsp_valid   (scan_rsp_valid),
    .scan_rsp_uas_tag (scan_rsp_uas_tag),
    .doom_set         (tmf_doom_set),
    .reset_set        (tmf_reset_set)
  );

  // ==========================================================================
  // USB reset recovery
  // ==========================================================================

  typedef enum logic [1:0] {
    USB_RUN,
    USB_APPLY,
    USB_WAIT,
    USB_CLEAN
  } usb_state_t;

  usb_state_t        usb_state;
  logic [DRIVES-1:0] usb_targets;
  logic              usb_settled;
  logic              usb_abort;

  always_comb begin
    usb_settled = 1'b1;
    for (int d = 0; d < DRIVES; d++) begin
      usb_doom_set[d]  = (usb_state == USB_APPLY) ? tag_open[d] : '0;
      usb_reset_set[d] = (usb_state == USB_APPLY) && usb_targets[d];
      if (usb_targets[d] && (reset_pending[d] || doomed[d] != '0)) begin
        usb_settled = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usb_state    <= USB_RUN;
      usb_targets  <= '0;
      bridge_clean <= 1'b0;
      usb_abort    <= 1'b0;
    end else begin
      case (usb_state)
        USB_RUN: begin
          bridge_clean <= usb_up;
          usb_abort    <= 1'b0;
          if (!usb_up) begin
            for (int d = 0; d < DRIVES; d++) begin
              usb_targets[d] <= tag_open[d] != '0;
            end
            bridge_clean <= 1'b0;
            usb_abort    <= 1'b1;
            usb_state    <= USB_APPLY;
          end
        end
        USB_APPLY: begin
          usb_state <= USB_WAIT;
        end
        USB_WAIT: begin
          if (usb_settled) begin
            bridge_clean <= 1'b1;
            usb_abort    <= 1'b0;
            usb_state    <= USB_CLEAN;
          end
        end
        default: begin
          if (usb_up) begin
            usb_state <= USB_RUN;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- transmit abort mask
  // Raise a drive's bit in the same cycle as its discard, so that the mover's
  // zero fill is dropped by the link and never reaches the drive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_abort <= '0;
    end else begin
      tx_abort <= sb_discard | reset_set | (usb_abort ? usb_targets : '0);
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_activity <= '0;
    end else begin
      drive_activity <= rx_activity | tx_activity;
    end
  end

endmodule
