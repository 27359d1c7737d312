// ============================================================================
// sata_receive.sv
// Link receive state machine and queue writes
// ============================================================================

module sata_receive
  import hfbs_pkg::*;
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // decoded receive stream
  input  logic        link_up,
  input  primitive_t  rx_event,
  input  primitive_t  rx_current,
  input  logic        rx_data_valid,
  input  logic [31:0] rx_data,
  input  logic        rx_error,

  // line arbitration
  input  logic        transmit_busy,
  output logic        idle,
  output logic        active,
  output primitive_t  line_primitive,

  // receive queue
  input  logic        rxq_up,
  output logic        rxq_valid,
  output logic [31:0] rxq_data,
  input  logic        rxq_ready,
  output logic        rxq_commit,
  output logic        rxq_discard,
  input  logic [9:0]  rxq_room,
  output logic        rxr_valid,
  output rx_rec_t     rxr_data,
  input  logic        rxr_ready,

  // drive state seen by the link
  output logic        seen_valid,
  output logic [3:0]  seen_port,
  output logic        seen_grant,
  output logic        seen_error
);

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_READY,
    RX_DATA,
    RX_CHECK,
    RX_CLOSE,
    RX_STATUS
  } state_t;

  state_t state;

  // ==========================================================================
  // Descrambling and the CRC dword
  // ==========================================================================

  logic        frame_data;
  logic [31:0] mask;
  logic [31:0] plain;
  logic        held_valid;
  logic [31:0] held;
  logic        emit;
  logic [31:0] crc;

  assign frame_data = (state == RX_DATA) && rx_data_valid;
  assign plain      = rx_data ^ mask;

  sata_scrambler u_scrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (rx_event == PRIM_SOF),
    .advance (frame_data),
    .mask    (mask)
  );

  // each dword is held until the next one shows it was not the CRC
  assign emit = frame_data && held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (rx_event == PRIM_SOF) begin
      held_valid <= 1'b0;
    end else if (frame_data) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_data) begin
      held <= plain;
    end
  end

  sata_crc u_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (rx_event == PRIM_SOF),
    .advance (emit),
    .data    (held),
    .crc     (crc)
  );

  // ==========================================================================
  // Header fields and counts
  // ==========================================================================

  logic [11:0] index;
  logic        header_seen;
  logic        data_fis;
  logic [7:0]  fis_type;
  logic [3:0]  pm_port;
  logic [2:0]  flags;
  logic [4:0]  tag;
  logic        error_bit;
  logic        offset_nz;
  logic        too_long;
  logic        over_limit;
  logic        store;

  // a dword past the limit of its FIS type is neither counted nor stored
  assign over_limit = data_fis ? (index > 12'(DATA_DWORDS_MAX)) : (index >= 12'(FIS_DWORDS_MAX));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index       <= '0;
      header_seen <= 1'b0;
      data_fis    <= 1'b0;
      fis_type    <= '0;
      pm_port     <= '0;
      flags       <= '0;
      tag         <= '0;
      error_bit   <= 1'b0;
      offset_nz   <= 1'b0;
      too_long    <= 1'b0;
    end else if (rx_event == PRIM_SOF) begin
      index       <= '0;
      header_seen <= 1'b0;
      data_fis    <= 1'b0;
      offset_nz   <= 1'b0;
      too_long    <= 1'b0;
    end else if (emit) begin
      if (!over_limit) begin
        index <= index + 1'b1;
      end
      if (over_limit) begin
        too_long <= 1'b1;
      end
      if (index == 12'd0) begin
        header_seen <= 1'b1;
        data_fis    <= held[7:0] == FIS_DATA;
        fis_type    <= held[7:0];
        pm_port     <= held[11:8];
        flags       <= held[15:13];
        error_bit   <= held[16];
      end
      if (index == 12'd1) begin
        tag <= held[4:0];
      end
      // the DMA buffer offset is the fifth dword of a DMA Setup
      if ((index == 12'd4) && (fis_type == FIS_DMA_SETUP)) begin
        offset_nz <= held != 32'h0000_0000;
      end
    end
  end

  // the header of a Data FIS is not stored
  assign store = emit && !over_limit && !((index == 12'd0) && (held[7:0] == FIS_DATA));

  // ==========================================================================
  // Frame errors
  // ==========================================================================

  logic in_frame;
  logic frame_error;
  logic dropped;
  logic overflow;

  assign in_frame = (state == RX_READY) || (state == RX_DATA) || (state == RX_CHECK) || (state == RX_CLOSE);

  // a queue that goes down inside a frame drops the rest of it, even if it comes back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (state == RX_IDLE) begin
      dropped <= 1'b0;
    end else if (in_frame && !rxq_up) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else if (rx_event == PRIM_SOF) begin
      frame_error <= 1'b0;
    end else if ((state == RX_DATA) && (rx_error || overflow)) begin
      frame_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Queue writes
  // ==========================================================================

  logic write_pending;
  logic commit_pending;
  logic discard_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= store && !dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      rxq_data <= held;
    end
  end

  // Data FIS payload is published dword by dword; other FISes at the close
  logic close_commit;
  logic close_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending  <= 1'b0;
      discard_pending <= 1'b0;
    end else begin
      commit_pending  <= (store && data_fis && !dropped) || close_commit;
      discard_pending <= close_discard;
    end
  end

  // the write is offered only when it can be taken; a full queue drops it and fails the frame
  assign rxq_valid   = write_pending && rxq_ready;
  assign overflow    = write_pending && !rxq_ready;
  assign rxq_commit  = commit_pending;
  assign rxq_discard = discard_pending;

  // ==========================================================================
  // Records
  // ==========================================================================

  logic    record_load;
  rx_rec_t record_next;
  logic    start_record;
  logic    good;

  assign start_record = emit && (index == 12'd0) && (held[7:0] == FIS_DATA) && !dropped;
  assign good         = held_valid && header_seen && (crc == held) && !frame_error && !too_long;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxr_valid <= 1'b0;
    end else if (record_load) begin
      rxr_valid <= 1'b1;
    end else if (rxr_ready) begin
      rxr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      rxr_data <= record_next;
    end
  end

  // ---------------------------------------------------------------- drive state
  // A DMA Activate, or a write DMA Setup with auto-activate, opens the drive's
  // write grant. A Data FIS from the drive answered with R_ERR, or an SDB with ERR, puts
  // the drive into its NCQ error state.
  logic record_fis;
  logic record_bad_data;

  assign record_fis      = record_load && (record_next.kind == RX_REC_FIS);
  assign record_bad_data = record_load && (record_next.kind == RX_REC_DATA_END) && record_next.crc_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_port  <= '0;
      seen_grant <= 1'b0;
      seen_error <= 1'b0;
    end else begin
      seen_valid <= record_fis || record_bad_data;
      seen_port  <= pm_port;
      seen_grant <= record_fis && ((fis_type == FIS_DMA_ACT)
                                   || ((fis_type == FIS_DMA_SETUP) && !flags[0] && flags[2]));
      seen_error <= record_bad_data || (record_fis && (fis_type == FIS_SDB) && error_bit);
    end
  end

  // ==========================================================================
  // State machine
  // ==========================================================================

  logic aborted;
  logic status_good;
  logic room_ready;
  logic holding;

  assign room_ready = rxq_up && (rxq_room >= 10'(ROOM_READY)) && rxr_ready && !rxr_valid;

  always_comb begin
    record_load   = 1'b0;
    record_next   = '0;
    close_commit  = 1'b0;
    close_discard = 1'b0;
    if (start_record) begin
      record_load         = 1'b1;
      record_next.kind    = RX_REC_DATA_START;
      record_next.pm_port = held[11:8];
    end
    if ((state == RX_CLOSE) && !rxr_valid && header_seen && !dropped) begin
      if (data_fis) begin
        record_load          = 1'b1;
        record_next.kind     = RX_REC_DATA_END;
        record_next.fis_type = fis_type;
        record_next.pm_port  = pm_port;
        record_next.count    = index - 1'b1;
        record_next.crc_bad  = aborted || !good;
      end else if (good && !aborted) begin
        record_load            = 1'b1;
        close_commit           = 1'b1;
        record_next.kind       = RX_REC_FIS;
        record_next.fis_type   = fis_type;
        record_next.pm_port    = pm_port;
        record_next.dir_d2h    = flags[0];
        record_next.intr       = flags[1];
        record_next.auto_act   = flags[2];
        record_next.tag        = tag;
        record_next.offset_nz  = offset_nz;
        record_next.count      = index;
      end else begin
        close_discard = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= RX_IDLE;
      aborted     <= 1'b0;
      status_good <= 1'b0;
    end else if (!link_up) begin
      state <= RX_IDLE;
    end else begin
      case (state)
        RX_IDLE: begin
          aborted <= 1'b0;
          if ((rx_current == PRIM_X_RDY) && !transmit_busy && room_ready) begin
            state <= RX_READY;
          end
        end
        RX_READY: begin
          if (rx_event == PRIM_SOF) begin
            state <= RX_DATA;
          end else if (rx_current == PRIM_SYNC) begin
            state <= RX_IDLE;
          end
        end
        RX_DATA: begin
          if (rx_event == PRIM_EOF) begin
            state <= RX_CHECK;
          end else if ((rx_event == PRIM_SYNC) || (rx_event == PRIM_WTRM)) begin
            aborted <= 1'b1;
            state   <= RX_CHECK;
          end
        end
        RX_CHECK: begin
          // one cycle for the last queue write to land before the close
          state <= RX_CLOSE;
        end
        RX_CLOSE: begin
          if (!rxr_valid || !header_seen || dropped) begin
            status_good <= good && !dropped;
            state       <= RX_STATUS;
          end
        end
        RX_STATUS: begin
          if (rx_current == PRIM_SYNC) begin
            state <= RX_IDLE;
          end
        end
        default: begin
          state <= RX_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- flow control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (state != RX_DATA) begin
      holding <= 1'b0;
    end else if ((rxq_room < 10'(ROOM_HOLD)) || (rxr_valid && !rxr_ready)) begin
      holding <= 1'b1;
    end else if (rxq_room >= 10'(ROOM_READY)) begin
      holding <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- line output
  logic power_request;

  assign power_request = (rx_current == PRIM_PMREQ_P) || (rx_current == PRIM_PMREQ_S);
  assign idle          = (state == RX_IDLE) && (rx_current != PRIM_X_RDY) && !power_request;
  assign active        = (state != RX_IDLE) || (power_request && !transmit_busy);

  always_comb begin
    case (state)
      RX_READY: begin
        line_primitive = PRIM_R_RDY;
      end
      RX_DATA: begin
        if (holding) begin
          line_primitive = PRIM_HOLD;
        end else if (rx_current == PRIM_HOLD) begin
          line_primitive = PRIM_HOLDA;
        end else begin
          line_primitive = PRIM_R_IP;
        end
      end
      RX_CHECK,
      RX_CLOSE: begin
        line_primitive = aborted ? PRIM_SYNC : PRIM_R_IP;
      end
      // A device that cut its frame with WTRM waits for SYNC, and an ALIGN
      // pair can take the place of the first SYNC dwords, so SYNC is held
      // until the device answers with SYNC.
      RX_STATUS: begin
        line_primitive = aborted ? PRIM_SYNC : (status_good ? PRIM_R_OK : PRIM_R_ERR);
      end
      default: begin
        line_primitive = power_request ? PRIM_PMNAK : PRIM_SYNC;
      end
    endcase
  end

endmodule
