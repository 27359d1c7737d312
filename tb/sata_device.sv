// ============================================================================
// sata_device.sv
// Port multiplier and drive models
// ============================================================================

module sata_device;

  import sata_dev_pkg::*;

  localparam int SOURCES = DRIVES + 1;
  localparam int PM_SOURCE = DRIVES;
  localparam int SEGMENT = 2048;
  localparam int MAX_FRAME = 8200;
  localparam int RETRIES = 16;
  localparam int STANDOFF_LIMIT = 2000;

  // FIS types
  localparam bit [7:0] FIS_REG_H2D   = 8'h27;
  localparam bit [7:0] FIS_REG_D2H   = 8'h34;
  localparam bit [7:0] FIS_DMA_ACT   = 8'h39;
  localparam bit [7:0] FIS_DMA_SETUP = 8'h41;
  localparam bit [7:0] FIS_DATA      = 8'h46;
  localparam bit [7:0] FIS_PIO_SETUP = 8'h5F;
  localparam bit [7:0] FIS_SDB       = 8'hA1;

  // ATA commands
  localparam bit [7:0] ATA_READ_FPDMA   = 8'h60;
  localparam bit [7:0] ATA_WRITE_FPDMA  = 8'h61;
  localparam bit [7:0] ATA_READ_LOG_EXT = 8'h2F;
  localparam bit [7:0] ATA_READ_PM      = 8'hE4;
  localparam bit [7:0] ATA_FLUSH        = 8'hE7;
  localparam bit [7:0] ATA_WRITE_PM     = 8'hE8;
  localparam bit [7:0] ATA_FLUSH_EXT    = 8'hEA;
  localparam bit [7:0] ATA_IDENTIFY     = 8'hEC;
  localparam bit [7:0] ATA_SET_FEATURES = 8'hEF;

  // status and error values
  localparam bit [7:0] ST_GOOD    = 8'h50;
  localparam bit [7:0] ST_NCQ     = 8'h40;
  localparam bit [7:0] ST_ERROR   = 8'h41;
  localparam bit [7:0] ST_PIO     = 8'h58;
  localparam bit [7:0] ER_ABRT    = 8'h04;
  localparam bit [7:0] ER_IDNF    = 8'h10;
  localparam bit [7:0] ER_UNC     = 8'h40;
  localparam bit [7:0] ER_ICRC    = 8'h84;

  typedef enum int {
    L_DOWN, L_ALIGNS, L_IDLE,
    L_TX_XRDY, L_TX_SOF, L_TX_DATA, L_TX_CRC, L_TX_EOF, L_TX_WTRM, L_TX_DONE,
    L_RX_RDY, L_RX_DATA, L_RX_RESULT
  } link_state_t;

  typedef enum int {
    F_RELEASE, F_SIGNATURE, F_PM_SIGNATURE, F_PM_REG, F_DMA_SETUP,
    F_DMA_ACTIVATE, F_DATA, F_SDB, F_PIO_SETUP, F_PIO_DATA, F_DONE
  } frame_kind_t;

  typedef enum int {
    D_OFF, D_SRST, D_SIG_WAIT, D_DEAD, D_READY
  } drive_phase_t;

  typedef enum int {
    NQ_IDLE, NQ_WAIT, NQ_DATA
  } nq_state_t;

  typedef enum int {
    R_REG, R_IDENTIFY, R_LOG
  } nq_response_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // link
  link_state_t link_state = L_DOWN;
  bit          link_was_up = 1'b0;
  int          oob_timer = 0;
  int          aligns_left = 0;
  int          align_count = 0;
  int          align_left = 0;
  bit [31:0]   host_prim = P_SYNC;
  bit          host_cont = 1'b0;
  bit [31:0]   out_prev = '0;
  int          out_run = 0;
  bit [31:0]   junk_state = 32'h1234_5678;
  bit [31:0]   link_rng = 32'h0BAD_5EED;
  int unsigned link_seen_seed = 0;

  // link transmit
  int          tx_source = 0;
  int          tx_index = 0;
  bit [15:0]   tx_scrambler = SCRAMBLER_SEED;
  bit [31:0]   tx_crc = CRC_SEED;
  int          tx_hold_left = 0;
  int          standoff = 0;
  int          tx_position = 0;
  frame_kind_t last_kind = F_DONE;
  bit          stop_armed = 1'b0;

  // link receive
  bit [31:0]   rx_frame[$];
  bit [15:0]   rx_scrambler = SCRAMBLER_SEED;
  bit          rx_result_ok = 1'b0;
  int          rx_hold_left = 0;
  bit          rx_hold_watch = 1'b0;
  int          rx_hold_data = 0;

  // frames waiting for the link, one per drive and one for the control port
  bit [31:0]   outbox[SOURCES][SEGMENT + 8];
  int          outbox_len[SOURCES];
  bit          outbox_full[SOURCES];
  frame_kind_t outbox_kind[SOURCES];
  bit          outbox_bad_crc[SOURCES];
  bit [31:0]   outbox_arg[SOURCES];
  int          outbox_tries[SOURCES];
  int          next_source = 0;

  // port multiplier control port
  bit          pm_srst = 1'b0;
  bit          pm_busy = 1'b0;
  bit          pm_owed = 1'b0;
  bit          pm_owed_signature = 1'b0;
  int          pm_timer = 0;
  bit [7:0]    pm_status = '0;
  bit [7:0]    pm_error = '0;
  bit [31:0]   pm_value = '0;
  bit [31:0]   pm_serror[DRIVES];
  bit [31:0]   pm_scontrol[DRIVES];

  // drives
  drive_phase_t phase[DRIVES];
  int           sig_timer[DRIVES];
  bit           bsy[DRIVES];
  bit           error_state[DRIVES];
  bit           err_sdb_owed[DRIVES];
  bit [4:0]     log_tag[DRIVES];
  bit           log_nq[DRIVES];
  bit [7:0]     log_status[DRIVES];
  bit [7:0]     log_error[DRIVES];
  longint       log_lba[DRIVES];

  bit [31:0]    sactive[DRIVES];
  bit [31:0]    queued[DRIVES];
  bit [31:0]    done_pending[DRIVES];
  bit           cmd_write[DRIVES][32];
  longint       cmd_lba[DRIVES][32];
  int           cmd_blocks[DRIVES][32];

  int           xfer_tag[DRIVES];
  bit           xfer_write[DRIVES];
  int           xfer_total[DRIVES];
  int           xfer_done[DRIVES];
  int           xfer_stop[DRIVES];
  bit           grant_open[DRIVES];
  bit           need_activate[DRIVES];
  int           stall_frames[DRIVES];
  int           service_timer[DRIVES];
  bit           sdb_hold[DRIVES];

  bit           release_owed[DRIVES];
  bit [7:0]     release_status[DRIVES];
  bit [7:0]     release_error[DRIVES];

  nq_state_t    nq_state[DRIVES];
  nq_response_t nq_kind[DRIVES];
  int           nq_timer[DRIVES];
  bit [7:0]     nq_status[DRIVES];
  bit [7:0]     nq_error[DRIVES];

  bit [31:0]    order_rng[DRIVES];
  int unsigned  seen_order_seed[DRIVES];
  int unsigned  seen_crc_nth[DRIVES];
  int unsigned  crc_count[DRIVES];
  int unsigned  seen_r_err_nth[DRIVES];
  int unsigned  r_err_count[DRIVES];

  // host frames with a good CRC, in arrival order, while the log is on
  bit           host_log_on = 1'b0;
  int           host_log_port[$];
  bit [7:0]     host_log_type[$];
  realtime      host_log_time[$];
  int           host_log_length[$];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(int unsigned per_mille);
    link_rng = xorshift(link_rng);
    return (link_rng % 1000) < per_mille;
  endfunction

  function automatic bit fitted(int drive);
    return drive < int'(bays_fitted);
  endfunction

  function automatic int lowest_bit(bit [31:0] mask);
    for (int n = 0; n < 32; n++)
      if (mask[n])
        return n;
    return -1;
  endfunction

  function automatic bit reads_outstanding(int d);
    if (xfer_tag[d] >= 0 && !xfer_write[d])
      return 1'b1;
    for (int t = 0; t < 32; t++)
      if (queued[d][t] && !cmd_write[d][t])
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // FIS builders
  // ==========================================================================

  function automatic void push(int source, bit [31:0] value);
    outbox[source][outbox_len[source]] = value;
    outbox_len[source]++;
  endfunction

  function automatic void post(int source, frame_kind_t kind, bit [31:0] arg = '0);
    outbox_full[source] = 1'b1;
    outbox_kind[source] = kind;
    outbox_arg[source] = arg;
    outbox_tries[source] = 0;
    outbox_bad_crc[source] = 1'b0;
  endfunction

  function automatic void put_d2h(int source, int port, bit irq, bit [7:0] status, bit [7:0] error,
                                  bit [47:0] lba = '0, bit [15:0] count = '0, bit [7:0] device = '0);
    outbox_len[source] = 0;
    push(source, {error, status, 1'b0, irq, 2'b00, 4'(port), FIS_REG_D2H});
    push(source, {device, lba[23:0]});
    push(source, {8'h00, lba[47:24]});
    push(source, {16'h0000, count});
    push(source, 32'h0);
  endfunction

  function automatic void put_sdb(int d, bit [7:0] status, bit [7:0] error, bit [31:0] bits);
    outbox_len[d] = 0;
    push(d, {error, status & 8'h77, 2'b01, 2'b00, 4'(d), FIS_SDB});
    push(d, bits);
  endfunction

  function automatic void put_dma_setup(int d, int tag, bit to_host, bit auto_act, bit [31:0] bytes,
                                        bit [31:0] offset = 32'h0);
    outbox_len[d] = 0;
    push(d, {16'h0000, auto_act, 1'b0, to_host, 1'b0, 4'(d), FIS_DMA_SETUP});
    push(d, {27'h0, 5'(tag)});
    push(d, 32'h0);
    push(d, 32'h0);
    push(d, offset);
    push(d, bytes);
    push(d, 32'h0);
  endfunction

  function automatic void put_pio_setup(int d, bit [7:0] status, bit [7:0] end_status, bit [15:0] bytes);
    outbox_len[d] = 0;
    push(d, {8'h00, status, 1'b0, 1'b1, 1'b1, 1'b0, 4'(d), FIS_PIO_SETUP});
    push(d, 32'h0);
    push(d, 32'h0);
    push(d, {end_status, 24'h0});
    push(d, {16'h0000, bytes});
  endfunction

  // ==========================================================================
  // Drive data structures
  // ==========================================================================

  function automatic void put_ata_string(ref bit [15:0] words[256], input int first, input int count, input string text);
    for (int i = 0; i < count; i++) begin
      byte high = 2 * i < text.len() ? text[2 * i] : " ";
      byte low = 2 * i + 1 < text.len() ? text[2 * i + 1] : " ";
      words[first + i] = {high, low};
    end
  endfunction

  function automatic void put_identify(int d);
    bit [15:0] words[256];
    longint    blocks = capacity_blocks[d];
    bit [63:0] capacity = 64'(blocks);
    bit [7:0]  sum = 8'h00;
    bit [27:0] legacy = blocks > 64'h0FFF_FFFF ? 28'h0FFF_FFFF : capacity[27:0];

    foreach (words[i])
      words[i] = 16'h0000;
    words[0] = 16'h0040;
    words[1] = 16'h3FFF;
    words[3] = 16'h0010;
    words[6] = 16'h003F;
    put_ata_string(words, 10, 10, $sformatf("HFBS%016d", d));
    put_ata_string(words, 23, 4, "1.0");
    put_ata_string(words, 27, 20, $sformatf("HFBS BENCH DRIVE %0d", d));
    words[47] = 16'h8010;
    words[49] = 16'h2F00;
    words[50] = 16'h4000;
    words[53] = 16'h0006;
    words[60] = legacy[15:0];
    words[61] = {4'h0, legacy[27:16]};
    words[63] = 16'h0007;
    words[64] = 16'h0003;
    words[75] = 16'(queue_depth[d] - 1) & 16'h001F;
    words[76] = ncq_supported[d] ? 16'h0106 : 16'h0006;
    words[78] = auto_activate[d] ? 16'h0004 : 16'h0000;
    words[79] = aa_enabled[d] ? 16'h0004 : 16'h0000;
    words[80] = 16'h01F0;
    words[83] = 16'h7400;
    words[84] = 16'h4000;
    words[86] = 16'h3400;
    words[87] = 16'h4000;
    words[88] = 16'h407F;
    words[100] = capacity[15:0];
    words[101] = capacity[31:16];
    words[102] = capacity[47:32];
    words[103] = capacity[63:48];
    words[106] = 16'h4000;

    // integrity word: signature A5h and a checksum that makes the bytes sum to zero
    words[255] = 16'h00A5;
    foreach (words[i])
      sum += words[i][7:0] + words[i][15:8];
    words[255][15:8] = -sum;

    outbox_len[d] = 0;
    push(d, {16'h0000, 4'h0, 4'(d), FIS_DATA});
    for (int n = 0; n < 128; n++)
      push(d, {words[2 * n + 1], words[2 * n]});
  endfunction

  function automatic void put_ncq_log(int d);
    bit [7:0]  bytes[512];
    bit [47:0] lba = 48'(log_lba[d]);
    bit [7:0]  sum = 8'h00;

    foreach (bytes[i])
      bytes[i] = 8'h00;
    if (error_state[d]) begin
      bytes[0] = {log_nq[d], 2'b00, log_tag[d]};
      bytes[2] = log_status[d];
      bytes[3] = log_error[d];
      bytes[4] = lba[7:0];
      bytes[5] = lba[15:8];
      bytes[6] = lba[23:16];
      bytes[7] = 8'h40;
      bytes[8] = lba[31:24];
      bytes[9] = lba[39:32];
      bytes[10] = lba[47:40];
      bytes[12] = {log_tag[d], 3'b000};
    end else begin
      bytes[0] = 8'h80;
    end
    for (int i = 0; i < 511; i++)
      sum += bytes[i];
    bytes[511] = -sum;

    outbox_len[d] = 0;
    push(d, {16'h0000, 4'h0, 4'(d), FIS_DATA});
    for (int n = 0; n < 128; n++)
      push(d, {bytes[4 * n + 3], bytes[4 * n + 2], bytes[4 * n + 1], bytes[4 * n]});
  endfunction

  // ==========================================================================
  // Drive state changes
  // ==========================================================================

  function automatic void clear_drive(int d);
    bsy[d] = 1'b0;
    error_state[d] = 1'b0;
    err_sdb_owed[d] = 1'b0;
    sactive[d] = '0;
    queued[d] = '0;
    done_pending[d] = '0;
    xfer_tag[d] = -1;
    grant_open[d] = 1'b0;
    need_activate[d] = 1'b0;
    stall_frames[d] = 0;
    service_timer[d] = 0;
    sdb_hold[d] = 1'b0;
    release_owed[d] = 1'b0;
    nq_state[d] = NQ_IDLE;
    outbox_full[d] = 1'b0;
    outbox_len[d] = 0;
  endfunction

  // Port reset through SControl, or a reset of the whole port multiplier.
  // The auto-activate setting does not survive it, as after a COMRESET.
  function automatic void port_off(int d);
    clear_drive(d);
    phase[d] = D_OFF;
    aa_enabled[d] = 1'b0;
  endfunction

  function automatic void port_start(int d);
    clear_drive(d);
    if (fitted(d)) begin
      phase[d] = D_SIG_WAIT;
      sig_timer[d] = signature_delay[d] + oob_cycles;
      drive_resets[d]++;
    end else begin
      phase[d] = D_OFF;
    end
  endfunction

  // NCQ error: every queued command is aborted and the drive accepts only
  // READ LOG EXT page 10h until the log is read.
  function automatic void enter_error(int d, int tag, bit nq, bit [7:0] error, longint lba, bit by_sdb);
    if (error_state[d])
      return;
    error_state[d] = 1'b1;
    log_tag[d] = 5'(tag);
    log_nq[d] = nq;
    log_status[d] = ST_ERROR;
    log_error[d] = error;
    log_lba[d] = lba;
    queued[d] = '0;
    xfer_tag[d] = -1;
    grant_open[d] = 1'b0;
    need_activate[d] = 1'b0;
    sdb_hold[d] = 1'b0;
    err_sdb_owed[d] = by_sdb;
    ncq_errors[d]++;
  endfunction

  function automatic void complete(int d);
    int tag = xfer_tag[d];
    done_pending[d][tag] = 1'b1;
    xfer_tag[d] = -1;
    commands_done[d]++;
    service_timer[d] = command_delay[d];
    order_rng[d] = xorshift(order_rng[d]);
    sdb_hold[d] = (order_rng[d] % 100) < sdb_merge_percent;
  endfunction

  function automatic void answer(int d, bit [7:0] status, bit [7:0] error);
    bsy[d] = 1'b1;
    release_owed[d] = 1'b1;
    release_status[d] = status;
    release_error[d] = error;
  endfunction

  function automatic void respond_later(int d, nq_response_t kind, int delay, bit [7:0] status = ST_GOOD, bit [7:0] error = 8'h00);
    bsy[d] = 1'b1;
    nq_state[d] = NQ_WAIT;
    nq_kind[d] = kind;
    nq_timer[d] = delay;
    nq_status[d] = status;
    nq_error[d] = error;
  endfunction

  // ==========================================================================
  // Host FIS to a drive
  // ==========================================================================

  function automatic void ncq_command(int d, bit [7:0] command, bit [15:0] features, longint lba,
                                      bit [15:0] count, bit [7:0] device);
    bit write = command == ATA_WRITE_FPDMA;
    int tag = count[7:3];

    if (!ncq_supported[d]) begin
      violation(V_UNSUPPORTED_COMMAND, d, $sformatf("FPDMA command %02h to a drive without NCQ", command));
      answer(d, ST_ERROR, ER_ABRT);
      return;
    end
    if (error_state[d]) begin
      violation(V_UNEXPECTED_FIS, d, $sformatf("FPDMA command %02h tag %0d in the NCQ error state", command, tag));
      answer(d, ST_ERROR, ER_ABRT);
      return;
    end
    if (!device[6])
      violation(V_UNSUPPORTED_COMMAND, d, $sformatf("FPDMA command tag %0d with device %02h", tag, device));
    if (tag >= int'(queue_depth[d])) begin
      violation(V_BAD_TAG, d, $sformatf("tag %0d with a queue depth of %0d", tag, queue_depth[d]));
      enter_error(d, tag, 1'b0, ER_ABRT, 0, 1'b0);
      answer(d, ST_ERROR, ER_ABRT);
      return;
    end
    if (sactive[d][tag]) begin
      violation(V_DUPLICATE_TAG, d, $sformatf("tag %0d issued again while outstanding", tag));
      enter_error(d, tag, 1'b0, ER_ABRT, 0, 1'b0);
      answer(d, ST_ERROR, ER_ABRT);
      return;
    end

    sactive[d][tag] = 1'b1;
    queued[d][tag] = 1'b1;
    if (tag > int'(highest_ncq_tag[d]))
      highest_ncq_tag[d] = tag;
    cmd_write[d][tag] = write;
    cmd_lba[d][tag] = lba;
    cmd_blocks[d][tag] = features == 16'h0 ? 65536 : int'(features);
    if (service_timer[d] == 0 && xfer_tag[d] < 0)
      service_timer[d] = command_delay[d];
    answer(d, ST_NCQ, 8'h00);
  endfunction

  function automatic void non_queued(int d, bit [7:0] command, bit [15:0] features, longint lba, bit [15:0] count);
    bit log_10h = command == ATA_READ_LOG_EXT && lba[7:0] == 8'h10;

    if (sactive[d] != 0 && !(error_state[d] && log_10h)) begin
      violation(V_NON_QUEUED_WITH_NCQ, d, $sformatf("command %02h with SActive %08h", command, sactive[d]));
      enter_error(d, 0, 1'b1, ER_ABRT, 0, 1'b0);
      answer(d, ST_ERROR, ER_ABRT);
      return;
    end
    if (error_state[d] && !log_10h) begin
      violation(V_UNEXPECTED_FIS, d, $sformatf("command %02h in the NCQ error state", command));
      answer(d, ST_ERROR, ER_ABRT);
      return;
    end

    case (command)
      ATA_IDENTIFY:
        respond_later(d, R_IDENTIFY, 8);
      ATA_READ_LOG_EXT:
        if (log_10h && count == 16'd1) begin
          respond_later(d, R_LOG, 20);
        end else begin
          violation(V_UNSUPPORTED_COMMAND, d, $sformatf("READ LOG EXT page %02h count %0d", lba[7:0], count));
          answer(d, ST_ERROR, ER_ABRT);
        end
      ATA_SET_FEATURES:
        if ((features[7:0] == 8'h10 || features[7:0] == 8'h90) && count[7:0] == 8'h02) begin
          if (auto_activate[d]) begin
            aa_enabled[d] = features[7:0] == 8'h10;
            respond_later(d, R_REG, int'(features_delay[d]));
          end else begin
            violation(V_UNSUPPORTED_COMMAND, d, "SET FEATURES auto-activate on a drive without it");
            respond_later(d, R_REG, 10, ST_ERROR, ER_ABRT);
          end
        end else begin
          violation(V_UNSUPPORTED_COMMAND, d, $sformatf("SET FEATURES %02h count %02h", features[7:0], count[7:0]));
          respond_later(d, R_REG, 10, ST_ERROR, ER_ABRT);
        end
      ATA_FLUSH_EXT, ATA_FLUSH: begin
        flushes[d]++;
        respond_later(d, R_REG, 200);
        if (flush_hold[d] != 0) begin
          nq_timer[d] = int'(flush_hold[d]);
          flush_hold[d] = 0;
        end
      end
      default: begin
        violation(V_UNSUPPORTED_COMMAND, d, $sformatf("command %02h", command));
        answer(d, ST_ERROR, ER_ABRT);
      end
    endcase
  endfunction

  function automatic void drive_register(int d);
    bit [7:0]  command = rx_frame[0][23:16];
    bit [15:0] features = {rx_frame[2][31:24], rx_frame[0][31:24]};
    longint    lba = longint'({rx_frame[2][23:0], rx_frame[1][23:0]});
    bit [7:0]  device = rx_frame[1][31:24];
    bit [15:0] count = rx_frame[3][15:0];
    bit [7:0]  control = rx_frame[3][31:24];

    // Device Control
    if (!rx_frame[0][15]) begin
      if (control[2]) begin
        if (phase[d] != D_SRST) begin
          clear_drive(d);
          phase[d] = D_SRST;
          drive_resets[d]++;
          soft_resets[d]++;
        end
      end else if (phase[d] == D_SRST) begin
        phase[d] = D_SIG_WAIT;
        sig_timer[d] = signature_delay[d];
      end
      return;
    end

    if (phase[d] != D_READY) begin
      violation(V_UNEXPECTED_FIS, d, $sformatf("command %02h to a drive in reset or without signature", command));
      return;
    end
    if (bsy[d]) begin
      violation(V_UNEXPECTED_FIS, d, $sformatf("command %02h before the previous command was released", command));
      return;
    end
    if (grant_open[d])
      violation(V_UNEXPECTED_FIS, d, $sformatf("command %02h while a host Data FIS is granted", command));

    if (command == ATA_READ_FPDMA || command == ATA_WRITE_FPDMA)
      ncq_command(d, command, features, lba, count, device);
    else
      non_queued(d, command, features, lba, count);
  endfunction

  function automatic bit drive_data(int d);
    int     payload = rx_frame.size() - 1;
    int     take;
    int     tag = xfer_tag[d];
    bit     inject;

    host_data_fis_count[d]++;
    if (r_err_nth[d] != seen_r_err_nth[d]) begin
      seen_r_err_nth[d] = r_err_nth[d];
      r_err_count[d] = 0;
    end
    r_err_count[d]++;
    inject = r_err_nth[d] != 0 && r_err_count[d] == r_err_nth[d];

    if (payload > SEGMENT)
      violation(V_DATA_OVER_8K, d, $sformatf("host Data FIS of %0d dwords", payload));
    if (phase[d] != D_READY || !grant_open[d] || tag < 0 || !xfer_write[d]) begin
      violation(V_DATA_WITHOUT_GRANT, d, $sformatf("host Data FIS of %0d dwords", payload));
      return 1'b1;
    end
    grant_open[d] = 1'b0;
    stall_frames[d] = 0;

    if (inject) begin
      $display("[%0t] sata_device: drive %0d answers R_ERR to host Data FIS %0d (tag %0d)", $time, d, r_err_count[d], tag);
      enter_error(d, tag, 1'b0, ER_ICRC, cmd_lba[d][tag] + xfer_done[d] / 128, 1'b1);
      return 1'b0;
    end

    take = payload;
    if (take > xfer_total[d] - xfer_done[d]) begin
      violation(V_DATA_OVERRUN, d, $sformatf("host Data FIS of %0d dwords with %0d left", payload, xfer_total[d] - xfer_done[d]));
      take = xfer_total[d] - xfer_done[d];
    end
    for (int i = 0; i < take; i++) begin
      int position = xfer_done[d] + i;
      write_word(d, cmd_lba[d][tag] + position / 128, position % 128, rx_frame[1 + i]);
    end
    xfer_done[d] += take;
    if (xfer_done[d] >= xfer_total[d])
      complete(d);
    else
      need_activate[d] = 1'b1;
    return 1'b1;
  endfunction

  function automatic bit drive_frame(int d);
    case (rx_frame[0][7:0])
      FIS_REG_H2D: begin
        if (rx_frame.size() != 5)
          violation(V_UNEXPECTED_FIS, d, $sformatf("Register FIS of %0d dwords", rx_frame.size()));
        else
          drive_register(d);
        return 1'b1;
      end
      FIS_DATA:
        return drive_data(d);
      default: begin
        violation(V_UNEXPECTED_FIS, d, $sformatf("FIS type %02h from the host", rx_frame[0][7:0]));
        return 1'b1;
      end
    endcase
  endfunction

  // ==========================================================================
  // Host FIS to the control port
  // ==========================================================================

  function automatic bit [31:0] pm_read(int port, int register, output bit ok);
    ok = 1'b1;
    if (port == PM_PORT) begin
      case (register)
        0:       return 32'h0000_0000;
        1:       return 32'h0000_000E;
        2:       return DRIVES;
        64:      return 32'h0000_0008;
        default: return 32'h0000_0000;
      endcase
    end
    if (port >= DRIVES) begin
      ok = 1'b0;
      return '0;
    end
    case (register)
      0:       return phase[port] == D_OFF ? 32'h0 : 32'h0000_0123;
      1:       return pm_serror[port];
      2:       return pm_scontrol[port];
      default: ok = 1'b0;
    endcase
    return '0;
  endfunction

  function automatic bit pm_write(int port, int register, bit [31:0] value);
    if (port == PM_PORT)
      return 1'b1;
    if (port >= DRIVES)
      return 1'b0;
    case (register)
      1: pm_serror[port] &= ~value;
      2: begin
        pm_scontrol[port] = value;
        if (value[3:0] == 4'h1 || value[3:0] == 4'h4)
          port_off(port);
        else if (value[3:0] == 4'h0 && phase[port] == D_OFF)
          port_start(port);
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic bit pm_frame();
    bit [7:0]  command = rx_frame[0][23:16];
    bit [15:0] features = {rx_frame[2][31:24], rx_frame[0][31:24]};
    bit [23:0] lba = rx_frame[1][23:0];
    int        port = rx_frame[1][27:24];
    bit [7:0]  count = rx_frame[3][7:0];
    bit [7:0]  control = rx_frame[3][31:24];
    bit        ok;

    if (rx_frame[0][7:0] != FIS_REG_H2D || rx_frame.size() != 5) begin
      violation(V_UNEXPECTED_FIS, PM_PORT, $sformatf("FIS type %02h, %0d dwords", rx_frame[0][7:0], rx_frame.size()));
      return 1'b1;
    end

    // Device Control
    if (!rx_frame[0][15]) begin
      if (control[2]) begin
        pm_srst = 1'b1;
        pm_owed = 1'b0;
        pm_busy = 1'b0;
      end else if (pm_srst) begin
        pm_srst = 1'b0;
        pm_busy = 1'b1;
        pm_owed = 1'b1;
        pm_owed_signature = 1'b1;
        pm_timer = 30;
      end
      return 1'b1;
    end

    if (pm_srst || pm_busy) begin
      violation(V_UNEXPECTED_FIS, PM_PORT, $sformatf("command %02h while %s", command, pm_srst ? "in SRST" : "busy"));
      return 1'b1;
    end

    pm_busy = 1'b1;
    pm_owed = 1'b1;
    pm_owed_signature = 1'b0;
    pm_timer = 8;
    pm_status = ST_GOOD;
    pm_error = 8'h00;
    pm_value = '0;
    case (command)
      ATA_READ_PM: begin
        pm_value = pm_read(port, int'(features), ok);
        if (!ok) begin
          violation(V_UNSUPPORTED_COMMAND, PM_PORT, $sformatf("READ PORT MULTIPLIER port %0d register %0d", port, features));
          pm_status = ST_ERROR;
          pm_error = ER_ABRT;
        end
      end
      ATA_WRITE_PM:
        if (!pm_write(port, int'(features), {lba, count})) begin
          violation(V_UNSUPPORTED_COMMAND, PM_PORT, $sformatf("WRITE PORT MULTIPLIER port %0d register %0d", port, features));
          pm_status = ST_ERROR;
          pm_error = ER_ABRT;
        end
      default: begin
        violation(V_UNSUPPORTED_COMMAND, PM_PORT, $sformatf("command %02h", command));
        pm_status = ST_ERROR;
        pm_error = ER_ABRT;
      end
    endcase
    return 1'b1;
  endfunction

  // A frame whose CRC was good. The result is R_OK (1) or R_ERR (0).
  function automatic bit host_frame();
    int port = rx_frame[0][11:8];

    if (port == PM_PORT)
      return pm_frame();
    if (port >= DRIVES) begin
      violation(V_UNEXPECTED_FIS, port, "FIS to a port that the port multiplier does not have");
      return 1'b0;
    end
    if (!fitted(port) || phase[port] == D_OFF) begin
      violation(V_UNEXPECTED_FIS, port, $sformatf("FIS type %02h to a port without an enabled drive", rx_frame[0][7:0]));
      return 1'b0;
    end
    return drive_frame(port);
  endfunction

  // ==========================================================================
  // Frames sent
  // ==========================================================================

  function automatic void frame_done(int source, bit ok);
    frame_kind_t kind = outbox_kind[source];
    int d = source;

    if (!ok) begin
      host_r_err++;
      if (source < DRIVES && kind == F_DATA) begin
        outbox_full[d] = 1'b0;
        $display("[%0t] sata_device: drive %0d Data FIS of tag %0d refused, command fails with ICRC", $time, d, xfer_tag[d]);
        if (xfer_tag[d] >= 0)
          enter_error(d, xfer_tag[d], 1'b0, ER_ICRC, cmd_lba[d][xfer_tag[d]] + xfer_done[d] / 128, 1'b1);
        return;
      end
      outbox_tries[source]++;
      frame_retries++;
      if (outbox_tries[source] < RETRIES)
        return;
      $display("[%0t] sata_device: port %0d gives up a frame after %0d tries", $time, source == PM_SOURCE ? PM_PORT : source, RETRIES);
    end

    outbox_full[source] = 1'b0;
    if (source == PM_SOURCE) begin
      pm_busy = 1'b0;
      if (kind == F_PM_SIGNATURE)
        pm_signatures++;
      return;
    end

    case (kind)
      F_RELEASE:
        bsy[d] = 1'b0;
      F_SIGNATURE: begin
        phase[d] = D_READY;
        signatures_sent[d]++;
      end
      F_DMA_SETUP:
        if (xfer_write[d]) begin
          if (outbox_arg[d][0])
            grant_open[d] = 1'b1;
          else
            need_activate[d] = 1'b1;
          stall_frames[d] = 0;
        end
      F_DMA_ACTIVATE: begin
        need_activate[d] = 1'b0;
        grant_open[d] = 1'b1;
        stall_frames[d] = 0;
      end
      F_DATA: begin
        xfer_done[d] += int'(outbox_arg[d]);
        device_data_fis_count[d]++;
        if (xfer_done[d] >= xfer_total[d])
          complete(d);
      end
      F_SDB: begin
        sactive[d] &= ~outbox_arg[d];
        done_pending[d] &= ~outbox_arg[d];
      end
      F_PIO_SETUP:
        nq_state[d] = NQ_DATA;
      F_PIO_DATA: begin
        nq_state[d] = NQ_IDLE;
        bsy[d] = 1'b0;
        if (nq_kind[d] == R_LOG) begin
          log_reads[d]++;
          if (error_state[d]) begin
            error_state[d] = 1'b0;
            sactive[d] = '0;
            done_pending[d] = '0;
          end
        end
      end
      F_DONE: begin
        nq_state[d] = NQ_IDLE;
        bsy[d] = 1'b0;
      end
      default: ;
    endcase
  endfunction

  // A write grant that sees this many frames pass without its Data FIS is
  // counted as abandoned. Frames are counted, not cycles, so a host that is
  // held in reset (BIST) does not trip it.
  function automatic void frame_tick();
    for (int d = 0; d < DRIVES; d++)
      if (grant_open[d]) begin
        stall_frames[d]++;
        if (stall_frames[d] == int'(abandon_frames))
          violation(V_ABANDONED_DATA, d, $sformatf("write grant of tag %0d open for %0d frames", xfer_tag[d], abandon_frames));
      end
  endfunction

  // ==========================================================================
  // Drive and control port steps
  // ==========================================================================

  function automatic void select_command(int d);
    int count = 0;
    int pick;
    int tag = -1;
    longint lba;
    int blocks;
    int total;
    int stop;
    bit [31:0] offset = 32'h0;
    longint bad = medium_error_lba[d];

    for (int t = 0; t < 32; t++)
      count += queued[d][t];
    order_rng[d] = xorshift(order_rng[d]);
    pick = highest_tag_first[d] ? count - 1 : int'(order_rng[d] % count);
    for (int t = 0; t < 32 && tag < 0; t++)
      if (queued[d][t]) begin
        if (pick == 0)
          tag = t;
        pick--;
      end
    queued[d][tag] = 1'b0;

    lba = cmd_lba[d][tag];
    blocks = cmd_blocks[d][tag];
    total = blocks * 128;
    stop = total;
    if (lba + blocks > capacity_blocks[d]) begin
      enter_error(d, tag, 1'b0, ER_IDNF | ER_ABRT, lba, 1'b1);
      return;
    end
    if (!cmd_write[d][tag] && bad >= lba && bad < lba + blocks)
      stop = int'(bad - lba) * 128;
    if (stop == 0) begin
      enter_error(d, tag, 1'b0, ER_UNC, bad, 1'b1);
      return;
    end

    xfer_tag[d] = tag;
    xfer_write[d] = cmd_write[d][tag];
    xfer_total[d] = total;
    xfer_done[d] = 0;
    xfer_stop[d] = stop;
    if (setup_offset[d] != 0) begin
      offset = setup_offset[d];
      setup_offset[d] = 32'h0;
      offset_setups_sent[d]++;
      $display("[%0t] sata_device: drive %0d sends the DMA Setup of tag %0d with buffer offset %0h", $time, d, tag, offset);
    end
    put_dma_setup(d, tag, !cmd_write[d][tag], cmd_write[d][tag] && aa_enabled[d], 32'(blocks) * 512, offset);
    post(d, F_DMA_SETUP, {31'h0, cmd_write[d][tag] && aa_enabled[d]});
  endfunction

  function automatic void post_read_data(int d);
    int tag = xfer_tag[d];
    int split = int'(data_fis_split[d]);
    int offset = xfer_done[d] % SEGMENT;
    int size = SEGMENT - offset;
    longint lba = cmd_lba[d][tag];

    if (split > 0 && split < SEGMENT && offset < split)
      size = split - offset;
    if (size > xfer_stop[d] - xfer_done[d])
      size = xfer_stop[d] - xfer_done[d];

    outbox_len[d] = 0;
    push(d, {16'h0000, 4'h0, 4'(d), FIS_DATA});
    for (int i = 0; i < size; i++) begin
      int position = xfer_done[d] + i;
      push(d, read_word(d, lba + position / 128, position % 128));
    end
    post(d, F_DATA, 32'(size));

    if (crc_bad_nth[d] != seen_crc_nth[d]) begin
      seen_crc_nth[d] = crc_bad_nth[d];
      crc_count[d] = 0;
    end
    crc_count[d]++;
    if (crc_bad_nth[d] != 0 && crc_count[d] == crc_bad_nth[d]) begin
      outbox_bad_crc[d] = 1'b1;
      $display("[%0t] sata_device: drive %0d sends Data FIS %0d (tag %0d) with a bad CRC", $time, d, crc_count[d], tag);
    end
  endfunction

  function automatic void drive_step(int d);
    if (order_seed[d] != seen_order_seed[d]) begin
      seen_order_seed[d] = order_seed[d];
      order_rng[d] = 32'h9E37_79B9 ^ (order_seed[d] * 32'h85EB_CA6B) ^ 32'(d);
      if (order_rng[d] == 0)
        order_rng[d] = 32'h1;
    end

    if (phase[d] == D_SIG_WAIT) begin
      if (sig_timer[d] > 0) begin
        sig_timer[d]--;
      end else if (!outbox_full[d]) begin
        if (no_signature[d]) begin
          phase[d] = D_DEAD;
          $display("[%0t] sata_device: drive %0d sends no signature", $time, d);
        end else begin
          put_d2h(d, d, 1'b0, ST_GOOD, 8'h01, 48'h00_0001, 16'h0001);
          post(d, F_SIGNATURE);
        end
      end
    end
    if (phase[d] != D_READY)
      return;

    if (nq_state[d] == NQ_WAIT && nq_timer[d] > 0)
      nq_timer[d]--;
    if (service_timer[d] > 0)
      service_timer[d]--;
    if (outbox_full[d])
      return;
    if (fault_step(d))
      return;

    // answers first, so the host can issue again
    if (release_owed[d]) begin
      release_owed[d] = 1'b0;
      put_d2h(d, d, release_status[d] != ST_NCQ, release_status[d], release_error[d]);
      post(d, release_status[d] == ST_NCQ ? F_RELEASE : F_DONE);
      if (release_status[d] != ST_NCQ)
        nq_state[d] = NQ_IDLE;
      return;
    end
    if (nq_state[d] == NQ_WAIT && nq_timer[d] == 0) begin
      case (nq_kind[d])
        R_REG: begin
          put_d2h(d, d, 1'b1, nq_status[d], nq_error[d]);
          post(d, F_DONE);
        end
        default: begin
          put_pio_setup(d, ST_PIO, ST_GOOD, 16'd512);
          post(d, F_PIO_SETUP);
        end
      endcase
      return;
    end
    if (nq_state[d] == NQ_DATA) begin
      if (nq_kind[d] == R_IDENTIFY)
        put_identify(d);
      else
        put_ncq_log(d);
      post(d, F_PIO_DATA);
      return;
    end

    // held completions
    if (completion_hold[d] && done_pending[d] != 0 && !err_sdb_owed[d] && !error_state[d])
      return;

    // completions, then the error report
    if (done_pending[d] != 0 && (err_sdb_owed[d] || error_state[d] || !sdb_hold[d] || !reads_outstanding(d))) begin
      put_sdb(d, ST_NCQ, 8'h00, done_pending[d]);
      post(d, F_SDB, done_pending[d]);
      return;
    end
    if (err_sdb_owed[d]) begin
      err_sdb_owed[d] = 1'b0;
      put_sdb(d, ST_ERROR, log_error[d], 32'h0);
      post(d, F_SDB, 32'h0);
      return;
    end
    if (error_state[d])
      return;

    // data phase of the current command
    if (xfer_tag[d] >= 0) begin
      if (!xfer_write[d]) begin
        if (xfer_done[d] < xfer_stop[d])
          post_read_data(d);
        else if (xfer_stop[d] < xfer_total[d])
          enter_error(d, xfer_tag[d], 1'b0, ER_UNC, medium_error_lba[d], 1'b1);
      end else if (need_activate[d] && !grant_open[d]) begin
        need_activate[d] = 1'b0;
        outbox_len[d] = 0;
        push(d, {16'h0000, 4'h0, 4'(d), FIS_DMA_ACT});
        post(d, F_DMA_ACTIVATE);
      end
      return;
    end

    if (queued[d] != 0 && service_timer[d] == 0)
      select_command(d);
  endfunction

  function automatic void pm_step();
    if (!pm_owed || outbox_full[PM_SOURCE])
      return;
    if (pm_timer > 0) begin
      pm_timer--;
      return;
    end
    pm_owed = 1'b0;
    if (pm_owed_signature) begin
      put_d2h(PM_SOURCE, PM_PORT, 1'b0, ST_GOOD, 8'h01, 48'h96_6901, 16'h0001);
      post(PM_SOURCE, F_PM_SIGNATURE);
    end else begin
      put_d2h(PM_SOURCE, PM_PORT, 1'b1, pm_status, pm_error, {24'h0, pm_value[31:8]}, {8'h00, pm_value[7:0]});
      post(PM_SOURCE, F_PM_REG);
    end
  endfunction

  // ==========================================================================
  // Protocol faults
  // ==========================================================================

  // The stray Data FIS is posted as an SDB without bits, a frame kind whose
  // end changes no drive state.
  function automatic bit fault_step(int d);
    if (setup_before_release[d] && release_owed[d] && release_status[d] == ST_NCQ
        && $countones(sactive[d]) == 1 && queued[d] == sactive[d] && xfer_tag[d] < 0) begin
      setup_before_release[d] = 1'b0;
      early_setups_sent[d]++;
      $display("[%0t] sata_device: drive %0d sends the DMA Setup of tag %0d ahead of its release", $time, d, lowest_bit(queued[d]));
      select_command(d);
      return outbox_full[d];
    end

    if (stray_data_dwords[d] != 0 && !release_owed[d] && nq_state[d] == NQ_IDLE && xfer_tag[d] < 0
        && done_pending[d] == 0 && !err_sdb_owed[d] && !error_state[d]) begin
      outbox_len[d] = 0;
      push(d, {16'h0000, 4'h0, 4'(d), FIS_DATA});
      for (int i = 0; i < int'(stray_data_dwords[d]); i++)
        push(d, 32'hD47A_0000 | 32'(i));
      post(d, F_SDB, 32'h0);
      $display("[%0t] sata_device: drive %0d sends a Data FIS of %0d dwords that no command asked for", $time, d, stray_data_dwords[d]);
      stray_data_dwords[d] = 0;
      stray_data_sent[d]++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Link layer
  // ==========================================================================

  function automatic void reset_all();
    link_state = L_DOWN;
    host_prim = P_SYNC;
    host_cont = 1'b0;
    align_left = 0;
    align_count = 0;
    tx_hold_left = 0;
    rx_hold_left = 0;
    rx_hold_watch = 1'b0;
    rx_frame.delete();
    last_kind = F_DONE;
    pm_srst = 1'b0;
    pm_busy = 1'b0;
    pm_owed = 1'b0;
    outbox_full[PM_SOURCE] = 1'b0;
    outbox_len[PM_SOURCE] = 0;
    for (int d = 0; d < DRIVES; d++) begin
      port_off(d);
      pm_serror[d] = '0;
      pm_scontrol[d] = '0;
    end
  endfunction

  function automatic int pick_source();
    for (int i = 0; i < SOURCES; i++) begin
      int source = (next_source + i) % SOURCES;
      if (outbox_full[source]) begin
        next_source = (source + 1) % SOURCES;
        return source;
      end
    end
    return -1;
  endfunction

  // HOLD and HOLDA sent as transmitter are followed by data, which the host
  // could not tell from junk, so they are never continued.
  function automatic void emit_primitive(bit [31:0] value, bit may_continue = 1'b1);
    if (cont_enable && may_continue && value == out_prev && out_run >= 2) begin
      if (out_run == 2) begin
        rx_data = P_CONT;
        rx_k = 4'h1;
        cont_sent++;
      end else begin
        junk_state = xorshift(junk_state);
        rx_data = junk_state;
        rx_k = 4'h0;
      end
      out_run++;
      return;
    end
    if (value == out_prev)
      out_run++;
    else
      out_run = 1;
    out_prev = value;
    rx_data = value;
    rx_k = 4'h1;
  endfunction

  function automatic void emit_data(bit [31:0] value);
    out_prev = '0;
    out_run = 0;
    rx_data = value;
    rx_k = 4'h0;
  endfunction

  function automatic void emit_align();
    out_prev = P_ALIGN;
    out_run = 0;
    rx_data = P_ALIGN;
    rx_k = 4'h1;
  endfunction

  function automatic void tx_finish(bit ok);
    frames_sent++;
    if (trace_frames)
      $display("[%0t] sata_device: port %0d sent FIS %02h of %0d dwords, %s", $time,
               tx_source == PM_SOURCE ? PM_PORT : tx_source, outbox[tx_source][0][7:0], outbox_len[tx_source], ok ? "R_OK" : "refused");
    frame_done(tx_source, ok);
    frame_tick();
  endfunction

  function automatic void rx_finish();
    bit [31:0] crc = CRC_SEED;
    bit [31:0] received;

    frames_received++;
    if (rx_frame.size() < 2) begin
      violation(V_LINK_PROTOCOL, -1, $sformatf("frame of %0d dwords", rx_frame.size()));
      rx_result_ok = 1'b0;
      frame_tick();
      return;
    end
    received = rx_frame.pop_back();
    if (trace_frames)
      $display("[%0t] sata_device: port %0d received FIS %02h of %0d dwords", $time, rx_frame[0][11:8], rx_frame[0][7:0], rx_frame.size());
    foreach (rx_frame[i])
      crc = crc_word(crc, rx_frame[i]);
    if (crc != received) begin
      violation(V_HOST_CRC, rx_frame[0][11:8], $sformatf("FIS type %02h, CRC %08h, expected %08h", rx_frame[0][7:0], received, crc));
      rx_result_ok = 1'b0;
    end else begin
      if (host_log_on) begin
        host_log_port.push_back(int'(rx_frame[0][11:8]));
        host_log_type.push_back(rx_frame[0][7:0]);
        host_log_time.push_back($realtime);
        host_log_length.push_back(rx_frame.size());
      end
      rx_result_ok = host_frame();
    end
    frame_tick();
  endfunction

  // A host frame ended by SYNC is dropped. A Data FIS stopped this way leaves
  // the grant open, so the drive waits for a reset or a new Data FIS.
  function automatic void rx_abort();
    if (rx_frame.size() != 0)
      $display("[%0t] sata_device: host frame type %02h to port %0d ended by SYNC after %0d dwords",
               $time, rx_frame[0][7:0], rx_frame[0][11:8], rx_frame.size());
    rx_frame.delete();
  endfunction

  function automatic void link_input();
    bit [31:0] data = tx_data;
    bit [3:0]  k = tx_k;
    bit        data_event = 1'b0;
    bit [31:0] mask;

    if (is_primitive(data, k)) begin
      if (data == P_CONT) begin
        host_cont = 1'b1;
      end else if (data != P_ALIGN) begin
        host_cont = 1'b0;
        if (data == P_HOLD && host_prim != P_HOLD && (link_state == L_TX_DATA || link_state == L_TX_CRC))
          holds_received++;
        host_prim = data;
      end
    end else if (k == 4'h0 && !host_cont) begin
      data_event = 1'b1;
      host_prim = '0;
    end

    case (link_state)
      L_TX_XRDY:
        if (host_prim == P_R_RDY) begin
          link_state = L_TX_SOF;
        end else if (host_prim == P_X_RDY) begin
          standoff++;
          if (standoff == STANDOFF_LIMIT) begin
            violation(V_LINK_PROTOCOL, -1, $sformatf("host kept X_RDY for %0d cycles against the device's X_RDY", STANDOFF_LIMIT));
            rx_hold_left = 0;
            rx_hold_watch = 1'b0;
            link_state = L_RX_RDY;
          end
        end
      L_TX_SOF, L_TX_DATA, L_TX_CRC, L_TX_EOF:
        if (host_prim == P_SYNC) begin
          tx_finish(1'b0);
          link_state = L_IDLE;
        end
      L_TX_WTRM:
        if (host_prim == P_R_OK || host_prim == P_R_ERR) begin
          tx_finish(host_prim == P_R_OK);
          link_state = L_TX_DONE;
        end else if (host_prim == P_SYNC) begin
          tx_finish(1'b0);
          link_state = L_IDLE;
        end
      L_TX_DONE:
        if (host_prim == P_SYNC || host_prim == P_X_RDY)
          link_state = L_IDLE;
      L_RX_RDY:
        if (host_prim == P_SOF) begin
          rx_frame.delete();
          rx_scrambler = SCRAMBLER_SEED;
          link_state = L_RX_DATA;
        end else if (host_prim == P_SYNC) begin
          link_state = L_IDLE;
        end
      L_RX_DATA:
        if (data_event) begin
          mask = scrambler_word(rx_scrambler);
          rx_scrambler = scrambler_next(rx_scrambler);
          rx_frame.push_back(data ^ mask);
          if (rx_hold_watch) begin
            rx_hold_data++;
            if (rx_hold_data == int'(hold_slack) + 1)
              violation(V_LINK_PROTOCOL, -1, $sformatf("host sent %0d data dwords after HOLD", rx_hold_data));
          end
          if (rx_frame.size() > MAX_FRAME) begin
            violation(V_LINK_PROTOCOL, -1, $sformatf("host frame longer than %0d dwords", MAX_FRAME));
            rx_frame.delete();
            rx_result_ok = 1'b0;
            link_state = L_RX_RESULT;
          end
        end else if (host_prim == P_EOF) begin
          rx_finish();
          link_state = L_RX_RESULT;
        end else if (host_prim == P_SYNC) begin
          rx_abort();
          link_state = L_IDLE;
        end else if (host_prim == P_WTRM) begin
          violation(V_LINK_PROTOCOL, -1, "WTRM without EOF");
          rx_frame.delete();
          rx_result_ok = 1'b0;
          link_state = L_RX_RESULT;
        end
      L_RX_RESULT:
        if (host_prim == P_SYNC || host_prim == P_X_RDY)
          link_state = L_IDLE;
      default: ;
    endcase
  endfunction

  // Frame dwords are counted from SOF, so a PHY clock stop can start at a
  // chosen dword of a grant FIS that follows a device Data FIS.
  function automatic void frame_dword();
    if (stop_armed && tx_position == int'(stop_in_grant_at) && stop_in_grant_ns > 0.0) begin
      clock_stop_ns = stop_in_grant_ns;
      stop_in_grant_ns = 0.0;
      clock_stops++;
      $display("[%0t] sata_device: PHY clock stops for %0.0f ns at dword %0d of a grant FIS from port %0d",
               $time, clock_stop_ns, tx_position, tx_source);
    end
    tx_position++;
  endfunction

  function automatic void link_output();
    int source;

    if (link_state == L_DOWN || link_state == L_ALIGNS) begin
      emit_align();
      if (link_state == L_ALIGNS) begin
        aligns_left--;
        if (aligns_left <= 0)
          link_state = L_IDLE;
      end
      return;
    end

    // two ALIGNs in every align_interval dwords, frames included
    if (align_left == 0 && align_count >= int'(align_interval) - 2)
      align_left = 2;
    if (align_left > 0) begin
      emit_align();
      align_left--;
      if (align_left == 0)
        align_count = 0;
      return;
    end
    align_count++;

    case (link_state)
      L_IDLE: begin
        source = -1;
        if (host_prim != P_X_RDY || chance(collide_percent * 10))
          source = pick_source();
        if (source >= 0) begin
          if (host_prim == P_X_RDY)
            collisions++;
          tx_source = source;
          standoff = 0;
          link_state = L_TX_XRDY;
          emit_primitive(P_X_RDY);
        end else if (host_prim == P_X_RDY) begin
          link_state = L_RX_RDY;
          rx_hold_left = 0;
          rx_hold_watch = 1'b0;
          emit_primitive(P_R_RDY);
        end else if (host_prim == P_PMREQ_P || host_prim == P_PMREQ_S) begin
          emit_primitive(P_PMNAK);
        end else begin
          emit_primitive(P_SYNC);
        end
      end
      L_TX_XRDY:
        emit_primitive(P_X_RDY);
      L_TX_SOF: begin
        emit_primitive(P_SOF, 1'b0);
        tx_scrambler = SCRAMBLER_SEED;
        tx_crc = CRC_SEED;
        tx_index = 0;
        tx_hold_left = 0;
        link_state = L_TX_DATA;
        stop_armed = (last_kind == F_DATA || last_kind == F_PIO_DATA)
                     && ((outbox_kind[tx_source] == F_DMA_SETUP && outbox_arg[tx_source][0])
                         || outbox_kind[tx_source] == F_DMA_ACTIVATE);
        if (trace_frames)
          $display("[%0t] sata_device: source %0d sends %s of %0d dwords", $time, tx_source, outbox_kind[tx_source].name(), outbox_len[tx_source]);
        last_kind = outbox_kind[tx_source];
        tx_position = 0;
        frame_dword();
      end
      L_TX_DATA:
        if (host_prim == P_HOLD) begin
          emit_primitive(P_HOLDA, 1'b0);
        end else if (tx_hold_left > 0) begin
          tx_hold_left--;
          emit_primitive(P_HOLD, 1'b0);
        end else begin
          bit [31:0] word = outbox[tx_source][tx_index];
          bit [31:0] mask = scrambler_word(tx_scrambler);
          tx_scrambler = scrambler_next(tx_scrambler);
          tx_crc = crc_word(tx_crc, word);
          emit_data(word ^ mask);
          frame_dword();
          tx_index++;
          if (tx_index >= outbox_len[tx_source])
            link_state = L_TX_CRC;
          else if (chance(tx_hold_per_mille))
            tx_hold_left = tx_hold_cycles;
        end
      L_TX_CRC:
        if (host_prim == P_HOLD) begin
          emit_primitive(P_HOLDA, 1'b0);
        end else begin
          bit [31:0] mask = scrambler_word(tx_scrambler);
          tx_scrambler = scrambler_next(tx_scrambler);
          emit_data((outbox_bad_crc[tx_source] ? ~tx_crc : tx_crc) ^ mask);
          frame_dword();
          link_state = L_TX_EOF;
        end
      L_TX_EOF: begin
        emit_primitive(P_EOF, 1'b0);
        frame_dword();
        link_state = L_TX_WTRM;
      end
      L_TX_WTRM:
        emit_primitive(P_WTRM);
      L_TX_DONE:
        emit_primitive(P_SYNC);
      L_RX_RDY:
        emit_primitive(P_R_RDY);
      L_RX_DATA:
        if (host_prim == P_HOLD) begin
          emit_primitive(P_HOLDA);
        end else if (rx_hold_left > 0) begin
          rx_hold_left--;
          if (rx_hold_left == 0)
            rx_hold_watch = 1'b0;
          emit_primitive(P_HOLD);
        end else begin
          emit_primitive(P_R_IP);
          if (rx_hold_long != 0 && rx_frame.size() >= int'(rx_hold_long_after)) begin
            rx_hold_left = rx_hold_long;
            rx_hold_watch = 1'b1;
            rx_hold_data = 0;
            rx_hold_long = 0;
            rx_holds_long++;
          end else if (rx_frame.size() != 0 && chance(rx_hold_per_mille)) begin
            rx_hold_left = rx_hold_cycles;
            rx_hold_watch = 1'b1;
            rx_hold_data = 0;
          end
        end
      L_RX_RESULT:
        emit_primitive(rx_result_ok ? P_R_OK : P_R_ERR);
      default:
        emit_primitive(P_SYNC);
    endcase
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  initial begin
    build_tables();
    for (int s = 0; s < SOURCES; s++) begin
      outbox_full[s] = 1'b0;
      outbox_tries[s] = 0;
    end
    for (int d = 0; d < DRIVES; d++) begin
      seen_order_seed[d] = 0;
      order_rng[d] = 32'h1;
      seen_crc_nth[d] = 0;
      crc_count[d] = 0;
      seen_r_err_nth[d] = 0;
      r_err_count[d] = 0;
      aa_enabled[d] = 1'b0;
    end
    reset_all();
    oob_timer = oob_cycles;
  end

  always @(posedge sata_clk) begin
    if (link_seed != link_seen_seed) begin
      link_seen_seed = link_seed;
      link_rng = 32'h0BAD_5EED ^ (link_seed * 32'h2545_F491);
      if (link_rng == 0)
        link_rng = 32'h1;
    end

    // OOB: COMRESET or a lost link holds phy_ready low
    if (comreset || !link_enable) begin
      oob_timer = oob_cycles;
      phy_ready = 1'b0;
    end else if (oob_timer > 0) begin
      oob_timer--;
    end else begin
      phy_ready = 1'b1;
    end

    if (!phy_ready) begin
      if (link_was_up) begin
        link_resets++;
        reset_all();
      end
      link_was_up = 1'b0;
      emit_align();
    end else begin
      if (!link_was_up) begin
        reset_all();
        link_state = L_ALIGNS;
        aligns_left = 16;
      end
      link_was_up = 1'b1;
      link_input();
      if (link_state != L_DOWN) begin
        for (int d = 0; d < DRIVES; d++)
          drive_step(d);
        pm_step();
      end
      link_output();
    end

    for (int d = 0; d < DRIVES; d++) begin
      drive_sactive[d] = sactive[d];
      drive_grant_open[d] = grant_open[d];
      drive_ready[d] = phase[d] == D_READY;
      drive_error_state[d] = error_state[d];
    end
  end

  // ==========================================================================
  // Frame faults and line records
  // ==========================================================================

  // This step runs 1 ps after the cycle's link step. It may change the dword
  // just built, which the PHY model takes on the falling edge, or the link
  // state for the next dword.
  link_state_t state_before = L_DOWN;
  int          position_before = 0;
  int          line_source = 0;
  frame_kind_t line_kind = F_DONE;
  int          line_data_port = -1;
  int unsigned fault_kind = 0;
  bit          fault_resend = 1'b0;
  bit          xrdy_met = 1'b0;
  bit          host_logged = 1'b0;
  bit          host_align_last = 1'b0;
  longint      line_cycle = 0;
  longint      host_align_next = -1;
  longint      cut_wtrm_at = -1;
  bit          cut_holding = 1'b0;
  bit          activate_error[DRIVES] = '{default: 1'b0};
  int          activate_wait[DRIVES] = '{default: 0};

  function automatic void post_cut_frame();
    int p = int'(cut_port);
    outbox_len[p] = 0;
    push(p, {16'h0000, 4'h0, 4'(p), 8'hC7});
    for (int n = 1; n < 32; n++)
      push(p, {16'hC7C7, 16'(n)});
    post(p, F_SDB, 32'h0);
  endfunction

  // A device answered with SYNC sends one SYNC before its next X_RDY, as a
  // link in L_IDLE does.
  function automatic void sync_before_retry();
    if (link_state == L_TX_XRDY) begin
      link_state = L_IDLE;
      emit_primitive(P_SYNC);
    end
  endfunction

  function automatic void frame_start();
    int source = tx_source;

    line_source = source;
    line_kind = outbox_kind[source];
    if (source < DRIVES && line_data_port >= 0
        && ((line_kind == F_DMA_SETUP && outbox_arg[source][0]) || line_kind == F_DMA_ACTIVATE)) begin
      if (line_data_port == source)
        grant_after_own_data[source]++;
      else
        grant_after_other_data[source]++;
    end
    if (source < DRIVES && outbox[source][0][7:0] == FIS_SDB && outbox[source][0][16]) begin
      error_sdbs[source]++;
      error_sdb_time[source] = $realtime;
      error_sdb_collided[source] = xrdy_met;
    end

    // a fault goes to the first frame after a Data FIS that is not one itself
    fault_kind = 0;
    if (follow_fault != 0 && line_data_port >= 0 && line_kind != F_DATA && line_kind != F_PIO_DATA
        && !(follow_other && line_data_port == source)) begin
      fault_kind = follow_fault;
      follow_fault = 0;
      follow_faults++;
      follow_fault_port = source == PM_SOURCE ? PM_PORT : source;
      follow_fault_type = outbox[source][0][7:0];
      $display("[%0t] sata_device: port %0d FIS %02h after a Data FIS of port %0d gets fault %0d", $time,
               follow_fault_port, follow_fault_type, line_data_port, fault_kind);
    end
    line_data_port = source < DRIVES && (line_kind == F_DATA || line_kind == F_PIO_DATA) ? source : -1;
    xrdy_met = 1'b0;
  endfunction

  function automatic void frame_fault();
    bit moved = tx_position != position_before;

    case (fault_kind)
      1:
        if (state_before == L_TX_CRC && link_state == L_TX_EOF) begin
          rx_data ^= 32'h0000_0100;
          fault_kind = 0;
        end
      2:
        if (moved && tx_position - 1 == int'(follow_fault_at)) begin
          rx_err = 1'b1;
          fault_kind = 0;
        end
      3:
        if (moved && tx_position - 1 == int'(follow_fault_at)) begin
          rx_k = 4'b0010;
          fault_kind = 0;
        end
      4:
        if (moved && tx_position == int'(follow_fault_at) && (link_state == L_TX_DATA || link_state == L_TX_CRC)) begin
          link_state = L_TX_WTRM;
          tx_hold_left = 0;
          fault_resend = 1'b1;
          fault_kind = 0;
        end
      default: ;
    endcase

    if (fault_resend && state_before == L_TX_WTRM && link_state != L_TX_WTRM) begin
      fault_resend = 1'b0;
      sync_before_retry();
    end
  endfunction

  function automatic void cut_step();
    case (cut_state)
      1:
        if (state_before == L_IDLE && link_state == L_RX_RDY && !outbox_full[cut_port]) begin
          post_cut_frame();
          tx_source = int'(cut_port);
          standoff = 0;
          link_state = L_TX_XRDY;
          emit_primitive(P_X_RDY);
          collisions++;
          cut_holding = 1'b0;
          cut_wtrm_at = -1;
          cut_sync_delay = -1;
          cut_align_delay = -1;
          cut_state = 2;
        end
      2: begin
        if (!cut_holding && link_state == L_TX_DATA && tx_source == int'(cut_port) && tx_index >= int'(cut_after)) begin
          cut_holding = 1'b1;
          tx_hold_left = 1000000;
        end
        // The WTRM takes the place of this cycle's dword, even of one of
        // the device's own ALIGNs, whose pair falls close to the host's.
        if (cut_holding && host_align_next >= 0 && host_align_next - line_cycle == longint'(cut_lead)) begin
          link_state = L_TX_WTRM;
          tx_hold_left = 0;
          cut_holding = 1'b0;
          emit_primitive(P_WTRM);
          cut_wtrm_at = line_cycle;
          cut_state = 3;
        end
      end
      3: begin
        if (cut_align_delay < 0 && tx_data == P_ALIGN && tx_k == 4'h1)
          cut_align_delay = int'(line_cycle - cut_wtrm_at);
        if (state_before == L_TX_WTRM && link_state != L_TX_WTRM) begin
          if (host_prim == P_SYNC)
            cut_sync_delay = int'(line_cycle - cut_wtrm_at);
          outbox_full[cut_port] = 1'b0;
          sync_before_retry();
          cut_state = 4;
        end
      end
      default: ;
    endcase
  endfunction

  // errors set off by a delivered frame
  function automatic void frame_delivered();
    int d = line_source;

    if (d >= DRIVES || !(state_before == L_TX_WTRM && link_state == L_TX_DONE && host_prim == P_R_OK))
      return;
    if (line_kind == F_DMA_ACTIVATE && error_after_activate[d] && xfer_tag[d] >= 0) begin
      error_after_activate[d] = 1'b0;
      activate_error[d] = 1'b1;
      activate_wait[d] = 0;
    end
    if (line_kind == F_RELEASE && error_after_release[d] != 0) begin
      error_after_release[d]--;
      if (error_after_release[d] == 0) begin
        $display("[%0t] sata_device: drive %0d fails after a release, SActive %08h", $time, d, sactive[d]);
        enter_error(d, lowest_bit(sactive[d]), 1'b0, ER_ABRT, 0, 1'b1);
      end
    end
  endfunction

  // The error SDB after a DMA Activate waits for the host's X_RDY of its
  // Data FIS and meets it, or goes out after 2000 cycles without it.
  function automatic void activate_error_step();
    for (int d = 0; d < DRIVES; d++) begin
      if (!activate_error[d])
        continue;
      activate_wait[d]++;
      if (link_state == L_RX_RDY && state_before != L_RX_RDY && !outbox_full[d]) begin
        activate_error[d] = 1'b0;
        $display("[%0t] sata_device: drive %0d fails tag %0d against the host's X_RDY after its DMA Activate", $time, d, xfer_tag[d]);
        enter_error(d, xfer_tag[d], 1'b0, ER_ABRT, cmd_lba[d][xfer_tag[d]] + xfer_done[d] / 128, 1'b1);
        err_sdb_owed[d] = 1'b0;
        put_sdb(d, ST_ERROR, log_error[d], 32'h0);
        post(d, F_SDB, 32'h0);
        tx_source = d;
        standoff = 0;
        link_state = L_TX_XRDY;
        emit_primitive(P_X_RDY);
        collisions++;
      end else if (activate_wait[d] > 2000) begin
        activate_error[d] = 1'b0;
        $display("[%0t] sata_device: drive %0d fails tag %0d, no host X_RDY after its DMA Activate", $time, d, xfer_tag[d]);
        enter_error(d, xfer_tag[d], 1'b0, ER_ABRT, cmd_lba[d][xfer_tag[d]] + xfer_done[d] / 128, 1'b1);
      end
    end
  endfunction

  always @(posedge sata_clk) begin
    #1ps;
    rx_err = 1'b0;
    line_cycle++;

    if (!phy_ready) begin
      line_data_port = -1;
      fault_kind = 0;
      fault_resend = 1'b0;
      cut_holding = 1'b0;
      host_align_next = -1;
      for (int d = 0; d < DRIVES; d++)
        activate_error[d] = 1'b0;
      if (cut_state == 2 || cut_state == 3)
        cut_state = 0;
    end else begin
      // host ALIGN pairs at the device's input
      if (tx_data == P_ALIGN && tx_k == 4'h1) begin
        if (host_align_last)
          host_align_next = line_cycle + 255;
        host_align_last = 1'b1;
      end else begin
        host_align_last = 1'b0;
      end

      if (link_state == L_RX_DATA) begin
        line_data_port = -1;
        if (!host_logged && rx_frame.size() != 0) begin
          host_logged = 1'b1;
          if (frame_log_on) begin
            frame_log_word.push_back(rx_frame[0]);
            frame_log_time.push_back($realtime);
          end
        end
      end else begin
        host_logged = 1'b0;
      end

      if (link_state == L_TX_XRDY && host_prim == P_X_RDY)
        xrdy_met = 1'b1;
      if (rx_data == P_SOF && rx_k == 4'h1)
        frame_start();
      frame_fault();
      cut_step();
      activate_error_step();
      frame_delivered();
    end

    state_before = link_state;
    position_before = tx_position;
  end

endmodule
