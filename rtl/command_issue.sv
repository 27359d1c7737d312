// ============================================================================
// command_issue.sv
// NCQ issue, flush and command completion
// ============================================================================

module command_issue
  import hfbs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // issue order and tag table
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
  output logic                            tf_valid,
  output logic [DRIVE_BITS-1:0]           tf_drive,
  output logic [4:0]                      tf_ncq,
  output logic [DRIVES-1:0][NCQ_TAGS-1:0] closing,

  // table reads for the task scan
  input  logic                            scan_valid,
  input  logic [DRIVE_BITS-1:0]           scan_drive,
  input  logic [4:0]                      scan_ncq,
  output logic                            scan_ready,
  output logic                            scan_rsp_valid,
  output logic [15:0]                     scan_rsp_uas_tag,

  // drive state
  input  logic [DRIVES-1:0]               drive_ready,
  input  logic [DRIVES-1:0]               hold,
  input  logic [DRIVES-1:0]               stop,
  input  logic [DRIVES-1:0][4:0]          queue_depth,
  input  logic [DRIVES-1:0]               sb_ctx_avail,
  input  logic [DRIVES-1:0]               sb_drive_idle,

  // received FIS events
  input  logic                            ev_valid,
  input  logic [7:0]                      ev_type,
  input  logic [3:0]                      ev_port,
  input  logic [7:0]                      ev_status,
  input  logic                            sdb_valid,
  input  logic [DRIVE_BITS-1:0]           sdb_drive,
  input  logic [NCQ_TAGS-1:0]             sdb_mask,

  // sequencer control
  input  logic                            clear_valid,
  input  logic [DRIVE_BITS-1:0]           clear_drive,
  input  logic [DRIVES-1:0][NCQ_TAGS-1:0] doom_set,

  // command FIS requests
  output logic                            req_valid,
  input  logic                            req_done,
  input  logic                            req_failed,
  input  logic                            req_in_flight,
  output logic [3:0]                      req_port,
  output logic [7:0]                      req_command,
  output logic [15:0]                     req_features,
  output logic [47:0]                     req_lba,
  output logic [15:0]                     req_count,

  // scoreboard
  output logic                            sb_alloc_valid,
  output logic [DRIVE_BITS-1:0]           sb_alloc_drive,
  output logic [4:0]                      sb_alloc_ncq,
  output logic [15:0]                     sb_alloc_uas_tag,
  output logic                            sb_alloc_write,
  output logic [24:0]                     sb_alloc_bytes,
  input  logic                            sb_cpl_valid,
  input  logic [DRIVE_BITS-1:0]           sb_cpl_drive,
  input  logic [4:0]                      sb_cpl_ncq,
  input  logic [15:0]                     sb_cpl_uas_tag,
  input  logic [2:0]                      sb_cpl_code,
  input  logic [47:0]                     sb_cpl_info,
  output logic                            sb_cpl_ready,

  // completions to the UAS engine
  output logic                            cpl_valid,
  output logic [15:0]                     cpl_uas_tag,
  output logic [2:0]                      cpl_code,
  output logic [47:0]                     cpl_info,
  input  logic                            cpl_ready,

  // bookkeeping
  output logic [DRIVES-1:0][NCQ_TAGS-1:0] issued,
  output logic [DRIVES-1:0][NCQ_TAGS-1:0] outstanding,
  output logic [DRIVES-1:0][NCQ_TAGS-1:0] doomed,
  output logic [DRIVES-1:0]               busy,
  output logic [DRIVES-1:0]               flush_active
);

  // ==========================================================================
  // Per-drive state
  // ==========================================================================

  typedef enum logic [1:0] {
    FLUSH_NONE,
    FLUSH_WAIT,
    FLUSH_SENT,
    FLUSH_DONE
  } flush_t;

  flush_t [DRIVES-1:0]       flush_state;
  logic   [DRIVES-1:0][4:0]  flush_ncq;
  logic   [DRIVES-1:0][15:0] flush_uas;
  logic   [DRIVES-1:0][2:0]  flush_code;
  logic   [DRIVES-1:0][5:0]  live;

  logic [DRIVES-1:0] may_command;
  logic [DRIVES-1:0] may_queue;
  logic [DRIVES-1:0] flush_go;
  logic [DRIVES-1:0] flush_finish;
  logic [DRIVES-1:0] register_clear;

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      may_command[d]    = drive_ready[d] && !hold[d] && !busy[d] && flush_state[d] == FLUSH_NONE;
      may_queue[d]      = may_command[d] && sb_ctx_avail[d] && (live[d] <= {1'b0, queue_depth[d]});
      flush_go[d]       = flush_state[d] == FLUSH_WAIT && drive_ready[d] && !hold[d] && !busy[d]
                          && sb_drive_idle[d] && issued[d] == '0;
      flush_finish[d]   = flush_state[d] == FLUSH_DONE;
      register_clear[d] = ev_valid && ev_type == FIS_REG_D2H && ev_port == 4'(d) && !ev_status[7];
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_TABLE,
    ENGINE_PARK,
    ENGINE_SEND,
    ENGINE_DONE
  } engine_t;

  typedef enum logic [1:0] {
    TAKE_QUEUED,
    TAKE_FLUSH,
    TAKE_RETRY,
    TAKE_SILENT
  } take_t;

  engine_t               engine;
  take_t                 take_kind;
  logic [DRIVE_BITS-1:0] cur_drive;
  logic [4:0]            cur_ncq;
  logic                  cur_write;
  logic [15:0]           cur_uas;
  logic [47:0]           cur_lba;
  logic [15:0]           cur_blocks;
  logic                  cur_flush_fis;
  logic [2:0]            done_code;
  logic                  done_flush;
  logic                  done_ready;

  // ---------------------------------------------------------------- flush picks, lowest drive first
  logic                  finish_any;
  logic [DRIVE_BITS-1:0] finish_drive;
  logic                  go_any;
  logic [DRIVE_BITS-1:0] go_drive;

  always_comb begin
    finish_any   = 1'b0;
    finish_drive = '0;
    go_any       = 1'b0;
    go_drive     = '0;
    for (int d = DRIVES - 1; d >= 0; d--) begin
      if (flush_finish[d]) begin
        finish_any   = 1'b1;
        finish_drive = DRIVE_BITS'(d);
      end
      if (flush_go[d]) begin
        go_any   = 1'b1;
        go_drive = DRIVE_BITS'(d);
      end
    end
  end

  // ---------------------------------------------------------------- take from the issue order
  logic  head_doomed;
  logic  head_ready;
  logic  head_flush;
  logic  engine_free;
  take_t head_take;

  assign head_doomed = doomed[iss_drive][iss_ncq];
  assign head_ready  = drive_ready[iss_drive];
  assign head_flush  = iss_kind == CMD_FLUSH;
  logic  flush_start;

  assign engine_free = engine == ENGINE_IDLE && !finish_any && !go_any;
  assign flush_start = engine == ENGINE_IDLE && !finish_any && go_any;

  always_comb begin
    iss_ready = 1'b0;
    head_take = TAKE_QUEUED;
    if (head_doomed) begin
      head_take = TAKE_SILENT;
      iss_ready = 1'b1;
    end else if (!head_ready) begin
      head_take = TAKE_RETRY;
      iss_ready = 1'b1;
    end else if (head_flush) begin
      head_take = TAKE_FLUSH;
      iss_ready = may_command[iss_drive];
    end else begin
      iss_ready = may_queue[iss_drive];
    end
    iss_ready = iss_ready && iss_valid && engine_free;
  end

  // ---------------------------------------------------------------- table read port
  logic engine_read;
  logic table_busy;
  logic table_owner;
  logic table_answer;

  assign scan_ready   = !table_busy && !engine_read && scan_valid;
  assign table_answer = tt_rsp_valid && table_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_rd_valid      <= 1'b0;
      tt_rd_drive      <= '0;
      tt_rd_ncq        <= '0;
      table_busy       <= 1'b0;
      table_owner      <= 1'b0;
      scan_rsp_valid   <= 1'b0;
      scan_rsp_uas_tag <= '0;
    end else begin
      tt_rd_valid    <= 1'b0;
      scan_rsp_valid <= table_answer && table_owner;
      if (tt_rsp_valid) begin
        scan_rsp_uas_tag <= tt_rsp_uas_tag;
      end
      if (table_answer) begin
        table_busy <= 1'b0;
      end else if (!table_busy && engine_read) begin
        tt_rd_valid <= 1'b1;
        tt_rd_drive <= cur_drive;
        tt_rd_ncq   <= cur_ncq;
        table_busy  <= 1'b1;
        table_owner <= 1'b0;
      end else if (scan_ready) begin
        tt_rd_valid <= 1'b1;
        tt_rd_drive <= scan_drive;
        tt_rd_ncq   <= scan_ncq;
        table_busy  <= 1'b1;
        table_owner <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- engine steps
  logic table_mine;
  logic issue_now;
  logic cur_doomed;
  logic cur_ready;
  logic cur_blocked;
  logic cur_cleared;
  logic withdraw;

  assign table_mine  = table_answer && !table_owner;
  assign cur_doomed  = doomed[cur_drive][cur_ncq];
  assign cur_ready   = drive_ready[cur_drive];
  assign cur_blocked = hold[cur_drive] || busy[cur_drive];
  assign cur_cleared = clear_valid && clear_drive == cur_drive;

  // A FIS not yet sent when the sequencer stops its drive is given up. The
  // command stays outstanding, so the recovery ends it with the retry code,
  // and no register FIS will answer it.
  assign withdraw    = engine == ENGINE_SEND && stop[cur_drive] && !req_in_flight && !req_done && !req_failed;
  assign issue_now   = cur_ready && !cur_doomed && !cur_blocked
                       && ((engine == ENGINE_TABLE && table_mine && take_kind == TAKE_QUEUED)
                           || engine == ENGINE_PARK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine        <= ENGINE_IDLE;
      take_kind     <= TAKE_QUEUED;
      engine_read   <= 1'b0;
      cur_drive     <= '0;
      cur_ncq       <= '0;
      cur_write     <= 1'b0;
      cur_uas       <= '0;
      cur_lba       <= '0;
      cur_blocks    <= '0;
      cur_flush_fis <= 1'b0;
      done_code     <= '0;
      done_flush    <= 1'b0;
    end else begin
      if (!table_busy && engine_read) begin
        engine_read <= 1'b0;
      end

      case (engine)
        ENGINE_IDLE: begin
          if (finish_any) begin
            cur_drive  <= finish_drive;
            cur_ncq    <= flush_ncq[finish_drive];
            cur_uas    <= flush_uas[finish_drive];
            done_code  <= flush_code[finish_drive];
            done_flush <= 1'b1;
            engine     <= ENGINE_DONE;
          end else if (go_any) begin
            cur_drive     <= go_drive;
            cur_flush_fis <= 1'b1;
            engine        <= ENGINE_SEND;
          end else if (iss_ready) begin
            cur_drive     <= iss_drive;
            cur_ncq       <= iss_ncq;
            cur_write     <= iss_kind == CMD_WRITE;
            cur_flush_fis <= 1'b0;
            done_flush    <= 1'b0;
            take_kind     <= head_take;
            if (head_take == TAKE_SILENT) begin
              done_code <= CPL_SILENT;
              engine    <= ENGINE_DONE;
            end else begin
              engine_read <= 1'b1;
              engine      <= ENGINE_TABLE;
            end
          end
        end

        ENGINE_TABLE: begin
          if (table_mine) begin
            cur_uas    <= tt_rsp_uas_tag;
            cur_lba    <= tt_rsp_lba;
            cur_blocks <= tt_rsp_blocks;
            if (take_kind == TAKE_RETRY) begin
              done_code <= CPL_RETRY;
              engine    <= ENGINE_DONE;
            end else if (take_kind == TAKE_FLUSH) begin
              engine <= ENGINE_IDLE;
            end else if (cur_doomed) begin
              done_code <= CPL_SILENT;
              engine    <= ENGINE_DONE;
            end else if (!cur_ready) begin
              done_code <= CPL_RETRY;
              engine    <= ENGINE_DONE;
            end else if (cur_blocked) begin
              engine <= ENGINE_PARK;
            end else begin
              engine <= ENGINE_SEND;
            end
          end
        end

        // A command taken just before its drive was stopped waits here
        // instead of being sent into an error or reset.
        ENGINE_PARK: begin
          if (cur_doomed) begin
            done_code <= CPL_SILENT;
            engine    <= ENGINE_DONE;
          end else if (!cur_ready) begin
            done_code <= CPL_RETRY;
            engine    <= ENGINE_DONE;
          end else if (!cur_blocked) begin
            engine <= ENGINE_SEND;
          end
        end

        ENGINE_SEND: begin
          if (req_done || req_failed || withdraw || cur_cleared || !cur_ready) begin
            engine <= ENGINE_IDLE;
          end
        end

        default: begin
          if (done_ready) begin
            engine <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- command FIS
  assign req_valid    = engine == ENGINE_SEND && cur_ready && !cur_cleared;
  assign req_port     = {1'b0, cur_drive};
  assign req_command  = cur_flush_fis ? 8'hEA : (cur_write ? 8'h61 : 8'h60);
  assign req_features = cur_flush_fis ? 16'h0000 : cur_blocks;
  assign req_lba      = cur_flush_fis ? 48'h0 : cur_lba;
  assign req_count    = cur_flush_fis ? 16'h0000 : {8'h00, cur_ncq, 3'b000};

  // Blocks never reach 65536 here, because the UAS engine answers longer or
  // empty transfers itself, so 25 bits hold every byte count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_alloc_valid   <= 1'b0;
      sb_alloc_drive   <= '0;
      sb_alloc_ncq     <= '0;
      sb_alloc_uas_tag <= '0;
      sb_alloc_write   <= 1'b0;
      sb_alloc_bytes   <= '0;
    end else begin
      sb_alloc_valid <= issue_now;
      if (issue_now) begin
        sb_alloc_drive   <= cur_drive;
        sb_alloc_ncq     <= cur_ncq;
        sb_alloc_uas_tag <= (engine == ENGINE_TABLE) ? tt_rsp_uas_tag : cur_uas;
        sb_alloc_write   <= cur_write;
        sb_alloc_bytes   <= {((engine == ENGINE_TABLE) ? tt_rsp_blocks : cur_blocks), 9'b0};
      end
    end
  end

  // ==========================================================================
  // Completion stage
  // ==========================================================================

  logic                  done_valid;
  logic                  take_sb;
  logic                  take_done;
  logic [DRIVE_BITS-1:0] out_drive;
  logic [4:0]            out_ncq;
  logic [2:0]            out_code;
  logic                  out_silent;

  assign done_valid   = engine == ENGINE_DONE;
  assign sb_cpl_ready = !cpl_valid;
  assign take_sb      = sb_cpl_valid && !cpl_valid;
  assign done_ready   = done_valid && !cpl_valid && !sb_cpl_valid;
  assign take_done    = done_ready;
  assign out_drive    = take_sb ? sb_cpl_drive : cur_drive;
  assign out_ncq      = take_sb ? sb_cpl_ncq : cur_ncq;
  assign out_code     = take_sb ? sb_cpl_code : done_code;
  assign out_silent   = out_code == CPL_SILENT || doomed[out_drive][out_ncq];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid   <= 1'b0;
      cpl_uas_tag <= '0;
      cpl_code    <= '0;
      cpl_info    <= '0;
      tf_valid    <= 1'b0;
      tf_drive    <= '0;
      tf_ncq      <= '0;
    end else begin
      tf_valid <= take_sb || take_done;
      tf_drive <= out_drive;
      tf_ncq   <= out_ncq;
      if (take_sb || take_done) begin
        cpl_valid   <= !out_silent;
        cpl_uas_tag <= take_sb ? sb_cpl_uas_tag : cur_uas;
        cpl_code    <= out_code;
        cpl_info    <= take_sb ? sb_cpl_info : 48'h0;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  // A command is closed once this stage takes its completion: in that cycle
  // and in the next, where tf_valid frees its tag, tag_used still shows it.
  // closing marks both cycles, so that no task function, doom or reset acts
  // on a command whose status has been decided.
  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      closing[d] = '0;
      if ((take_sb || take_done) && out_drive == DRIVE_BITS'(d)) begin
        closing[d] = closing[d] | (NCQ_TAGS'(1) << out_ncq);
      end
      if (tf_valid && tf_drive == DRIVE_BITS'(d)) begin
        closing[d] = closing[d] | (NCQ_TAGS'(1) << tf_ncq);
      end
    end
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  logic [DRIVES-1:0][NCQ_TAGS-1:0] issued_next;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] outstanding_next;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] doomed_next;
  logic [NCQ_TAGS-1:0]             issue_bit;
  logic [NCQ_TAGS-1:0]             cpl_bit;
  logic [NCQ_TAGS-1:0]             free_bit;

  assign issue_bit = NCQ_TAGS'(1) << cur_ncq;
  assign cpl_bit   = NCQ_TAGS'(1) << sb_cpl_ncq;
  assign free_bit  = NCQ_TAGS'(1) << tf_ncq;

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      issued_next[d]      = issued[d];
      outstanding_next[d] = outstanding[d];
      doomed_next[d]      = doomed[d] | doom_set[d];
      if (sdb_valid && sdb_drive == DRIVE_BITS'(d)) begin
        outstanding_next[d] = outstanding_next[d] & ~sdb_mask;
      end
      if (clear_valid && clear_drive == DRIVE_BITS'(d)) begin
        outstanding_next[d] = '0;
      end
      if (take_sb && sb_cpl_drive == DRIVE_BITS'(d)) begin
        issued_next[d] = issued_next[d] & ~cpl_bit;
      end
      if (issue_now && cur_drive == DRIVE_BITS'(d)) begin
        issued_next[d]      = issued_next[d] | issue_bit;
        outstanding_next[d] = outstanding_next[d] | issue_bit;
      end
      if (tf_valid && tf_drive == DRIVE_BITS'(d)) begin
        doomed_next[d] = doomed_next[d] & ~free_bit;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued      <= '0;
      outstanding <= '0;
      doomed      <= '0;
      live        <= '0;
      busy        <= '0;
    end else begin
      issued      <= issued_next;
      outstanding <= outstanding_next;
      doomed      <= doomed_next;
      for (int d = 0; d < DRIVES; d++) begin
        case ({issue_now && cur_drive == DRIVE_BITS'(d), take_sb && sb_cpl_drive == DRIVE_BITS'(d)})
          2'b10:   live[d] <= live[d] + 6'd1;
          2'b01:   live[d] <= live[d] - 6'd1;
          default: ;
        endcase

        if ((clear_valid && clear_drive == DRIVE_BITS'(d)) || (withdraw && cur_drive == DRIVE_BITS'(d))) begin
          busy[d] <= 1'b0;
        end else if ((issue_now && cur_drive == DRIVE_BITS'(d)) || (flush_start && go_drive == DRIVE_BITS'(d))) begin
          busy[d] <= 1'b1;
        end else if (register_clear[d]) begin
          busy[d] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- flush
  // Once the sequencer holds the drive, a D2H FIS is the answer of its own
  // job (the signature after SRST among them), so the flush waits for the
  // clear, which ends it with the retry code.
  logic flush_taken;

  assign flush_taken = engine == ENGINE_TABLE && table_mine && take_kind == TAKE_FLUSH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= {DRIVES{FLUSH_NONE}};
      flush_ncq   <= '0;
      flush_uas   <= '0;
      flush_code  <= '0;
    end else begin
      for (int d = 0; d < DRIVES; d++) begin
        if (cur_drive == DRIVE_BITS'(d) && flush_taken) begin
          flush_state[d] <= FLUSH_WAIT;
          flush_ncq[d]   <= cur_ncq;
          flush_uas[d]   <= tt_rsp_uas_tag;
        end else if (clear_valid && clear_drive == DRIVE_BITS'(d)
                     && (flush_state[d] == FLUSH_WAIT || flush_state[d] == FLUSH_SENT)) begin
          flush_state[d] <= FLUSH_DONE;
          flush_code[d]  <= CPL_RETRY;
        end else if (flush_start && go_drive == DRIVE_BITS'(d)) begin
          flush_state[d] <= FLUSH_SENT;
        end else if (flush_state[d] == FLUSH_SENT && register_clear[d] && !stop[d]) begin
          flush_state[d] <= FLUSH_DONE;
          flush_code[d]  <= ev_status[0] ? CPL_MEDIUM : CPL_GOOD;
        end else if (cur_drive == DRIVE_BITS'(d) && done_flush && take_done) begin
          flush_state[d] <= FLUSH_NONE;
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      flush_active[d] = flush_state[d] != FLUSH_NONE;
    end
  end

endmodule
