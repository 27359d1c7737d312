// ============================================================================
// fis_builder.sv
// Host-to-device register FIS sender with retry
// ============================================================================

module fis_builder
  import hfbs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sata_up,

  // Request 0 is the sequencer and 1 the issue engine. Each holds its
  // fields until it sees done or failed.
  input  logic [1:0]            req_valid,
  input  logic [1:0][3:0]       req_port,
  input  logic [1:0]            req_command_bit,
  input  logic [1:0][7:0]       req_command,
  input  logic [1:0][15:0]      req_features,
  input  logic [1:0][47:0]      req_lba,
  input  logic [1:0][7:0]       req_device,
  input  logic [1:0][15:0]      req_count,
  input  logic [1:0][7:0]       req_control,
  input  logic [DRIVES-1:0]     grant_open,
  input  logic [DRIVES-1:0]     stop,
  output logic [1:0]            done,
  output logic [1:0]            failed,
  output logic [1:0]            in_flight,

  // router FIS stream to the mover
  output logic                  rtx_valid,
  output logic [31:0]           rtx_data,
  output logic                  rtx_last,
  output logic [7:0]            rtx_owner,
  input  logic                  rtx_ready,

  // transmit status
  input  logic                  txs_valid,
  input  tx_status_t            txs_data,
  output logic                  txs_ready,

  // host Data FIS answered R_ERR
  output logic                  ctx_fail_valid,
  output logic [CTX_BITS-1:0]   ctx_fail_ctx,
  input  logic                  ctx_fail_ready,

  output logic [DRIVES-1:0]     tx_activity
);

  localparam logic [1:0] RESENDS = 2'd3;

  // ==========================================================================
  // Sending
  // ==========================================================================

  logic [1:0] order_count;
  logic [1:0] waiting;
  logic       sending;
  logic       source;
  logic [2:0] word;
  logic       load;
  logic       start;
  logic       start_source;
  logic [31:0] next_data;
  logic [1:0] granted;
  logic [7:0] grant_any;
  logic [7:0] stop_any;
  logic       stopped;

  // A request to a drive with an open write grant is not started, nor a
  // command to a drive that the sequencer holds.
  assign grant_any = 8'(grant_open);
  assign stop_any  = 8'(stop);
  assign stopped   = !req_port[1][3] && stop_any[req_port[1][2:0]];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      granted[i] = !req_port[i][3] && grant_any[req_port[i][2:0]];
    end
  end

  assign waiting      = req_valid & ~in_flight & ~done & ~failed & ~granted & ~{stopped, 1'b0};
  assign start_source = !waiting[0];
  assign start        = sata_up && !sending && waiting != 2'b00 && order_count != 2'd2;
  assign load         = sata_up && sending && (!rtx_valid || rtx_ready);

  always_comb begin
    case (word)
      3'd0:    next_data = {req_features[source][7:0], req_command[source],
                            req_command_bit[source], 3'b000, req_port[source], FIS_REG_H2D};
      3'd1:    next_data = {req_device[source], req_lba[source][23:0]};
      3'd2:    next_data = {req_features[source][15:8], req_lba[source][47:24]};
      3'd3:    next_data = {req_control[source], 8'h00, req_count[source]};
      default: next_data = '0;
    endcase
  end

  // ---------------------------------------------------------------- order of statuses
  // Statuses of router FISes come back in sending order, one per FIS.
  logic [1:0] order;
  logic       order_head;
  logic       status_valid;
  tx_status_t status;
  logic       status_router;
  logic       status_ok;
  logic       status_held;
  logic       status_done;
  logic [1:0] resends [2];

  assign order_head    = order[0];
  assign status_router = status_valid && !status.owner[7] && order_count != 2'd0;
  assign status_ok     = status.code == TX_OK;
  assign status_held   = status.code == TX_HELD;
  assign status_done   = !ctx_fail_valid || ctx_fail_ready;
  assign txs_ready     = !status_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      source      <= 1'b0;
      word        <= '0;
      rtx_valid   <= 1'b0;
      rtx_data    <= '0;
      rtx_last    <= 1'b0;
      rtx_owner   <= '0;
      tx_activity <= '0;
    end else if (!sata_up) begin
      sending     <= 1'b0;
      word        <= '0;
      rtx_valid   <= 1'b0;
      tx_activity <= '0;
    end else begin
      tx_activity <= '0;
      if (start) begin
        sending <= 1'b1;
        source  <= start_source;
        word    <= '0;
        for (int d = 0; d < DRIVES; d++) begin
          tx_activity[d] <= req_port[start_source] == 4'(d);
        end
      end
      if (load) begin
        rtx_valid <= 1'b1;
        rtx_data  <= next_data;
        rtx_last  <= word == 3'd4;
        rtx_owner <= {3'b000, source, req_port[source]};
        word      <= word + 3'd1;
        if (word == 3'd4) begin
          sending <= 1'b0;
        end
      end else if (rtx_ready) begin
        rtx_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Statuses and retries
  // ==========================================================================

  logic push;
  logic pop;

  assign push = start;
  assign pop  = status_router;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order        <= '0;
      order_count  <= '0;
      in_flight    <= '0;
      status_valid <= 1'b0;
      status       <= '0;
      done         <= '0;
      failed       <= '0;
      resends[0]   <= '0;
      resends[1]   <= '0;
    end else if (!sata_up) begin
      order_count  <= '0;
      in_flight    <= '0;
      status_valid <= 1'b0;
      done         <= '0;
      failed       <= '0;
      resends[0]   <= '0;
      resends[1]   <= '0;
    end else begin
      done   <= '0;
      failed <= '0;

      if (txs_valid && txs_ready) begin
        status_valid <= 1'b1;
        status       <= txs_data;
      end else if (status_done) begin
        status_valid <= 1'b0;
      end

      case ({push, pop})
        2'b10: begin
          order[order_count[0]] <= start_source;
          order_count           <= order_count + 2'd1;
        end
        2'b01: begin
          order[0]    <= order[1];
          order_count <= order_count - 2'd1;
        end
        2'b11: begin
          order[0] <= (order_count == 2'd1) ? start_source : order[1];
          order[1] <= start_source;
        end
        default: ;
      endcase

      if (push) begin
        in_flight[start_source] <= 1'b1;
      end

      // resends restart with each request
      for (int i = 0; i < 2; i++) begin
        if (!req_valid[i]) begin
          resends[i] <= '0;
        end
      end

      // An answered FIS frees its requester, and a refused one is sent
      // again while its requester still holds it. A held one was never sent,
      // so it does not count as a refusal.
      if (pop) begin
        in_flight[order_head] <= 1'b0;
      end
      if (pop && !status_held) begin
        if (status_ok) begin
          done[order_head]    <= 1'b1;
          resends[order_head] <= '0;
        end else if (resends[order_head] == RESENDS) begin
          failed[order_head]  <= 1'b1;
          resends[order_head] <= '0;
        end else begin
          resends[order_head] <= resends[order_head] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- Data FIS answered R_ERR
  assign ctx_fail_valid = status_valid && status.owner[7] && status.code == TX_R_ERR;
  assign ctx_fail_ctx   = status.owner[CTX_BITS-1:0];

endmodule
