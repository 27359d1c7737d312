// ============================================================================
// sata_transmit.sv
// Link transmit state machine and queue reads
// ============================================================================

module sata_transmit
  import hfbs_pkg::*;
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // decoded receive stream
  input  logic        link_up,
  input  primitive_t  rx_current,

  // line arbitration
  input  logic        receive_idle,
  input  logic        pause,
  output logic        busy,
  output logic        active,
  output logic        send_data,
  output logic [31:0] data_word,
  output primitive_t  line_primitive,

  // transmit queue and status
  input  logic        txq_up,
  input  logic        txq_valid,
  input  logic [31:0] txq_data,
  output logic        txq_ready,
  input  logic        txr_valid,
  input  tx_rec_t     txr_data,
  output logic        txr_ready,
  output logic        txs_valid,
  output tx_status_t  txs_data,
  input  logic        txs_ready,
  input  logic [DRIVES-1:0] tx_abort,

  // drive state seen by the receive side
  input  logic        seen_valid,
  input  logic [3:0]  seen_port,
  input  logic        seen_grant,
  input  logic        seen_error
);

  typedef enum logic [3:0] {
    TX_IDLE,
    TX_REQUEST,
    TX_BACKOFF,
    TX_START,
    TX_DATA,
    TX_CRC,
    TX_END,
    TX_WAIT,
    TX_DRAIN,
    TX_STATUS
  } state_t;

  state_t      state;
  logic [11:0] remaining;
  logic [7:0]  owner;
  logic [1:0]  code;
  logic        lost;
  logic        abort_frame;
  logic        device_hold;
  logic        take;
  logic        drain_take;
  logic        retry_now;

  logic [7:0] abort_any;
  logic [2:0] owner_drive;
  logic [2:0] head_drive;

  // Data FIS owners are contexts, LIVE_CONTEXTS per drive
  assign abort_any   = 8'(tx_abort);
  assign owner_drive = 3'(owner[CTX_BITS-1:0] / LIVE_CONTEXTS);
  assign head_drive  = 3'(txr_data.owner[CTX_BITS-1:0] / LIVE_CONTEXTS);
  assign abort_frame = owner[7] && abort_any[owner_drive];
  assign device_hold = rx_current == PRIM_HOLD;

  // ==========================================================================
  // FISes held back
  // ==========================================================================

  // A router FIS queued before the core learned of a drive's write grant or
  // NCQ error is drained unsent with TX_HELD, and the core sends it again. A
  // grant lets nothing reach the drive before its Data FIS, and an NCQ error
  // (also a host Data FIS answered with R_ERR) lets only the sequencer's FISes
  // through (owner bit 4 clear) until the first of them is delivered. A host
  // Data FIS not yet started is drained the same way, and the recovery ends
  // its context. tx_abort clears the grant so that the sequencer's SRST goes
  // out, and holds the issue engine's FISes in its place until the engine
  // withdraws them.
  logic [DRIVES-1:0] granted;
  logic [DRIVES-1:0] failed;
  logic [7:0]        granted_any;
  logic [7:0]        failed_any;
  logic              head_held;
  logic              frame_held;
  logic              status_first;
  logic              in_status;

  assign granted_any = 8'(granted);
  assign failed_any  = 8'(failed);

  function automatic logic held_back(logic [7:0] fis_owner, logic [2:0] data_drive);
    if (fis_owner[7]) begin
      return failed_any[data_drive];
    end
    return !fis_owner[3]
           && (granted_any[fis_owner[2:0]]
               || (fis_owner[4] && (failed_any[fis_owner[2:0]] || abort_any[fis_owner[2:0]])));
  endfunction

  assign head_held    = held_back(txr_data.owner, head_drive);
  assign frame_held   = held_back(owner, owner_drive);
  assign status_first = (state == TX_STATUS) && !in_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted   <= '0;
      failed    <= '0;
      in_status <= 1'b0;
    end else begin
      in_status <= state == TX_STATUS;
      for (int d = 0; d < DRIVES; d++) begin
        if (!link_up) begin
          granted[d] <= 1'b0;
          failed[d]  <= 1'b0;
        end else if (seen_valid && (seen_port == 4'(d))) begin
          if (seen_error) begin
            granted[d] <= 1'b0;
            failed[d]  <= 1'b1;
          end else if (seen_grant) begin
            granted[d] <= 1'b1;
          end
        end else if (status_first) begin
          if (owner[7] && (owner_drive == 3'(d))) begin
            granted[d] <= 1'b0;
          end
          if (owner[7] && (owner_drive == 3'(d)) && (code == TX_R_ERR)) begin
            failed[d] <= 1'b1;
          end
          if (!owner[7] && !owner[4] && (owner[3:0] == 4'(d)) && (code == TX_OK)) begin
            failed[d] <= 1'b0;
          end
        end
        if (tx_abort[d]) begin
          granted[d] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Scrambler and CRC
  // ==========================================================================

  logic        restart;
  logic        advance;
  logic [31:0] mask;
  logic [31:0] crc;

  assign restart = (state == TX_START) && !pause;
  assign advance = take || ((state == TX_CRC) && !pause && !device_hold);

  sata_scrambler u_scrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (restart),
    .advance (advance),
    .mask    (mask)
  );

  sata_crc u_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (restart),
    .advance (take),
    .data    (txq_data),
    .crc     (crc)
  );

  // ==========================================================================
  // Queue reads
  // ==========================================================================

  assign take       = (state == TX_DATA) && (remaining != 12'd0) && txq_valid && !device_hold && !pause && !abort_frame;
  assign drain_take = (state == TX_DRAIN) && (remaining != 12'd0) && txq_valid;
  assign txq_ready  = take || drain_take;
  assign txr_ready  = (state == TX_IDLE) && link_up && txq_up;

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= TX_IDLE;
      remaining <= '0;
      owner     <= '0;
      code      <= TX_OK;
      lost      <= 1'b0;
    end else begin
      if (txq_ready && txq_valid) begin
        remaining <= remaining - 1'b1;
      end
      if ((state != TX_IDLE) && !txq_up) begin
        lost <= 1'b1;
      end
      case (state)
        TX_IDLE: begin
          lost <= 1'b0;
          if (txr_valid && txr_ready) begin
            remaining <= txr_data.count;
            owner     <= txr_data.owner;
            if (txr_data.owner[7] && abort_any[head_drive]) begin
              code  <= TX_ABORTED;
              state <= TX_DRAIN;
            end else if (head_held) begin
              code  <= TX_HELD;
              state <= TX_DRAIN;
            end else begin
              state <= receive_idle ? TX_REQUEST : TX_BACKOFF;
            end
          end
        end
        TX_REQUEST: begin
          if (abort_frame) begin
            code  <= TX_ABORTED;
            state <= TX_DRAIN;
          end else if (frame_held) begin
            code  <= TX_HELD;
            state <= TX_DRAIN;
          end else if (rx_current == PRIM_X_RDY) begin
            state <= TX_BACKOFF;
          end else if (rx_current == PRIM_R_RDY) begin
            state <= TX_START;
          end
        end
        TX_BACKOFF: begin
          // the device won the collision; retry once its frame is over
          if (abort_frame) begin
            code  <= TX_ABORTED;
            state <= TX_DRAIN;
          end else if (frame_held) begin
            code  <= TX_HELD;
            state <= TX_DRAIN;
          end else if (receive_idle) begin
            state <= TX_REQUEST;
          end
        end
        TX_START: begin
          if (!pause) begin
            state <= TX_DATA;
          end
        end
        TX_DATA: begin
          if (!txq_up) begin
            state <= TX_STATUS;
          end else if (abort_frame) begin
            code  <= TX_ABORTED;
            state <= TX_DRAIN;
          end else if (rx_current == PRIM_SYNC) begin
            code  <= TX_R_ERR;
            state <= TX_DRAIN;
          end else if ((remaining == 12'd0) || ((remaining == 12'd1) && take)) begin
            state <= TX_CRC;
          end
        end
        TX_CRC: begin
          if (!pause && !device_hold) begin
            state <= TX_END;
          end
        end
        TX_END: begin
          if (!pause) begin
            state <= TX_WAIT;
          end
        end
        TX_WAIT: begin
          if (rx_current == PRIM_R_OK) begin
            code  <= TX_OK;
            state <= TX_STATUS;
          end else if ((rx_current == PRIM_R_ERR) || (rx_current == PRIM_SYNC)) begin
            code  <= TX_R_ERR;
            state <= TX_STATUS;
          end
        end
        TX_DRAIN: begin
          if (!txq_up || (remaining == 12'd0) || ((remaining == 12'd1) && txq_valid)) begin
            state <= TX_STATUS;
          end
        end
        TX_STATUS: begin
          if (lost || !txq_up || txs_ready) begin
            state <= TX_IDLE;
          end
        end
        default: begin
          state <= TX_IDLE;
        end
      endcase
    end
  end

  // a frame whose queue went down has no owner left to report to
  assign txs_valid     = (state == TX_STATUS) && !lost && txq_up;
  assign txs_data.code  = code;
  assign txs_data.owner = owner;

  // ==========================================================================
  // Line output
  // ==========================================================================

  assign busy   = (state == TX_START) || (state == TX_DATA) || (state == TX_CRC) || (state == TX_END) || (state == TX_WAIT);

  // A frame waiting behind the device's one asks for the line in the first
  // idle cycle. One SYNC dword after R_OK lets the drive start its next frame
  // first, and a drive that streams can then starve every command.
  assign retry_now = (state == TX_BACKOFF) && receive_idle && !abort_frame && !frame_held;
  assign active    = busy || (state == TX_REQUEST) || retry_now;

  assign send_data = take || ((state == TX_CRC) && !device_hold);
  assign data_word = (state == TX_CRC) ? (crc ^ mask) : (txq_data ^ mask);

  always_comb begin
    case (state)
      TX_REQUEST,
      TX_BACKOFF: begin
        line_primitive = PRIM_X_RDY;
      end
      TX_START: begin
        line_primitive = PRIM_SOF;
      end
      TX_DATA: begin
        if (device_hold) begin
          line_primitive = PRIM_HOLDA;
        end else if (abort_frame || !txq_up || (rx_current == PRIM_SYNC)) begin
          line_primitive = PRIM_SYNC;
        end else begin
          line_primitive = PRIM_HOLD;
        end
      end
      TX_CRC: begin
        line_primitive = PRIM_HOLDA;
      end
      TX_END: begin
        line_primitive = PRIM_EOF;
      end
      TX_WAIT: begin
        line_primitive = PRIM_WTRM;
      end
      default: begin
        line_primitive = PRIM_SYNC;
      end
    endcase
  end

endmodule
