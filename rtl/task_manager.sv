// ============================================================================
// task_manager.sv
// UAS task management functions
// ============================================================================

module task_manager
  import hfbs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,

  input  logic                            tmf_valid,
  input  logic [15:0]                     tmf_uas_tag,
  input  logic [7:0]                      tmf_function,
  input  logic [DRIVE_BITS-1:0]           tmf_lun,
  input  logic [15:0]                     tmf_task_tag,
  output logic                            tmf_ready,
  output logic                            tmf_done_valid,
  output logic [15:0]                     tmf_done_uas_tag,
  output logic [7:0]                      tmf_done_code,

  input  logic [DRIVES-1:0]               drv_present,
  input  logic [DRIVES-1:0][NCQ_TAGS-1:0] tag_open,
  input  logic [DRIVES-1:0][NCQ_TAGS-1:0] doomed,
  input  logic [DRIVES-1:0]               reset_pending,

  // tag table scan
  output logic                            scan_valid,
  output logic [DRIVE_BITS-1:0]           scan_drive,
  output logic [4:0]                      scan_ncq,
  input  logic                            scan_ready,
  input  logic                            scan_rsp_valid,
  input  logic [15:0]                     scan_rsp_uas_tag,

  // drive resets
  output logic [DRIVES-1:0][NCQ_TAGS-1:0] doom_set,
  output logic [DRIVES-1:0]               reset_set
);

  localparam logic [7:0] TMF_ABORT_TASK     = 8'h01;
  localparam logic [7:0] TMF_ABORT_TASK_SET = 8'h02;
  localparam logic [7:0] TMF_CLEAR_TASK_SET = 8'h04;
  localparam logic [7:0] TMF_LU_RESET       = 8'h08;
  localparam logic [7:0] TMF_NEXUS_RESET    = 8'h10;
  localparam logic [7:0] TMF_QUERY_TASK     = 8'h80;

  localparam logic [7:0] RSP_COMPLETE       = 8'h00;
  localparam logic [7:0] RSP_NOT_SUPPORTED  = 8'h04;
  localparam logic [7:0] RSP_SUCCEEDED      = 8'h08;
  localparam logic [7:0] RSP_BAD_LUN        = 8'h09;

  localparam logic [7:0] LAST_ENTRY         = 8'(DRIVES * NCQ_TAGS - 1);

  typedef enum logic [2:0] {
    T_IDLE,
    T_DECODE,
    T_SCAN,
    T_SCAN_WAIT,
    T_APPLY,
    T_WAIT,
    T_DONE
  } state_t;

  state_t                state;
  logic [15:0]           uas_tag;
  logic [7:0]            function_code;
  logic [DRIVE_BITS-1:0] lun;
  logic [15:0]           task_tag;
  logic [7:0]            code;
  logic [7:0]            entry;
  logic [DRIVES-1:0]     targets;
  logic                  single;
  logic                  entry_kept;

  // ---------------------------------------------------------------- decode
  logic supported;
  logic lun_ok;
  logic scan_kind;
  logic set_kind;

  assign supported = function_code == TMF_ABORT_TASK || function_code == TMF_ABORT_TASK_SET
                     || function_code == TMF_CLEAR_TASK_SET || function_code == TMF_LU_RESET
                     || function_code == TMF_NEXUS_RESET || function_code == TMF_QUERY_TASK;
  assign lun_ok    = (lun < DRIVE_BITS'(DRIVES)) && drv_present[lun];
  assign scan_kind = function_code == TMF_ABORT_TASK || function_code == TMF_QUERY_TASK;
  assign set_kind  = function_code == TMF_ABORT_TASK_SET || function_code == TMF_CLEAR_TASK_SET
                     || function_code == TMF_LU_RESET;

  // ---------------------------------------------------------------- scan
  logic [DRIVE_BITS-1:0] entry_drive;
  logic [4:0]            entry_ncq;
  logic                  entry_used;

  assign entry_drive = entry[7:5];
  assign entry_ncq   = entry[4:0];
  assign entry_used  = tag_open[entry_drive][entry_ncq];
  assign scan_valid  = state == T_SCAN && entry_used;
  assign scan_drive  = entry_drive;
  assign scan_ncq    = entry_ncq;

  // ---------------------------------------------------------------- wait for the resets
  logic settled;

  always_comb begin
    settled = 1'b1;
    for (int d = 0; d < DRIVES; d++) begin
      if (targets[d] && (reset_pending[d] || doomed[d] != '0)) begin
        settled = 1'b0;
      end
    end
  end

  // An ABORT TASK whose tag was freed after the scan found it has nothing
  // left to abort, so it neither dooms nor resets. A doom on a free tag would
  // never be cleared.
  assign tmf_ready = state == T_IDLE;
  assign reset_set = (state == T_APPLY && (entry_used || !single)) ? targets : '0;

  // one task for ABORT TASK, otherwise every tag the targets hold now
  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      doom_set[d] = '0;
      if (state == T_APPLY && targets[d]) begin
        doom_set[d] = single ? (NCQ_TAGS'(entry_used) << entry_ncq) : tag_open[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= T_IDLE;
      uas_tag        <= '0;
      function_code  <= '0;
      lun            <= '0;
      task_tag       <= '0;
      code           <= '0;
      entry          <= '0;
      targets        <= '0;
      single         <= 1'b0;
      entry_kept     <= 1'b0;
      tmf_done_valid   <= 1'b0;
      tmf_done_uas_tag <= '0;
      tmf_done_code    <= '0;
    end else if (clear) begin
      state          <= T_IDLE;
      tmf_done_valid <= 1'b0;
    end else begin
      tmf_done_valid <= 1'b0;
      case (state)
        T_IDLE: begin
          if (tmf_valid) begin
            uas_tag       <= tmf_uas_tag;
            function_code <= tmf_function;
            lun           <= tmf_lun;
            task_tag      <= tmf_task_tag;
            state         <= T_DECODE;
          end
        end

        T_DECODE: begin
          entry     <= '0;
          targets   <= '0;
          single    <= 1'b0;
          code      <= RSP_COMPLETE;
          if (!supported) begin
            code  <= RSP_NOT_SUPPORTED;
            state <= T_DONE;
          end else if (function_code != TMF_NEXUS_RESET && !lun_ok) begin
            code  <= RSP_BAD_LUN;
            state <= T_DONE;
          end else if (scan_kind) begin
            state <= T_SCAN;
          end else if (set_kind) begin
            targets[lun] <= 1'b1;
            state        <= T_APPLY;
          end else begin
            for (int d = 0; d < DRIVES; d++) begin
              targets[d] <= drv_present[d] || tag_open[d] != '0;
            end
            state <= T_APPLY;
          end
        end

        T_SCAN: begin
          if (!entry_used) begin
            if (entry == LAST_ENTRY) begin
              state <= T_DONE;
            end else begin
              entry <= entry + 8'd1;
            end
          end else if (scan_ready) begin
            entry_kept <= 1'b1;
            state      <= T_SCAN_WAIT;
          end
        end

        // A tag freed while its entry is read may be taken again by a new
        // command before the answer, which still carries the old UAS tag.
        // Such an answer is skipped.
        T_SCAN_WAIT: begin
          if (!entry_used) begin
            entry_kept <= 1'b0;
          end
          if (scan_rsp_valid) begin
            if (scan_rsp_uas_tag == task_tag && entry_kept && entry_used) begin
              if (function_code == TMF_QUERY_TASK) begin
                code  <= RSP_SUCCEEDED;
                state <= T_DONE;
              end else begin
                targets[entry_drive] <= 1'b1;
                single               <= 1'b1;
                state                <= T_APPLY;
              end
            end else if (entry == LAST_ENTRY) begin
              state <= T_DONE;
            end else begin
              entry <= entry + 8'd1;
              state <= T_SCAN;
            end
          end
        end

        // The requests take effect at the end of this cycle, so the wait
        // starts one cycle later with them visible.
        T_APPLY: begin
          state <= T_WAIT;
        end

        T_WAIT: begin
          if (settled) begin
            state <= T_DONE;
          end
        end

        default: begin
          tmf_done_valid   <= 1'b1;
          tmf_done_uas_tag <= uas_tag;
          tmf_done_code    <= code;
          state            <= T_IDLE;
        end
      endcase
    end
  end

endmodule
