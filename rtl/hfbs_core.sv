// ============================================================================
// hfbs_core.sv
// Bridge logic: units, queues, memories and test
// ============================================================================

module hfbs_core
  import hfbs_pkg::*;
(
  // ---------------------------------------------------------------- pads
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic [3:0]  strap,
  output logic [4:0]  led_drive,
  output logic        led_host,

  // ---------------------------------------------------------------- USB macro
  input  logic        usb_clk_out,
  output logic        usb_clk,
  input  logic        usb_rst_n_out,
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
  output logic [15:0] usb_dout_req_stream,
  output logic [15:0] usb_dout_req_len,
  output logic        usb_dout_req_valid,
  input  logic        usb_dout_req_ready,

  // ---------------------------------------------------------------- SATA PHY
  input  logic        sata_clk_out,
  output logic        sata_clk,
  input  logic [31:0] sata_rx_data,
  input  logic [3:0]  sata_rx_k,
  input  logic        sata_rx_err,
  output logic [31:0] sata_tx_data,
  output logic [3:0]  sata_tx_k,
  input  logic        sata_phy_ready,
  output logic        sata_comreset
);

  // ==========================================================================
  // Pad registers, clocks and resets
  // ==========================================================================

  logic        chip_rst_n;
  logic        test_mode_q;
  logic        scan_en_q;
  logic [3:0]  strap_q;
  logic        bist_start_q;
  logic        mbist_done;
  logic        mbist_fail;
  logic [4:0]  drive_activity;
  logic        host_activity;
  logic [4:0]  drv_present;
  logic        usb_up;

  io_regs u_io (
    .clk            (core_clk),
    .rst_n_pad      (rst_n),
    .test_mode_pad  (test_mode),
    .scan_en_pad    (scan_en),
    .strap_pad      (strap),
    .bist_start_pad (bist_start),
    .chip_rst_n     (chip_rst_n),
    .test_mode_q    (test_mode_q),
    .scan_en_q      (scan_en_q),
    .strap_q        (strap_q),
    .bist_start_q   (bist_start_q),
    .bist_done_in   (mbist_done),
    .bist_fail_in   (mbist_fail),
    .drive_activity (drive_activity),
    .host_activity  (host_activity),
    .drive_present  (drv_present),
    .usb_up         (usb_up),
    .bist_done_pad  (bist_done),
    .bist_fail_pad  (bist_fail),
    .led_drive_pad  (led_drive),
    .led_host_pad   (led_host)
  );

  // scan chains are stitched by the flow; these stand in until then
  assign scan_out = 4'b0000;

  logic core_rst_n;
  logic usb_rst_n;
  logic sata_rst_n;
  logic usb_bist_rst_n;
  logic sata_bist_rst_n;
  logic bist_hold;

  clocks_resets u_clk (
    .core_clk        (core_clk),
    .usb_clk_out     (usb_clk_out),
    .sata_clk_out    (sata_clk_out),
    .test_mode       (test_mode_q),
    .chip_rst_n      (chip_rst_n),
    .usb_rst_n_out   (usb_rst_n_out),
    .sata_phy_ready  (sata_phy_ready),
    .bist_hold       (bist_hold),
    .usb_clk         (usb_clk),
    .sata_clk        (sata_clk),
    .core_rst_n      (core_rst_n),
    .usb_rst_n       (usb_rst_n),
    .sata_rst_n      (sata_rst_n),
    .usb_bist_rst_n  (usb_bist_rst_n),
    .sata_bist_rst_n (sata_bist_rst_n)
  );

  // ==========================================================================
  // SATA link and FIS queues
  // ==========================================================================

  logic        rxq_w_up;
  logic        rxq_w_valid;
  logic [31:0] rxq_w_data;
  logic        rxq_w_ready;
  logic        rxq_w_commit;
  logic        rxq_w_discard;
  logic [9:0]  rxq_w_room;
  logic        rxq_wr_valid;
  rx_rec_t     rxq_wr_data;
  logic        rxq_wr_ready;
  logic        rxq_r_up;
  logic        rxq_r_valid;
  logic [31:0] rxq_r_data;
  logic        rxq_r_ready;
  logic        rxq_rr_valid;
  rx_rec_t     rxq_rr_data;
  logic        rxq_rr_ready;

  logic        txq_w_up;
  logic        txq_w_valid;
  logic [31:0] txq_w_data;
  logic        txq_w_ready;
  logic        txq_w_commit;
  logic [9:0]  txq_w_room;
  logic        txq_wr_valid;
  tx_rec_t     txq_wr_data;
  logic        txq_wr_ready;
  logic        txq_r_up;
  logic        txq_r_valid;
  logic [31:0] txq_r_data;
  logic        txq_r_ready;
  logic        txq_rr_valid;
  tx_rec_t     txq_rr_data;
  logic        txq_rr_ready;

  logic        txs_w_valid;
  tx_status_t  txs_w_data;
  logic        txs_w_ready;
  logic        txs_r_valid;
  tx_status_t  txs_r_data;
  logic        txs_r_ready;

  logic        link_up_sata;
  logic        link_up;
  logic        phy_ready;
  logic [DRIVES-1:0] tx_abort;
  logic [DRIVES-1:0] tx_abort_sata;
  logic        comreset_req;
  logic        comreset_req_sata;

  bist_req_t   bist_rxq_a;
  bist_req_t   bist_rxq_b;
  bist_req_t   bist_txq_a;
  bist_req_t   bist_txq_b;
  logic [31:0] bist_rxq_a_dout;
  logic [31:0] bist_rxq_b_dout;
  logic [31:0] bist_txq_a_dout;
  logic [31:0] bist_txq_b_dout;

  sata_link u_link (
    .clk          (sata_clk),
    .rst_n        (sata_rst_n),
    .phy_rx_data  (sata_rx_data),
    .phy_rx_k     (sata_rx_k),
    .phy_rx_err   (sata_rx_err),
    .phy_ready    (sata_phy_ready),
    .phy_tx_data  (sata_tx_data),
    .phy_tx_k     (sata_tx_k),
    .phy_comreset (sata_comreset),
    .rxq_up       (rxq_w_up),
    .rxq_valid    (rxq_w_valid),
    .rxq_data     (rxq_w_data),
    .rxq_ready    (rxq_w_ready),
    .rxq_commit   (rxq_w_commit),
    .rxq_discard  (rxq_w_discard),
    .rxq_room     (rxq_w_room),
    .rxr_valid    (rxq_wr_valid),
    .rxr_data     (rxq_wr_data),
    .rxr_ready    (rxq_wr_ready),
    .txq_up       (txq_r_up),
    .txq_valid    (txq_r_valid),
    .txq_data     (txq_r_data),
    .txq_ready    (txq_r_ready),
    .txr_valid    (txq_rr_valid),
    .txr_data     (txq_rr_data),
    .txr_ready    (txq_rr_ready),
    .txs_valid    (txs_w_valid),
    .txs_data     (txs_w_data),
    .txs_ready    (txs_w_ready),
    .tx_abort     (tx_abort_sata),
    .comreset_req (comreset_req_sata),
    .link_up      (link_up_sata)
  );

  // receive FIS queue: SATA writes, core reads
  async_queue #(
    .ADDR_BITS (9),
    .REC_BITS  ($bits(rx_rec_t))
  ) u_rxq (
    .w_clk       (sata_clk),
    .w_rst_n     (sata_rst_n),
    .w_up        (rxq_w_up),
    .w_valid     (rxq_w_valid),
    .w_data      (rxq_w_data),
    .w_ready     (rxq_w_ready),
    .w_commit    (rxq_w_commit),
    .w_discard   (rxq_w_discard),
    .w_room      (rxq_w_room),
    .w_total     (),
    .wr_valid    (rxq_wr_valid),
    .wr_data     (rxq_wr_data),
    .wr_ready    (rxq_wr_ready),
    .r_clk       (core_clk),
    .r_rst_n     (core_rst_n),
    .r_up        (rxq_r_up),
    .r_valid     (rxq_r_valid),
    .r_data      (rxq_r_data),
    .r_ready     (rxq_r_ready),
    .r_total     (),
    .rr_valid    (rxq_rr_valid),
    .rr_data     (rxq_rr_data),
    .rr_ready    (rxq_rr_ready),
    .bist_a      (bist_rxq_a),
    .bist_a_dout (bist_rxq_a_dout),
    .bist_b      (bist_rxq_b),
    .bist_b_dout (bist_rxq_b_dout)
  );

  // transmit FIS queue: core writes, SATA reads
  async_queue #(
    .ADDR_BITS (9),
    .REC_BITS  ($bits(tx_rec_t))
  ) u_txq (
    .w_clk       (core_clk),
    .w_rst_n     (core_rst_n),
    .w_up        (txq_w_up),
    .w_valid     (txq_w_valid),
    .w_data      (txq_w_data),
    .w_ready     (txq_w_ready),
    .w_commit    (txq_w_commit && txq_w_valid && txq_w_ready),
    .w_discard   (1'b0),
    .w_room      (txq_w_room),
    .w_total     (),
    .wr_valid    (txq_wr_valid),
    .wr_data     (txq_wr_data),
    .wr_ready    (txq_wr_ready),
    .r_clk       (sata_clk),
    .r_rst_n     (sata_rst_n),
    .r_up        (txq_r_up),
    .r_valid     (txq_r_valid),
    .r_data      (txq_r_data),
    .r_ready     (txq_r_ready),
    .r_total     (),
    .rr_valid    (txq_rr_valid),
    .rr_data     (txq_rr_data),
    .rr_ready    (txq_rr_ready),
    .bist_a      (bist_txq_a),
    .bist_a_dout (bist_txq_a_dout),
    .bist_b      (bist_txq_b),
    .bist_b_dout (bist_txq_b_dout)
  );

  // transmit status: SATA writes, core reads
  async_fifo #(
    .WIDTH      ($bits(tx_status_t)),
    .DEPTH_BITS (3)
  ) u_txs (
    .w_clk   (sata_clk),
    .w_rst_n (sata_rst_n),
    .w_up    (),
    .w_valid (txs_w_valid),
    .w_data  (txs_w_data),
    .w_ready (txs_w_ready),
    .r_clk   (core_clk),
    .r_rst_n (core_rst_n),
    .r_up    (),
    .r_valid (txs_r_valid),
    .r_data  (txs_r_data),
    .r_ready (txs_r_ready)
  );

  // link control levels across the crossing
  sync_cell u_sync_link_up (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_up_sata),
    .q     (link_up)
  );

  // the sequencer ends its COMRESET request when it sees the PHY drop out of sync
  sync_cell u_sync_phy_ready (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sata_phy_ready),
    .q     (phy_ready)
  );

  for (genvar d = 0; d < DRIVES; d++) begin : g_sync_tx_abort
    sync_cell u_sync_tx_abort (
      .clk   (sata_clk),
      .rst_n (sata_rst_n),
      .d     (tx_abort[d]),
      .q     (tx_abort_sata[d])
    );
  end

  sync_cell u_sync_comreset (
    .clk   (sata_clk),
    .rst_n (sata_rst_n),
    .d     (comreset_req),
    .q     (comreset_req_sata)
  );

  // ==========================================================================
  // USB pipes and data queues
  // ==========================================================================

  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_last;
  logic        cmd_ready;
  logic        cmd_accept;
  logic        sts_valid;
  logic [31:0] sts_data;
  logic [15:0] sts_stream;
  logic        sts_last;
  logic        sts_ready;
  logic        dreq_valid;
  logic [15:0] dreq_stream;
  logic [15:0] dreq_len;
  logic        dreq_ready;
  logic        din_up;
  logic        din_valid;
  logic [31:0] din_data;
  logic        din_ready;
  logic        din_end;
  logic [15:0] din_stream;
  logic        din_last;
  logic [8:0]  din_room;
  logic        dout_up;
  logic        dout_valid;
  logic [31:0] dout_data;
  logic        dout_ready;
  logic        dout_rec_valid;
  logic [15:0] dout_rec_stream;
  logic [8:0]  dout_rec_count;
  logic        dout_rec_ready;

  bist_req_t   bist_dinq_a;
  bist_req_t   bist_dinq_b;
  bist_req_t   bist_doutq_a;
  bist_req_t   bist_doutq_b;
  logic [31:0] bist_dinq_a_dout;
  logic [31:0] bist_dinq_b_dout;
  logic [31:0] bist_doutq_a_dout;
  logic [31:0] bist_doutq_b_dout;

  usb_bridge u_usb (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .usb_clk           (usb_clk),
    .usb_rst_n         (usb_rst_n),
    .usb_up            (usb_up),
    .cmd_accept        (cmd_accept),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_last          (cmd_last),
    .cmd_ready         (cmd_ready),
    .sts_valid         (sts_valid),
    .sts_data          (sts_data),
    .sts_stream        (sts_stream),
    .sts_last          (sts_last),
    .sts_ready         (sts_ready),
    .dreq_valid        (dreq_valid),
    .dreq_stream       (dreq_stream),
    .dreq_len          (dreq_len),
    .dreq_ready        (dreq_ready),
    .din_up            (din_up),
    .din_valid         (din_valid),
    .din_data          (din_data),
    .din_ready         (din_ready),
    .din_end           (din_end),
    .din_stream        (din_stream),
    .din_last          (din_last),
    .din_room          (din_room),
    .dout_up           (dout_up),
    .dout_valid        (dout_valid),
    .dout_data         (dout_data),
    .dout_ready        (dout_ready),
    .dout_rec_valid    (dout_rec_valid),
    .dout_rec_stream   (dout_rec_stream),
    .dout_rec_count    (dout_rec_count),
    .dout_rec_ready    (dout_rec_ready),
    .usb_cmd_data      (usb_cmd_data),
    .usb_cmd_valid     (usb_cmd_valid),
    .usb_cmd_last      (usb_cmd_last),
    .usb_cmd_ready     (usb_cmd_ready),
    .usb_sts_data      (usb_sts_data),
    .usb_sts_stream    (usb_sts_stream),
    .usb_sts_valid     (usb_sts_valid),
    .usb_sts_last      (usb_sts_last),
    .usb_sts_ready     (usb_sts_ready),
    .usb_din_data      (usb_din_data),
    .usb_din_stream    (usb_din_stream),
    .usb_din_valid     (usb_din_valid),
    .usb_din_last      (usb_din_last),
    .usb_din_ready     (usb_din_ready),
    .usb_dout_data     (usb_dout_data),
    .usb_dout_stream   (usb_dout_stream),
    .usb_dout_valid    (usb_dout_valid),
    .usb_dout_last     (usb_dout_last),
    .usb_dout_ready    (usb_dout_ready),
    .usb_dreq_stream   (usb_dout_req_stream),
    .usb_dreq_len      (usb_dout_req_len),
    .usb_dreq_valid    (usb_dout_req_valid),
    .usb_dreq_ready    (usb_dout_req_ready),
    .bist_dinq_a       (bist_dinq_a),
    .bist_dinq_a_dout  (bist_dinq_a_dout),
    .bist_dinq_b       (bist_dinq_b),
    .bist_dinq_b_dout  (bist_dinq_b_dout),
    .bist_doutq_a      (bist_doutq_a),
    .bist_doutq_a_dout (bist_doutq_a_dout),
    .bist_doutq_b      (bist_doutq_b),
    .bist_doutq_b_dout (bist_doutq_b_dout)
  );

  // ==========================================================================
  // Command side: UAS engine and tag mapper
  // ==========================================================================

  logic                  nc_valid;
  logic [DRIVE_BITS-1:0] nc_lun;
  logic [15:0]           nc_uas_tag;
  logic [47:0]           nc_lba;
  logic [15:0]           nc_blocks;
  logic [1:0]            nc_kind;
  logic                  nc_ready;
  logic                  nc_rsp_valid;
  logic                  nc_rsp_full;

  logic                  cpl_valid;
  logic [15:0]           cpl_uas_tag;
  logic [2:0]            cpl_code;
  logic [47:0]           cpl_info;
  logic                  cpl_ready;

  logic                  tmf_valid;
  logic [15:0]           tmf_uas_tag;
  logic [7:0]            tmf_function;
  logic [DRIVE_BITS-1:0] tmf_lun;
  logic [15:0]           tmf_task_tag;
  logic                  tmf_ready;
  logic                  tmf_done_valid;
  logic [15:0]           tmf_done_uas_tag;
  logic [7:0]            tmf_done_code;

  logic [DRIVES-1:0]       drv_ready;
  logic [DRIVES-1:0][47:0] drv_capacity;
  logic [DRIVES-1:0][4:0]  drv_queue_depth;
  logic                    bridge_clean;

  logic [3:0]            cfg_ctx_limit;
  logic [15:0]           cfg_sig_timeout;
  logic [DRIVES-1:0]     cfg_port_disable;
  logic [15:0]           stat_link_errors;
  logic [7:0]            stat_dma_latency;
  logic                  stat_clear;

  logic                  ue_din_valid;
  logic [31:0]           ue_din_data;
  logic [15:0]           ue_din_stream;
  logic                  ue_din_last;
  logic                  ue_din_ready;

  uas_engine u_uas (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .usb_up           (usb_up),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_last         (cmd_last),
    .cmd_ready        (cmd_ready),
    .sts_valid        (sts_valid),
    .sts_data         (sts_data),
    .sts_stream       (sts_stream),
    .sts_last         (sts_last),
    .sts_ready        (sts_ready),
    .resp_valid       (ue_din_valid),
    .resp_data        (ue_din_data),
    .resp_stream      (ue_din_stream),
    .resp_last        (ue_din_last),
    .resp_ready       (ue_din_ready),
    .nc_valid         (nc_valid),
    .nc_lun           (nc_lun),
    .nc_uas_tag       (nc_uas_tag),
    .nc_lba           (nc_lba),
    .nc_blocks        (nc_blocks),
    .nc_kind          (nc_kind),
    .nc_ready         (nc_ready),
    .nc_rsp_valid     (nc_rsp_valid),
    .nc_rsp_full      (nc_rsp_full),
    .cpl_valid        (cpl_valid),
    .cpl_uas_tag      (cpl_uas_tag),
    .cpl_code         (cpl_code),
    .cpl_info         (cpl_info),
    .cpl_ready        (cpl_ready),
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
    .drv_ready        (drv_ready),
    .drv_capacity     (drv_capacity),
    .drv_queue_depth  (drv_queue_depth),
    .bridge_clean     (bridge_clean),
    .link_up          (link_up),
    .cfg_ctx_limit    (cfg_ctx_limit),
    .cfg_sig_timeout  (cfg_sig_timeout),
    .cfg_port_disable (cfg_port_disable),
    .stat_link_errors (stat_link_errors),
    .stat_dma_latency (stat_dma_latency),
    .stat_clear       (stat_clear),
    .cmd_accept       (cmd_accept),
    .host_activity    (host_activity)
  );

  logic                  iss_valid;
  logic [DRIVE_BITS-1:0] iss_drive;
  logic [4:0]            iss_ncq;
  logic [1:0]            iss_kind;
  logic                  iss_ready;
  logic                  tt_rd_valid;
  logic [DRIVE_BITS-1:0] tt_rd_drive;
  logic [4:0]            tt_rd_ncq;
  logic                  tt_rsp_valid;
  logic [15:0]           tt_rsp_uas_tag;
  logic [47:0]           tt_rsp_lba;
  logic [15:0]           tt_rsp_blocks;
  logic [1:0]            tt_rsp_kind;
  logic                  tf_valid;
  logic [DRIVE_BITS-1:0] tf_drive;
  logic [4:0]            tf_ncq;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] tag_used;

  logic        tt_men;
  logic        tt_wen;
  logic        tt_ren;
  logic [7:0]  tt_addr;
  logic [127:0] tt_din;
  logic [127:0] tt_dout;
  bist_req_t   bist_tt0;
  bist_req_t   bist_tt1;

  tag_mapper u_tag (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en_q),
    .nc_valid       (nc_valid),
    .nc_lun         (nc_lun),
    .nc_uas_tag     (nc_uas_tag),
    .nc_lba         (nc_lba),
    .nc_blocks      (nc_blocks),
    .nc_kind        (nc_kind),
    .nc_ready       (nc_ready),
    .nc_rsp_valid   (nc_rsp_valid),
    .nc_rsp_full    (nc_rsp_full),
    .drv_queue_depth(drv_queue_depth),
    .iss_valid      (iss_valid),
    .iss_drive      (iss_drive),
    .iss_ncq        (iss_ncq),
    .iss_kind       (iss_kind),
    .iss_ready      (iss_ready),
    .tt_rd_valid    (tt_rd_valid),
    .tt_rd_drive    (tt_rd_drive),
    .tt_rd_ncq      (tt_rd_ncq),
    .tt_rsp_valid   (tt_rsp_valid),
    .tt_rsp_uas_tag (tt_rsp_uas_tag),
    .tt_rsp_lba     (tt_rsp_lba),
    .tt_rsp_blocks  (tt_rsp_blocks),
    .tt_rsp_kind    (tt_rsp_kind),
    .tf_valid       (tf_valid),
    .tf_drive       (tf_drive),
    .tf_ncq         (tf_ncq),
    .tag_used       (tag_used),
    .ram_men        (tt_men),
    .ram_wen        (tt_wen),
    .ram_ren        (tt_ren),
    .ram_addr       (tt_addr),
    .ram_din        (tt_din),
    .ram_dout       (tt_dout)
  );

  // tag table: two macros side by side make the 128-bit entry
  sram_1p_256x64 u_tt_lo (
    .clk       (core_clk),
    .men       (tt_men),
    .wen       (tt_wen),
    .ren       (tt_ren),
    .addr      (tt_addr),
    .din       (tt_din[63:0]),
    .dout_q    (tt_dout[63:0]),
    .bist      (bist_tt0)
  );

  sram_1p_256x64 u_tt_hi (
    .clk       (core_clk),
    .men       (tt_men),
    .wen       (tt_wen),
    .ren       (tt_ren),
    .addr      (tt_addr),
    .din       (tt_din[127:64]),
    .dout_q    (tt_dout[127:64]),
    .bist      (bist_tt1)
  );

  // ==========================================================================
  // FIS router, scoreboard and data mover
  // ==========================================================================

  logic                  sb_alloc_valid;
  logic [DRIVE_BITS-1:0] sb_alloc_drive;
  logic [4:0]            sb_alloc_ncq;
  logic [15:0]           sb_alloc_uas_tag;
  logic                  sb_alloc_write;
  logic [24:0]           sb_alloc_bytes;
  logic [DRIVES-1:0]     sb_ctx_avail;
  logic [DRIVES-1:0]     sb_drive_idle;

  logic                  sb_setup_valid;
  logic [DRIVE_BITS-1:0] sb_setup_drive;
  logic [4:0]            sb_setup_ncq;
  logic                  sb_setup_write;
  logic                  sb_setup_auto;
  logic                  sb_setup_done;
  logic                  sb_setup_hit;
  logic [CTX_BITS-1:0]   sb_setup_ctx;

  logic                  sb_act_valid;
  logic [DRIVE_BITS-1:0] sb_act_drive;

  logic                  sb_answer_valid;
  logic [DRIVE_BITS-1:0] sb_answer_drive;

  logic                  sb_sdb_valid;
  logic [DRIVE_BITS-1:0] sb_sdb_drive;
  logic [NCQ_TAGS-1:0]   sb_sdb_mask;

  logic                  sb_fail_valid;
  logic [DRIVE_BITS-1:0] sb_fail_drive;
  logic [NCQ_TAGS-1:0]   sb_fail_mask;
  logic [2:0]            sb_fail_code;
  logic [47:0]           sb_fail_info;

  logic                  sb_ctx_fail_valid;
  logic [CTX_BITS-1:0]   sb_ctx_fail_ctx;
  logic [2:0]            sb_ctx_fail_code;

  logic [DRIVES-1:0]     sb_discard;
  logic [CONTEXTS-1:0]   ctx_drop;

  logic                  sb_cpl_valid;
  logic [DRIVE_BITS-1:0] sb_cpl_drive;
  logic [4:0]            sb_cpl_ncq;
  logic [15:0]           sb_cpl_uas_tag;
  logic [2:0]            sb_cpl_code;
  logic [47:0]           sb_cpl_info;
  logic                  sb_cpl_ready;

  logic                  rxd_valid;
  logic [31:0]           rxd_data;
  logic [DRIVE_BITS-1:0] rxd_drive;
  logic [CTX_BITS-1:0]   rxd_ctx;
  logic                  rxd_internal;
  logic                  rxd_ready;
  logic                  rxd_end_valid;
  logic                  rxd_end_bad;
  logic                  rxd_end_ready;

  logic                  snp_valid;
  logic [DRIVE_BITS-1:0] snp_drive;
  logic [5:0]            snp_index;
  logic [63:0]           snp_data;

  logic                  mv_first_read;
  logic [CTX_BITS-1:0]   mv_first_read_ctx;

  logic                  rtx_valid;
  logic [31:0]           rtx_data;
  logic                  rtx_last;
  logic [7:0]            rtx_owner;
  logic                  rtx_ready;

  fis_router u_router (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .strap_bays        (strap_q[2:0]),
    .link_up           (link_up),
    .comreset_req      (comreset_req),
    .phy_ready         (phy_ready),
    .tx_abort          (tx_abort),
    .rxq_up            (rxq_r_up),
    .rxq_valid         (rxq_r_valid),
    .rxq_data          (rxq_r_data),
    .rxq_ready         (rxq_r_ready),
    .rxr_valid         (rxq_rr_valid),
    .rxr_data          (rxq_rr_data),
    .rxr_ready         (rxq_rr_ready),
    .txs_valid         (txs_r_valid),
    .txs_data          (txs_r_data),
    .txs_ready         (txs_r_ready),
    .txq_up            (txq_w_up),
    .usb_up            (usb_up),
    .rxd_valid         (rxd_valid),
    .rxd_data          (rxd_data),
    .rxd_drive         (rxd_drive),
    .rxd_ctx           (rxd_ctx),
    .rxd_internal      (rxd_internal),
    .rxd_ready         (rxd_ready),
    .rxd_end_valid     (rxd_end_valid),
    .rxd_end_bad       (rxd_end_bad),
    .rxd_end_ready     (rxd_end_ready),
    .snp_valid         (snp_valid),
    .snp_drive         (snp_drive),
    .snp_index         (snp_index),
    .snp_data          (snp_data),
    .rtx_valid         (rtx_valid),
    .rtx_data          (rtx_data),
    .rtx_last          (rtx_last),
    .rtx_owner         (rtx_owner),
    .rtx_ready         (rtx_ready),
    .sb_alloc_valid    (sb_alloc_valid),
    .sb_alloc_drive    (sb_alloc_drive),
    .sb_alloc_ncq      (sb_alloc_ncq),
    .sb_alloc_uas_tag  (sb_alloc_uas_tag),
    .sb_alloc_write    (sb_alloc_write),
    .sb_alloc_bytes    (sb_alloc_bytes),
    .sb_ctx_avail      (sb_ctx_avail),
    .sb_drive_idle     (sb_drive_idle),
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
    .sb_answer_valid   (sb_answer_valid),
    .sb_answer_drive   (sb_answer_drive),
    .sb_sdb_valid      (sb_sdb_valid),
    .sb_sdb_drive      (sb_sdb_drive),
    .sb_sdb_mask       (sb_sdb_mask),
    .sb_fail_valid     (sb_fail_valid),
    .sb_fail_drive     (sb_fail_drive),
    .sb_fail_mask      (sb_fail_mask),
    .sb_fail_code      (sb_fail_code),
    .sb_fail_info      (sb_fail_info),
    .sb_ctx_fail_valid (sb_ctx_fail_valid),
    .sb_ctx_fail_ctx   (sb_ctx_fail_ctx),
    .sb_ctx_fail_code  (sb_ctx_fail_code),
    .sb_discard        (sb_discard),
    .ctx_drop          (ctx_drop),
    .sb_cpl_valid      (sb_cpl_valid),
    .sb_cpl_drive      (sb_cpl_drive),
    .sb_cpl_ncq        (sb_cpl_ncq),
    .sb_cpl_uas_tag    (sb_cpl_uas_tag),
    .sb_cpl_code       (sb_cpl_code),
    .sb_cpl_info       (sb_cpl_info),
    .sb_cpl_ready      (sb_cpl_ready),
    .iss_valid         (iss_valid),
    .iss_drive         (iss_drive),
    .iss_ncq           (iss_ncq),
    .iss_kind          (iss_kind),
    .iss_ready         (iss_ready),
    .tt_rd_valid       (tt_rd_valid),
    .tt_rd_drive       (tt_rd_drive),
    .tt_rd_ncq         (tt_rd_ncq),
    .tt_rsp_valid      (tt_rsp_valid),
    .tt_rsp_uas_tag    (tt_rsp_uas_tag),
    .tt_rsp_lba        (tt_rsp_lba),
    .tt_rsp_blocks     (tt_rsp_blocks),
    .tt_rsp_kind       (tt_rsp_kind),
    .tf_valid          (tf_valid),
    .tf_drive          (tf_drive),
    .tf_ncq            (tf_ncq),
    .tag_used          (tag_used),
    .cpl_valid         (cpl_valid),
    .cpl_uas_tag       (cpl_uas_tag),
    .cpl_code          (cpl_code),
    .cpl_info          (cpl_info),
    .cpl_ready         (cpl_ready),
    .tmf_valid         (tmf_valid),
    .tmf_uas_tag       (tmf_uas_tag),
    .tmf_function      (tmf_function),
    .tmf_lun           (tmf_lun),
    .tmf_task_tag      (tmf_task_tag),
    .tmf_ready         (tmf_ready),
    .tmf_done_valid    (tmf_done_valid),
    .tmf_done_uas_tag  (tmf_done_uas_tag),
    .tmf_done_code     (tmf_done_code),
    .drv_present       (drv_present),
    .drv_ready         (drv_ready),
    .drv_capacity      (drv_capacity),
    .drv_queue_depth   (drv_queue_depth),
    .bridge_clean      (bridge_clean),
    .cfg_sig_timeout   (cfg_sig_timeout),
    .cfg_port_disable  (cfg_port_disable),
    .stat_link_errors  (stat_link_errors),
    .stat_dma_latency  (stat_dma_latency),
    .stat_clear        (stat_clear),
    .mv_first_read     (mv_first_read),
    .mv_first_read_ctx (mv_first_read_ctx),
    .drive_activity    (drive_activity)
  );

  // turnaround grant, scoreboard to mover
  logic                  gr_valid;
  logic [CTX_BITS-1:0]   gr_ctx;
  logic [DRIVE_BITS-1:0] gr_drive;
  logic [8:0]            gr_addr;
  logic [11:0]           gr_dwords;
  logic                  gr_take;

  // read-side and data-out bookkeeping, mover to scoreboard
  logic                  mv_din_valid;
  logic [CTX_BITS-1:0]   mv_din_ctx;
  logic [1:0]            mv_din_gen;
  logic [7:0]            mv_din_dwords;
  logic                  mv_din_ready;
  logic                  mv_drain_valid;
  logic [CTX_BITS-1:0]   mv_drain_ctx;
  logic                  mv_look_valid;
  logic [CTX_BITS-1:0]   mv_look_ctx;
  logic                  mv_dout_word_valid;
  logic [CTX_BITS-1:0]   mv_dout_word_ctx;
  logic [1:0]            mv_dout_word_gen;
  logic                  mv_tx_word_valid;
  logic                  mv_tx_fis_end;
  logic [CONTEXTS-1:0]   mv_dout_pending;

  // data-out requests, scoreboard to mover
  logic                  dq_valid;
  logic [CTX_BITS-1:0]   dq_ctx;
  logic [1:0]            dq_gen;
  logic [15:0]           dq_stream;
  logic [15:0]           dq_len;
  logic [7:0]            dq_addr;
  logic                  dq_ready;

  // context table lookups for the mover
  logic [CONTEXTS-1:0][1:0]  ctx_gen;
  logic [6:0]                ctx_tx_fill;
  logic                      ctx_tx_drop;
  logic [1:0]                ctx_look_gen;
  logic [7:0]                ctx_look_tail;
  logic [15:0]               ctx_look_uas_tag;

  ctx_scoreboard u_sb (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en_q),
    .cfg_ctx_limit     (cfg_ctx_limit),
    .sb_alloc_valid    (sb_alloc_valid),
    .sb_alloc_drive    (sb_alloc_drive),
    .sb_alloc_ncq      (sb_alloc_ncq),
    .sb_alloc_uas_tag  (sb_alloc_uas_tag),
    .sb_alloc_write    (sb_alloc_write),
    .sb_alloc_bytes    (sb_alloc_bytes),
    .sb_ctx_avail      (sb_ctx_avail),
    .sb_drive_idle     (sb_drive_idle),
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
    .sb_answer_valid   (sb_answer_valid),
    .sb_answer_drive   (sb_answer_drive),
    .sb_sdb_valid      (sb_sdb_valid),
    .sb_sdb_drive      (sb_sdb_drive),
    .sb_sdb_mask       (sb_sdb_mask),
    .sb_fail_valid     (sb_fail_valid),
    .sb_fail_drive     (sb_fail_drive),
    .sb_fail_mask      (sb_fail_mask),
    .sb_fail_code      (sb_fail_code),
    .sb_fail_info      (sb_fail_info),
    .sb_ctx_fail_valid (sb_ctx_fail_valid),
    .sb_ctx_fail_ctx   (sb_ctx_fail_ctx),
    .sb_ctx_fail_code  (sb_ctx_fail_code),
    .sb_discard        (sb_discard),
    .sb_cpl_valid      (sb_cpl_valid),
    .sb_cpl_drive      (sb_cpl_drive),
    .sb_cpl_ncq        (sb_cpl_ncq),
    .sb_cpl_uas_tag    (sb_cpl_uas_tag),
    .sb_cpl_code       (sb_cpl_code),
    .sb_cpl_info       (sb_cpl_info),
    .sb_cpl_ready      (sb_cpl_ready),
    .gr_valid          (gr_valid),
    .gr_ctx            (gr_ctx),
    .gr_drive          (gr_drive),
    .gr_addr           (gr_addr),
    .gr_dwords         (gr_dwords),
    .gr_take           (gr_take),
    .mv_din_valid      (mv_din_valid),
    .mv_din_ctx        (mv_din_ctx),
    .mv_din_gen        (mv_din_gen),
    .mv_din_dwords     (mv_din_dwords),
    .mv_din_ready      (mv_din_ready),
    .mv_drain_valid    (mv_drain_valid),
    .mv_drain_ctx      (mv_drain_ctx),
    .mv_look_valid     (mv_look_valid),
    .mv_look_ctx       (mv_look_ctx),
    .mv_dout_word_valid(mv_dout_word_valid),
    .mv_dout_word_ctx  (mv_dout_word_ctx),
    .mv_dout_word_gen  (mv_dout_word_gen),
    .mv_tx_word_valid  (mv_tx_word_valid),
    .mv_tx_fis_end     (mv_tx_fis_end),
    .mv_dout_pending   (mv_dout_pending),
    .dq_valid          (dq_valid),
    .dq_ctx            (dq_ctx),
    .dq_gen            (dq_gen),
    .dq_stream         (dq_stream),
    .dq_len            (dq_len),
    .dq_addr           (dq_addr),
    .dq_ready          (dq_ready),
    .ctx_gen           (ctx_gen),
    .ctx_tx_fill       (ctx_tx_fill),
    .ctx_tx_drop       (ctx_tx_drop),
    .ctx_drop          (ctx_drop),
    .ctx_look_gen      (ctx_look_gen),
    .ctx_look_tail     (ctx_look_tail),
    .ctx_look_uas_tag  (ctx_look_uas_tag)
  );

  // staging buffers, one per drive
  logic [DRIVES-1:0]        buf_men;
  logic [DRIVES-1:0]        buf_wen;
  logic [DRIVES-1:0]        buf_ren;
  logic [DRIVES-1:0][8:0]   buf_addr;
  logic [DRIVES-1:0][63:0]  buf_din;
  logic [DRIVES-1:0][63:0]  buf_dout;
  bist_req_t [DRIVES-1:0]   bist_buf;

  data_mover u_mover (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .rxd_valid         (rxd_valid),
    .rxd_data          (rxd_data),
    .rxd_drive         (rxd_drive),
    .rxd_ctx           (rxd_ctx),
    .rxd_internal      (rxd_internal),
    .rxd_ready         (rxd_ready),
    .rxd_end_valid     (rxd_end_valid),
    .rxd_end_bad       (rxd_end_bad),
    .rxd_end_ready     (rxd_end_ready),
    .snp_valid         (snp_valid),
    .snp_drive         (snp_drive),
    .snp_index         (snp_index),
    .snp_data          (snp_data),
    .rtx_valid         (rtx_valid),
    .rtx_data          (rtx_data),
    .rtx_last          (rtx_last),
    .rtx_owner         (rtx_owner),
    .rtx_ready         (rtx_ready),
    .gr_valid          (gr_valid),
    .gr_ctx            (gr_ctx),
    .gr_drive          (gr_drive),
    .gr_addr           (gr_addr),
    .gr_dwords         (gr_dwords),
    .gr_take           (gr_take),
    .mv_din_valid      (mv_din_valid),
    .mv_din_ctx        (mv_din_ctx),
    .mv_din_gen        (mv_din_gen),
    .mv_din_dwords     (mv_din_dwords),
    .mv_din_ready      (mv_din_ready),
    .mv_drain_valid    (mv_drain_valid),
    .mv_drain_ctx      (mv_drain_ctx),
    .mv_look_valid     (mv_look_valid),
    .mv_look_ctx       (mv_look_ctx),
    .mv_dout_word_valid(mv_dout_word_valid),
    .mv_dout_word_ctx  (mv_dout_word_ctx),
    .mv_dout_word_gen  (mv_dout_word_gen),
    .mv_tx_word_valid  (mv_tx_word_valid),
    .mv_tx_fis_end     (mv_tx_fis_end),
    .mv_dout_pending   (mv_dout_pending),
    .dq_valid          (dq_valid),
    .dq_ctx            (dq_ctx),
    .dq_gen            (dq_gen),
    .dq_stream         (dq_stream),
    .dq_len            (dq_len),
    .dq_addr           (dq_addr),
    .dq_ready          (dq_ready),
    .ctx_gen           (ctx_gen),
    .ctx_tx_fill       (ctx_tx_fill),
    .ctx_tx_drop       (ctx_tx_drop),
    .ctx_drop          (ctx_drop),
    .ctx_look_gen      (ctx_look_gen),
    .ctx_look_tail     (ctx_look_tail),
    .ctx_look_uas_tag  (ctx_look_uas_tag),
    .txq_up            (txq_w_up),
    .txq_valid         (txq_w_valid),
    .txq_data          (txq_w_data),
    .txq_ready         (txq_w_ready),
    .txq_commit        (txq_w_commit),
    .txq_room          (txq_w_room),
    .txr_valid         (txq_wr_valid),
    .txr_data          (txq_wr_data),
    .txr_ready         (txq_wr_ready),
    .din_up            (din_up),
    .din_valid         (din_valid),
    .din_data          (din_data),
    .din_ready         (din_ready),
    .din_end           (din_end),
    .din_stream        (din_stream),
    .din_last          (din_last),
    .din_room          (din_room),
    .dout_up           (dout_up),
    .dout_valid        (dout_valid),
    .dout_data         (dout_data),
    .dout_ready        (dout_ready),
    .dout_rec_valid    (dout_rec_valid),
    .dout_rec_stream   (dout_rec_stream),
    .dout_rec_count    (dout_rec_count),
    .dout_rec_ready    (dout_rec_ready),
    .dreq_valid        (dreq_valid),
    .dreq_stream       (dreq_stream),
    .dreq_len          (dreq_len),
    .dreq_ready        (dreq_ready),
    .ue_valid          (ue_din_valid),
    .ue_data           (ue_din_data),
    .ue_stream         (ue_din_stream),
    .ue_last           (ue_din_last),
    .ue_ready          (ue_din_ready),
    .first_read        (mv_first_read),
    .first_read_ctx    (mv_first_read_ctx),
    .buf_men           (buf_men),
    .buf_wen           (buf_wen),
    .buf_ren           (buf_ren),
    .buf_addr          (buf_addr),
    .buf_din           (buf_din),
    .buf_dout          (buf_dout)
  );

  for (genvar d = 0; d < DRIVES; d++) begin : g_buf
    sram_1p_512x64 u_buf (
      .clk    (core_clk),
      .men    (buf_men[d]),
      .wen    (buf_wen[d]),
      .ren    (buf_ren[d]),
      .addr   (buf_addr[d]),
      .din    (buf_din[d]),
      .dout_q (buf_dout[d]),
      .bist   (bist_buf[d])
    );
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  mbist u_bist (
    .core_clk          (core_clk),
    .chip_rst_n        (chip_rst_n),
    .usb_clk           (usb_clk),
    .usb_bist_rst_n    (usb_bist_rst_n),
    .sata_clk          (sata_clk),
    .sata_bist_rst_n   (sata_bist_rst_n),
    .bist_start        (bist_start_q),
    .bist_hold         (bist_hold),
    .bist_done         (mbist_done),
    .bist_fail         (mbist_fail),
    .bist_buf          (bist_buf),
    .bist_buf_dout     (buf_dout),
    .bist_tt0          (bist_tt0),
    .bist_tt0_dout     (tt_dout[63:0]),
    .bist_tt1          (bist_tt1),
    .bist_tt1_dout     (tt_dout[127:64]),
    .bist_rxq_a        (bist_rxq_a),
    .bist_rxq_a_dout   (bist_rxq_a_dout),
    .bist_rxq_b        (bist_rxq_b),
    .bist_rxq_b_dout   (bist_rxq_b_dout),
    .bist_txq_a        (bist_txq_a),
    .bist_txq_a_dout   (bist_txq_a_dout),
    .bist_txq_b        (bist_txq_b),
    .bist_txq_b_dout   (bist_txq_b_dout),
    .bist_dinq_a       (bist_dinq_a),
    .bist_dinq_a_dout  (bist_dinq_a_dout),
    .bist_dinq_b       (bist_dinq_b),
    .bist_dinq_b_dout  (bist_dinq_b_dout),
    .bist_doutq_a      (bist_doutq_a),
    .bist_doutq_a_dout (bist_doutq_a_dout),
    .bist_doutq_b      (bist_doutq_b),
    .bist_doutq_b_dout (bist_doutq_b_dout)
  );

endmodule
