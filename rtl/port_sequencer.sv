// ============================================================================
// port_sequencer.sv
// Port bring-up, drive reset and NCQ error recovery
// ============================================================================

module port_sequencer
  import hfbs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            sata_up,
  input  logic [2:0]                      strap_bays,
  input  logic [15:0]                     cfg_sig_timeout,
  input  logic [DRIVES-1:0]               cfg_port_disable,
  output logic                            comreset_req,
  input  logic                            phy_ready,

  // job requests
  input  logic [DRIVES-1:0]               reset_set,
  input  logic [DRIVES-1:0]               error_set,
  output logic [DRIVES-1:0]               reset_pending,
  output logic [DRIVES-1:0]               hold,
  output logic [DRIVES-1:0]               job_active,
  output logic [DRIVES-1:0]               discard,

  // received FIS events
  input  logic                            ev_valid,
  input  logic [7:0]                      ev_type,
  input  logic [3:0]                      ev_port,
  input  logic [7:0]                      ev_status,
  input  logic [7:0]                      ev_end_status,
  input  logic                            dend_valid,
  input  logic [DRIVE_BITS-1:0]           dend_drive,
  input  logic                            dend_bad,
  output logic [DRIVES-1:0]               pio_expect,

  // PIO data snoop
  input  logic                            snp_valid,
  input  logic [DRIVE_BITS-1:0]           snp_drive,
  input  logic [5:0]                      snp_index,
  input  logic [63:0]                     snp_data,

  // register FIS requests
  output logic                            req_valid,
  output logic [3:0]                      req_port,
  output logic                            req_command_bit,
  output logic [7:0]                      req_command,
  output logic [15:0]                     req_features,
  output logic [47:0]                     req_lba,
  output logic [7:0]                      req_device,
  output logic [15:0]                     req_count,
  output logic [7:0]                      req_control,
  input  logic                            req_done,
  input  logic                            req_failed,

  // command bookkeeping
  input  logic [DRIVES-1:0][NCQ_TAGS-1:0] issued,
  input  logic [DRIVES-1:0][NCQ_TAGS-1:0] outstanding,
  input  logic [DRIVES-1:0][NCQ_TAGS-1:0] doomed,
  input  logic [DRIVES-1:0]               busy,
  input  logic [DRIVES-1:0]               flush_active,
  output logic                            clear_valid,
  output logic [DRIVE_BITS-1:0]           clear_drive,

  // scoreboard
  output logic                            sb_fail_valid,
  output logic [DRIVE_BITS-1:0]           sb_fail_drive,
  output logic [NCQ_TAGS-1:0]             sb_fail_mask,
  output logic [2:0]                      sb_fail_code,
  output logic [47:0]                     sb_fail_info,

  // drive information
  output logic [DRIVES-1:0]               drv_present,
  output logic [DRIVES-1:0]               drv_ready,
  output logic [DRIVES-1:0][47:0]         drv_capacity,
  output logic [DRIVES-1:0][4:0]          drv_queue_depth
);

  // ==========================================================================
  // States
  // ==========================================================================

  typedef enum logic [5:0] {
    S_FAIL_SILENT,
    S_FAIL_RETRY,
    S_FAIL_CLEAR,
    S_WAIT_UP,
    S_COMRESET,
    S_IDLE,
    S_SEND,
    S_PM_RESET,
    S_PM_GAP,
    S_PM_RELEASE,
    S_PM_SIGNATURE,
    S_BAY_ON,
    S_BAY_ON_ACK,
    S_BAY_OFF,
    S_BAY_OFF_ACK,
    S_BAY_SIGNATURE,
    S_BAY_IDENTIFY,
    S_BAY_IDENTIFY_DATA,
    S_BAY_FEATURE,
    S_BAY_FEATURE_ACK,
    S_BAY_READY,
    S_BAY_END,
    S_RESET_START,
    S_RESET_GAP,
    S_RESET_RELEASE,
    S_RESET_SIGNATURE,
    S_RESET_LOST,
    S_RESET_DRAIN,
    S_LOG_WAIT,
    S_LOG_SEND,
    S_LOG_DATA,
    S_LOG_BAD,
    S_LOG_FAIL_TAG,
    S_LOG_FAIL_REST,
    S_LOG_CLEAR
  } state_t;

  typedef enum logic [2:0] {
    JOB_NONE,
    JOB_LINK,
    JOB_PM,
    JOB_BAY,
    JOB_RESET,
    JOB_LOG
  } job_kind_t;

  state_t                state;
  state_t                state_prev;
  logic                  pio_phase;
  logic                  identify_ncq;
  logic                  identify_auto;
  job_kind_t             job_kind;
  state_t                after_sent;
  state_t                after_fault;
  logic [DRIVE_BITS-1:0] job;
  logic                  fail_all;
  logic                  entered;

  assign entered = state != state_prev;

  // ==========================================================================
  // Timer
  // ==========================================================================

  // Every wait restarts the timer. Timeouts count cfg_sig_timeout units of
  // 1024 cycles, at least one unit. A gap is exactly one unit.
  logic [9:0]  prescale;
  logic [15:0] units_left;
  logic        unit_tick;
  logic        timed_out;
  logic        gap_done;

  assign unit_tick = prescale == 10'h3FF;
  assign gap_done  = unit_tick;
  assign timed_out = unit_tick && units_left == 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_prev <= S_WAIT_UP;
      prescale   <= '0;
      units_left <= 16'd1;
    end else begin
      state_prev <= state;
      if (entered) begin
        prescale   <= '0;
        units_left <= (cfg_sig_timeout == 16'd0) ? 16'd1 : cfg_sig_timeout;
      end else begin
        prescale <= prescale + 10'd1;
        if (unit_tick && units_left != 16'd1) begin
          units_left <= units_left - 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- PHY drop
  logic phy_ready_q;
  logic phy_dropped;

  assign phy_dropped = phy_ready_q && !phy_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_ready_q <= 1'b0;
    end else begin
      phy_ready_q <= phy_ready;
    end
  end

  // ==========================================================================
  // Answers seen since the last FIS went out
  // ==========================================================================

  logic       send_start;
  logic       pm_answer;
  logic       drive_answer;
  logic       drive_answer_error;
  logic       pio_seen;
  logic       pio_error;
  logic       data_bad;
  logic       snoop_done;
  logic       event_pm;
  logic       event_job;

  assign send_start = state == S_SEND && entered;
  assign event_pm   = ev_valid && ev_port == PM_CONTROL_PORT;
  assign event_job  = ev_valid && ev_port == {1'b0, job};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pm_answer           <= 1'b0;
      drive_answer        <= 1'b0;
      drive_answer_error  <= 1'b0;
      pio_seen            <= 1'b0;
      pio_error           <= 1'b0;
      data_bad            <= 1'b0;
      snoop_done          <= 1'b0;
    end else if (send_start) begin
      pm_answer    <= 1'b0;
      drive_answer <= 1'b0;
      pio_seen     <= 1'b0;
      pio_error    <= 1'b0;
      data_bad     <= 1'b0;
      snoop_done   <= 1'b0;
    end else begin
      if (event_pm && ev_type == FIS_REG_D2H && !ev_status[7]) begin
        pm_answer <= 1'b1;
      end
      if (event_job && ev_type == FIS_REG_D2H && !ev_status[7]) begin
        drive_answer        <= 1'b1;
        drive_answer_error  <= ev_status[0];
      end
      if (event_job && ev_type == FIS_PIO_SETUP) begin
        pio_seen  <= 1'b1;
        pio_error <= pio_error || ev_status[0] || ev_end_status[0];
      end
      if (dend_valid && dend_drive == job && dend_bad) begin
        data_bad <= 1'b1;
      end
      if (snp_valid && snp_drive == job && snp_index == 6'd63) begin
        snoop_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- log capture
  // bytes 0, 3, 4 to 6 and 8 to 10 of the NCQ error log
  logic [4:0]          log_tag;
  logic                log_queued;
  logic                log_medium;
  logic                log_crc;
  logic [47:0]         log_lba;
  logic [2:0]          log_code;
  logic [NCQ_TAGS-1:0] log_bit;
  logic                snoop_mine;

  assign snoop_mine = snp_valid && snp_drive == job && pio_phase;
  assign log_bit    = log_queued ? (NCQ_TAGS'(1) << log_tag) : '0;

  always_ff @(posedge clk) begin
    if (snoop_mine && snp_index == 6'd0) begin
      log_tag        <= snp_data[4:0];
      log_queued     <= !snp_data[7];
      log_medium     <= snp_data[30];
      log_crc        <= snp_data[31];
      log_lba[23:0]  <= snp_data[55:32];
    end
    if (snoop_mine && snp_index == 6'd1) begin
      log_lba[47:24] <= snp_data[23:0];
    end
  end

  always_comb begin
    if (log_medium) begin
      log_code = CPL_MEDIUM;
    end else if (log_crc) begin
      log_code = CPL_CRC;
    end else begin
      log_code = CPL_RETRY;
    end
  end

  // ==========================================================================
  // Job selection
  // ==========================================================================

  logic [DRIVES-1:0] reset_req;
  logic [DRIVES-1:0] error_req;
  logic [DRIVES-1:0] bay_pending;
  logic [DRIVES-1:0] bays_enabled;
  logic [2:0]        bay_count;
  logic              pick_reset;
  logic              pick_error;
  logic              pick_bay;
  logic [DRIVE_BITS-1:0] reset_drive;
  logic [DRIVE_BITS-1:0] error_drive;
  logic [DRIVE_BITS-1:0] bay_drive;

  assign bay_count = (strap_bays > 3'd5) ? 3'd5 : strap_bays;

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      bays_enabled[d] = (3'(d) < bay_count) && !cfg_port_disable[d];
    end
  end

  always_comb begin
    pick_reset  = 1'b0;
    pick_error  = 1'b0;
    pick_bay    = 1'b0;
    reset_drive = '0;
    error_drive = '0;
    bay_drive   = '0;
    for (int d = DRIVES - 1; d >= 0; d--) begin
      if (reset_req[d]) begin
        pick_reset  = 1'b1;
        reset_drive = DRIVE_BITS'(d);
      end
      if (error_req[d]) begin
        pick_error  = 1'b1;
        error_drive = DRIVE_BITS'(d);
      end
      if (bay_pending[d]) begin
        pick_bay  = 1'b1;
        bay_drive = DRIVE_BITS'(d);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic drive_job;

  assign drive_job = job_kind == JOB_BAY || job_kind == JOB_RESET || job_kind == JOB_LOG;

  // ---------------------------------------------------------------- FIS fields
  typedef enum logic [2:0] {
    F_RESET_ON,
    F_RESET_OFF,
    F_SCONTROL_ON,
    F_SCONTROL_OFF,
    F_IDENTIFY,
    F_FEATURE,
    F_LOG
  } fis_t;

  fis_t fis;
  logic fis_to_pm;

  assign req_valid = state == S_SEND;

  always_comb begin
    req_port        = fis_to_pm ? PM_CONTROL_PORT : {1'b0, job};
    req_command_bit = 1'b1;
    req_command     = 8'h00;
    req_features    = 16'h0000;
    req_lba         = 48'h0;
    req_device      = 8'h00;
    req_count       = 16'h0000;
    req_control     = 8'h00;
    case (fis)
      F_RESET_ON: begin
        req_command_bit = 1'b0;
        req_control     = 8'h04;
      end
      F_RESET_OFF: begin
        req_command_bit = 1'b0;
      end
      F_SCONTROL_ON: begin
        req_command  = 8'hE8;
        req_features = 16'h0002;
        req_device   = {5'b00000, job};
        req_count    = 16'h0001;
      end
      F_SCONTROL_OFF: begin
        req_command  = 8'hE8;
        req_features = 16'h0002;
        req_device   = {5'b00000, job};
      end
      F_IDENTIFY: begin
        req_command = 8'hEC;
      end
      F_FEATURE: begin
        req_command  = 8'hEF;
        req_features = 16'h0010;
        req_count    = 16'h0002;
      end
      default: begin
        req_command = 8'h2F;
        req_lba     = 48'h000000000010;
        req_device  = 8'h40;
        req_count   = 16'h0001;
      end
    endcase
  end

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      pio_expect[d] = pio_phase && job == DRIVE_BITS'(d);
      job_active[d] = drive_job && job == DRIVE_BITS'(d);
      hold[d]       = reset_req[d] || error_req[d] || job_active[d];
    end
  end

  assign reset_pending = reset_req | (job_active & {DRIVES{job_kind == JOB_RESET}});

  // ---------------------------------------------------------------- fail masks
  logic [NCQ_TAGS-1:0] silent_mask;
  logic [NCQ_TAGS-1:0] retry_mask;
  logic [NCQ_TAGS-1:0] tag_mask;
  logic [NCQ_TAGS-1:0] rest_mask;

  assign silent_mask = issued[job] & doomed[job];
  assign retry_mask  = issued[job] & ~doomed[job];
  assign tag_mask    = outstanding[job] & log_bit;
  assign rest_mask   = outstanding[job] & ~log_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_COMRESET;
      job_kind        <= JOB_LINK;
      after_sent      <= S_IDLE;
      after_fault     <= S_IDLE;
      job             <= '0;
      fail_all        <= 1'b0;
      fis             <= F_RESET_ON;
      fis_to_pm       <= 1'b0;
      pio_phase       <= 1'b0;
      identify_ncq    <= 1'b0;
      identify_auto   <= 1'b0;
      comreset_req    <= 1'b0;
      reset_req       <= '0;
      error_req       <= '0;
      bay_pending     <= '0;
      discard         <= '0;
      drv_present     <= '0;
      drv_ready       <= '0;
      drv_capacity    <= '0;
      drv_queue_depth <= '0;
      sb_fail_valid   <= 1'b0;
      sb_fail_drive   <= '0;
      sb_fail_mask    <= '0;
      sb_fail_code    <= '0;
      sb_fail_info    <= '0;
      clear_valid     <= 1'b0;
      clear_drive     <= '0;
    end else begin
      sb_fail_valid <= 1'b0;
      clear_valid   <= 1'b0;
      reset_req     <= reset_req | reset_set;
      if (snoop_mine && job_kind == JOB_BAY) begin
        case (snp_index)
          6'd18: drv_queue_depth[job] <= snp_data[52:48];
          6'd19: begin
            identify_ncq  <= snp_data[8];
            identify_auto <= snp_data[34];
          end
          6'd25: drv_capacity[job] <= snp_data[47:0];
          default: ;
        endcase
      end
      error_req     <= error_req | error_set;
      discard       <= discard | reset_set;

      if (!sata_up && job_kind != JOB_LINK) begin
        // link lost: every drive goes, then each one's commands are failed
        state       <= S_FAIL_SILENT;
        job_kind    <= JOB_LINK;
        fail_all    <= 1'b1;
        job         <= '0;
        pio_phase   <= 1'b0;
        error_req   <= '0;
        bay_pending <= '0;
        drv_present <= '0;
        drv_ready   <= '0;
      end else begin
        case (state)
          // ------------------------------------------------------------ fail a drive's commands
          S_FAIL_SILENT: begin
            drv_present   <= fail_all ? '0 : drv_present;
            drv_ready     <= fail_all ? '0 : drv_ready;
            sb_fail_valid <= silent_mask != '0;
            sb_fail_drive <= job;
            sb_fail_mask  <= silent_mask;
            sb_fail_code  <= CPL_SILENT;
            sb_fail_info  <= '0;
            state         <= S_FAIL_RETRY;
          end
          S_FAIL_RETRY: begin
            sb_fail_valid <= retry_mask != '0;
            sb_fail_drive <= job;
            sb_fail_mask  <= retry_mask;
            sb_fail_code  <= CPL_RETRY;
            sb_fail_info  <= '0;
            state         <= S_FAIL_CLEAR;
          end
          S_FAIL_CLEAR: begin
            clear_valid <= 1'b1;
            clear_drive <= job;
            if (!fail_all) begin
              state <= S_RESET_DRAIN;
            end else if (job == DRIVE_BITS'(DRIVES - 1)) begin
              state <= S_WAIT_UP;
            end else begin
              job   <= job + 1'b1;
              state <= S_FAIL_SILENT;
            end
          end

          // ------------------------------------------------------------ link up
          S_WAIT_UP: begin
            fail_all <= 1'b0;
            for (int d = 0; d < DRIVES; d++) begin
              if (issued[d] == '0 && !reset_req[d] && !reset_set[d]) begin
                discard[d] <= 1'b0;
              end
            end
            if (sata_up) begin
              state    <= (bay_count == 3'd0) ? S_IDLE : S_PM_RESET;
              job_kind <= (bay_count == 3'd0) ? JOB_NONE : JOB_PM;
            end
          end

          // Every reset starts here, because a drive caught inside a frame never
          // returns to SYNC. The request ends when the PHY drops, so that a short
          // OOB cannot start a second COMRESET.
          S_COMRESET: begin
            comreset_req <= 1'b1;
            job_kind     <= JOB_LINK;
            if ((gap_done && !entered) || phy_dropped) begin
              comreset_req <= 1'b0;
              fail_all     <= 1'b1;
              job          <= '0;
              state        <= S_FAIL_SILENT;
            end
          end

          // ------------------------------------------------------------ job selection
          S_IDLE: begin
            job_kind <= JOB_NONE;
            if (pick_reset) begin
              job                    <= reset_drive;
              job_kind               <= JOB_RESET;
              reset_req[reset_drive] <= reset_set[reset_drive];
              state                  <= S_RESET_START;
            end else if (pick_error) begin
              job                    <= error_drive;
              job_kind               <= JOB_LOG;
              error_req[error_drive] <= error_set[error_drive];
              state                  <= S_LOG_WAIT;
            end else if (pick_bay) begin
              job      <= bay_drive;
              job_kind <= JOB_BAY;
              state    <= S_BAY_ON;
            end
          end

          // ------------------------------------------------------------ one register FIS
          S_SEND: begin
            if (req_done) begin
              state <= after_sent;
            end else if (req_failed) begin
              state <= after_fault;
            end
          end

          // ------------------------------------------------------------ port multiplier reset
          S_PM_RESET: begin
            fis             <= F_RESET_ON;
            fis_to_pm       <= 1'b1;
            after_sent      <= S_PM_GAP;
            after_fault     <= S_COMRESET;
            state           <= S_SEND;
          end
          S_PM_GAP: begin
            if (gap_done && !entered) begin
              state <= S_PM_RELEASE;
            end
          end
          S_PM_RELEASE: begin
            fis         <= F_RESET_OFF;
            after_sent  <= S_PM_SIGNATURE;
            after_fault <= S_COMRESET;
            state       <= S_SEND;
          end
          S_PM_SIGNATURE: begin
            if (pm_answer) begin
              bay_pending <= bays_enabled;
              state       <= S_IDLE;
            end else if (timed_out && !entered) begin
              state <= S_COMRESET;
            end
          end

          // ------------------------------------------------------------ bay bring-up
          S_BAY_ON: begin
            fis             <= F_SCONTROL_ON;
            fis_to_pm       <= 1'b1;
            after_sent      <= S_BAY_ON_ACK;
            after_fault     <= S_BAY_END;
            state           <= S_SEND;
          end
          S_BAY_ON_ACK: begin
            if (pm_answer) begin
              state <= S_BAY_OFF;
            end else if (timed_out && !entered) begin
              state <= S_BAY_END;
            end
          end
          S_BAY_OFF: begin
            fis         <= F_SCONTROL_OFF;
            after_sent  <= S_BAY_OFF_ACK;
            after_fault <= S_BAY_END;
            state       <= S_SEND;
          end
          S_BAY_OFF_ACK: begin
            if (pm_answer) begin
              state <= S_BAY_SIGNATURE;
            end else if (timed_out && !entered) begin
              state <= S_BAY_END;
            end
          end
          // The drive may answer before the PM does, so its signature is
          // taken from the answers gathered since the last FIS.
          S_BAY_SIGNATURE: begin
            if (drive_answer) begin
              drv_present[job] <= 1'b1;
              state            <= S_BAY_IDENTIFY;
            end else if (timed_out && !entered) begin
              state <= S_BAY_END;
            end
          end
          S_BAY_IDENTIFY: begin
            fis             <= F_IDENTIFY;
            fis_to_pm       <= 1'b0;
            pio_phase       <= 1'b1;
            after_sent      <= S_BAY_IDENTIFY_DATA;
            after_fault     <= S_BAY_END;
            state           <= S_SEND;
          end
          S_BAY_IDENTIFY_DATA: begin
            if (pio_error || data_bad || (drive_answer && drive_answer_error)
                || (timed_out && !entered)) begin
              state <= S_BAY_END;
            end else if (pio_seen && snoop_done) begin
              state <= identify_auto ? S_BAY_FEATURE : S_BAY_READY;
            end
          end
          S_BAY_FEATURE: begin
            pio_phase    <= 1'b0;
            fis          <= F_FEATURE;
            after_sent   <= S_BAY_FEATURE_ACK;
            after_fault  <= S_BAY_END;
            state        <= S_SEND;
          end
          S_BAY_FEATURE_ACK: begin
            if (drive_answer) begin
              state <= S_BAY_READY;
            end else if (timed_out && !entered) begin
              state <= S_BAY_END;
            end
          end
          S_BAY_READY: begin
            pio_phase      <= 1'b0;
            drv_ready[job] <= identify_ncq;
            state          <= S_BAY_END;
          end
          S_BAY_END: begin
            pio_phase        <= 1'b0;
            bay_pending[job] <= 1'b0;
            state            <= S_IDLE;
          end

          // ------------------------------------------------------------ drive reset
          S_RESET_START: begin
            fis             <= F_RESET_ON;
            fis_to_pm       <= 1'b0;
            after_sent      <= S_RESET_GAP;
            after_fault     <= S_RESET_LOST;
            state           <= drv_present[job] ? S_SEND : S_FAIL_SILENT;
          end
          S_RESET_GAP: begin
            if (gap_done && !entered) begin
              state <= S_RESET_RELEASE;
            end
          end
          S_RESET_RELEASE: begin
            fis         <= F_RESET_OFF;
            after_sent  <= S_RESET_SIGNATURE;
            after_fault <= S_RESET_LOST;
            state       <= S_SEND;
          end
          S_RESET_SIGNATURE: begin
            if (drive_answer) begin
              state <= S_FAIL_SILENT;
            end else if (timed_out && !entered) begin
              state <= S_RESET_LOST;
            end
          end
          S_RESET_LOST: begin
            drv_present[job] <= 1'b0;
            drv_ready[job]   <= 1'b0;
            state            <= S_FAIL_SILENT;
          end
          S_RESET_DRAIN: begin
            if (issued[job] == '0 && !flush_active[job]) begin
              error_req[job] <= error_set[job];
              discard[job]   <= reset_req[job] || reset_set[job];
              state          <= S_IDLE;
            end
          end

          // ------------------------------------------------------------ NCQ error recovery
          S_LOG_WAIT: begin
            if (!busy[job]) begin
              state <= S_LOG_SEND;
            end else if (timed_out && !entered) begin
              state <= S_LOG_BAD;
            end
          end
          S_LOG_SEND: begin
            fis             <= F_LOG;
            fis_to_pm       <= 1'b0;
            pio_phase       <= 1'b1;
            after_sent      <= S_LOG_DATA;
            after_fault     <= S_LOG_BAD;
            state           <= S_SEND;
          end
          S_LOG_DATA: begin
            if (pio_error || data_bad || (drive_answer && drive_answer_error)
                || (timed_out && !entered)) begin
              state <= S_LOG_BAD;
            end else if (pio_seen && snoop_done) begin
              pio_phase <= 1'b0;
              state     <= S_LOG_FAIL_TAG;
            end
          end
          S_LOG_BAD: begin
            pio_phase      <= 1'b0;
            reset_req[job] <= 1'b1;
            discard[job]   <= 1'b1;
            state          <= S_IDLE;
          end
          S_LOG_FAIL_TAG: begin
            sb_fail_valid <= tag_mask != '0;
            sb_fail_drive <= job;
            sb_fail_mask  <= tag_mask;
            sb_fail_code  <= log_code;
            sb_fail_info  <= log_lba;
            state         <= S_LOG_FAIL_REST;
          end
          S_LOG_FAIL_REST: begin
            sb_fail_valid <= rest_mask != '0;
            sb_fail_drive <= job;
            sb_fail_mask  <= rest_mask;
            sb_fail_code  <= CPL_RETRY;
            sb_fail_info  <= '0;
            state         <= S_LOG_CLEAR;
          end
          S_LOG_CLEAR: begin
            clear_valid <= 1'b1;
            clear_drive <= job;
            state       <= S_IDLE;
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

endmodule
